import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("def_file")
parser.add_argument("--block", required=True, help="master of the partitions placed in the top")
parser.add_argument("--block-gds", required=True, help="the partition's own GDS")
parser.add_argument("--abstract", nargs="*", default=[], help="cells that may have no layout")
arguments = parser.parse_args()

# layers that hold no layout of their own: the outline and the boundary
outline_layer = db.LayerInfo(235, 0)
frame_layers = {(235, 0), (100, 0)}
orientations = {0: "N", 1: "W", 2: "S", 3: "E", 4: "FS", 5: "FW", 6: "FN", 7: "FE"}
failures = 0

def report(item, passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item} {text}")
    if not passed:
        failures += 1

# the top's outline and partition placements, as the DEF gives them
with open(arguments.def_file) as file:
    text = file.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
design = re.search(r"^DESIGN (\S+) ;", text, re.M)
components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not (units and die and design and components):
    sys.exit(f"FAIL inputs no units, design, die area or components in {arguments.def_file}")
scale = int(units.group(1))
die_area = tuple(int(value) for value in die.groups())
placement = re.compile(rf"- (\S+) {re.escape(arguments.block)}\s.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", re.S)
expected = {}
for entry in components.group(2).split(";"):
    match = placement.search(entry)
    if match:
        expected[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
if not expected:
    sys.exit(f"FAIL inputs no {arguments.block} placed in {arguments.def_file}")

layout = db.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"FAIL inputs {len(tops)} top cells in {arguments.gds}")
top = tops[0]
print(f"gds_readback: {arguments.gds} against {arguments.def_file}")

# cells without a layout
# A cell has a layout when it or a cell below it holds a shape on a layer
# other than the outline and boundary.
outline_index = layout.find_layer(outline_layer)
drawn_layers = [index for index in layout.layer_indexes()
                if (layout.get_info(index).layer, layout.get_info(index).datatype) not in frame_layers]
has_layout = {}
for cell_index in layout.each_cell_bottom_up():
    cell = layout.cell(cell_index)
    own = any(not cell.shapes(index).is_empty() for index in drawn_layers)
    below = any(has_layout[child] for child in cell.each_child_cell())
    has_layout[cell_index] = own or below
used = set(top.called_cells()) | {top.cell_index()}
undrawn = sorted(layout.cell(index).name for index in used if not has_layout[index])
unexpected = sorted(set(undrawn) - set(arguments.abstract))
report("cells", not unexpected,
       f"{len(used)} cells, without a layout: {', '.join(undrawn) or 'none'}"
       + (f"; not allowed: {', '.join(unexpected)}" if unexpected else f" (allowed: {', '.join(arguments.abstract)})"))

# outline of the top cell
def boxes(cell):
    if outline_index is None:
        return []
    return [shape.box for shape in cell.shapes(outline_index).each() if shape.is_box()]

def to_def(value):
    return round(value * layout.dbu * scale)

outlines = boxes(top)
if len(outlines) == 1:
    box = outlines[0]
    found = (to_def(box.left), to_def(box.bottom), to_def(box.right), to_def(box.top))
    inside = box.contains(top.bbox().p1) and box.contains(top.bbox().p2)
    report("outline", found == die_area and inside and top.name == design.group(1),
           f"{top.name} outline ({found[0] / scale:g} {found[1] / scale:g}) ({found[2] / scale:g} {found[3] / scale:g}) um, "
           f"DEF die ({die_area[0] / scale:g} {die_area[1] / scale:g}) ({die_area[2] / scale:g} {die_area[3] / scale:g}) um"
           + ("" if inside else f", layout reaches {top.dbbox()}")
           + ("" if top.name == design.group(1) else f", top cell {top.name} for DEF design {design.group(1)}"))
else:
    report("outline", False, f"{top.name} has {len(outlines)} outline boxes on {outline_layer}")

# placements of the partitions, as the DEF states them: the lower left
# corner of the turned outline, and the orientation
block = layout.cell(arguments.block)
block_outlines = boxes(block) if block else []
found = {}
for instance in top.each_inst() if block else []:
    if instance.cell_index != block.cell_index():
        continue
    trans = instance.trans
    origin = (trans.disp.x * layout.dbu, trans.disp.y * layout.dbu)
    if len(block_outlines) == 1:
        placed = block_outlines[0].transformed(trans)
        found[str(instance.property(1))] = (to_def(placed.left), to_def(placed.bottom), orientations[trans.rot]) + origin
    else:
        found[str(instance.property(1))] = (None, None, orientations[trans.rot]) + origin
for name in sorted(set(expected) | set(found)):
    want = expected.get(name)
    have = found.get(name)
    if have and have[0] is None:
        text = f"{name} GDS origin ({have[3]:g} {have[4]:g}) {have[2]}, no outline to place"
    elif have:
        text = f"{name} GDS at ({have[0] / scale:g} {have[1] / scale:g}) {have[2]}, origin ({have[3]:g} {have[4]:g})"
    else:
        text = f"{name} not in the GDS"
    text += f"; DEF at ({want[0] / scale:g} {want[1] / scale:g}) {want[2]}" if want else "; not in the DEF"
    report("placements", bool(want and have and have[:3] == want), text)
if len(block_outlines) != 1:
    report("placements", False, f"{arguments.block} has {len(block_outlines)} outline boxes on {outline_layer}")

# the merged partition is the partition's own layout
# Cells that the partition's GDS shares with the top by name are read in as
# renamed copies (NAME$1), which must equal the top's own cell of that name.
reference = db.Layout()
reference.read(arguments.block_gds)
original = reference.cell(arguments.block)

def shapes(cell, owner):
    counts = {}
    for index in owner.layer_indexes():
        number = cell.shapes(index).size()
        if number:
            info = owner.get_info(index)
            counts[(info.layer, info.datatype)] = number
    return counts, cell.dbbox()

def base_name(name):
    base = re.sub(r"\$\d+$", "", name)
    return base if base != name and layout.cell(base) else name

def contents(cell, owner, names):
    children = {}
    for instance in cell.each_inst():
        name = names(owner.cell(instance.cell_index).name)
        children[name] = children.get(name, 0) + instance.size()
    return shapes(cell, owner), children

copies = [cell for cell in layout.each_cell() if base_name(cell.name) != cell.name]
unequal = [cell.name for cell in copies if shapes(cell, layout) != shapes(layout.cell(base_name(cell.name)), layout)]
if block and original:
    merged = contents(block, layout, base_name)
    own = contents(original, reference, lambda name: name)
    report("block_layout", merged == own and not unequal,
           f"{arguments.block} in {arguments.gds}: {sum(merged[0][0].values())} shapes, {sum(merged[1].values())} instances, "
           f"box {merged[0][1]}; in {arguments.block_gds}: {sum(own[0][0].values())} shapes, {sum(own[1].values())} instances, "
           f"box {own[0][1]}; {len(copies)} renamed copies of cells, {len(unequal)} unlike their cell"
           + (f": {', '.join(unequal[:10])}" if unequal else ""))
else:
    report("block_layout", False, f"no cell {arguments.block} in {arguments.gds if not block else arguments.block_gds}")

print(f"{'FAIL' if failures else 'PASS'} gds_readback {failures} item(s) failed")
sys.exit(1 if failures else 0)
