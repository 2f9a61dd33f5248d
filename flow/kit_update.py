#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# kit_update.py: late kit update written to a kit copy
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(os.path.abspath(__file__)).parent.parent
CORNERS = ("SS", "TT", "FF")

# Capacitance factor by routing layer, M8 and M9 unchanged
LAYER_FACTORS = {"M1": 1.12, "M2": 1.12, "M3": 1.12,
                 "M4": 1.08, "M5": 1.08, "M6": 1.08, "M7": 1.08}


def fail(message):
    sys.exit(f"kit_update: {message}")


# ============================================================================
# Flow settings
# ============================================================================

def flow_settings():
    """Library lists and layer names as flow/settings.tcl gives them."""
    script = r"""
        if {[catch {
            source flow/settings.tcl
            foreach corner {SS TT FF} {
                puts "libs $corner [cell_libs $corner]"
            }
            foreach name {lib_dir tech_lef rc_script rcx_rules min_signal max_signal min_clock max_clock} {
                puts "$name [set $name]"
            }
        } message]} {
            puts stderr $message
            exit 1
        }
    """
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True,
                            cwd=REPOSITORY)
    if result.returncode != 0:
        fail(f"tclsh could not read flow/settings.tcl: {result.stderr.strip()}")
    settings = {"libs": {}}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "libs":
            settings["libs"][words[1]] = words[2:]
        else:
            settings[words[0]] = " ".join(words[1:])
    return settings


# The kit's LEF repeats TYPE ROUTING inside M7, so a layer is taken once.
def routing_layers(tech_lef):
    layers = []
    name = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and name is not None:
            layers.append(name)
            name = None
        elif words[:1] == ["END"]:
            name = None
    return layers


def layer_span(layers, first, last):
    return layers[layers.index(first):layers.index(last) + 1]


# ============================================================================
# Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|//[^\n]*|[{}]', re.S)
CELL_HEADER = re.compile(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*$')


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def write_text(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    if str(path).endswith(".gz"):
        with open(path, "wb") as raw, \
             gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0, compresslevel=6) as stream:
            stream.write(text.encode())
    else:
        path.write_text(text)


def liberty_cells(text, path):
    """Cell groups of a library as (name, first char, char after the last line)."""
    cells = []
    depth = 0
    opened = None
    for token in LIBERTY_TOKEN.finditer(text):
        mark = token.group()
        if mark == "{":
            depth += 1
            if depth == 2:
                opened = token.start()
        elif mark == "}":
            if depth == 2:
                line_start = text.rfind("\n", 0, opened) + 1
                header = CELL_HEADER.match(text[line_start:opened])
                if header:
                    line_end = text.find("\n", token.end())
                    line_end = len(text) if line_end < 0 else line_end + 1
                    if text[token.end():line_end].strip():
                        fail(f"{path}: text follows the end of cell {header.group(1)}")
                    cells.append((header.group(1), line_start, line_end))
            depth -= 1
            if depth < 0:
                fail(f"{path}: unbalanced braces")
    if depth != 0:
        fail(f"{path}: unbalanced braces")
    return cells


PIN_GROUP = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
DIRECTION = re.compile(r'direction\s*:\s*"?(\w+)"?\s*;')
FUNCTION = re.compile(r'function\s*:\s*"([^"]*)"\s*;')
STORAGE = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|'
                     r'clock_gating_integrated_cell', re.M)


def cell_pins(body):
    """Pin names with their direction and function, in file order."""
    pins = []
    starts = [match for match in PIN_GROUP.finditer(body)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
        chunk = body[match.end():end]
        direction = DIRECTION.search(chunk)
        function = FUNCTION.search(chunk)
        pins.append((match.group(1),
                     direction.group(1) if direction else None,
                     function.group(1).replace(" ", "") if function else None))
    return pins


# ============================================================================
# Ban rules
# ============================================================================

# ASAP7 names give the drive after the last "x" of the stem (x2, xp33 for
# 0.33, x5p33 for 5.33), then an optional variant letter such as the "f" of
# BUFx4f, and end in the Vt suffix.
CELL_NAME = re.compile(r'^(?P<stem>[A-Z][A-Z0-9]*?)x(?P<drive>\d*(?:p\d+)?)'
                       r'(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<vt>L|SL|R|SRAM)$')
INVERTING_AND_OR = re.compile(r'^(?:AOI\d+|OAI\d+|(?:[AO]\d+)+I)$')


def parse_name(name):
    match = CELL_NAME.match(name)
    if not match:
        return None
    drive = match.group("drive")
    whole, _, fraction = drive.partition("p")
    value = float(whole or 0) + (float("0." + fraction) if fraction else 0.0)
    return match.group("stem"), match.group("variant"), value, match.group("vt")


def classify(name, body):
    """Kind, inputs, family and drive of a cell."""
    parsed = parse_name(name)
    pins = cell_pins(body)
    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    outputs = [(pin, function) for pin, direction, function in pins if direction == "output"]
    info = {"name": name, "inputs": len(inputs), "parsed": parsed,
            "sequential": bool(STORAGE.search(body)), "kind": None}
    if parsed is None:
        return info
    stem, variant, drive, vt = parsed
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0][1] in (inputs[0], "!" + inputs[0]):
        info["kind"] = "buffer" if outputs[0][1] == inputs[0] else "inverter"
        info["family"] = f"{stem}x*{variant}"
        info["drive"] = drive
    elif INVERTING_AND_OR.match(stem):
        info["kind"] = "aoi_oai"
    return info


def ban_reasons(cells):
    """Reason for every banned cell among one Vt's cells of one corner."""
    reasons = {}
    families = {}
    for info in cells.values():
        if info["kind"] in ("buffer", "inverter"):
            families.setdefault(info["family"], []).append(info)
    for family, members in families.items():
        smallest = min(member["drive"] for member in members)
        drives = sorted({member["drive"] for member in members})
        for member in members:
            if member["drive"] == smallest:
                span = "only drive" if len(drives) == 1 else f"smallest of {len(drives)} drives"
                reasons[member["name"]] = f"smallest drive, {member['kind']} family {family} ({span})"
    for info in cells.values():
        vt = info["parsed"][3] if info["parsed"] else None
        if info["sequential"] and vt == "SL":
            reasons[info["name"]] = "SLVT sequential"
        elif info["kind"] == "aoi_oai" and info["inputs"] >= 4:
            reasons[info["name"]] = f"AOI/OAI with {info['inputs']} inputs"
    return reasons


def rule_word(reason):
    if reason.startswith("SLVT"):
        return "slvt_sequential"
    if reason.startswith("smallest"):
        return "smallest_drive"
    return "aoi_oai"


# ============================================================================
# Layer RC script
# ============================================================================

def weighted_factor(capacitances, layers):
    original = sum(capacitances[layer] for layer in layers)
    scaled = sum(capacitances[layer] * LAYER_FACTORS.get(layer, 1.0) for layer in layers)
    return scaled / original


def update_rc_script(source, target, settings, layers):
    lines = Path(source).read_text().splitlines(keepends=True)
    layer_line = re.compile(r'^(set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(\s*)$')
    wire_line = re.compile(r'^(set_wire_rc\s+-(signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(\s*)$')
    capacitances = {}
    for line in lines:
        match = layer_line.match(line)
        if match:
            capacitances[match.group(2)] = float(match.group(3))
    missing = [layer for layer in LAYER_FACTORS if layer not in capacitances]
    if missing:
        fail(f"{source}: no set_layer_rc line for {' '.join(missing)}")

    # The averaged wire RC serves estimates before routing, where the layer is
    # not known, so it takes the capacitance-weighted factor of the layers the
    # flow routes that kind of net on.
    wire_factors = {
        "signal": weighted_factor(capacitances, layer_span(layers, settings["min_signal"], settings["max_signal"])),
        "clock": weighted_factor(capacitances, layer_span(layers, settings["min_clock"], settings["max_clock"])),
    }

    changes = []
    output = []
    for line in lines:
        match = layer_line.match(line)
        if match and match.group(2) in LAYER_FACTORS:
            factor = LAYER_FACTORS[match.group(2)]
            key = match.group(2)
        else:
            match = wire_line.match(line)
            factor = wire_factors[match.group(2)] if match else None
            key = f"wire {match.group(2)}" if match else None
        if factor is None:
            output.append(line)
            continue
        old = float(match.group(3))
        new = old * factor
        output.append(f"{match.group(1)}{new:.9E}{match.group(4)}")
        changes.append((key, old, new, factor))
    write_text(target, "".join(output))
    return changes, wire_factors


# ============================================================================
# Extraction rules
# ============================================================================

# OpenRCX reads each row of a capacitance table as distance, coupling
# capacitance, ground (fringe) capacitance and resistance. RESOVER tables hold
# resistance against two distances and no capacitance, and stay as they are.
def update_rcx_rules(source, target, layers):
    section = re.compile(r'^Metal\s+(\d+)\s+(\w+)')
    output = []
    metal = kind = None
    in_table = False
    rows = {}
    for number, line in enumerate(Path(source).read_text().splitlines(keepends=True), 1):
        words = line.split()
        if words[:2] == ["DIST", "count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table:
            if len(words) != 4:
                fail(f"{source}:{number}: table row with {len(words)} fields")
            values = [float(word) for word in words]
            layer = layers[metal - 1] if metal - 1 < len(layers) else None
            factor = LAYER_FACTORS.get(layer)
            if kind != "RESOVER" and factor is not None:
                coupling = f"{values[1] * factor:.9g}"
                ground = f"{values[2] * factor:.9g}"
                line = f"{words[0]} {coupling} {ground} {words[3]}\n"
                rows[layer] = rows.get(layer, 0) + 1
        else:
            match = section.match(line)
            if match:
                metal, kind = int(match.group(1)), match.group(2)
        output.append(line)
    write_text(target, "".join(output))
    return rows


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the late kit update into a folder.")
    parser.add_argument("folder", nargs="?", default="build/kit")
    arguments = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    folder = Path(arguments.folder).resolve()
    settings = flow_settings()
    layers = routing_layers(settings["tech_lef"])
    lib_dir = Path(settings["lib_dir"])

    # Libraries the flow reads, plus SLVT twins it never reads (the SLVT
    # sequential library), whose cells are banned whole.
    read = {corner: [Path(path) for path in settings["libs"][corner]] for corner in CORNERS}
    unread = {}
    for corner in CORNERS:
        unread[corner] = []
        for path in read[corner]:
            twin = Path(str(path).replace("_LVT_", "_SLVT_"))
            if twin != path and twin not in read[corner] and twin.exists():
                unread[corner].append(twin)

    # Stale libraries of an earlier run would survive in the folders below.
    for stale in list((folder / "lib" / "NLDM").glob("*.lib*")) + list((folder / "banned").glob("*.lib*")):
        stale.unlink()

    # Cells, rules and removal
    banned = {}
    summary = []
    per_corner = {}
    for corner in CORNERS:
        per_corner[corner] = set()
        for path in read[corner] + unread[corner]:
            if not path.exists():
                fail(f"{path} is missing")
            text = read_text(path)
            cells = liberty_cells(text, path)
            if not cells:
                fail(f"{path}: no cell groups")
            infos = {name: classify(name, text[start:end]) for name, start, end in cells}
            reasons = ban_reasons(infos)
            per_corner[corner] |= set(reasons)
            for name, reason in reasons.items():
                banned.setdefault(name, (reason, path.name.replace(f"_{corner}_", "_<corner>_")))
            kept = []
            removed = []
            position = 0
            for name, start, end in cells:
                if name in reasons:
                    kept.append(text[position:start])
                    removed.append(text[start:end])
                    position = end
            kept.append(text[position:])
            if path in read[corner]:
                write_text(folder / "lib" / "NLDM" / path.name, "".join(kept))
            if removed:
                # Timing-only library of the banned cells, for databases that
                # still hold them. The library is renamed so that it never
                # shadows the updated one.
                header_end = cells[0][1]
                header = re.sub(r'(library\s*\(\s*"?)([^")\s]+)', r'\1\2_banned', text[:header_end], count=1)
                write_text(folder / "banned" / path.name, header + "".join(removed) + "}\n")
            summary.append((corner, path.name, len(cells), len(reasons), path in read[corner]))
    if not (per_corner["SS"] == per_corner["TT"] == per_corner["FF"]):
        fail("the corners ban different cells")

    # RC files
    rc_changes, wire_factors = update_rc_script(settings["rc_script"], folder / "setRC.tcl",
                                                settings, layers)
    rcx_rows = update_rcx_rules(settings["rcx_rules"], folder / "rcx_patterns.rules", layers)

    # Dont-use list and the flow's Tcl file
    names = sorted(banned)
    (folder / "dont_use.txt").write_text("".join(f"{name}\n" for name in names))
    tcl = ["# " + "-" * 76,
           "# kit_update.tcl: updated kit paths and banned cells",
           "# " + "-" * 76,
           "",
           f"set lib_dir    {folder / 'lib' / 'NLDM'}",
           f"set rc_script  {folder / 'setRC.tcl'}",
           f"set rcx_rules  {folder / 'rcx_patterns.rules'}",
           "",
           "# Original timing of the banned cells, for databases that still hold them",
           f"set kit_banned_dir {folder / 'banned'}",
           "",
           "# Banned cells and the rule that bans each",
           "set kit_banned [dict create \\"]
    tcl += [f"    {name:28s} {rule_word(banned[name][0])} \\" for name in names]
    tcl += ["]", "set dont_use [concat $dont_use [dict keys $kit_banned]]"]
    (folder / "kit_update.tcl").write_text("\n".join(tcl) + "\n")

    # Summary
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    report = [f"kit update: {kit} -> {folder}", "", "Liberty"]
    for corner, name, count, removed, written in summary:
        note = "" if written else "  (not read by the flow, not written)"
        report.append(f"  {corner}  {name:48s} {count:4d} cells {removed:4d} banned{note}")
    report += ["", "Layer RC script"]
    for key, old, new, factor in rc_changes:
        report.append(f"  {key:12s} capacitance {old:.6E} -> {new:.6E}  x{factor:.5f}")
    report += ["", "Extraction rules (coupling and ground columns)"]
    for layer in layers:
        if layer in rcx_rows:
            report.append(f"  {layer:4s} x{LAYER_FACTORS[layer]:.2f}  {rcx_rows[layer]:5d} rows")
    counts = {}
    for name in names:
        rule = banned[name][0].split(",")[0].split(" with ")[0]
        vt = parse_name(name)[3]
        counts[(rule, vt)] = counts.get((rule, vt), 0) + 1
    report += ["", f"Banned cells: {len(names)}"]
    for (rule, vt), count in sorted(counts.items()):
        report.append(f"  {vt:3s} {rule:20s} {count:4d}")
    report += [""]
    for name in names:
        reason, library = banned[name]
        report.append(f"  {name:28s} {reason:66s} {library}")
    text = "\n".join(report) + "\n"
    (folder / "summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
