# ----------------------------------------------------------------------------
# gds.py: final DEF merged with the cell GDS, by KLayout
# ----------------------------------------------------------------------------

# klayout -zz -r flow/gds.py -rd def_file=DEF -rd out=GDS -rd top=NAME [-rd timestamps=1]

import subprocess
import sys

import pya

# Kit files as the flow settings name them
query = "source flow/settings.tcl\n" \
        "puts $lyt_file\n" \
        "puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs]]\n" \
        "puts [join $cell_gds]\n"
lyt, lefs, gds = subprocess.run(["tclsh"], input=query, capture_output=True, text=True,
                                check=True).stdout.splitlines()

# Every LEF is named by its full path here, because the kit's layer file
# finds LEFs relative to the DEF's folder and a DEF read from elsewhere would
# silently lose its vias.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in the DEF")

# Cell views from LEF give way to the kit's layouts. Cells with no layout
# in the kit (the SRAMs) are left empty, as black boxes: their LEF pin shapes
# beside the router's pin wires broke M4 width and spacing rules.
drawn = pya.Layout()
for path in gds.split():
    drawn.read(path)
drawn_names = {cell.name for cell in drawn.each_cell()}

black_boxes = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.name not in drawn_names:
        black_boxes.append(cell.name)
    cell.clear()

for path in gds.split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# A used cell left without shapes means a layout went missing.
empty = [cell.name for cell in final.each_cell()
         if cell.bbox().empty() and not cell.name.startswith("VIA") and cell.name not in black_boxes]
if empty:
    sys.exit(f"gds: {len(empty)} cells without shapes: {' '.join(sorted(empty)[:10])}")

# The library and structure headers get zero dates, so that one database
# always streams to the same bytes. timestamps=1 writes the time instead, as
# streams before release 1.0.1 did, for a comparison of their shapes.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = globals().get("timestamps", "0") == "1"
final.write(out, save)
print(f"gds: wrote {out}, black boxes {' '.join(sorted(set(black_boxes)))}")
