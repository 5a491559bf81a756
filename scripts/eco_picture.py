import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("released")
parser.add_argument("fixed")
parser.add_argument("image")
parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
parser.add_argument("--width", type=int, required=True)
arguments = parser.parse_args()

box = db.DBox(*arguments.box)

# M1 to M4 of both layouts, flattened inside the window
layers = [("M1", 19, 0), ("V1", 21, 0), ("M2", 20, 0), ("V2", 25, 0), ("M3", 30, 0), ("M4", 40, 0)]


def regions(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    window = db.Region(db.Box(box.to_itype(layout.dbu)))
    found = {}
    for name, number, datatype in layers:
        index = layout.find_layer(number, datatype)
        region = db.Region() if index is None else db.Region(top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu)))
        found[name] = region & window
    return layout.dbu, found


dbu, released = regions(arguments.released)
_, fixed = regions(arguments.fixed)

# The fixed layout is drawn in dark grey, its new metal in red and the
# released layout's removed metal in blue. The changes are widened by 60 nm
# on each side, so that wires of 18 nm show at this scale.
picture = db.Layout()
picture.dbu = dbu
cell = picture.create_cell("changes")
styles = []
for name, _, _ in layers:
    widen = round(0.06 / dbu)
    for kind, region, color in (("layout", fixed[name], 0x383838),
                                ("added", (fixed[name] - released[name]).sized(widen), 0xff3030),
                                ("removed", (released[name] - fixed[name]).sized(widen), 0x3080ff)):
        index = picture.layer(len(styles) + 1, 0)
        cell.shapes(index).insert(region)
        styles.append((f"{name} {kind}", index, color))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
shown = view.show_layout(picture, False)
view.clear_layers()
for name, index, color in styles:
    node = lay.LayerProperties()
    node.name = name
    info = picture.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@{shown + 1}"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)
view.max_hier()
height = round(arguments.width * box.height() / box.width())
view.save_image_with_options(arguments.image, arguments.width, height, 0, 1, 0, box, False)
added = sum(fixed[name].area() - (fixed[name] & released[name]).area() for name, _, _ in layers) * dbu * dbu
print(f"eco_picture: {arguments.image}, {arguments.width} by {height} pixels, {added:.3f} um2 of new metal and vias")
