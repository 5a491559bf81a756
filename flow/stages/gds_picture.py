import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("image")
parser.add_argument("--width", type=int, required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()

# The supply wires carry their net's name, as signal wires do, and are left
# out with the grid's vias, since the grid hides everything below it at this
# scale. The grid's vias carry no name; they are the via cells that the grid
# step generated (VIA_via..., where the kit's own vias are VIA_VIA...).
supply = {}

def is_supply(prop_id):
    if prop_id not in supply:
        supply[prop_id] = any(str(value) in ("VDD", "VSS") for _, value in layout.properties(prop_id))
    return supply[prop_id]

for cell in layout.each_cell():
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        for shape in [shape for shape in shapes.each() if shape.prop_id and is_supply(shape.prop_id)]:
            shapes.erase(shape)
    for instance in [instance for instance in cell.each_inst()
                     if layout.cell(instance.cell_index).name.startswith("VIA_via")]:
        instance.delete()
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The cells show as their M1, M4 shows the signal wiring of the banks and the
# band, and M7 the top's long wires over the band. The SRAM abstracts have no
# layout and stay black.
layers = [
    ("M1", "19/0", 0x707070, 0),
    ("M4", "40/0", 0xb040b0, 3),
    ("M7", "70/0", 0xff8800, 0),
    ("outline", "235/0", 0xcccccc, 1),
]

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
box = top.dbbox().enlarged(2.0, 2.0)
index = view.show_layout(layout, False)
view.clear_layers()
for name, source, color, pattern in layers:
    node = lay.LayerProperties()
    node.name = name
    node.source = f"{source}@{index + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.transparent = False
    view.insert_layer(view.end_layers(), node)

# every level of the hierarchy is drawn, so the banks show their contents
view.max_hier()
height = round(arguments.width * box.height() / box.width())
view.save_image_with_options(arguments.image, arguments.width, height, 0, 3, 0, box, False)
print(f"gds_picture: {arguments.image}, {arguments.width} by {height} pixels")
