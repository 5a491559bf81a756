import argparse
import csv
import os
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

COLUMNS = ["order", "port", "direction", "edge", "layer", "x_um", "y_um"]
LEF_ITEMS = ["outline", "pins", "pin_directions", "pin_shapes"]
TABLE_ITEMS = ["pin_table", "pin_order"]
SHOWN = 3

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("pins", help="pin table of scripts/pin_table.py")
parser.add_argument("--reference-lef", required=True)
parser.add_argument("--reference-pins", required=True)
arguments = parser.parse_args()

failures = 0


def report(item, passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item} {text}")
    if not passed:
        failures += 1


class Unreadable(Exception):
    pass


def number(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        return None
    return value if value.is_finite() else None


def shown(value):
    return f"{value.normalize():f}"


def read_lef(path):
    try:
        with open(path) as file:
            lines = file.readlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    tokens = [(line, token) for line, text in enumerate(lines, 1) for token in text.split("#", 1)[0].split()]
    position = 0

    def unparsed(line, where):
        raise Unreadable(f"line {line} of {path}: unparsed statement{where}: {lines[line - 1].strip()}")

    def take():
        nonlocal position
        if position == len(tokens):
            raise Unreadable(f"{path} ends inside a statement, without END LIBRARY")
        position += 1
        return tokens[position - 1]

    def rest():
        words = []
        while True:
            line, token = take()
            if token == ";":
                return words
            words.append(token)

    # a port or obstruction: layers and rectangles only
    def shapes(where):
        found = []
        layer = None
        while True:
            line, keyword = take()
            if keyword == "END":
                return found
            words = rest()
            if keyword == "LAYER" and len(words) == 1:
                layer = words[0]
                continue
            corners = [number(word) for word in words]
            if keyword != "RECT" or layer is None or len(corners) != 4 or None in corners:
                unparsed(line, where)
            x0, y0, x1, y1 = corners
            found.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def pin(name):
        where = f" inside PIN {name}"
        found = {"direction": None, "use": None, "ports": []}
        while True:
            line, keyword = take()
            if keyword in ("DIRECTION", "USE") and found[keyword.lower()] is None:
                found[keyword.lower()] = " ".join(rest())
            elif keyword == "PORT":
                found["ports"].append(tuple(sorted(shapes(f" inside PORT of PIN {name}"))))
            elif keyword == "END":
                if take()[1] != name:
                    unparsed(line, where)
                return found
            else:
                unparsed(line, where)

    def macro(name):
        where = f" inside MACRO {name}"
        found = {"name": name, "class": None, "foreign": None, "origin": (Decimal(0), Decimal(0)),
                 "size": None, "symmetry": "", "pins": {}}
        while True:
            line, keyword = take()
            if keyword == "CLASS":
                found["class"] = " ".join(rest())
            elif keyword == "FOREIGN":
                found["foreign"] = " ".join(rest())
            elif keyword == "SYMMETRY":
                found["symmetry"] = " ".join(rest())
            elif keyword in ("ORIGIN", "SIZE"):
                words = rest()
                values = [number(word) for word in words]
                if keyword == "SIZE" and len(words) == 3 and words[1] == "BY":
                    values = [values[0], values[2]]
                if len(values) != 2 or None in values:
                    unparsed(line, where)
                found[keyword.lower()] = tuple(values)
            elif keyword == "PIN":
                pin_line, pin_name = take()
                if pin_name in found["pins"]:
                    raise Unreadable(f"line {pin_line} of {path}: PIN {pin_name} a second time")
                found["pins"][pin_name] = pin(pin_name)
            elif keyword == "OBS":
                shapes(f" inside OBS of MACRO {name}")
            elif keyword == "END":
                if take()[1] != name:
                    unparsed(line, where)
                return found
            else:
                unparsed(line, where)

    macros = []
    while True:
        line, keyword = take()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            rest()
        elif keyword == "UNITS":
            while True:
                line, word = take()
                if word == "END":
                    if take()[1] != "UNITS":
                        unparsed(line, " inside UNITS")
                    break
                words = rest()
                if word != "DATABASE" or len(words) != 2 or words[0] != "MICRONS" or number(words[1]) is None:
                    unparsed(line, " inside UNITS")
        elif keyword == "MACRO":
            macros.append(macro(take()[1]))
        elif keyword == "END":
            if take()[1] != "LIBRARY":
                unparsed(line, "")
            break
        else:
            unparsed(line, "")
    if position != len(tokens):
        unparsed(tokens[position][0], " after END LIBRARY")
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, not one")
    if macros[0]["size"] is None:
        raise Unreadable(f"{path} gives no SIZE of {macros[0]['name']}")
    return macros[0]


def read_table(path):
    try:
        with open(path, newline="") as file:
            lines = file.readlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    rows = []
    header = None
    for line, text in enumerate(lines, 1):
        if text.startswith("#"):
            continue
        row = next(csv.reader([text]), [])
        if header is None:
            if row != COLUMNS:
                raise Unreadable(f"line {line} of {path}: header {','.join(row)}, not {','.join(COLUMNS)}")
            header = row
            continue
        if len(row) != len(COLUMNS) or not row[0].isdigit() or number(row[5]) is None or number(row[6]) is None:
            raise Unreadable(f"line {line} of {path}: unparsed row: {text.strip()}")
        rows.append(row)
    if not rows:
        raise Unreadable(f"{path} holds no pin rows")
    return rows


def read(reader, paths, items):
    try:
        return [reader(path) for path in paths]
    except Unreadable as error:
        for item in items:
            report(item, False, f"cannot evaluate: {error}")
        return None


def rectangle(shape):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} ({shown(x0)} {shown(y0)}) ({shown(x1)} {shown(y1)})"


def listed(values, limit=SHOWN):
    values = list(values)
    text = ", ".join(values[:limit])
    return text + (f" and {len(values) - limit} more" if len(values) > limit else "")


def difference(old_ports, new_ports):
    old = Counter(shape for port in old_ports for shape in port)
    new = Counter(shape for port in new_ports for shape in port)
    gone = sorted((old - new).elements())
    came = sorted((new - old).elements())
    if not gone and not came:
        return f"the same shapes in {len(new_ports)} ports, old in {len(old_ports)} ports"
    text = f"old {listed(map(rectangle, gone)) or 'none'}, new {listed(map(rectangle, came)) or 'none'}"
    if len(gone) == 1 and len(came) == 1 and gone[0][0] == came[0][0]:
        moved = [came[0][index] - gone[0][index] for index in range(1, 5)]
        if moved[0] == moved[2] and moved[1] == moved[3]:
            text += f", moved by ({shown(moved[0])} {shown(moved[1])}) um"
    return text


def outline(macro):
    width, height = macro["size"]
    x, y = macro["origin"]
    return (f"{macro['name']}, {shown(width)} by {shown(height)} um, origin ({shown(x)} {shown(y)}), "
            f"class {macro['class']}, foreign {macro['foreign']}, symmetry {macro['symmetry'] or 'none'}")


def compare_lef(old, new, level):
    old_outline, new_outline = outline(old), outline(new)
    report("outline", old_outline == new_outline,
           f"{level}: {new_outline}" + ("" if old_outline == new_outline else f"; old {old_outline}"))

    old_pins, new_pins = old["pins"], new["pins"]
    missing = [name for name in old_pins if name not in new_pins]
    added = [name for name in new_pins if name not in old_pins]
    supplies = sum(1 for pin in new_pins.values() if pin["use"] in ("POWER", "GROUND"))
    report("pins", not missing and not added,
           f"{level}: {len(new_pins)} pins ({len(new_pins) - supplies} signal, {supplies} supply), old {len(old_pins)}"
           + (f"; missing {listed(missing)}" if missing else "")
           + (f"; added {listed(added)}" if added else ""))

    common = [name for name in old_pins if name in new_pins]
    kinds = lambda pin: f"{pin['direction']} {pin['use']}"
    unlike = [name for name in common if kinds(old_pins[name]) != kinds(new_pins[name])]
    report("pin_directions", not unlike,
           f"{level}: direction and use of {len(common) - len(unlike)} of {len(common)} pins as old"
           + (f"; first {unlike[0]}: old {kinds(old_pins[unlike[0]])}, new {kinds(new_pins[unlike[0]])}" if unlike else ""))

    ports = lambda pin: sorted(pin["ports"])
    moved = [name for name in common if ports(old_pins[name]) != ports(new_pins[name])]
    count = sum(len(port) for name in common for port in new_pins[name]["ports"])
    layers = sorted({shape[0] for name in common for port in new_pins[name]["ports"] for shape in port})
    report("pin_shapes", not moved,
           f"{level}: {len(common) - len(moved)} of {len(common)} pins with the old shapes "
           f"({count} rectangles on {', '.join(layers) or 'no layer'})"
           + (f"; first {moved[0]}: {difference(ports(old_pins[moved[0]]), ports(new_pins[moved[0]]))}"
              + (f"; also {listed(moved[1:])}" if len(moved) > 1 else "") if moved else ""))


def compare_tables(old, new, level):
    def places(rows):
        found = {}
        for row in rows:
            found.setdefault(row[1], []).append(",".join(row[2:]))
        return found

    old_places, new_places = places(old), places(new)
    twice = [port for port, rows in new_places.items() if len(rows) > 1]
    missing = [port for port in old_places if port not in new_places]
    added = [port for port in new_places if port not in old_places]
    unlike = [port for port in old_places if port in new_places and old_places[port] != new_places[port]]
    first = unlike[0] if unlike else None
    report("pin_table", not (twice or missing or added or unlike),
           f"{level}: direction, edge, layer and position of {len(old_places) - len(missing) - len(unlike)} "
           f"of {len(old_places)} ports as old, in {len(new)} rows"
           + (f"; in several rows {listed(twice)}" if twice else "")
           + (f"; missing {listed(missing)}" if missing else "")
           + (f"; added {listed(added)}" if added else "")
           + (f"; first {first}: old {' '.join(old_places[first])}, new {' '.join(new_places[first])}" if first else ""))

    sequence = lambda row: f"{row[0]},{row[1]}"
    index = next((index for index, (old_row, new_row) in enumerate(zip(old, new))
                  if sequence(old_row) != sequence(new_row)), None)
    if index is None and len(old) != len(new):
        index = min(len(old), len(new))
    text = f"{level}: {len(new)} rows" + (" in the old order" if index is None else f", old {len(old)}")
    if index is not None:
        text += (f"; first at row {index}: old {sequence(old[index]) if index < len(old) else 'no row'}, "
                 f"new {sequence(new[index]) if index < len(new) else 'no row'}")
    report("pin_order", index is None, text)


lefs = read(read_lef, [arguments.reference_lef, arguments.lef], LEF_ITEMS)
level = lefs[1]["name"] if lefs else os.path.basename(arguments.lef).split(".")[0]
if lefs:
    compare_lef(*lefs, level)

tables = read(read_table, [arguments.reference_pins, arguments.pins], TABLE_ITEMS)
if tables:
    compare_tables(*tables, level)

print(f"{'FAIL' if failures else 'PASS'} contract {level}, {arguments.lef} and {arguments.pins} against "
      f"{arguments.reference_lef} and {arguments.reference_pins}: {failures} item(s) failed")
sys.exit(1 if failures else 0)
