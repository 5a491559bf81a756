import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--step", type=float, required=True, help="move along x, in um")
target = parser.add_mutually_exclusive_group(required=True)
target.add_argument("--shape", nargs=2, metavar=("CELL", "LAYER"),
                    help="move the lowest, then leftmost shape of CELL on LAYER (layer/datatype)")
target.add_argument("--instance", nargs=2, metavar=("PARENT", "NAME"), help="move the instance NAME placed in PARENT")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.input)
step = round(arguments.step / layout.dbu)
move = db.Trans(step, 0)

if arguments.shape:
    name, layer = arguments.shape
    cell = layout.cell(name)
    number, datatype = (int(part) for part in layer.split("/"))
    index = layout.find_layer(number, datatype)
    if cell is None or index is None:
        sys.exit(f"no cell {name} or no layer {layer} in {arguments.input}")
    shapes = [shape for shape in cell.shapes(index).each() if not shape.is_text()]
    if not shapes:
        sys.exit(f"{name} has no shape on {layer} in {arguments.input}")
    shape = min(shapes, key=lambda shape: (shape.bbox().bottom, shape.bbox().left, shape.bbox().top, shape.bbox().right))
    before = shape.bbox()
    shape.transform(move)
    print(f"moved the shape at {before.to_dtype(layout.dbu)} um on {layer} of {name} by {arguments.step:g} um along x")
else:
    parent_name, name = arguments.instance
    parent = layout.cell(parent_name)
    found = [instance for instance in parent.each_inst() if instance.property(1) == name] if parent else []
    if len(found) != 1:
        sys.exit(f"{len(found)} instances named {name} in {parent_name} of {arguments.input}")
    instance = found[0]
    before = instance.trans
    instance.transform(move)
    print(f"moved {name} ({instance.cell.name}) from {before.to_dtype(layout.dbu)} um by {arguments.step:g} um along x")

options = db.SaveLayoutOptions()
options.gds2_libname = "tests/cases/mask_compare_moved.py"
layout.write(arguments.output, options)
