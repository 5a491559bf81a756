#!/usr/bin/env python3
import argparse
import re
import sys

BANK_CHAINS = 16
TOP_CHAINS = 17
BANK_PATTERN = re.compile(r"u_bank\d+")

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


def trace_level(module, chains, bank_chains, require_latch):
    tracer = Tracer(module, bank_chains)
    records = {}
    faults = []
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
    left = sorted(flops - set(stitched))
    if left and not faults:
        faults.append(f"{len(left)} scan flip-flops are on no chain, first {left[0]}")
    return records, faults, len(flops)


def trace_command(arguments):
    bank = Netlist(arguments.bank).modules.get("btb_bank")
    if bank is None:
        sys.exit(f"{arguments.bank}: no module btb_bank")
    bank_records, bank_faults, bank_flops = trace_level(bank, BANK_CHAINS, {}, True)
    lines = []
    if arguments.level == "btb_bank":
        records, faults, flops, chains = bank_records, bank_faults, bank_flops, BANK_CHAINS
    else:
        if bank_faults:
            lines += [f"FAULT btb_bank {fault}" for fault in bank_faults]
        top = Netlist(arguments.top).modules.get("meander_btb")
        if top is None:
            sys.exit(f"{arguments.top}: no module meander_btb")
        banks = [name for name, (cell, _) in top.instances.items() if cell == "btb_bank"]
        if len(banks) != 4 or not all(BANK_PATTERN.fullmatch(name) for name in banks):
            lines.append(f"FAULT the top holds banks {sorted(banks)}, not u_bank0 to u_bank3")
        records, faults, flops = trace_level(top, TOP_CHAINS, {"btb_bank": bank_records}, False)
        flops += len(banks) * bank_flops
        chains = TOP_CHAINS
        for chain, record in records.items():
            entered = [step for step in record["route"] if "[" in step]
            if chain < BANK_CHAINS and len({step.split("[")[0] for step in entered}) != 4:
                faults.append(f"chain {chain} passes {entered}, not one chain of every bank")
            if chain == BANK_CHAINS and entered:
                faults.append(f"chain {chain} on ahb_clk enters {entered}")
    lines += [f"FAULT {fault}" for fault in faults]
    lines.append(f"flops {flops}")
    for chain in range(chains):
        record = records.get(chain)
        if record is None:
            lines.append(f"chain {chain} missing")
        else:
            lines.append(f"chain {chain} length {record['length']} inverted {record['inverted']} segment {len(record['flops'])} route {' '.join(record['route']) or '-'}")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    longest = max((record["length"] for record in records.values()), default=0)
    print(f"+longest={longest}")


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
        sys.exit(f"{path}: the shift did not run to its end")
    return inputs, outputs


def read_chains(path):
    expected = {}
    faults = []
    flops = None
    for line in open(path):
        fields = line.split()
        if fields[0] == "FAULT":
            faults.append(line[6:].strip())
        elif fields[0] == "flops":
            flops = int(fields[1])
        elif fields[0] == "chain":
            chain = int(fields[1])
            if fields[2] == "missing":
                expected[chain] = None
            else:
                route = " ".join(fields[9:])
                expected[chain] = (int(fields[3]), int(fields[5]), f"{fields[7]} flip-flops at this level" + (f", then {route}" if route != "-" else ""))
    return expected, faults, flops


def compare_command(arguments):
    expected, faults, flops = read_chains(arguments.chains)
    inputs, outputs = read_log(arguments.log)
    longest = max((reference[0] for reference in expected.values() if reference), default=0)
    failed = []
    for fault in faults:
        print(f"FAIL structure {fault}")
        failed.append("structure")
    total = 0
    for chain in sorted(expected):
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
        walking = stimulus.find("1")

        # length and polarity from the walking one
        measured = None
        polarity = None
        for cycle in range(walking + 1, len(response)):
            before, now = response[cycle - 1], response[cycle]
            if before in "01" and now in "01" and before != now:
                measured = cycle - walking
                polarity = int(now) ^ 1
                break
        if measured is None:
            text = "no output change after the walking one"
        else:
            text = f"length {measured}, {'inverted' if polarity else 'not inverted'}"

        reference = expected[chain]
        if reference is None:
            flushed = [value for value in response[longest:] if value not in "01"]
            print(f"FAIL chain {chain} is missing in the netlist, {text}, {len(flushed)} unknown outputs after flushing")
            failed.append(chain)
            continue
        length, inverted, route = reference
        unknown = [cycle for cycle in range(length, len(response)) if response[cycle] not in "01"]
        wrong = [cycle for cycle in range(length, len(response))
                 if response[cycle] in "01" and int(response[cycle]) != int(stimulus[cycle - length]) ^ inverted]
        problems = []
        if unknown:
            problems.append(f"{len(unknown)} unknown outputs after flushing, first at shift {unknown[0]}")
        if measured is None:
            problems.append(f"no change after the walking one where length {length} was due")
        elif measured != length:
            problems.append(f"length {measured} where {length} was due")
        elif polarity != inverted:
            problems.append(f"polarity {polarity} where {inverted} was due")
        if wrong:
            problems.append(f"{len(wrong)} data mismatches, first at shift {wrong[0]}")
        checked = len(response) - length
        if checked < arguments.minimum:
            problems.append(f"only {checked} shifts checked at the output")
        if problems:
            print(f"FAIL chain {chain} {'; '.join(problems)} ({route})")
            failed.append(chain)
        else:
            total += length
            print(f"PASS chain {chain} length {length}, {'inverted' if inverted else 'not inverted'}, {checked} shifts checked ({route})")
    missing = sorted(set(range(arguments.expect)) - set(expected))
    for chain in missing:
        print(f"FAIL chain {chain} is missing")
        failed.append(chain)
    if not failed and total != flops:
        print(f"FAIL the chains hold {total} flip-flops of {flops}")
        failed.append("count")
    print(f"FIGURE scan_chains {len(expected) - len(set(chain for chain in failed if isinstance(chain, int)))} of {arguments.expect} pass")
    print(f"FIGURE scan_flops {flops}")
    if failed:
        print(f"{len(failed)} item(s) failed")
        sys.exit(1)
    print(f"PASS scan shift through {arguments.expect} chains, {total} flip-flops")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--level", choices=("btb_bank", "meander_btb"), required=True)
    trace.add_argument("--bank", required=True)
    trace.add_argument("--top")
    trace.add_argument("--output", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--chains", required=True)
    compare.add_argument("--log", required=True)
    compare.add_argument("--expect", type=int, required=True)
    compare.add_argument("--minimum", type=int, default=64)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        if arguments.level == "meander_btb" and not arguments.top:
            parser.error("the top needs --top")
        trace_command(arguments)
    else:
        compare_command(arguments)


if __name__ == "__main__":
    main()
