# ----------------------------------------------------------------------------
# picture_units.py: layout pictures by unit and by cell density
# ----------------------------------------------------------------------------

import os
import re

import pya

def_file = os.environ["PICTURE_DEF"]
units_png = os.environ.get("PICTURE_UNITS", "")
density_png = os.environ.get("PICTURE_DENSITY", "")
layout_png = os.environ.get("PICTURE_LAYOUT", "")
if not units_png and not density_png and not layout_png:
    raise RuntimeError("picture_units.py: set PICTURE_UNITS, PICTURE_DENSITY or PICTURE_LAYOUT")
lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lef_files = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram7_64x21.lef"]
sram_masters = {"fakeram_256x128", "fakeram_256x64", "fakeram7_64x21"}
fill_masters = {"FILLER_ASAP7_75t_L", "FILLERxp5_ASAP7_75t_L"}
tap_masters = {"TAPCELL_ASAP7_75t_L"}
width_px = int(os.environ.get("PICTURE_WIDTH", "2000"))
bin_um = 5.0

# ============================================================================
# Placement
# ============================================================================

# Cell sizes come from the LEF and places from the DEF components, which is
# all a picture of the placement needs.
sizes = {}
for name in lef_files:
    text = open(lef_dir + name).read()
    for master, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[master] = (float(width), float(height))

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_x0, die_y0, die_x1, die_y1 = map(int, re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

cells = []
srams = []
unplaced = 0
for line in section.split(";"):
    match = place.match(line.strip("\n"))
    if not match:
        unplaced += line.strip().startswith("-")
        continue
    name, master, x, y, orient = match.groups()
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    if master in sram_masters:
        srams.append(box)
    elif master not in fill_masters:
        cells.append((name.replace("\\/", "|").replace("\\", ""), master, box))
if unplaced:
    raise RuntimeError(f"picture_units.py: {unplaced} components of {def_file} are not placed")

# Signal pins by place, supply pins left out
pins = []
pin_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
for entry in pin_section.split(";"):
    if "+ USE POWER" in entry or "+ USE GROUND" in entry or not entry.strip().startswith("-"):
        continue
    match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
    if not match:
        raise RuntimeError(f"picture_units.py: pin without a place in {def_file}: {entry.split()[1]}")
    pins.append((int(match.group(1)), int(match.group(2))))

# Cells that the flow inserts carry its own names at any level
inserted = re.compile(r"^(clkbuf_|clkload\d|clkslew_|delaybuf_|hold\d+$|input\d+$|output\d+$|"
                      r"rebuffer\d+$|split\d+$|place\d+$|wire\d+$|load_slew\d+$|max_length\d+$|fanout\d+$)")
hub_units = {"binning", "ingest", "governor", "completion", "core_reset", "reg_reset"}
register_units = {"reg_port", "reg_bank"}


def unit_class(name):
    path = name.split("/")
    if inserted.match(path[-1]):
        return "inserted"
    match = re.match(r"group\[(\d+)\]", path[0])
    if match and len(path) > 1:
        return "group " + match.group(1)
    if path[0] in hub_units:
        return "hub"
    if path[0] in register_units:
        return "registers"
    return "other"


# ============================================================================
# Drawing
# ============================================================================

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("levuka_tue")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "3.0")
view.show_layout(layout, False)
next_layer = [100]


def new_layer():
    next_layer[0] += 1
    return layout.layer(pya.LayerInfo(next_layer[0], 0))


def label(layer, text, x, y):
    shape = pya.Text(text, pya.Trans(pya.Point(x, y)))
    shape.valign = pya.Text.VAlignBottom
    top.shapes(layer).insert(shape)


def micron(value):
    return int(round(value * units))


def save(png, layers, legend_rows):
    view.clear_layers()
    for index, colour, filled in layers:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.width = 0 if filled else 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.update_content()
    bottom = -legend_rows * 6.0 - 1.0
    view.zoom_box(pya.DBox(die_x0 / units - 2.0, bottom, die_x1 / units + 2.0, die_y1 / units + 1.0))
    height_px = int(width_px * (die_y1 / units + 1.0 - bottom) / ((die_x1 - die_x0) / units + 4.0))
    view.save_image(png, width_px, height_px)


die_layer = new_layer()
top.shapes(die_layer).insert(pya.Box(die_x0, die_y0, die_x1, die_y1))
sram_layer = new_layer()
for box in srams:
    top.shapes(sram_layer).insert(box)

# ============================================================================
# Units
# ============================================================================

if units_png:
    groups = sorted({unit_class(name) for name, master, box in cells} - {"hub", "registers", "inserted", "other"},
                    key=lambda group: int(group.split()[1]))
    palette = [0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x17becf, 0x8c564b, 0xe377c2, 0xbcbd22]
    colours = {group: palette[index % len(palette)] for index, group in enumerate(groups)}
    colours.update({"hub": 0xd62728, "registers": 0xd4a017, "inserted": 0x9a9a9a, "other": 0x000000})
    names = {group: "bank " + group for group in groups}
    names.update({"hub": "hub: binning, ingest, governor, completion", "registers": "reg_port, reg_bank",
                  "inserted": "clock tree, hold, port and repair buffers", "sram": "SRAM outline"})
    layers = {key: new_layer() for key in colours}
    text_layer = new_layer()
    for name, master, box in cells:
        if master not in tap_masters:
            top.shapes(layers[unit_class(name)]).insert(box)

    # Legend below the die, five to a row
    layers["sram"] = sram_layer
    entries = [key for key in colours if key != "other"] + ["sram"]
    step = (die_x1 - die_x0) // 5
    for index, key in enumerate(entries):
        x = die_x0 + (index % 5) * step
        y = -micron((index // 5 + 1) * 6.0)
        top.shapes(layers[key]).insert(pya.Box(x, y, x + micron(6.0), y + micron(3.5)))
        label(text_layer, names[key], x + micron(8.0), y)

    save(units_png, [(layers[key], colours[key], True) for key in colours]
         + [(sram_layer, 0x000000, False), (die_layer, 0x000000, False), (text_layer, 0x000000, True)],
         (len(entries) - 1) // 5 + 1)
    for key in colours:
        layout.clear_layer(layers[key])
    layout.clear_layer(text_layer)
    top.shapes(sram_layer).clear()
    for box in srams:
        top.shapes(sram_layer).insert(box)

# ============================================================================
# Density
# ============================================================================

# Standard-cell area, taps included, over the area that the SRAMs leave
# free in each bin. A bin with less than a quarter free is shown as SRAM.
if density_png:
    size = micron(bin_um)
    columns = (die_x1 - die_x0 + size - 1) // size
    rows = (die_y1 - die_y0 + size - 1) // size
    used = [[0.0] * columns for _ in range(rows)]
    blocked = [[0.0] * columns for _ in range(rows)]

    def spread(box, grid):
        for row in range(max((box.bottom - die_y0) // size, 0), min((box.top - 1 - die_y0) // size, rows - 1) + 1):
            for column in range(max((box.left - die_x0) // size, 0),
                                min((box.right - 1 - die_x0) // size, columns - 1) + 1):
                part = box & pya.Box(die_x0 + column * size, die_y0 + row * size,
                                     die_x0 + (column + 1) * size, die_y0 + (row + 1) * size)
                if not part.empty():
                    grid[row][column] += part.area()

    for name, master, box in cells:
        spread(box, used)
    for box in srams:
        spread(box, blocked)

    ramp = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]
    steps = len(ramp)
    bins = [new_layer() for _ in ramp]
    sram_bins = new_layer()
    text_layer = new_layer()
    highest = 0.0
    for row in range(rows):
        for column in range(columns):
            box = pya.Box(die_x0 + column * size, die_y0 + row * size,
                          min(die_x0 + (column + 1) * size, die_x1), min(die_y0 + (row + 1) * size, die_y1))
            free = box.area() - blocked[row][column]
            if free < 0.25 * box.area():
                top.shapes(sram_bins).insert(box)
                continue
            density = used[row][column] / free
            highest = max(highest, density)
            top.shapes(bins[min(int(density * steps), steps - 1)]).insert(box)

    # Colour scale below the die
    key_width = (die_x1 - die_x0) // (steps + 6)
    y = -micron(5.5)
    for step in range(steps):
        x = die_x0 + step * key_width
        top.shapes(bins[step]).insert(pya.Box(x, y, x + key_width, y + micron(3.5)))
        label(text_layer, f"{100 * step // steps}%", x + micron(0.5), y - micron(4.5))
    label(text_layer, f"cell area over free area per {bin_um:g} um bin, highest {100 * highest:.0f}%, grey SRAM",
          die_x0 + (steps + 1) * key_width, y)

    save(density_png, [(layer, colour, True) for layer, colour in zip(bins, ramp)]
         + [(sram_bins, 0xb0b0b0, True), (sram_layer, 0x000000, False), (die_layer, 0x000000, False),
            (text_layer, 0x000000, True)], 2)

# ============================================================================
# Layout
# ============================================================================

# Units, SRAMs and signal pins of a routed DEF, without wires or straps, so
# that the blocks can be told apart at the size of a README picture. Pins are
# drawn as ticks 3 um deep, far wider than their shapes.
if layout_png:
    groups = sorted({unit_class(name) for name, master, box in cells} - {"hub", "registers", "inserted", "other"},
                    key=lambda group: int(group.split()[1]))
    palette = [0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x17becf, 0x8c564b, 0xe377c2, 0xbcbd22]
    colours = {group: palette[index % len(palette)] for index, group in enumerate(groups)}
    colours.update({"hub": 0xd62728, "registers": 0xd4a017, "inserted": 0xc8c8c8, "other": 0x000000})
    names = {group: "bank " + group for group in groups}
    names.update({"hub": "hub", "registers": "register bank", "inserted": "tree, hold and repair buffers",
                  "sram": f"SRAM ({len(srams)})", "pin": f"signal pin ({len(pins)})"})
    layers = {key: new_layer() for key in colours}
    sram_fill = new_layer()
    pin_layer = new_layer()
    text_layer = new_layer()
    for name, master, box in cells:
        if master not in tap_masters:
            top.shapes(layers[unit_class(name)]).insert(box)
    for box in srams:
        top.shapes(sram_fill).insert(box)

    depth = micron(3.0)
    half = micron(0.25)
    for x, y in pins:
        edges = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        side = min(edges, key=edges.get)
        if side == "west":
            tick = pya.Box(die_x0, y - half, die_x0 + depth, y + half)
        elif side == "east":
            tick = pya.Box(die_x1 - depth, y - half, die_x1, y + half)
        elif side == "south":
            tick = pya.Box(x - half, die_y0, x + half, die_y0 + depth)
        else:
            tick = pya.Box(x - half, die_y1 - depth, x + half, die_y1)
        top.shapes(pin_layer).insert(tick)

    # Legend below the die, five to a row
    layers["sram"] = sram_fill
    layers["pin"] = pin_layer
    entries = [key for key in colours if key != "other"] + ["sram", "pin"]
    step = (die_x1 - die_x0) // 5
    for index, key in enumerate(entries):
        x = die_x0 + (index % 5) * step
        y = -micron((index // 5 + 1) * 6.0)
        top.shapes(layers[key]).insert(pya.Box(x, y, x + micron(6.0), y + micron(3.5)))
        label(text_layer, names[key], x + micron(8.0), y)

    save(layout_png, [(layers[key], colours[key], True) for key in colours]
         + [(sram_fill, 0xe4e4e4, True), (sram_layer, 0x000000, False), (pin_layer, 0x000000, True),
            (die_layer, 0x000000, False), (text_layer, 0x000000, True)],
         (len(entries) - 1) // 5 + 1)
