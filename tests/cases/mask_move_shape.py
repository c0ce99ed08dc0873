import re
import sys

import klayout.db as db

source, target, layer_text = sys.argv[1:4]
match = re.fullmatch(r"(\d+)/(\d+)", layer_text)
if not match:
    sys.exit(f"mask_move_shape: layer {layer_text} is not LAYER/DATATYPE")

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"mask_move_shape: {len(tops)} top cells in {source}")
top = tops[0]
layer = layout.find_layer(int(match[1]), int(match[2]))
if layer is None:
    sys.exit(f"mask_move_shape: no layer {layer_text} in {source}")

# one step of the kit's 1 nm manufacturing grid, to the east
step = db.Trans(round(0.001 / layout.dbu), 0)


def first_polygon(cell):
    for shape in cell.shapes(layer).each():
        if not shape.is_text():
            return shape
    return None


# a shape of the top cell is moved where it is; a shape inside a cell is moved in a copy of that cell,
# which takes the place of one instance alone
shape = first_polygon(top)
where = top.name
if shape is None:
    for instance in top.each_inst():
        if instance.is_regular_array() or first_polygon(instance.cell) is None:
            continue
        copy = instance.cell.dup()
        shape = first_polygon(copy)
        where = f"the {instance.cell.name} at {instance.dcplx_trans.disp} um, in its own copy {copy.name}"
        instance.cell_index = copy.cell_index()
        break
if shape is None:
    sys.exit(f"mask_move_shape: no shape on {layer_text} in {source}")

box = shape.bbox()
shape.transform(step)

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"mask_move_shape: moved the {layer_text} shape {box} of {where} by {step.disp.x} database units east, wrote {target}")
