#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys

BANKS = 4
BANK_PATTERN = re.compile(r"u_bank\d+")
CLOCKS = ("clk", "ahb_clk")

token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.modules = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, flags=re.S):
            self.modules[match[1]] = Module(match[1], match[2])


class Module:
    def __init__(self, name, body):
        self.name = name
        self.widths = {}
        self.ports = {}
        self.instances = {}
        for statement in body.split(";")[1:]:
            tokens = token_pattern.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif tokens[0] == "assign":
                raise SystemExit(f"{name}: assign statements are not read: {statement.strip()[:80]}")
            elif len(tokens) >= 3 and tokens[2] == "(":
                self.instances[tokens[1].strip()] = (tokens[0], self.connections(tokens[3:]))
            else:
                raise SystemExit(f"{name}: a statement that is not read: {statement.strip()[:80]}")

    def declare(self, tokens):
        kind = tokens[0]
        rest = tokens[1:]
        msb = lsb = None
        if rest and rest[0] == "[":
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            self.widths[name] = (msb, lsb)
            if kind != "wire":
                self.ports[name] = kind

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    # a pin's expression as a list of bit nets, most significant first
    def expression(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            nets = []
            part = []
            for token in tokens[1:-1]:
                if token == ",":
                    nets += self.expression(part)
                    part = []
                else:
                    part.append(token)
            return nets + self.expression(part)
        name = tokens[0].strip()
        if "'" in name:
            return ["constant"]
        plain = name.lstrip("\\")
        if len(tokens) >= 4 and tokens[1] == "[":
            return [f"{plain}[{tokens[2]}]"]
        return [bit.lstrip("\\") for bit in self.bits(name)]

    def connections(self, tokens):
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                index = start
                while True:
                    if tokens[index] == "(":
                        depth += 1
                    elif tokens[index] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    index += 1
                pins[pin] = self.expression(tokens[start:index])
            index += 1
        return pins


def scan_flop(cell):
    return cell.startswith("SDFH")


def latch(cell):
    return cell.startswith("DLL") or cell.startswith("DHL")


# a lockup latch must be open while the clock is low
def low_latch(cell):
    return cell.startswith("DLL")


def buffer(cell):
    return re.match(r"(BUF|HB)", cell) is not None


def inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


class Tracer:
    def __init__(self, module, bank_chains=None):
        self.module = module
        self.bank_chains = bank_chains or {}
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    self.loads.setdefault(net, []).append((name, cell, pin, len(nets) - 1 - position))

    # the scan element that a net feeds, through buffers and inverters
    def next_element(self, net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.split("[")[0] == "scan_out" and self.module.ports.get("scan_out") == "output":
                found.append(("port", net, inverted))
            for name, cell, pin, bit in self.loads.get(net, []):
                if scan_flop(cell) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif latch(cell) and pin == "D" and name.startswith("scan_lockup_"):
                    found.append(("latch", name, inverted))
                elif cell in self.bank_chains and pin == "scan_in":
                    found.append(("bank", (name, bit), inverted))
                elif buffer(cell) and pin == "A":
                    queue.append((self.output(name, "Y"), inverted))
                elif inverter(cell) and pin == "A":
                    queue.append((self.output(name, "Y"), inverted ^ 1))
        return found

    def output(self, name, pin):
        nets = self.module.instances[name][1].get(pin, [])
        return nets[0] if nets else None

    # follow one chain from its scan input; returns its record or a fault
    def trace(self, chain):
        net = f"scan_in[{chain}]"
        record = {"chain": chain, "length": 0, "inverted": 0, "flops": [], "route": [], "last": None, "faults": []}
        while True:
            found = self.next_element(net)
            if len(found) != 1:
                where = record["flops"][-1] if record["flops"] else net
                return None, f"chain {chain} reaches {len(found)} scan elements after {where}, not one"
            kind, element, inverted = found[0]
            record["inverted"] ^= inverted
            if kind == "port":
                if element != f"scan_out[{chain}]":
                    return None, f"chain {chain} ends at {element}"
                return record, None
            if kind == "flop":
                if element in record["flops"]:
                    return None, f"chain {chain} closes a loop at {element}"
                record["flops"].append(element)
                record["length"] += 1
                record["inverted"] ^= 1
                record["last"] = "flop"
                net = self.output(element, "QN")
            elif kind == "latch":
                cell = self.module.instances[element][0]
                if not low_latch(cell):
                    record["faults"].append(f"chain {chain} passes {element} ({cell}), not a latch open while the clock is low")
                record["last"] = "latch"
                record["route"].append(element)
                net = self.output(element, "Q")
            else:
                bank, bank_chain = element
                cell = self.module.instances[bank][0]
                inside = self.bank_chains[cell].get(bank_chain)
                if inside is None:
                    return None, f"chain {chain} enters {bank} chain {bank_chain}, which is broken in {cell}"
                record["length"] += inside["length"]
                record["inverted"] ^= inside["inverted"]
                record["route"].append(f"{bank}[{bank_chain}]")
                record["last"] = "bank"
                nets = self.module.instances[bank][1]["scan_out"]
                net = nets[len(nets) - 1 - bank_chain]
            if net is None:
                return None, f"chain {chain} stops at an open output after {record['flops'][-1] if record['flops'] else net}"


def fail(message):
    sys.exit(f"FAIL {message}")


def register(cell):
    return re.match(r"(DFF|SDF|DLL|DHL|ASYNC)", cell) is not None


def clock_gate(cell):
    return cell.startswith("ICG")


def port_width(module, name):
    msb, lsb = module.widths.get(name, (None, None))
    if name not in module.ports:
        return 0
    return 1 if msb is None else abs(msb - lsb) + 1


# scan plan
# The expected chains come from the level's settings and strip rule, the
# flip-flops of its synthesized netlist, and what the scan swap and stitch
# steps printed in its layout logs. None of it is read from the netlist
# under test.
def read_settings(level, counts=(), spares=None):
    options = ["-spares", spares] if spares else []
    try:
        result = subprocess.run(["tclsh", "checks/scan_plan.tcl", *options, level, *map(str, counts)],
                                capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the scan settings of {level} cannot be read: {error}")
    if result.returncode != 0:
        fail(f"the scan settings of {level} cannot be read: {result.stderr.strip()}")
    settings = {"strips": {}}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(" ")
        if key == "strips":
            count, *sizes = value.split()
            settings["strips"][int(count)] = [int(size) for size in sizes]
        elif key == "spares":
            count, *names = value.split()
            if int(count) != len(names):
                fail(f"the scan settings of {level} list {len(names)} spare flip-flops where they count {count}")
            settings["spares"] = names
        else:
            settings[key] = value
    settings["chains"] = int(settings["chains"])
    settings["swaps"] = settings["swaps"].split()
    return settings


# scan flip-flops of the synthesized netlist by clock port, through clock
# gates, buffers and inverters
def synthesized_flops(path, level, swaps):
    try:
        module = Netlist(path).modules.get(level)
    except OSError as error:
        fail(f"the synthesized netlist cannot be read: {error}")
    if module is None:
        fail(f"{path}: no module {level}")
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        for pin in ("GCLK", "Y"):
            for net in pins.get(pin, []):
                drivers[net] = (cell, pins)
    counts = {}
    others = []
    for name, (cell, pins) in module.instances.items():
        if cell in swaps:
            net = pins["CLK"][0]
            for _ in range(100):
                if net not in drivers:
                    break
                driver, driver_pins = drivers[net]
                if clock_gate(driver):
                    net = driver_pins["CLK"][0]
                elif buffer(driver) or inverter(driver):
                    net = driver_pins["A"][0]
                else:
                    net = f"{net} (behind {driver})"
                    break
            counts[net] = counts.get(net, 0) + 1
        elif register(cell):
            others.append(f"{name} ({cell})")
    if others:
        fail(f"{path}: {len(others)} registers that the scan swap does not take, first {others[0]}")
    return counts


def scan_lines(path):
    try:
        with open(path) as log:
            return [line.rstrip("\n") for line in log if line.startswith("scan: ")]
    except OSError as error:
        fail(f"the layout log cannot be read: {error}")


def swapped_flops(path):
    counts = [int(match[1]) for line in scan_lines(path)
              if (match := re.match(r"scan: (\d+) flip-flops swapped, ", line))]
    if len(counts) != 1:
        fail(f"{path} has {len(counts)} lines of the scan swap, not one")
    return counts[0]


# chain, length and bank route of each line of the stitch step
def stitched_chains(path):
    stitched = {}
    faults = []
    for line in scan_lines(path):
        if not line.startswith("scan: chain "):
            continue
        if match := re.fullmatch(r"scan: chain (\d+) has (\d+) flip-flops", line):
            entry = (int(match[2]), [], None)
        elif match := re.fullmatch(r"scan: chain (\d+) has (\d+) top flip-flops, then ((?:u_bank\d+\[\d+\] ?)+), .*", line):
            entry = (int(match[2]), match[3].split(), "clk")
        elif match := re.fullmatch(r"scan: chain (\d+) has (\d+) flip-flops on (\w+)", line):
            entry = (int(match[2]), [], match[3])
        elif re.fullmatch(r"scan: chain \d+ runs through \d+ branches of the tree", line):
            continue
        else:
            fail(f"{path}: a line of the stitch step that is not read: {line}")
        chain = int(match[1])
        if chain in stitched:
            faults.append(f"{path} has chain {chain} twice")
        stitched[chain] = entry
    if not stitched:
        fail(f"{path} has no line of the stitch step")
    return stitched, faults


def span(lengths):
    if not lengths:
        return "none"
    return f"{min(lengths)} to {max(lengths)}" if min(lengths) != max(lengths) else f"{min(lengths)}"


def bank_plan(build, spare_table):
    settings = read_settings("btb_bank", spares=spare_table)
    synthesis = f"{build}/synth.v"
    clocks = synthesized_flops(synthesis, "btb_bank", settings["swaps"])
    count = sum(clocks.values())
    faults = []
    if set(clocks) != {"clk"}:
        faults.append(f"the bank's flip-flops are clocked by {sorted(clocks)}, not by clk alone")
    swapped = swapped_flops(f"{build}/logs/floorplan.log")
    if swapped != count:
        faults.append(f"the scan swap of btb_bank took {swapped} flip-flops where synthesis gave {count}")
    chains = settings["chains"]
    strips = read_settings("btb_bank", [count])["strips"][count]
    low, high = min(strips), max(strips)

    report = f"{build}/logs/place.log"
    stitched, stitch_faults = stitched_chains(report)
    faults += stitch_faults
    planned = {}
    for chain in range(chains):
        if chain not in stitched:
            faults.append(f"the stitch report of btb_bank has no chain {chain}")
            planned[chain] = {"length": None, "low": low, "high": high, "route": []}
            continue
        length, route, clock = stitched[chain]
        if route or clock:
            faults.append(f"the stitch report of btb_bank has chain {chain} in the top's form")
        if not low <= length <= high:
            faults.append(f"btb_bank chain {chain} was stitched with {length} flip-flops, outside the balance of {span(strips)}")
        planned[chain] = {"length": length, "low": low, "high": high, "route": []}
    extra = sorted(set(stitched) - set(range(chains)))
    if extra:
        faults.append(f"the stitch report of btb_bank has chains {extra} beyond the plan's {chains}")
    stitched_total = sum(entry[0] for chain, entry in stitched.items() if chain < chains)
    if stitched_total != count:
        faults.append(f"the stitch report of btb_bank holds {stitched_total} flip-flops where synthesis gave {count}")

    sources = [
        f"{chains} chains, each ending in a lockup latch: scan_chains of flow/levels/btb_bank.tcl",
        f"{count} flip-flops on clk: {synthesis}, and {swapped} swapped by the scan stage in {build}/logs/floorplan.log",
        f"{span(strips)} flip-flops a chain: the strip rule of {settings['stitch']} ({settings['rule']})",
        f"each chain's length as stitched: {report}",
        f"{len(settings['spares'])} spare flip-flops on no chain: {spare_table}",
    ]
    return {"level": "btb_bank", "count": chains, "total": count, "chains": planned,
            "spares": settings["spares"], "spare_total": len(settings["spares"]), "faults": faults, "sources": sources}


# An ECO that adds flip-flops to a layout states in its own log how many it
# added and the chains that it changed, in the stitch step's form.
def eco_additions(path):
    return sum(int(match[1]) for line in scan_lines(path)
               if (match := re.match(r"scan: (\d+) flip-flops added", line)))


def top_plan(bank_build, top_build, bank_spares, top_spares, top_synth=None, eco_log=None):
    bank = bank_plan(bank_build, bank_spares)
    settings = read_settings("meander_btb", spares=top_spares)
    synthesis = top_synth or f"{top_build}/synth.v"
    clocks = synthesized_flops(synthesis, "meander_btb", settings["swaps"])
    count = sum(clocks.values())
    faults = list(bank["faults"])
    strange = sorted(set(clocks) - set(CLOCKS))
    if strange:
        faults.append(f"top flip-flops are clocked by {strange}")
    core = clocks.get("clk", 0)
    fabric = clocks.get("ahb_clk", 0)
    swapped = swapped_flops(f"{top_build}/logs/floorplan.log")
    if eco_log:
        swapped += eco_additions(eco_log)
    if swapped != count:
        faults.append(f"the scan swap of meander_btb took {swapped} flip-flops where synthesis gave {count}")

    # chains on clk, then one on ahb_clk
    chains = settings["chains"]
    strips = read_settings("meander_btb", [core])["strips"][core]
    bank_lengths = [entry["length"] for entry in bank["chains"].values() if entry["length"] is not None]
    bank_low = min(bank_lengths, default=0)
    bank_high = max(bank_lengths, default=0)
    low = min(strips) + BANKS * bank_low
    high = max(strips) + BANKS * bank_high

    report = f"{top_build}/logs/place.log"
    stitched, stitch_faults = stitched_chains(report)
    faults += stitch_faults
    if eco_log:
        changed, eco_faults = stitched_chains(eco_log)
        faults += eco_faults
        stitched.update(changed)
        report = f"{report} and {eco_log}"
    planned = {}
    used = {}
    segments = []
    for chain in range(chains):
        planned[chain] = {"length": None, "low": low, "high": high, "route": []}
        if chain not in stitched:
            faults.append(f"the stitch report of meander_btb has no chain {chain}")
            continue
        segment, route, clock = stitched[chain]
        segments.append(segment)
        if clock != "clk":
            faults.append(f"the stitch report of meander_btb has chain {chain} on {clock}, not on clk")
            continue
        if not min(strips) <= segment <= max(strips):
            faults.append(f"meander_btb chain {chain} was stitched with a segment of {segment}, outside the balance of {span(strips)}")
        banks = [step.split("[")[0] for step in route]
        if sorted(banks) != [f"u_bank{index}" for index in range(BANKS)]:
            faults.append(f"meander_btb chain {chain} was stitched through {route}, not one chain of every bank")
            continue
        length = segment
        for step in route:
            name, bank_chain = step[:-1].split("[")
            used.setdefault(name, []).append(int(bank_chain))
            inside = bank["chains"].get(int(bank_chain), {}).get("length")
            length = None if length is None or inside is None else length + inside
        planned[chain] = {"length": length, "low": low, "high": high, "route": route}
    for name, bank_chains in sorted(used.items()):
        if sorted(bank_chains) != list(range(bank["count"])):
            faults.append(f"the top's chains pass {name} chains {sorted(bank_chains)}, not each of its {bank['count']} once")
    if sum(segments) != core:
        faults.append(f"the stitch report of meander_btb holds {sum(segments)} flip-flops on clk where synthesis gave {core}")

    stitched_fabric = stitched.get(chains)
    planned[chains] = {"length": fabric, "low": fabric, "high": fabric, "route": []}
    if stitched_fabric is None:
        faults.append(f"the stitch report of meander_btb has no chain {chains} on ahb_clk")
    elif stitched_fabric[2] != "ahb_clk" or stitched_fabric[0] != fabric:
        faults.append(f"meander_btb chain {chains} was stitched with {stitched_fabric[0]} flip-flops on {stitched_fabric[2]}, "
                      f"where synthesis gave {fabric} on ahb_clk")
    extra = sorted(set(stitched) - set(range(chains + 1)))
    if extra:
        faults.append(f"the stitch report of meander_btb has chains {extra} beyond the plan's {chains + 1}")

    total = count + BANKS * bank["total"]
    sources = [
        f"{chains + 1} chains, {chains} on clk (scan_chains of flow/levels/meander_btb.tcl) and one on ahb_clk",
        f"{count} top flip-flops, {core} on clk and {fabric} on ahb_clk: {synthesis}, "
        f"and {swapped} swapped by the scan stage in {top_build}/logs/floorplan.log"
        + (f" or added by the ECO in {eco_log}" if eco_log else ""),
        f"{bank['total']} flip-flops a bank in {bank['count']} chains of {span(bank_lengths)}: "
        f"{bank_build}/synth.v and the strip rule of flow/scan/stitch.tcl",
        f"{span([low, high])} flip-flops a chain on clk: a segment of {span(strips)} by the strip rule of "
        f"{settings['stitch']} ({settings['rule']}), and one chain of each of {BANKS} banks",
        f"{total} flip-flops in all: {count} of the top and {BANKS} banks of {bank['total']}",
        f"each chain's length and banks as stitched: {report} and {bank_build}/logs/place.log",
        f"{len(settings['spares']) + BANKS * len(bank['spares'])} spare flip-flops on no chain: "
        f"{len(settings['spares'])} of the top in {top_spares} and {len(bank['spares'])} a bank in {bank_spares}",
    ]
    return {"level": "meander_btb", "count": chains + 1, "total": total, "chains": planned,
            "bank_count": bank["count"], "spares": settings["spares"], "bank_spares": bank["spares"],
            "spare_total": len(settings["spares"]) + BANKS * len(bank["spares"]), "faults": faults, "sources": sources}


def plan_command(arguments):
    if arguments.level == "btb_bank":
        plan = bank_plan(arguments.bank_build, arguments.bank_spares)
    else:
        plan = top_plan(arguments.bank_build, arguments.top_build, arguments.bank_spares, arguments.top_spares,
                        arguments.top_synth, arguments.eco_log)
    with open(arguments.output, "w") as output:
        json.dump(plan, output, indent=1)


# The spare flip-flops of the spare table stand apart: each must be a scan
# flip-flop of the netlist and on no chain.
def trace_level(module, chains, bank_chains, require_latch, spares):
    tracer = Tracer(module, bank_chains)
    records = {}
    faults = []
    for port in ("scan_in", "scan_out"):
        width = port_width(module, port)
        if width != chains:
            faults.append(f"{module.name} has {width} bits of {port} where the plan has {chains} chains")
    for chain in range(chains):
        record, fault = tracer.trace(chain)
        if fault:
            faults.append(fault)
            continue
        faults += record["faults"]
        if require_latch and record["last"] != "latch":
            faults.append(f"chain {chain} does not end in a lockup latch")
        records[chain] = record
    flops = {name for name, (cell, _) in module.instances.items() if scan_flop(cell)}
    plain = sorted(name for name, (cell, _) in module.instances.items() if cell.startswith("DFF"))
    if plain:
        faults.append(f"{len(plain)} flip-flops without scan, first {plain[0]}")
    stitched = [flop for record in records.values() for flop in record["flops"]]
    if len(stitched) != len(set(stitched)):
        faults.append("a flip-flop stands in two chains")
    apart = set(spares) & flops
    left = sorted(flops - set(stitched) - apart)
    if left and not faults:
        faults.append(f"{len(left)} scan flip-flops are on no chain, first {left[0]}")
    absent = sorted(name for name in spares if name not in module.instances)
    if absent:
        faults.append(f"{len(absent)} spare flip-flops of the spare table are not in {module.name}, first {absent[0]}")
    wrong = sorted(f"{name} ({module.instances[name][0]})" for name in set(spares) - flops if name in module.instances)
    if wrong:
        faults.append(f"{len(wrong)} spare flip-flops of the spare table are not scan flip-flops in {module.name}, first {wrong[0]}")
    chained = sorted(apart & set(stitched))
    if chained:
        faults.append(f"{len(chained)} spare flip-flops of {module.name} are on a chain, first {chained[0]}")
    return records, faults, len(flops - apart), len(apart)


def trace_command(arguments):
    with open(arguments.plan) as file:
        plan = json.load(file)
    bank_chains = plan.get("bank_count", plan["count"])
    bank = Netlist(arguments.bank).modules.get("btb_bank")
    if bank is None:
        fail(f"{arguments.bank}: no module btb_bank")
    bank_spares = plan["bank_spares"] if arguments.level == "meander_btb" else plan["spares"]
    bank_records, bank_faults, bank_flops, bank_apart = trace_level(bank, bank_chains, {}, True, bank_spares)
    lines = []
    if arguments.level == "btb_bank":
        records, faults, flops, apart = bank_records, bank_faults, bank_flops, bank_apart
    else:
        if bank_faults:
            lines += [f"FAULT btb_bank {fault}" for fault in bank_faults]
        top = Netlist(arguments.top).modules.get("meander_btb")
        if top is None:
            fail(f"{arguments.top}: no module meander_btb")
        banks = [name for name, (cell, _) in top.instances.items() if cell == "btb_bank"]
        if len(banks) != BANKS or not all(BANK_PATTERN.fullmatch(name) for name in banks):
            lines.append(f"FAULT the top holds banks {sorted(banks)}, not u_bank0 to u_bank{BANKS - 1}")
        records, faults, flops, apart = trace_level(top, plan["count"], {"btb_bank": bank_records}, False, plan["spares"])
        flops += len(banks) * bank_flops
        apart += len(banks) * bank_apart
        for chain, record in records.items():
            entered = [step for step in record["route"] if "[" in step]
            if chain < plan["count"] - 1 and len({step.split("[")[0] for step in entered}) != BANKS:
                faults.append(f"chain {chain} passes {entered}, not one chain of every bank")
            if chain == plan["count"] - 1 and entered:
                faults.append(f"chain {chain} on ahb_clk enters {entered}")
    lines += [f"FAULT {fault}" for fault in faults]
    lines.append(f"flops {flops}")
    lines.append(f"spares {apart}")
    for chain in range(plan["count"]):
        record = records.get(chain)
        if record is None:
            lines.append(f"chain {chain} missing")
        else:
            lines.append(f"chain {chain} length {record['length']} inverted {record['inverted']} segment {len(record['flops'])} route {' '.join(record['route']) or '-'}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    # The bench shifts long enough for the longer of the planned and the
    # traced chain.
    planned = [entry["length"] or 0 for entry in plan["chains"].values()]
    traced = [record["length"] for record in records.values()]
    print(f"+longest={max(planned + traced + [1])}")


# the bench's log holds what went in and came out of every chain, one
# character a shift cycle, sampled before each rising edge
def read_log(path):
    inputs = {}
    outputs = {}
    passed = False
    with open(path) as log:
        for line in log:
            fields = line.split()
            if len(fields) == 3 and fields[0] in ("IN", "OUT") and fields[1].isdigit():
                (inputs if fields[0] == "IN" else outputs)[int(fields[1])] = fields[2].lower()
            if line.startswith("SHIFT DONE"):
                passed = True
    if not passed:
        fail(f"{path}: the shift did not run to its end")
    return inputs, outputs


# the netlist's own chains, as traced
def read_chains(path):
    traced = {}
    faults = []
    flops = None
    spares = None
    for line in open(path):
        fields = line.split()
        if fields[0] == "FAULT":
            faults.append(line[6:].strip())
        elif fields[0] == "flops":
            flops = int(fields[1])
        elif fields[0] == "spares":
            spares = int(fields[1])
        elif fields[0] == "chain":
            chain = int(fields[1])
            if fields[2] == "missing":
                traced[chain] = None
            else:
                route = fields[9:] if fields[9:] != ["-"] else []
                text = f"{fields[7]} flip-flops at this level" + (f", then {' '.join(route)}" if route else "")
                traced[chain] = (int(fields[3]), int(fields[5]), text, [step for step in route if "[" in step])
        else:
            fail(f"{path}: a line that is not read: {line.strip()}")
    return traced, faults, flops, spares


# length and polarity from the walking one
def measure(stimulus, response):
    walking = stimulus.find("1")
    for cycle in range(walking + 1, len(response)):
        before, now = response[cycle - 1], response[cycle]
        if before in "01" and now in "01" and before != now:
            return cycle - walking, int(now) ^ 1
    return None, None


def compare_command(arguments):
    with open(arguments.plan) as file:
        plan = json.load(file)
    traced, faults, flops, spares = read_chains(arguments.chains)
    inputs, outputs = read_log(arguments.log)
    count = plan["count"]
    planned = {int(chain): entry for chain, entry in plan["chains"].items()}
    longest = max([entry[0] for entry in traced.values() if entry] + [entry["length"] or 0 for entry in planned.values()])
    failed = []
    for source in plan["sources"]:
        print(f"PLAN {source}")
    for fault in plan["faults"]:
        print(f"FAIL plan {fault}")
        failed.append("plan")
    for fault in faults:
        print(f"FAIL structure {fault}")
        failed.append("structure")
    if flops != plan["total"]:
        print(f"FAIL structure the netlist holds {flops} scan flip-flops where the plan has {plan['total']}")
        failed.append("structure")
    if spares != plan["spare_total"]:
        print(f"FAIL structure the netlist holds {spares} spare flip-flops apart where the spare tables have {plan['spare_total']}")
        failed.append("structure")
    extra = sorted(set(inputs) - set(range(count)))
    if extra:
        print(f"FAIL the bench shifts chains {extra} beyond the plan's {count}")
        failed.append("bench")

    shifted = 0
    for chain in range(count):
        if chain not in inputs or chain not in outputs:
            print(f"FAIL chain {chain} is not in the bench's log")
            failed.append(chain)
            continue
        stimulus = inputs[chain]
        response = outputs[chain]
        if len(stimulus) != len(response):
            print(f"FAIL chain {chain} has {len(stimulus)} inputs and {len(response)} outputs")
            failed.append(chain)
            continue
        measured, polarity = measure(stimulus, response)
        shifted += measured or 0
        if measured is None:
            text = "no output change after the walking one"
        else:
            text = f"length {measured}, {'inverted' if polarity else 'not inverted'}"

        reference = traced.get(chain)
        if reference is None:
            flushed = [value for value in response[longest:] if value not in "01"]
            print(f"FAIL chain {chain} is missing in the netlist, {text}, {len(flushed)} unknown outputs after flushing")
            failed.append(chain)
            continue
        traced_length, inverted, route_text, route = reference
        target = planned[chain]
        length = target["length"]
        if length is None:
            print(f"FAIL chain {chain} has no planned length, {text} ({route_text})")
            failed.append(chain)
            continue
        if traced_length != length:
            print(f"FAIL structure chain {chain} holds {traced_length} flip-flops in the netlist where the plan has {length}")
            failed.append(chain)
        if target["route"] and route != target["route"]:
            print(f"FAIL structure chain {chain} passes {' '.join(route)} where the stitch report has {' '.join(target['route'])}")
            failed.append(chain)

        unknown = [cycle for cycle in range(length, len(response)) if response[cycle] not in "01"]
        wrong = [cycle for cycle in range(length, len(response))
                 if response[cycle] in "01" and int(response[cycle]) != int(stimulus[cycle - length]) ^ inverted]
        problems = []
        if unknown:
            problems.append(f"{len(unknown)} unknown outputs after flushing, first at shift {unknown[0]}")
        if measured is None:
            problems.append(f"no change after the walking one where length {length} was due")
        elif measured != length:
            balance = "within" if target["low"] <= measured <= target["high"] else "outside"
            problems.append(f"length {measured} where the plan has {length}, {balance} the balance of {span([target['low'], target['high']])}")
        elif polarity != inverted:
            problems.append(f"polarity {polarity} where {inverted} was due")
        if wrong:
            problems.append(f"{len(wrong)} data mismatches, first at shift {wrong[0]}")
        checked = len(response) - length
        if checked < arguments.minimum:
            problems.append(f"only {checked} shifts checked at the output")
        if problems:
            print(f"FAIL chain {chain} {'; '.join(problems)} ({route_text})")
            failed.append(chain)
        else:
            print(f"PASS chain {chain} length {length} as planned, {'inverted' if inverted else 'not inverted'}, {checked} shifts checked ({route_text})")
    if shifted != plan["total"]:
        print(f"FAIL the chains shift {shifted} flip-flops in all where the plan has {plan['total']}")
        failed.append("total")
    passing = count - len({chain for chain in failed if isinstance(chain, int)})
    print(f"FIGURE scan_chains {passing} of {count} pass")
    print(f"FIGURE scan_flops {shifted}")
    print(f"FIGURE spare_flops {spares}")
    if failed:
        print(f"{len(failed)} item(s) failed")
        sys.exit(1)
    print(f"PASS scan shift through {count} chains, {shifted} flip-flops, as planned, {spares} spare flip-flops apart")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("plan")
    plan.add_argument("--level", choices=("btb_bank", "meander_btb"), required=True)
    plan.add_argument("--bank-build", required=True)
    plan.add_argument("--top-build")
    plan.add_argument("--top-synth")
    plan.add_argument("--eco-log")
    plan.add_argument("--bank-spares", required=True, help="the bank's spare table")
    plan.add_argument("--top-spares", help="the top's spare table")
    plan.add_argument("--output", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--level", choices=("btb_bank", "meander_btb"), required=True)
    trace.add_argument("--plan", required=True)
    trace.add_argument("--bank", required=True)
    trace.add_argument("--top")
    trace.add_argument("--output", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--plan", required=True)
    compare.add_argument("--chains", required=True)
    compare.add_argument("--log", required=True)
    compare.add_argument("--minimum", type=int, default=64)
    arguments = parser.parse_args()
    if arguments.command == "plan":
        if arguments.level == "meander_btb" and not (arguments.top_build and arguments.top_spares):
            parser.error("the top needs --top-build and --top-spares")
        plan_command(arguments)
    elif arguments.command == "trace":
        if arguments.level == "meander_btb" and not arguments.top:
            parser.error("the top needs --top")
        trace_command(arguments)
    else:
        compare_command(arguments)


if __name__ == "__main__":
    main()
