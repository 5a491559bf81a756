import argparse
import csv
import math
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("table", help="the spare table that the layout must keep, its plan")
parser.add_argument("--settings", required=True, help="the level's flow settings, which set the spare members and pitch")
parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions and sizes")
parser.add_argument("--used", help="the spares that a fix in metal connects; the table is then the fix's own")
parser.add_argument("--released", help="the released level's spare table, which still holds the used spares")
arguments = parser.parse_args()
if bool(arguments.used) != bool(arguments.released):
    parser.error("--used and --released go together")

HEADER = "instance,cell,x_um,y_um,group,region"
USED_HEADER = ["instance", "cell", "output_net", "function"]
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


# The function column is free text and may be quoted with commas inside.
def read_used(path):
    try:
        with open(path, newline="") as file:
            rows = list(csv.reader(line for line in file if not line.startswith("#") and line.strip()))
    except OSError as error:
        stop(f"the list of used spares {path} cannot be read: {error}")
    except csv.Error as error:
        stop(f"{path} is not read as CSV: {error}")
    if not rows or rows[0] != USED_HEADER:
        stop(f"{path} does not begin with {','.join(USED_HEADER)}")
    used = {}
    for fields in rows[1:]:
        if len(fields) != 4 or not all(field.strip() for field in fields) or not name_pattern.fullmatch(fields[0]):
            stop(f"a row of {path} that is not read: {','.join(fields)}")
        if fields[0] in used:
            stop(f"{path} lists {fields[0]} twice")
        used[fields[0]] = {"cell": fields[1], "net": fields[2]}
    if not used:
        stop(f"{path} lists no spares")
    return used


# The settings are run by tclsh, and every line that the reader prints must
# be one that is read here.
def read_settings(path):
    plan = {"pitch": None, "tie": None, "members": {}}
    faults = []
    files = []
    reader = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_settings.tcl")
    try:
        result = subprocess.run(["tclsh", reader, path], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        return plan, [f"{path} cannot be evaluated: {error}"], files
    if result.returncode != 0:
        faults.append(f"{path} cannot be evaluated: {result.stderr.strip() or 'no message'}")
    for line in result.stdout.splitlines():
        kind, _, rest = line.partition(" ")
        words = rest.split()
        if kind == "read" and len(words) == 2:
            files.append(f"{words[1]} in {words[0]}")
        elif kind == "unread":
            faults.append(f"settings line not read: {rest}")
        elif kind == "fault":
            faults.append(rest)
        elif kind == "pitch" and len(words) == 1:
            try:
                plan["pitch"] = float(words[0])
            except ValueError:
                faults.append(f"spare_pitch is {words[0]}, not a length")
        elif kind == "tie" and len(words) == 1:
            plan["tie"] = words[0]
        elif kind == "member" and len(words) == 2:
            member, cell = words
            if not re.fullmatch(r"[^_\s]+", member) or member == "tie":
                faults.append(f"member {member} cannot name a spare")
            elif member in plan["members"]:
                faults.append(f"member {member} is given twice")
            else:
                plan["members"][member] = cell
        else:
            faults.append(f"a line of the settings reader that is not read: {line}")
    if not files:
        faults.append(f"no file of {path} was read")
    return plan, faults, files


cells = read_lefs(arguments.lef)
design = read_def(arguments.def_file)
table = read_table(arguments.table)
used = read_used(arguments.used) if arguments.used else {}
released = read_table(arguments.released) if arguments.released else {}
scale = design["units"]
components = design["components"]
print(f"spares: {arguments.def_file} against {arguments.table}"
      + (f", with the used spares of {arguments.used} and the released table {arguments.released}" if used else ""))

spares = {name: entry for name, entry in components.items() if name.startswith("spare_")}
named = {name: name_pattern.fullmatch(name) for name in spares}
available = {name: entry for name, entry in spares.items() if name not in used}

# settings: the members, their cells and the tie, which every group holds,
# and the pitch
plan, faults, files = read_settings(arguments.settings)
members = dict(plan["members"])
if plan["tie"]:
    members["tie"] = plan["tie"]
absent = sorted({cell for cell in members.values() if cell not in cells})
if absent:
    faults.append(f"cells that no LEF gives: {', '.join(absent)}")
complete = plan["pitch"] is not None and plan["tie"] is not None and bool(plan["members"])
text = (f"spare settings read: {', '.join(files) or 'none'}; spare_pitch "
        + (f"{plan['pitch']:g} um" if plan["pitch"] is not None else "not read")
        + f", {len(plan['members'])} members and the tie {plan['tie'] or 'not read'}")
report("settings", complete and not faults, text + (f"; {first(faults)}" if faults else ""))

# placed: the plan's spares in place, and no others
faults = []
statuses = {}
for name, row in table.items():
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
extra = sorted(set(available) - set(table))
if extra:
    faults.append(f"{len(extra)} spares not in the table, first {extra[0]}")
missing_groups = sorted({row["group"] for name, row in table.items() if name not in components})
text = f"{len(table) - sum(1 for name in table if name not in components)} of {len(table)} planned spares in the DEF, " \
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

# used: each listed spare is the released one, in its place, with no input
# on a tie net and its output on the listed net with a load; the table is
# the released one without them
if used:
    faults = []
    for name in sorted(used):
        if name not in released:
            faults.append(f"{name} is not in the released table")
        if name in table:
            faults.append(f"{name} is still in the table")
    for name, row in released.items():
        if name not in used and table.get(name) != row:
            faults.append(f"{name} " + ("is not in the table" if name not in table else "differs from the released table"))
    added = sorted(set(table) - set(released))
    if added:
        faults.append(f"{len(added)} spares of the table are not in the released table, first {added[0]}")

    tie_driven = {net for net, connections in design["nets"].items() if any(spare_tie(*pin) for pin in connections)}
    net_names = {net.replace("\\", ""): net for net in design["nets"]}
    inputs = 0
    held = 0
    driven = []
    for name, listing in sorted(used.items()):
        entry = components.get(name)
        row = released.get(name)
        if entry is None:
            faults.append(f"{name} not in the DEF")
            continue
        if named[name].group(3) == "tie":
            faults.append(f"{name} is its group's tie cell")
            continue
        if entry["master"] != listing["cell"]:
            faults.append(f"{name} is {entry['master']}, listed {listing['cell']}")
        if row and row["cell"] != listing["cell"]:
            faults.append(f"{name} is {row['cell']} in the released table, listed {listing['cell']}")
        if entry["status"] not in ("PLACED", "FIXED"):
            faults.append(f"{name} is {entry['status'] or 'without a placement'}")
        elif row and (abs(entry["x"] / scale - row["x"]) > 0.0005 or abs(entry["y"] / scale - row["y"]) > 0.0005):
            faults.append(f"{name} at ({entry['x'] / scale:.3f} {entry['y'] / scale:.3f}), "
                          f"released at ({row['x']:.3f} {row['y']:.3f})")
        if entry["master"] not in cells:
            faults.append(f"{name} is {entry['master']}, which no LEF gives")
            continue
        pins = cells[entry["master"]]["pins"]
        for pin in sorted(pin for pin, kind in pins.items() if kind == "INPUT"):
            inputs += 1
            net = pin_nets.get((name, pin))
            if net is None:
                faults.append(f"{name} {pin} on no net")
            elif net in tie_driven:
                faults.append(f"{name} {pin} left on the tie net {net}")
            else:
                continue
            held += 1
        outputs = sorted(pin for pin, kind in pins.items() if kind == "OUTPUT")
        net = net_names.get(listing["net"].replace("\\", ""))
        if net is None:
            faults.append(f"no net {listing['net']} for {name} to drive")
            continue
        connections = design["nets"][net]
        if not any((name, pin) in connections for pin in outputs):
            faults.append(f"{name} {' '.join(outputs) or 'has no output, so it is'} not on {listing['net']}")
            continue
        drivers = [connection for connection in connections if direction(*connection) in ("OUTPUT", "INOUT", "UNKNOWN")]
        loads = [connection for connection in connections if connection not in drivers]
        if len(drivers) != 1:
            faults.append(f"{listing['net']} driven by {', '.join(label(*driver) for driver in drivers)}")
        if not loads:
            faults.append(f"{name} drives {listing['net']} with no load")
        driven.append(f"{listing['net']} {len(loads)}")
    text = (f"{len(used)} used spares of {arguments.used} against the released table: {held} of {inputs} inputs "
            f"on a tie net or on none; loads of the listed outputs {', '.join(driven) or 'none'}; the table is the "
            f"released one less {len(released) - len(table)} spares")
    report("used", not faults, text + (f"; {first(faults)}" if faults else ""))

# tied: every input of an available spare on a net that a spare tie of its
# own group drives alone
faults = []
inputs = 0
tie_nets = set()
for name, entry in sorted(available.items()):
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
       f"{inputs - len(faults)} of {inputs} {'available ' if used else ''}spare inputs on a net driven by their "
       f"group's tie cell alone" + (f"; {first(faults)}" if faults else ""))

# unloaded: no output of an available spare on a net, and the tie nets
# reach inputs of available spares alone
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
        if kind != "INPUT" and name in available:
            outputs += 1
            if net is not None:
                faults.append(f"{name} {pin} drives {net}")
for net in sorted(tie_nets):
    strays = [label(instance, pin) + (" (used)" if instance in used else "") for instance, pin in design["nets"][net]
              if not spare_tie(instance, pin)
              and not (instance in available and not is_tie(components[instance]["master"])
                       and direction(instance, pin) == "INPUT")]
    if strays:
        faults.append(f"tie net {net} reaches {', '.join(strays[:3])}" + (f" and {len(strays) - 3} more" if len(strays) > 3 else ""))
report("unloaded", not faults,
       f"{outputs} {'available ' if used else ''}spare outputs, {sum(1 for fault in faults if ' drives ' in fault)} on a net; "
       f"{len(tie_nets)} tie nets" + (f"; {first(faults)}" if faults else ", each reaching spare inputs alone"))

# pitch: from each group's centre to the nearest other group's centre, as
# placed; a used spare is no longer part of its group
def centre(entry):
    width, height = cells[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return entry["x"] / scale + width / 2, entry["y"] / scale + height / 2


points = {}
for name, entry in available.items():
    if named[name] and entry["status"] in ("PLACED", "FIXED") and cells.get(entry["master"], {}).get("size"):
        points.setdefault(named[name].group(1), []).append(centre(entry))
centres = {group: (sum(x for x, _ in values) / len(values), sum(y for _, y in values) / len(values))
           for group, values in points.items()}
basis = "centres of their available spares" if used else "centres"
if plan["pitch"] is None:
    report("pitch", False, "cannot evaluate: the settings give no spare_pitch")
elif len(centres) < 2:
    report("pitch", False, f"{len(centres)} placed groups, no nearest group to measure")
else:
    pitch = plan["pitch"]
    nearest = {}
    for group, (x, y) in centres.items():
        distance, other = min((math.hypot(x - ox, y - oy), name) for name, (ox, oy) in centres.items() if name != group)
        nearest[group] = (distance, other)
    far = sorted((group for group in nearest if nearest[group][0] > pitch), key=lambda group: -nearest[group][0])
    widest = max(nearest, key=lambda group: nearest[group][0])
    text = (f"{len(centres)} groups, nearest group {min(value[0] for value in nearest.values()):.1f} to "
            f"{nearest[widest][0]:.1f} um ({widest} to {nearest[widest][1]}) between {basis}, "
            f"at most spare_pitch {pitch:g} um")
    if far:
        text += "; beyond it: " + ", ".join(f"{group} {nearest[group][0]:.1f} um from {nearest[group][1]}" for group in far[:4])
    report("pitch", not far, text)

# count: every group holds each member of the settings once, of its cell,
# and the table's spares are of those cells too; the available spares'
# share of the placed cells, without fill, decap and tap cells
def physical(master):
    kind = cells.get(master, {}).get("class", "")
    return kind in ("CORE SPACER", "CORE WELLTAP", "ENDCAP") or re.match(r"(FILLER|DECAP|TAPCELL)", master) is not None


placed = sum(1 for entry in components.values() if entry["status"] in ("PLACED", "FIXED") and not physical(entry["master"]))
share = 100.0 * len(available) / placed if placed else 0.0
if not plan["members"] or not plan["tie"]:
    report("count", False, "cannot evaluate: the settings give no spare members or tie")
else:
    faults = []
    groups = {}
    for name, entry in sorted(spares.items()):
        if named[name] is None:
            faults.append(f"{name} is not named spare_<region>_<index>_<member>")
            continue
        member = named[name].group(3)
        groups.setdefault(named[name].group(1), []).append(member)
        if member not in members:
            faults.append(f"{name} is no member of the settings")
        elif entry["master"] != members[member]:
            faults.append(f"{name} is {entry['master']}, the settings give {members[member]}")
    for name, row in table.items():
        member = name_pattern.fullmatch(name).group(3)
        if member in members and row["cell"] != members[member]:
            faults.append(f"{name} is {row['cell']} in the table, the settings give {members[member]}")
        elif member not in members:
            faults.append(f"{name} of the table is no member of the settings")
    for group, found in sorted(groups.items()):
        absent = sorted(set(members) - set(found))
        doubled = sorted({member for member in found if found.count(member) > 1})
        if absent or doubled:
            faults.append(f"group {group}" + (f" lacks {' '.join(absent)}" if absent else "")
                          + (f" holds {' '.join(doubled)} twice" if doubled else ""))
    if len(available) != len(table):
        faults.append(f"{len(available)} available spares where the table lists {len(table)}")
    regions = sorted({named[name].group(2) for name in spares if named[name]})
    text = (f"{len(spares)} spares in {len(groups)} groups ({', '.join(regions) or 'no regions'}), each to hold the "
            f"{len(members)} members of the settings once; "
            + (f"{len(spares) - len(available)} used, so " if used else "")
            + f"{len(available)} available against {len(table)} in the table, "
            f"{share:.2f}% of {placed} placed cells without fill, decap and tap cells")
    report("count", bool(spares) and not faults, text + (f"; {first(faults)}" if faults else ""))
print(f"FIGURE spare_cells {len(available)}")
print(f"FIGURE spare_share_pct {share:.2f}")
if used:
    print(f"FIGURE spare_used {len(spares) - len(available)}")

print(f"{'FAIL' if failures else 'PASS'} spares {failures} item(s) failed")
sys.exit(1 if failures else 0)
