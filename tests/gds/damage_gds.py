# ----------------------------------------------------------------------------
# damage_gds.py: copy of a GDS with one top-cell shape removed
# ----------------------------------------------------------------------------

# klayout -zz -r tests/gds/damage_gds.py -rd gds_in=GDS -rd gds_out=GDS

import sys

import pya

layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()

removed = None
for layer in layout.layer_indexes():
    shapes = top.shapes(layer)
    if shapes.is_empty():
        continue
    shape = next(iter(shapes.each()))
    removed = f"{layout.get_info(layer)} {shape}"
    shapes.erase(shape)
    break
if removed is None:
    sys.exit("damage_gds: the top cell holds no shape")

save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_out, save)
print(f"damage_gds: removed {removed}")
