import argparse
import math
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("table", help="the spare table that the layout must keep, its plan")
parser.add_argument("--settings", required=True, help="the level's flow settings, which set spare_pitch")
parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions and sizes")
arguments = parser.parse_args()

# member names of the convention by which the flow names its spares
MEMBERS = {"flop0", "flop1", "gate", "nand2", "nand3", "nor2", "nor3", "aoi21", "aoi22", "oai21", "oai22",
           "mux", "xor", "inv0", "inv1", "buf0", "buf1", "buf2", "and", "tie"}
HEADER = "instance,cell,x_um,y_um,group,region"
name_pattern = re.compile(r"spare_(([^_\s]+)_[^_\s]+)_([^_\s]+)")
failures = 0


def report(item, passed, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item} {text}")
    if not passed:
        failures += 1


def stop(text):
    print(f"FAIL inputs {text}")
    print("FAIL spares inputs cannot be read")
    sys.exit(1)


def first(faults, count=4):
    text = "; ".join(faults[:count])
    if len(faults) > count:
        text += f"; {len(faults) - count} more"
    return text


def is_tie(cell):
    return cell.startswith("TIE")


# cell LEFs: size, class and signal pin directions of each macro
def read_lefs(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            stop(f"the LEF {path} cannot be read: {error}")
        for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            body = macro.group(2)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", body, re.M)
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                use = re.search(r"^\s*USE (\w+) ;", pin.group(2), re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION (\w+)", pin.group(2), re.M)
                pins[pin.group(1)] = direction.group(1) if direction else "UNKNOWN"
            cells[macro.group(1)] = {
                "class": kind.group(1) if kind else "",
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "pins": pins,
            }
    return cells


# The DEF is read statement by statement in COMPONENTS and NETS, and a
# statement that is not read stops the check. Net routing is skipped.
COMPONENT_ARGUMENTS = {"SOURCE": 1, "WEIGHT": 1, "EEQMASTER": 1, "REGION": 1, "MASKSHIFT": 1, "UNPLACED": 0,
                       "ROUTEHALO": 3}
NET_ARGUMENTS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "PATTERN": 1, "ESTCAP": 1, "XTALK": 1,
                 "FREQUENCY": 1, "ORIGINAL": 1, "SHIELDNET": 1, "FIXEDBUMP": 0}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Unread(Exception):
    pass


def properties(tokens, index):
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        index += 1
    return index


def parse_component(tokens):
    if len(tokens) < 4 or tokens[0] != "-":
        raise Unread("not a component")
    entry = {"master": tokens[2], "status": None, "x": None, "y": None, "orient": None}
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unread(f"'{tokens[index]}' where a '+' was due")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise Unread(f"no point after {keyword}")
            entry.update(status=keyword, x=int(tokens[index + 1]), y=int(tokens[index + 2]), orient=tokens[index + 4])
            index += 5
        elif keyword == "HALO":
            index += 5 if tokens[index] == "SOFT" else 4
        elif keyword == "PROPERTY":
            index = properties(tokens, index)
        elif keyword in COMPONENT_ARGUMENTS:
            if keyword == "UNPLACED":
                entry["status"] = keyword
            index += COMPONENT_ARGUMENTS[keyword]
        else:
            raise Unread(f"unknown keyword {keyword}")
        if index >= len(tokens):
            raise Unread("no ';'")
    return tokens[1], entry


def parse_net(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Unread("not a net")
    connections = []
    index = 2
    while tokens[index] == "(":
        close = tokens.index(")", index)
        inner = tokens[index + 1:close]
        if len(inner) not in (2, 4) or (len(inner) == 4 and inner[2:] != ["+", "SYNTHESIZED"]):
            raise Unread(f"connection ( {' '.join(inner)} )")
        connections.append((inner[0], inner[1]))
        index = close + 1
    while tokens[index] != ";":
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unread(f"'{tokens[index]}' where a '+' was due")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ROUTING or keyword == "PROPERTY":
            index = properties(tokens, index)
        elif keyword in NET_ARGUMENTS:
            index += NET_ARGUMENTS[keyword]
        else:
            raise Unread(f"unknown keyword {keyword}")
        if index >= len(tokens):
            raise Unread("no ';'")
    return tokens[1], connections


def read_def(path):
    design = {"units": None, "components": {}, "nets": {}, "ports": {}}
    section = None
    statement = []
    routing = False
    port = None
    try:
        file = open(path)
    except OSError as error:
        stop(f"the DEF {path} cannot be read: {error}")
    with file:
        for number, line in enumerate(file, 1):
            stripped = line.strip()
            if section is None:
                if match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", stripped):
                    design["units"] = int(match.group(1))
                elif match := re.match(r"(COMPONENTS|NETS|PINS) (\d+) ;$", stripped):
                    section, declared, found = match.group(1), int(match.group(2)), 0
                continue
            if stripped == f"END {section}":
                if statement:
                    stop(f"{path} line {start}: a statement of {section} without its ';'")
                if section != "PINS" and found != declared:
                    stop(f"{path} declares {declared} {section.lower()} and holds {found}")
                section = None
                continue
            if section == "PINS":
                if match := re.match(r"- (\S+) \+ NET ", stripped):
                    port = match.group(1)
                if match := re.search(r"\+ DIRECTION (\w+)", stripped):
                    design["ports"][port] = match.group(1)
                continue
            if not stripped or stripped.startswith("#"):
                continue
            if stripped.startswith("- ") == bool(statement):
                stop(f"{path} line {number}: not read in {section}: {stripped[:100]}")
            if not statement:
                start = number

            # routing holds no connection and is passed over up to the next '+'
            if routing and "+" not in stripped and ";" not in stripped:
                continue
            for token in stripped.split():
                if routing and token not in ("+", ";"):
                    continue
                routing = section == "NETS" and token in ROUTING and statement[-1:] == ["+"]
                statement.append(token)
            if statement[-1] != ";":
                continue
            try:
                if section == "COMPONENTS":
                    name, entry = parse_component(statement)
                    design["components"][name] = entry
                else:
                    name, connections = parse_net(statement)
                    design["nets"][name] = connections
            except (Unread, ValueError, IndexError) as error:
                stop(f"{path} line {start}: not read in {section} ({error}): {' '.join(statement)[:120]}")
            found += 1
            statement = []
            routing = False
    if section is not None:
        stop(f"{path} ends inside {section}")
    if design["units"] is None or not design["components"]:
        stop(f"no units or components in {path}")
    return design


def read_table(path):
    rows = {}
    try:
        with open(path) as file:
            lines = [line.rstrip("\n") for line in file if not line.startswith("#") and line.strip()]
    except OSError as error:
        stop(f"the spare table {path} cannot be read: {error}")
    if not lines or lines[0] != HEADER:
        stop(f"{path} does not begin with {HEADER}")
    for line in lines[1:]:
        fields = line.split(",")
        parts = name_pattern.fullmatch(fields[0]) if len(fields) == 6 else None
        if not parts or fields[4:] != [parts.group(1), parts.group(2)] \
                or not all(re.fullmatch(r"-?\d+\.\d{3}", value) for value in fields[2:4]):
            stop(f"a row of {path} that is not read: {line}")
        if fields[0] in rows:
            stop(f"{path} lists {fields[0]} twice")
        rows[fields[0]] = {"cell": fields[1], "x": float(fields[2]), "y": float(fields[3]), "group": fields[4]}
    if not rows:
        stop(f"{path} lists no spares")
    if list(rows) != sorted(rows):
        stop(f"{path} is not sorted by instance")
    return rows


def read_pitch(path):
    script = ("set reader [interp create]\n"
              "$reader eval {proc unknown args {}}\n"
              f"if {{[catch {{$reader eval [list source {{{path}}}]}} message]}} {{puts stderr $message; exit 1}}\n"
              "if {![$reader eval {info exists spare_pitch}]} {puts stderr {sets no spare_pitch}; exit 1}\n"
              "puts [$reader eval {set spare_pitch}]\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise ValueError(f"{path} {result.stderr.strip() or 'cannot be read'}")
    return float(result.stdout.strip())


cells = read_lefs(arguments.lef)
design = read_def(arguments.def_file)
plan = read_table(arguments.table)
scale = design["units"]
components = design["components"]
print(f"spares: {arguments.def_file} against {arguments.table}")

spares = {name: entry for name, entry in components.items() if name.startswith("spare_")}
named = {name: name_pattern.fullmatch(name) for name in spares}

# placed: the plan's spares in place, and no others
faults = []
statuses = {}
for name, row in plan.items():
    entry = components.get(name)
    if entry is None:
        faults.append(f"{name} not in the DEF")
        continue
    statuses[entry["status"]] = statuses.get(entry["status"], 0) + 1
    if entry["master"] != row["cell"]:
        faults.append(f"{name} is {entry['master']}, planned {row['cell']}")
    if entry["status"] not in ("PLACED", "FIXED"):
        faults.append(f"{name} is {entry['status'] or 'without a placement'}")
    elif abs(entry["x"] / scale - row["x"]) > 0.0005 or abs(entry["y"] / scale - row["y"]) > 0.0005:
        faults.append(f"{name} at ({entry['x'] / scale:.3f} {entry['y'] / scale:.3f}), planned ({row['x']:.3f} {row['y']:.3f})")
extra = sorted(set(spares) - set(plan))
if extra:
    faults.append(f"{len(extra)} spares not in the table, first {extra[0]}")
missing_groups = sorted({row["group"] for name, row in plan.items() if name not in components})
text = f"{len(plan) - sum(1 for name in plan if name not in components)} of {len(plan)} planned spares in the DEF, " \
    + ", ".join(f"{count} {status or 'unplaced'}" for status, count in sorted(statuses.items(), key=lambda item: str(item[0])))
if missing_groups:
    text += f"; groups without a spare in place: {', '.join(missing_groups[:6])}"
report("placed", not faults, text + (f"; {first(faults)}" if faults else ""))

# pins of each instance, and the connections of each net
pin_nets = {}
for net, connections in design["nets"].items():
    for instance, pin in connections:
        if instance.startswith("spare_"):
            pin_nets[(instance, pin)] = net


def direction(instance, pin):
    if instance == "PIN":
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(design["ports"].get(pin), "INOUT")
    entry = components.get(instance)
    if entry is None or entry["master"] not in cells:
        return "UNKNOWN"
    return cells[entry["master"]]["pins"].get(pin, "UNKNOWN")


def spare_tie(instance, pin):
    entry = components.get(instance)
    return instance in spares and entry is not None and is_tie(entry["master"]) and direction(instance, pin) == "OUTPUT"


def label(instance, pin):
    return f"port {pin}" if instance == "PIN" else f"{instance} {pin}"


unknown = sorted({entry["master"] for entry in spares.values() if entry["master"] not in cells})
if unknown:
    report("lefs", False, f"spare cells that no LEF gives: {', '.join(unknown)}")

# tied: every input of a non-tie spare on a net that a spare tie of its own
# group drives alone
faults = []
inputs = 0
tie_nets = set()
for name, entry in sorted(spares.items()):
    if is_tie(entry["master"]) or entry["master"] not in cells:
        continue
    for pin, kind in sorted(cells[entry["master"]]["pins"].items()):
        if kind != "INPUT":
            continue
        inputs += 1
        net = pin_nets.get((name, pin))
        if net is None:
            faults.append(f"{name} {pin} on no net")
            continue
        tie_nets.add(net)
        drivers = [(instance, other) for instance, other in design["nets"][net]
                   if direction(instance, other) in ("OUTPUT", "INOUT", "UNKNOWN")]
        if len(drivers) != 1 or not spare_tie(*drivers[0]):
            faults.append(f"{name} {pin} on {net}, driven by {', '.join(label(*driver) for driver in drivers) or 'nothing'}")
        elif named[drivers[0][0]] and named[name] and named[drivers[0][0]].group(1) != named[name].group(1):
            faults.append(f"{name} {pin} tied by {drivers[0][0]} of another group")
report("tied", not faults and inputs > 0,
       f"{inputs - len(faults)} of {inputs} spare inputs on a net driven by their group's tie cell alone"
       + (f"; {first(faults)}" if faults else ""))

# unloaded: no output of a non-tie spare on a net, and the tie nets reach
# spare inputs alone
faults = []
outputs = 0
for name, entry in sorted(spares.items()):
    if entry["master"] not in cells:
        continue
    for pin, kind in sorted(cells[entry["master"]]["pins"].items()):
        net = pin_nets.get((name, pin))
        if is_tie(entry["master"]):
            if kind == "OUTPUT" and net is not None:
                tie_nets.add(net)
            continue
        if kind != "INPUT":
            outputs += 1
            if net is not None:
                faults.append(f"{name} {pin} drives {net}")
for net in sorted(tie_nets):
    strays = [label(instance, pin) for instance, pin in design["nets"][net]
              if not spare_tie(instance, pin)
              and not (instance in spares and not is_tie(components[instance]["master"]) and direction(instance, pin) == "INPUT")]
    if strays:
        faults.append(f"tie net {net} reaches {', '.join(strays[:3])}" + (f" and {len(strays) - 3} more" if len(strays) > 3 else ""))
report("unloaded", not faults,
       f"{outputs} spare outputs, {sum(1 for fault in faults if ' drives ' in fault)} on a net; {len(tie_nets)} tie nets"
       + (f"; {first(faults)}" if faults else ", each reaching spare inputs alone"))

# pitch: from each group's centre to the nearest other group's centre, as placed
def centre(entry):
    width, height = cells[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return entry["x"] / scale + width / 2, entry["y"] / scale + height / 2


members = {}
for name, entry in spares.items():
    if named[name] and entry["status"] in ("PLACED", "FIXED") and cells.get(entry["master"], {}).get("size"):
        members.setdefault(named[name].group(1), []).append(centre(entry))
centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
           for group, points in members.items()}
try:
    pitch = read_pitch(arguments.settings)
except (ValueError, OSError, subprocess.TimeoutExpired) as error:
    report("pitch", False, f"cannot evaluate: {error}")
else:
    if len(centres) < 2:
        report("pitch", False, f"{len(centres)} placed groups, no nearest group to measure")
    else:
        nearest = {}
        for group, (x, y) in centres.items():
            distance, other = min((math.hypot(x - ox, y - oy), name) for name, (ox, oy) in centres.items() if name != group)
            nearest[group] = (distance, other)
        far = sorted((group for group in nearest if nearest[group][0] > pitch), key=lambda group: -nearest[group][0])
        widest = max(nearest, key=lambda group: nearest[group][0])
        text = (f"{len(centres)} groups, nearest group {min(value[0] for value in nearest.values()):.1f} to "
                f"{nearest[widest][0]:.1f} um ({widest} to {nearest[widest][1]}), spare_pitch {pitch:g} um")
        if far:
            text += "; beyond it: " + ", ".join(f"{group} {nearest[group][0]:.1f} um from {nearest[group][1]}" for group in far[:4])
        report("pitch", not far, text)

# count: every group holds the same members, each once, and a tie; the
# share of the placed cells, without fill, decap and tap cells
def physical(master):
    kind = cells.get(master, {}).get("class", "")
    return kind in ("CORE SPACER", "CORE WELLTAP", "ENDCAP") or re.match(r"(FILLER|DECAP|TAPCELL)", master) is not None


placed = sum(1 for entry in components.values() if entry["status"] in ("PLACED", "FIXED") and not physical(entry["master"]))
faults = []
groups = {}
for name in spares:
    if named[name] is None:
        faults.append(f"{name} is not named spare_<region>_<index>_<member>")
    else:
        groups.setdefault(named[name].group(1), []).append(named[name].group(3))
common = set().union(*groups.values()) if groups else set()
unknown = sorted(common - MEMBERS)
if unknown:
    faults.append(f"members outside the convention: {' '.join(unknown)}")
for group, found in sorted(groups.items()):
    absent = sorted(common - set(found))
    doubled = sorted({member for member in found if found.count(member) > 1})
    if absent or doubled or "tie" not in found:
        faults.append(f"group {group}" + (f" lacks {' '.join(absent)}" if absent else "")
                      + (f" holds {' '.join(doubled)} twice" if doubled else "") + ("" if "tie" in found else " has no tie"))
share = 100.0 * len(spares) / placed if placed else 0.0
regions = sorted({named[name].group(2) for name in spares if named[name]})
text = (f"{len(spares)} spares in {len(groups)} groups of {len(common)} members ({', '.join(regions) or 'no regions'}), "
        f"{share:.2f}% of {placed} placed cells without fill, decap and tap cells")
if common and MEMBERS - common:
    text += f"; no group holds {' '.join(sorted(MEMBERS - common))}"
report("count", bool(spares) and not faults, text + (f"; {first(faults)}" if faults else ""))
print(f"FIGURE spare_cells {len(spares)}")
print(f"FIGURE spare_share_pct {share:.2f}")

print(f"{'FAIL' if failures else 'PASS'} spares {failures} item(s) failed")
sys.exit(1 if failures else 0)
