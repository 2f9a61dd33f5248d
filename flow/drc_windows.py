# ----------------------------------------------------------------------------
# drc_windows.py: die windows of sign-off drc runs, and their union
# ----------------------------------------------------------------------------

# klayout -zz -r flow/drc_windows.py -rd runs="LABEL=FOLDER ..." -rd die_gds=GDS
#     -rd def_file=DEF -rd report=REPORT
#
# A sign-off drc run writes each window that it draws as a clip of the GDS
# into its folder (windowN.gds). The die splits into the fewest columns and
# rows of at most 10 um, and a window is named by its column from the west
# and its row from the south.

import collections
import glob
import json
import math
import os
import re
import subprocess
import sys

import pya

WINDOW_UM = 10.0


def fail(message):
    print(f"drc_windows: FAIL, {message}")
    sys.exit(1)


die = pya.Layout()
die.read(die_gds)
die_box = die.top_cell().dbbox()
columns = math.ceil(round(die_box.width() / WINDOW_UM, 6))
rows = math.ceil(round(die_box.height() / WINDOW_UM, 6))
column_um = die_box.width() / columns
row_um = die_box.height() / rows


# A clip is flat and holds every shape of the cells and wires that reach
# into its window, so shapes stand out beyond the window on all sides. The
# window is taken as the grid square that holds the most of the clip's small
# shapes (vias, contacts, pins), and it must hold at least half of them and
# 1.5 times as many as the next square, or the clip is left unplaced.
def window_of(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    outline = layout.find_layer(235, 0)
    votes = collections.Counter()
    for layer in layout.layer_indexes():
        if layer == outline:
            continue
        for shape in tops[0].shapes(layer).each():
            box = shape.dbbox()
            if box.width() < 0.2 and box.height() < 0.2:
                centre = box.center()
                votes[(int((centre.x - die_box.left) // column_um), int((centre.y - die_box.bottom) // row_um))] += 1
    if not votes:
        fail(f"{path} holds no small shape")
    ranked = votes.most_common(2)
    best, count = ranked[0]
    second = ranked[1][1] if len(ranked) > 1 else 0
    share = count / sum(votes.values())
    if share < 0.5 or count < 1.5 * second:
        return None, share
    return best, share


# Markers of the rules that stock blocks do not break, as the run judged
# them, and of those that they break too
def judged_markers(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        fail(f"{report} is missing")
    with open(report) as handle:
        check = json.load(handle).get("checks", {}).get("drc")
    if check is None:
        fail(f"{report} has no drc check")
    figures = check.get("figures", {})
    if "drc_violations" not in figures or "drc_stock_markers" not in figures:
        fail(f"{report} gives no marker counts")
    return check["status"], figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"]


# SRAM outlines from the DEF and the macro LEFs that the flow settings name,
# in um
def sram_boxes():
    query = "source flow/settings.tcl\nputs [join $macro_lefs]\n"
    lefs = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, check=True).stdout.split()
    sizes = {}
    for path in lefs:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    with open(def_file) as design:
        text = design.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for master, x, y, orient in re.findall(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                           text, re.M):
        if master in sizes:
            width, height = sizes[master] if orient in ("N", "S", "FN", "FS") else reversed(sizes[master])
            boxes.append(pya.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if not boxes:
        fail(f"no SRAM found in {def_file}")
    return boxes


def sram_share(column, row, boxes):
    window = pya.DBox(die_box.left + column * column_um, die_box.bottom + row * row_um,
                      die_box.left + (column + 1) * column_um, die_box.bottom + (row + 1) * row_um)
    covered = sum((window & box).area() for box in boxes if window.overlaps(box))
    return covered / window.area()


srams = sram_boxes()
drawn = {}
lines = []
for entry in runs.split():
    label, folder = entry.split("=", 1)
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not clips:
        fail(f"{folder} holds no window clip")
    placed = [window_of(path) for path in clips]
    windows = [window for window, _ in placed if window is not None]
    unplaced = len(placed) - len(windows)
    weakest = min(share for _, share in placed)
    if len(set(windows)) != len(windows):
        fail(f"{folder} places two clips in one window")
    status, markers, stock = judged_markers(folder)
    new = [window for window in windows if window not in drawn]
    for window in windows:
        drawn.setdefault(window, label)
    lines.append(f"{label:<10} {len(clips):4d} clips, {unplaced} unplaced, weakest share {weakest:.2f}, "
                 f"{len(new):4d} new windows, drc {status}, {markers} markers judged, {stock} stock markers, "
                 f"union {len(drawn)} of {columns * rows}")

grid = []
for row in reversed(range(rows)):
    grid.append("".join("#" if (column, row) in drawn else "." for column in range(columns)))

undrawn = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in drawn]
over_srams = sum(1 for column, row in undrawn if sram_share(column, row, srams) >= 0.5)
drawn_over_srams = sum(1 for column, row in drawn if sram_share(column, row, srams) >= 0.5)
all_over_srams = sum(1 for row in range(rows) for column in range(columns) if sram_share(column, row, srams) >= 0.5)
lines.append("")
lines.append(f"{len(srams)} SRAMs cover half or more of {all_over_srams} windows: {drawn_over_srams} of them drawn, "
             f"{over_srams} of the {len(undrawn)} windows not drawn")
summary = (f"drc_windows: {len(drawn)} of {columns * rows} windows ({columns} x {rows} of "
           f"{column_um:.3f} x {row_um:.3f} um) placed from the clips at least once, an estimate")
with open(report, "w") as handle:
    handle.write("\n".join([summary, ""] + lines +
                           ["", "Windows drawn (#) and not drawn (.), north row first:"] + grid) + "\n")
    handle.write("\nWindows not drawn (column, row from the south-west, S where SRAMs cover half or more): " +
                 " ".join(f"{column},{row}" + ("S" if sram_share(column, row, srams) >= 0.5 else "")
                          for column, row in undrawn) + "\n")
print(summary)
for line in lines:
    if line:
        print(line)
