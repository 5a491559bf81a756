#!/usr/bin/env python3
import argparse
import csv
import re
import sys

SPANS = ["reset_wait", "full", "predictor_off", "zbt_off", "idle"]
BANKS = 4
UNITS = ["top"] + [f"u_bank{bank}" for bank in range(BANKS)]
COLUMNS = ["state", "cycles"] + [f"edges_bank{bank}" for bank in range(BANKS)] + \
    ["top_mw"] + [f"bank{bank}_mw" for bank in range(BANKS)] + ["banks_mw", "total_mw", "of_full"]
GENERATOR = "checks/gate_states_table.py"


class Unusable(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as log:
            return [line.rstrip("\n") for line in log]
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}")


# the spans and bank clock edges that a run of the states testbench printed
def bench_run(path):
    spans = {}
    edges = {}
    verdict = None
    for line in read_lines(path):
        match = re.fullmatch(r"STATE (\w+) start_ns ([0-9.]+) end_ns ([0-9.]+) cycles (\d+)", line)
        if match:
            spans[match[1]] = (match[2], match[3], int(match[4]))
        match = re.fullmatch(r"EDGES (\w+) bank(\d) (\d+)", line)
        if match:
            edges[(match[1], int(match[2]))] = int(match[3])
        if line.startswith("STATES PASS") or line.startswith("STATES FAIL") or line.startswith("STATES STOPPED"):
            verdict = line
    return spans, edges, verdict


def whole_run(path, role):
    spans, edges, verdict = bench_run(path)
    if verdict != "STATES PASS":
        raise Unusable(f"the {role} run {path} ends with {verdict or 'no verdict'}, not STATES PASS")
    for span in SPANS:
        if span not in spans:
            raise Unusable(f"no span {span} in the {role} run {path}")
        for bank in range(BANKS):
            if (span, bank) not in edges:
                raise Unusable(f"no edge count of bank {bank} in span {span} of the {role} run {path}")
    return spans, edges


# one figure a span for each unit, from the power sessions
def power_log(path):
    found = {}
    scope = None
    for line in read_lines(path):
        match = re.fullmatch(r" {5}scope +(\S+)", line)
        if match:
            scope = match[1]
        match = re.fullmatch(r"POWER (\w+) ([0-9.]+) leakage ([0-9.]+)", line)
        if match:
            found[match[1]] = float(match[2])
    if scope is None:
        raise Unusable(f"no scope in {path}")
    missing = [span for span in SPANS if span not in found]
    if missing:
        raise Unusable(f"no power of {', '.join(missing)} in {path}")
    return scope, found


def table(arguments):
    rtl_spans, rtl_edges = whole_run(arguments.rtl, "RTL")
    gate_spans, gate_edges = whole_run(arguments.gates, "gate-level")

    # every span's dump run took the same cycles as the RTL run
    for entry in arguments.dump:
        span, path = entry.split("=", 1)
        spans, edges, verdict = bench_run(path)
        if span not in spans:
            raise Unusable(f"the dump run {path} has no span {span}")
        if not verdict or not (verdict == "STATES PASS" or verdict.startswith(f"STATES STOPPED after {span}, 0 ")):
            raise Unusable(f"the dump run {path} ends with {verdict or 'no verdict'}")
        if spans[span] != rtl_spans[span]:
            raise Unusable(f"span {span} of the dump run {path} is {spans[span]}, not {rtl_spans[span]} as in the RTL run")
        for bank in range(BANKS):
            if edges.get((span, bank)) != gate_edges[(span, bank)]:
                raise Unusable(f"bank {bank} has {edges.get((span, bank))} edges in span {span} of {path}, "
                               f"{gate_edges[(span, bank)]} in {arguments.gates}")
    dumped = {entry.split("=", 1)[0] for entry in arguments.dump}
    if dumped != set(SPANS):
        raise Unusable(f"dump runs for {', '.join(sorted(dumped)) or 'no span'}, not for every span")

    for span in SPANS:
        if gate_spans[span] != rtl_spans[span]:
            raise Unusable(f"span {span} is {gate_spans[span]} at gate level, {rtl_spans[span]} as RTL")
        for bank in range(BANKS):
            if gate_edges[(span, bank)] != rtl_edges[(span, bank)]:
                raise Unusable(f"bank {bank} has {gate_edges[(span, bank)]} edges in span {span} at gate level, "
                               f"{rtl_edges[(span, bank)]} as RTL")

    # the top's own cells and each bank copy, each measured once
    power = {}
    for entry in arguments.power:
        unit, path = entry.split("=", 1)
        if unit not in UNITS:
            raise Unusable(f"{path} is given for {unit}, which is no unit")
        if unit in power:
            raise Unusable(f"{unit} is measured twice")
        scope, figures = power_log(path)
        if (scope.rsplit("/", 1)[-1] == unit) == (unit == "top"):
            raise Unusable(f"{path} measured {scope}, not {unit}")
        power[unit] = figures
    missing = [unit for unit in UNITS if unit not in power]
    if missing:
        raise Unusable(f"no measurement of {', '.join(missing)}")

    rows = []
    for span in SPANS:
        banks = [power[f"u_bank{bank}"][span] for bank in range(BANKS)]
        total = power["top"][span] + sum(banks)
        rows.append({"state": span, "cycles": rtl_spans[span][2],
                     **{f"edges_bank{bank}": gate_edges[(span, bank)] for bank in range(BANKS)},
                     "top_mw": power["top"][span], **{f"bank{bank}_mw": banks[bank] for bank in range(BANKS)},
                     "banks_mw": sum(banks), "total_mw": total})
    full = next(row["total_mw"] for row in rows if row["state"] == "full")
    if full <= 0.0:
        raise Unusable(f"full load reads {full} mW")
    for row in rows:
        row["of_full"] = row["total_mw"] / full

    with open(arguments.csv, "w", newline="") as output:
        output.write(f"# written by {GENERATOR}: {arguments.title}; standard cells only, SRAMs left out\n")
        writer = csv.DictWriter(output, fieldnames=COLUMNS)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value) for key, value in row.items()})
    print_table(arguments.title, rows)


def read_table(path):
    try:
        with open(path) as source:
            lines = [line for line in source if not line.startswith("#")]
    except OSError as error:
        raise Unusable(f"{path}: {error.strerror}")
    rows = {row["state"]: row for row in csv.DictReader(lines)}
    missing = [span for span in SPANS if span not in rows]
    if missing:
        raise Unusable(f"no {', '.join(missing)} in {path}")
    return rows


def print_table(title, rows):
    print(f"     {title}")
    print(f"     {'state':<14} {'cycles':>6}  {'edges per bank':<23} {'top mW':>8} {'banks mW':>9} {'total mW':>9} {'of full':>8}")
    for row in rows:
        edges = " ".join(f"{int(row[f'edges_bank{bank}']):>5}" for bank in range(BANKS))
        print(f"     {row['state']:<14} {int(row['cycles']):>6}  {edges}  {float(row['top_mw']):>8.3f} "
              f"{float(row['banks_mw']):>9.3f} {float(row['total_mw']):>9.3f} {100 * float(row['of_full']):>7.2f}%")
    print("     standard cells at SS, 0.63 V, 100 C; the SRAMs are left out and have no figure here")


def compare(arguments):
    before = read_table(arguments.before)
    after = read_table(arguments.after)
    print(f"     before {arguments.before}")
    print(f"     after  {arguments.after}")
    print(f"     {'state':<14} {'edges per bank, before -> after':<45}{'top mW':<19}{'banks mW':<19}{'total mW':<19}"
          f"{'total change':>17}")
    for span in SPANS:
        edges = [" ".join(f"{int(table[span][f'edges_bank{bank}']):>4}" for bank in range(BANKS))
                 for table in (before, after)]
        figures = []
        for column in ("top_mw", "banks_mw", "total_mw"):
            figures.append(f"{float(before[span][column]):>7.3f} -> {float(after[span][column]):<7.3f}")
        total_before = float(before[span]["total_mw"])
        change = float(after[span]["total_mw"]) - total_before
        share = f"{100 * change / total_before:+.1f}%" if total_before > 0 else "n/a"
        print(f"     {span:<14} {edges[0]} -> {edges[1]}   {' '.join(figures)} {change:>+8.3f} {share:>8}")
    print("     standard cells at SS, 0.63 V, 100 C; the SRAMs are left out and have no figure here")


# instance names of the spare cells in a netlist
def spares(path):
    names = set()
    for line in read_lines(path):
        match = re.match(r"\s*\w+_ASAP7_75t_\w+\s+(spare_\w+)\s*\(", line)
        if match:
            names.add(match[1])
    return names


def origin(arguments):
    released = spares(arguments.released)
    if not released:
        raise Unusable(f"no spare cells in the released top {arguments.released}")
    kept = spares(arguments.eco)
    missing = sorted(released - kept)
    if missing:
        raise Unusable(f"the ECO top {arguments.eco} lacks {len(missing)} of the released top's {len(released)} "
                       f"spare cells (first {missing[0]}), so it is not made on release 1.2's layout")
    print(f"PASS gate_states the ECO top {arguments.eco} keeps all {len(released)} spare cells of the released top")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("table")
    build.add_argument("--title", required=True)
    build.add_argument("--rtl", required=True)
    build.add_argument("--gates", required=True)
    build.add_argument("--dump", action="append", default=[], metavar="SPAN=LOG")
    build.add_argument("--power", action="append", default=[], metavar="UNIT=LOG")
    build.add_argument("--csv", required=True)
    both = commands.add_parser("compare")
    both.add_argument("before")
    both.add_argument("after")
    made = commands.add_parser("origin")
    made.add_argument("released")
    made.add_argument("eco")
    arguments = parser.parse_args()
    try:
        {"table": table, "compare": compare, "origin": origin}[arguments.command](arguments)
    except Unusable as reason:
        print(f"FAIL gate_states cannot evaluate: {reason}")
        sys.exit(1)


if __name__ == "__main__":
    main()
