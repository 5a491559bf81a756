import argparse
import csv
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

started = time.monotonic()
parser = argparse.ArgumentParser()
parser.add_argument("released", help="assembled GDS of the release")
parser.add_argument("eco", help="assembled GDS of the ECO")
parser.add_argument("--top", required=True)
parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology file")
parser.add_argument("--hold", nargs="*", default=[], help="layers that must not change")
parser.add_argument("--csv")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=20.0, help="tile edge of the XOR in um")
arguments = parser.parse_args()

sides = ("released", "ECO")
purposes = {"drawing", "pin", "label", "net", "blockage"}
orientations = {0: "N", 1: "W", 2: "S", 3: "E", 4: "FS", 5: "FW", 6: "FN", 7: "FE"}
failures = []


def report(item, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {item} {text}")
    if not passed:
        failures.append(item)


def stop(text):
    print(f"FAIL inputs {text}")
    print("FAIL mask_compare cannot evaluate")
    print("masks changed: unknown")
    sys.exit(1)


# layer map
# Names and purposes come from the kit's layer properties, which the
# technology file names, and from the LEF/DEF reader's layer map for the
# pairs that the properties leave unnamed. The stack from M1 up is read
# from the technology's connectivity, and every other layer of the map is a
# base layer.
def read_xml(path, what):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the {what} {path}: {error}")


map_path = Path(arguments.layer_map)
technology = read_xml(map_path, "layer map")
properties_file = (technology.findtext("layer-properties_file") or "").strip()
if not properties_file:
    stop(f"no layer properties file in {map_path}")
properties_path = map_path.parent / properties_file
properties = read_xml(properties_path, "layer properties")

names = {}
for entry in properties.iter("properties"):
    source = (entry.findtext("source") or "").strip()
    match = re.fullmatch(r"(\d+)/(\d+)@1", source)
    if not match:
        stop(f"unparsed layer source '{source}' in {properties_path}")
    key = (int(match.group(1)), int(match.group(2)))
    label = " ".join((entry.findtext("name") or "").split())
    if not label:
        continue
    numbered = re.fullmatch(r"(\d+) ?/ ?(\d+) (.+)", label)
    if numbered:
        if (int(numbered.group(1)), int(numbered.group(2))) != key:
            stop(f"layer name '{label}' does not match its source {source} in {properties_path}")
        label = numbered.group(3)
    words = label.split()
    if len(words) > 1 and words[-1].lower() in purposes:
        named = (" ".join(words[:-1]), words[-1].lower())
    else:
        named = (label, "")
    if names.setdefault(key, named) != named:
        stop(f"{key[0]}/{key[1]} is named twice in {properties_path}")

reader_map = technology.findtext("reader-options/lefdef/layer-map") or ""
listed = re.fullmatch(r"\s*layer_map\((.*)\)\s*", reader_map, re.S)
if not listed:
    stop(f"unparsed LEF/DEF layer map in {map_path}")
entries = re.findall(r"'([^']*)'", listed.group(1))
if re.sub(r"'[^']*'", "", listed.group(1)).strip(" ;"):
    stop(f"unparsed text in the LEF/DEF layer map of {map_path}")
for entry in entries:
    match = re.fullmatch(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
    if not match:
        stop(f"unparsed LEF/DEF layer map entry '{entry}' in {map_path}")
    name, _, suffix = match.group(1).partition(".")
    purpose = {"": "drawing", "PIN": "pin", "LABEL": "label"}.get(suffix)
    if purpose is None:
        stop(f"unknown suffix in LEF/DEF layer map entry '{entry}' in {map_path}")
    names.setdefault((int(match.group(2)), int(match.group(3))), (name, purpose))

links = {}
for connection in technology.findall("connectivity/connection"):
    parts = [part.strip() for part in (connection.text or "").split(",")]
    if len(parts) != 3 or not all(parts):
        stop(f"unparsed connection '{connection.text}' in {map_path}")
    links[parts[0]] = parts[1:]
symbols = {}
for symbol in technology.findall("connectivity/symbols"):
    match = re.fullmatch(r"\s*(\w+)\s*=\s*'(.*)'\s*", symbol.text or "")
    if not match:
        stop(f"unparsed symbol '{symbol.text}' in {map_path}")
    symbols[match.group(1)] = match.group(2).strip()
if "M1" not in links:
    stop(f"no connection from M1 in {map_path}")
stack = []
conductor = "M1"
while conductor in links and conductor not in stack:
    stack.append(conductor)
    via, conductor = links[stack[-1]]
    stack.append(via)
stack_numbers = set()
for name in stack:
    if name not in symbols:
        continue
    match = re.fullmatch(r"(\d+)/(\d+)", symbols[name])
    if not match:
        stop(f"unparsed layer '{symbols[name]}' of {name} in {map_path}")
    key = (int(match.group(1)), int(match.group(2)))
    if names.get(key, ("",))[0] != name:
        stop(f"{name} is {key[0]}/{key[1]} in the connectivity but {names.get(key, ('nothing',))[0]} in the layer names")
    stack_numbers.add(key[0])
stack = [name for name in stack if name in symbols]

order = {key: index for index, key in enumerate(names)}
layer_class = {key: "stack" if key[0] in stack_numbers else "base" for key in names}
map_layers = list(dict.fromkeys(name for name, _ in names.values()))
base_layers = [name for name in map_layers if any(names[key][0] == name and layer_class[key] == "base" for key in names)]
print(f"mask_compare: released {arguments.released}, ECO {arguments.eco}, top {arguments.top}")
print(f"map: {map_path.name} with {properties_path.name}, {len(names)} layer/datatype pairs; "
      f"stack from M1: {' '.join(stack)}; base layers: {', '.join(base_layers)}")

unknown_holds = [name for name in arguments.hold if name not in map_layers]
if unknown_holds:
    stop(f"held layers not in the map: {' '.join(unknown_holds)}")
print(f"hold: {' '.join(arguments.hold) or 'none'}")


def shape_count(number):
    return f"{number} shape" + ("" if number == 1 else "s")


def describe(key):
    if key not in names:
        return f"{key[0]}/{key[1]} (not in the map)"
    name, purpose = names[key]
    return f"{name} {purpose} ({key[0]}/{key[1]})" if purpose else f"{name} ({key[0]}/{key[1]})"


# layouts
layouts = []
for path in (arguments.released, arguments.eco):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    layouts.append(layout)
read_done = time.monotonic()

if layouts[0].dbu != layouts[1].dbu:
    stop(f"database units differ: {layouts[0].dbu} um in {arguments.released}, {layouts[1].dbu} um in {arguments.eco}")
dbu = layouts[0].dbu
tops = []
for side, layout, path in zip(sides, layouts, (arguments.released, arguments.eco)):
    top = layout.cell(arguments.top)
    if top is None:
        stop(f"no cell {arguments.top} in {path}")
    others = sorted(cell.name for cell in layout.top_cells() if cell.name != arguments.top)
    if others:
        stop(f"top cells beside {arguments.top} in {path}: {', '.join(others[:10])}")
    tops.append(top)

keys = []
unknown = []
for side, layout in zip(sides, layouts):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key not in keys:
            keys.append(key)
        if key not in names and f"{key[0]}/{key[1]} in {side}" not in unknown:
            unknown.append(f"{key[0]}/{key[1]} in {side}")
keys.sort(key=lambda key: (order.get(key, len(order)), key))
report("layers", not unknown, f"{len(keys)} layer/datatype pairs, "
       + (f"not in the map: {', '.join(unknown)}" if unknown else "every one in the map"))


# cell trees
# Each cell is compared with the cell of its name in the other layout: its
# own shapes on every layer and its instances with their transformations.
# A shape or instance found in one tree alone marks a window, in which the
# flattened layers are compared exactly.
own = [defaultdict(Counter), defaultdict(Counter)]
texts = [defaultdict(Counter), defaultdict(Counter)]
boxes = [[], []]
instances = [[], []]
cells_alone = [[], []]
strange = []
current = {"cells": (None, None), "key": None}


def begin_cell(cell_a, cell_b):
    current["cells"] = (cell_a.cell_index(), cell_b.cell_index())


def begin_layer(info, *indexes):
    current["key"] = (info.layer, info.datatype)


def shape_event(side):
    def record(shape, *rest):
        cell = current["cells"][side]
        own[side][cell][current["key"]] += 1
        boxes[side].append((cell, shape.bbox()))
    return record


def text_event(side):
    def record(text, *rest):
        texts[side][current["cells"][side]][current["key"]] += 1
    return record


def instance_event(side):
    def record(array, *rest):
        instances[side].append((current["cells"][side], array.dup()))
    return record


def cell_event(side):
    def record(cell):
        cells_alone[side].append(cell.name)
    return record


def strange_event(kind):
    def record(*shape):
        strange.append(f"{kind} on {current['key']}")
    return record


diff = db.LayoutDiff()
diff.on_begin_cell = begin_cell
diff.on_begin_layer = begin_layer
for side, suffix in enumerate(("a_only", "b_only")):
    for kind in ("polygon", "box", "path"):
        setattr(diff, f"on_{kind}_in_{suffix}", shape_event(side))
    setattr(diff, f"on_text_in_{suffix}", text_event(side))
    setattr(diff, f"on_instance_in_{suffix}", instance_event(side))
    setattr(diff, f"on_cell_in_{suffix}", cell_event(side))
    setattr(diff, f"on_edge_in_{suffix}", strange_event("edge"))
    setattr(diff, f"on_edge_pair_in_{suffix}", strange_event("edge pair"))
flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoTextDetails
         | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.FlattenArrayInsts
         | db.LayoutDiff.DontSummarizeMissingLayers)
diff.compare(tops[0], tops[1], flags, 0)
if strange:
    stop(f"shapes of a kind that GDS does not hold: {', '.join(sorted(set(strange)))}")


def census(layout, top):
    """Children, placements under the top, layers and flattened shape counts of every cell."""
    used = set(top.called_cells()) | {top.cell_index()}
    indexes = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    children = {}
    layers = {}
    flat = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in used:
            continue
        cell = layout.cell(cell_index)
        counts = Counter()
        for instance in cell.each_inst():
            counts[instance.cell_index] += instance.size()
        children[cell_index] = counts
        shapes = Counter({key: cell.shapes(index).size() for index, key in indexes.items() if not cell.shapes(index).is_empty()})
        layers[cell_index] = set(shapes)
        for child, number in counts.items():
            layers[cell_index] |= layers[child]
            for key, count in flat[child].items():
                shapes[key] += number * count
        flat[cell_index] = shapes
    placements = Counter({top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        for child, number in children.get(cell_index, {}).items():
            placements[child] += placements[cell_index] * number
    kinds = {}
    for cell_index in used:
        if cell_index == top.cell_index():
            kinds[cell_index] = "top"
        elif layers[cell_index] and all(layer_class.get(key) == "stack" for key in layers[cell_index]):
            kinds[cell_index] = "geometry"
        elif not children[cell_index]:
            kinds[cell_index] = "master"
        else:
            kinds[cell_index] = "partition"
    return {"children": children, "layers": layers, "flat": flat, "placements": placements, "kinds": kinds}


trees = [census(layout, top) for layout, top in zip(layouts, tops)]


signatures = {}


def signature(side, cell_index):
    """Content of a leaf cell, so that a renamed copy pairs with its original."""
    if (side, cell_index) in signatures:
        return signatures[(side, cell_index)]
    layout = layouts[side]
    cell = layout.cell(cell_index)
    base = re.sub(r"\$\d+$", "", cell.name)
    if trees[side]["children"][cell_index]:
        signatures[(side, cell_index)] = base
        return base
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
        shapes = sorted(str(shape.polygon if not shape.is_text() else shape.text) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(f"{layout.get_info(index)}:{';'.join(shapes)}\n".encode())
    signatures[(side, cell_index)] = (base, digest.hexdigest())
    return signatures[(side, cell_index)]


# instances in one tree alone, with renamed copies of a cell paired off
keyed = [defaultdict(list), defaultdict(list)]
for side in (0, 1):
    layout = layouts[side]
    for parent, array in instances[side]:
        key = (layout.cell(parent).name, signature(side, array.cell_index), str(array.cplx_trans))
        keyed[side][key].append((parent, array))
unpaired = [[], []]
renamed = 0
for key in set(keyed[0]) | set(keyed[1]):
    common = min(len(keyed[0][key]), len(keyed[1][key]))
    renamed += common
    for side in (0, 1):
        unpaired[side].extend(keyed[side][key][common:])

# windows and the counts of shapes in one layout alone
only = [Counter(), Counter()]
suspects = set()
for side in (0, 1):
    tree = trees[side]
    for cell_index, counts in own[side].items():
        for key, count in counts.items():
            only[side][key] += count * tree["placements"][cell_index]
            suspects.add(key)
    for cell_index, counts in texts[side].items():
        for key, count in counts.items():
            only[side][key] += count * tree["placements"][cell_index]
    for parent, array in unpaired[side]:
        child = array.cell_index
        for key, count in tree["flat"][child].items():
            only[side][key] += count * array.size() * tree["placements"][parent]
        suspects |= tree["layers"][child]
        box = array.bbox(layouts[side])
        if not box.empty():
            boxes[side].append((parent, box))

windows = db.Region()
for side in (0, 1):
    layout = layouts[side]
    marker = layout.layer()
    for cell_index, box in boxes[side]:
        layout.cell(cell_index).shapes(marker).insert(box)
    windows += db.Region(tops[side].begin_shapes_rec(marker))
windows.merge()
tree_done = time.monotonic()

differing_cells = sorted({layouts[side].cell(cell).name for side in (0, 1) for cell in list(own[side]) + list(texts[side])}
                         | {layouts[side].cell(parent).name for side in (0, 1) for parent, _ in unpaired[side]})
print(f"tree: {len(trees[0]['kinds'])} cells under {arguments.top} in released, {len(trees[1]['kinds'])} in ECO; "
      f"cells that differ: {', '.join(differing_cells[:12]) or 'none'}"
      + (f" and {len(differing_cells) - 12} more" if len(differing_cells) > 12 else "")
      + f"; {len(unpaired[0])} instances only in released, {len(unpaired[1])} only in ECO, {renamed} renamed copies paired")
for side in (0, 1):
    if cells_alone[side]:
        print(f"cells only in {sides[side]}: {', '.join(sorted(cells_alone[side])[:20])}"
              + (f" and {len(cells_alone[side]) - 20} more" if len(cells_alone[side]) > 20 else ""))


# exact XOR of the flattened layers within the windows
# A window spanning most of the top is dropped, since confining the
# iterators then costs more than it saves.
class XorArea(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, region, dbu, clip):
        if not region.is_empty():
            self.area += region.area()
            self.box = self.box + region.bbox()


results = {}
top_area = max(tops[0].bbox().area(), tops[1].bbox().area(), 1)
confined = windows.area() < 0.5 * top_area and windows.count() < 200000
if not windows.is_empty():
    print(f"windows: {windows.count()} polygons, {windows.area() * dbu * dbu:.3f} um2, "
          f"{100.0 * windows.area() / top_area:.3g}% of the top, " + ("confined" if confined else "whole layout"))
    processor = db.TilingProcessor()
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile, arguments.tile)
    processor.dbu = dbu
    for number, key in enumerate(key for key in keys if key in suspects):
        for side, name in ((0, "a"), (1, "b")):
            layout = layouts[side]
            index = layout.layer(*key)
            if confined:
                iterator = db.RecursiveShapeIterator(layout, tops[side], index, windows, False)
            else:
                iterator = tops[side].begin_shapes_rec(index)
            processor.input(f"{name}{number}", iterator)
        results[key] = XorArea()
        processor.output(f"x{number}", results[key])
        processor.queue(f"var d{number} = a{number} ^ b{number}; _output(x{number}, _tile ? d{number} & _tile : d{number}, false)")
    processor.execute("mask compare")
xor_done = time.monotonic()


# layers
rows = []
changed_keys = []
for key in keys:
    result = results.get(key)
    area = result.area * dbu * dbu if result else 0.0
    status = "changed" if area else "rearranged" if only[0][key] or only[1][key] else "equal"
    name, purpose = names.get(key, (f"{key[0]}/{key[1]}", "unknown"))
    rows.append({"layer": name, "purpose": purpose, "gds": f"{key[0]}/{key[1]}", "class": layer_class.get(key, "unknown"),
                 "shapes_released": trees[0]["flat"][tops[0].cell_index()][key],
                 "shapes_eco": trees[1]["flat"][tops[1].cell_index()][key],
                 "only_released": only[0][key], "only_eco": only[1][key],
                 "xor_area_um2": f"{area:.6f}", "status": status})
    if status == "changed":
        changed_keys.append(key)
        box = result.box
        print(f"changed {describe(key)}: {shape_count(only[0][key])} only in released, {only[1][key]} only in ECO, "
              f"XOR {area:.6f} um2 within ({box.left * dbu:g} {box.bottom * dbu:g}) ({box.right * dbu:g} {box.top * dbu:g}) um")
    elif status == "rearranged":
        print(f"rearranged {describe(key)}: {shape_count(only[0][key])} only in released, {only[1][key]} only in ECO, "
              "same flattened geometry")
equal = [describe(key) for key, row in zip(keys, rows) if row["status"] != "changed"]
print(f"equal ({len(equal)}): {', '.join(equal) or 'none'}")

# base layers, held layers, masters and placements
base_changed = [describe(key) for key in changed_keys if layer_class.get(key) != "stack"]
report("base", not base_changed, f"base layers changed: {', '.join(base_changed)}" if base_changed
       else "no base layer changed")
held = [describe(key) for key in changed_keys if names.get(key, ("",))[0] in arguments.hold]
report("hold", not held, f"held layers changed: {', '.join(held)}" if held
       else f"held layers unchanged: {' '.join(arguments.hold) or 'none held'}")

masters = []
for side in (0, 1):
    for cell_index in set(own[side]) | set(texts[side]):
        if trees[side]["kinds"].get(cell_index) == "master":
            counts = own[side][cell_index] + texts[side][cell_index]
            masters.append(f"{layouts[side].cell(cell_index).name} has {shape_count(sum(counts.values()))} only in {sides[side]} on "
                           + ", ".join(describe(key) for key in sorted(counts, key=lambda key: order.get(key, 0))))
report("masters", not masters, "; ".join(sorted(masters)[:10]) if masters else "every master cell is unchanged")

moved = [[(parent, array) for parent, array in unpaired[side]
          if trees[side]["kinds"].get(array.cell_index) in ("master", "partition")] for side in (0, 1)]
details = []
for side in (0, 1):
    layout = layouts[side]
    wanted = defaultdict(dict)
    for parent, array in moved[side][:5]:
        wanted[parent][(array.cell_index, str(array.trans))] = None
    for parent, found in wanted.items():
        for instance in layout.cell(parent).each_inst():
            key = (instance.cell_index, str(instance.trans))
            if key in found:
                found[key] = instance.property(1)
    for parent, array in moved[side][:5]:
        trans = array.trans
        name = wanted[parent][(array.cell_index, str(trans))] or "unnamed"
        details.append(f"{sides[side]} {name} {layout.cell(array.cell_index).name} at "
                       f"({trans.disp.x * dbu:g} {trans.disp.y * dbu:g}) {orientations[trans.rot]} in {layout.cell(parent).name}")
report("placements", not (moved[0] or moved[1]),
       f"placements of masters and partitions only in released: {len(moved[0])}, only in ECO: {len(moved[1])}"
       + (f"; {'; '.join(details)}" if details else ""))

if arguments.csv:
    with open(arguments.csv, "w", newline="") as file:
        file.write(f"# generated by checks/mask_compare.py from {arguments.released} and {arguments.eco}\n")
        writer = csv.DictWriter(file, fieldnames=list(rows[0]) if rows else ["layer"])
        writer.writeheader()
        writer.writerows(rows)

finished = time.monotonic()
print(f"time: read {read_done - started:.1f} s, cell trees {tree_done - read_done:.1f} s, "
      f"XOR {xor_done - tree_done:.1f} s on {arguments.threads} threads, total {finished - started:.1f} s")
masks = list(dict.fromkeys(names.get(key, (f"{key[0]}/{key[1]}",))[0] for key in changed_keys))
print(f"{'FAIL' if failures else 'PASS'} mask_compare {len(failures)} item(s) failed"
      + (f": {' '.join(dict.fromkeys(failures))}" if failures else ""))
print(f"masks changed: {' '.join(masks) or 'none'}")
sys.exit(1 if failures else 0)
