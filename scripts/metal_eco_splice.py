import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("start", help="the released layout's DEF, with the old wires")
parser.add_argument("edited", help="the DEF of the edited layout, its changed nets without wires")
parser.add_argument("routed", help="the DEF of the routing session")
parser.add_argument("nets", help="the nets and branches that the session routed")
parser.add_argument("plan", help="the nets that keep old wires, and the wires that they drop")
parser.add_argument("output")
arguments = parser.parse_args()

net_start = re.compile(r"^\s*- (\S+)")


def fail(message):
    sys.exit(f"splice: {message}")


def net_entries(lines, path):
    """The NETS section's entries by name, in order, and its line range."""
    entries = {}
    order = []
    start = end = None
    name = None
    for number, line in enumerate(lines):
        if start is None:
            if line.startswith("NETS "):
                start = number
            continue
        if line.startswith("END NETS"):
            end = number
            break
        match = net_start.match(line)
        if match:
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            entries[name] = [line]
            order.append(name)
        elif name is None:
            fail(f"unparsed line {number + 1} of the NETS section of {path}: {line.rstrip()}")
        else:
            entries[name].append(line)
    if start is None or end is None:
        fail(f"no complete NETS section in {path}")
    return entries, order, start, end


def read_lines(path):
    with open(path) as file:
        return file.readlines()


def split_entry(entry):
    """The text before the wiring, and each wiring statement."""
    text = "".join(entry).rstrip()
    if not text.endswith(";"):
        fail(f"net entry does not end with ';': {text[:80]}")
    text = text[:-1]
    if "+ ROUTED" not in text:
        return text, []
    head, wiring = text.split("+ ROUTED", 1)
    statements = [part.strip() for part in re.split(r"\bNEW\b", wiring)]
    return head, [statement for statement in statements if statement]


point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def statement_shape(statement):
    """The kind, name and box or point of one wiring statement."""
    match = re.fullmatch(r"(\S+)\s+(.*)", statement)
    if not match:
        fail(f"unparsed wiring statement: {statement}")
    layer, rest = match.groups()
    rect = re.fullmatch(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
    if rect:
        x, y, x1, y1, x2, y2 = map(int, rect.groups())
        return ("rect", layer, (x + x1, y + y1, x + x2, y + y2))
    via = re.fullmatch(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
    if via:
        x, y, name = via.groups()
        return ("via", name, (int(x), int(y)))
    points = point.findall(rest)
    if len(points) != 2 or point.sub("", rest).strip():
        fail(f"unparsed wiring statement: {statement}")
    (x1, y1), (x2, y2) = points
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    x1, y1, x2, y2 = map(int, (x1, y1, x2, y2))
    return ("segment", layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def matches(statement, drop):
    """A dropped shape of the wire shapes, as the router's session listed it."""
    kind, name, box = statement_shape(statement)
    drop_kind, drop_name, (x1, y1, x2, y2) = drop
    centre = ((x1 + x2) / 2, (y1 + y2) / 2)
    if drop_kind == "via":
        return kind == "via" and name == drop_name and abs(box[0] - centre[0]) <= 1 and abs(box[1] - centre[1]) <= 1
    if name != drop_name:
        return False
    if kind == "rect":
        return box == (x1, y1, x2, y2)
    if kind == "segment":
        sx1, sy1, sx2, sy2 = box
        inside = x1 <= sx1 and sx2 <= x2 and y1 <= sy1 and sy2 <= y2
        same_centre = abs((sx1 + sx2) / 2 - centre[0]) <= 1 and abs((sy1 + sy2) / 2 - centre[1]) <= 1
        return inside and same_centre
    return False


def merge_collinear(statements):
    """Segments on one track of one layer that overlap, as one segment.

    A branch ends on a kept wire and may draw it again; the router counts
    such overlaps of one net as violations, though the metal is the same."""
    others = []
    tracks = {}
    for statement in statements:
        kind, layer, box = statement_shape(statement)
        x1, y1, x2, y2 = box if kind == "segment" else (0, 0, 0, 0)
        if kind == "segment" and x1 == x2 and y1 != y2:
            tracks.setdefault((layer, "x", x1), []).append([y1, y2])
        elif kind == "segment" and y1 == y2 and x1 != x2:
            tracks.setdefault((layer, "y", y1), []).append([x1, x2])
        else:
            others.append(statement)
    merged = []
    for (layer, axis, fixed), spans in sorted(tracks.items()):
        spans.sort()
        joined = [spans[0]]
        for low, high in spans[1:]:
            if low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        for low, high in joined:
            if axis == "x":
                merged.append(f"{layer} ( {fixed} {low} ) ( * {high} )")
            else:
                merged.append(f"{layer} ( {low} {fixed} ) ( {high} * )")
    return merged + others


start_nets, _, _, _ = net_entries(read_lines(arguments.start), arguments.start)
edited = read_lines(arguments.edited)
edited_nets, order, first, last = net_entries(edited, arguments.edited)
routed_nets, _, _, _ = net_entries(read_lines(arguments.routed), arguments.routed)
with open(arguments.nets) as file:
    routed_names = {line.strip() for line in file if line.strip()}

# the plan
kept = {}
drops = {}
with open(arguments.plan) as file:
    for number, line in enumerate(file, 1):
        fields = line.split()
        if len(fields) == 10 and fields[0] == "keep" and fields[2] == "from" and fields[4] == "anchor":
            kept[fields[1]] = fields[3]
        elif len(fields) == 8 and fields[0] == "drop":
            drops.setdefault(fields[1], []).append((fields[2], fields[3], tuple(map(int, fields[4:8]))))
        else:
            fail(f"unparsed line {number} of {arguments.plan}: {line.rstrip()}")

# Only the routed nets and branches have regular wiring in the routing
# session, since every other net was held as a special net there.
wired = {name for name, entry in routed_nets.items() if split_entry(entry)[1]}
if wired != routed_names:
    differ = sorted(wired ^ routed_names)
    fail(f"{len(differ)} nets differ between the session's wired nets and its routed nets: {differ[:10]}")
for target in kept:
    if f"{target}_branch" not in routed_names:
        fail(f"{target} keeps its wires but has no routed branch")

spliced_entries = {}
for name in routed_names:
    if name.endswith("_branch") and name[: -len("_branch")] in kept:
        continue
    if name not in edited_nets:
        fail(f"routed net {name} is not in the edited layout")
    spliced_entries[name] = routed_nets[name]

for target, source in kept.items():
    if source not in start_nets or target not in edited_nets:
        fail(f"{target} or its source {source} is missing")
    _, old = split_entry(start_nets[source])
    remaining = list(old)
    for drop in drops.get(source, []):
        found = [statement for statement in remaining if matches(statement, drop)]
        if len(found) != 1:
            fail(f"dropped shape {drop} of {source} matches {len(found)} wiring statements")
        remaining.remove(found[0])
    for statement in remaining:
        statement_shape(statement)
    _, branch = split_entry(routed_nets[f"{target}_branch"])
    head, wiring = split_entry(edited_nets[target])
    if wiring:
        fail(f"{target} has wires in the edited layout")
    statements = merge_collinear(remaining + branch)
    text = head.rstrip() + "\n      + ROUTED " + "\n      NEW ".join(statements) + " ;\n"
    spliced_entries[target] = [text]
    print(f"splice: {target} keeps {len(remaining)} of {len(old)} wiring statements of {source} and gains {len(branch)}")

spliced = edited[: first + 1]
for name in order:
    spliced.extend(spliced_entries.get(name, edited_nets[name]))
spliced.extend(edited[last:])

with open(arguments.output, "w") as file:
    file.writelines(spliced)
print(f"splice: {len(spliced_entries)} changed nets in {arguments.output}")
