import argparse
import csv
import re
import sys
from collections import defaultdict

GROUPS = [
    ("lookups", "in", ["lk0_", "lk1_"]),
    ("training", "in", ["trn_valid", "trn_op", "trn_pc", "trn_type", "trn_region", "trn_target_lo"]),
    ("control", "in", ["ctl_"]),
    ("reset", "in", ["rst_n"]),
    ("responses", "out", ["rsp0_", "rsp1_"]),
    ("training_done", "out", ["trn_done"]),
    ("status", "out", ["sts_sweep"]),
]
# the test ports, whose paths the flat run does not split into shares
TEST_GROUPS = [
    ("scan_enable", "in", ["scan_en"]),
    ("scan_in", "in", ["scan_in"]),
    ("scan_out", "out", ["scan_out"]),
]
TEST_NAMES = {name for name, _, _ in TEST_GROUPS}
NAMES = {
    "lookups": "lookups",
    "training": "training",
    "control": "control",
    "reset": "reset",
    "responses": "responses",
    "training_done": "training done",
    "status": "status",
    "scan_enable": "scan enable",
    "scan_in": "scan in",
    "scan_out": "scan out",
}
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]

# The bank keeps the same share of every functional port path at each
# grade's period. Below the mission's period its static scan inputs have a
# token budget in mode func, which constraints that keep them in the top's
# share meet as well.
BANK_SHARE_PS = 255.0
MISSION_PERIOD_PS = 851.0
SCAN_TOKEN_PS = 100.0

# minimum delays are the least that the flat run measured, less this margin
MARGIN_SHARE = 0.20
MARGIN_FLOOR_PS = 10.0

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[0-9.]+)\s+(.*)\[get_ports (?:\{([^}]+)\}|([^\]\s]+))\]\s*$")
CLOCK = re.compile(r"^create_clock\s.*-period\s+([0-9.]+)\s.*\[get_ports \{?clk\}?\]\s*$")


def group_of(port):
    base = port.split("[")[0]
    for name, _, prefixes in GROUPS + TEST_GROUPS:
        for prefix in prefixes:
            if base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
                return name
    return None


def read_budgets(path):
    """Delays of each group, and the period of clk, from a constraints file written by the timer."""
    budgets = defaultdict(set)
    period = None
    with open(path) as text:
        for line in text:
            clock = CLOCK.match(line.strip())
            if clock:
                period = float(clock[1])
            match = DELAY.match(line.strip())
            if not match:
                continue
            kind, value, options, braced, plain = match.groups()
            ports = braced or plain
            sides = [side for side in ("max", "min") if f"-{side}" in options.split()] or ["max", "min"]
            for port in ports.split():
                group = group_of(port)
                if group is None:
                    continue
                for side in sides:
                    budgets[(group, kind, side)].add(float(value))
    if not budgets:
        sys.exit(f"no port delays in {path}")
    return budgets, period


def figure(values, scale=1.0):
    if not values:
        return ""
    low, high = min(values), max(values)
    if low == high:
        return f"{low * scale:g}"
    return f"{low * scale:g} to {high * scale:g}"


def read_paths(path):
    rows = defaultdict(list)
    with open(path) as text:
        for row in csv.DictReader(text, delimiter="\t"):
            rows[(row["bank"], row["group"])].append(row)
    if not rows:
        sys.exit(f"no paths in {path}")
    return rows


def worst(rows):
    return min(rows, key=lambda row: float(row["slack_ps"]))


def verdict(passed):
    return "PASS" if passed else "FAIL"


def read_grade(words):
    period_text, func_sdc, shift_sdc, setup, hold = words
    try:
        period = float(period_text)
    except ValueError:
        sys.exit(f"--grade {period_text}: no period in ps")
    func, held = read_budgets(func_sdc)
    shift, _ = read_budgets(shift_sdc)
    return {
        "period": period,
        "label": f"{period:g}",
        "held": held,
        "func_sdc": func_sdc,
        "budgets": {"func": func, "shift": shift},
        "setup": read_paths(setup),
        "hold": read_paths(hold),
    }


def one_figure(grades, mode, key):
    """One figure where the grades agree, each grade's otherwise."""
    figures = [figure(grade["budgets"][mode].get(key, set())) for grade in grades]
    if "" in figures:
        name, kind, side = key
        sys.exit(f"no {mode} {side} {kind} delay for group {name}")
    if len(set(figures)) == 1:
        return figures[0]
    return ", ".join(f"{text} at {grade['label']}" for text, grade in zip(figures, grades))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grade", required=True, action="append", nargs=5,
                        metavar=("PERIOD_PS", "FUNC_SDC", "SHIFT_SDC", "SETUP_TSV", "HOLD_TSV"),
                        help="a core period in ps, the bank's constraints of both modes as the timer holds them "
                             "at that period, and the ports.tsv of the flat run in func at SS and at FF")
    parser.add_argument("--runs", required=True, help="the run folders read, for the first line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    grades = [read_grade(words) for words in arguments.grade]
    failed = []

    # the period of each grade as its constraints hold it
    for grade in grades:
        held = grade["held"]
        if held is None:
            print(f"FAIL period at {grade['label']} ps: cannot evaluate: no clock clk in {grade['func_sdc']}")
            failed.append(f"period at {grade['label']} ps")
        elif abs(held - grade["period"]) > 0.01:
            print(f"FAIL period at {grade['label']} ps: {grade['func_sdc']} holds clk at {held:g} ps")
            failed.append(f"period at {grade['label']} ps")
        else:
            print(f"PASS period at {grade['label']} ps: clk at {held:g} ps in {grade['func_sdc']}")

    # the bank's share of each functional group, and the scan inputs' token budget
    for grade in grades:
        period = grade["period"]
        for name, direction, _ in GROUPS + [("scan_in", "in", [])]:
            kind = "input" if direction == "in" else "output"
            values = grade["budgets"]["func"].get((name, kind, "max"), set())
            if not values:
                sys.exit(f"no func max {kind} delay for group {name} at {grade['label']} ps")
            if name == "scan_in" and period < MISSION_PERIOD_PS:
                kept = all(value > SCAN_TOKEN_PS - 0.5 for value in values)
                wanted = f"at least the token budget of {SCAN_TOKEN_PS:g} ps to the top"
            else:
                kept = all(abs(value - (period - BANK_SHARE_PS)) < 0.5 for value in values)
                wanted = f"{period - BANK_SHARE_PS:g} ps to the top, so that the bank keeps {BANK_SHARE_PS:g} ps"
            if not kept:
                failed.append(f"{name} at {grade['label']} ps")
            print(f"{verdict(kept)} max_{kind}_delay {name} at {grade['label']} ps: {figure(values)} ps to the top, "
                  f"{figure({period - value for value in values})} ps in the bank; {wanted}")

    lines = [
        f".. Generated by checks/partition_budgets.py (make partition-budgets) from {arguments.runs}.",
        "",
        "Bank partition budgets",
        "======================",
        "",
        f"The bank keeps {BANK_SHARE_PS:g} ps of every functional port path at the core period",
        "of each grade, and the top's side takes the rest of the cycle. Each bank",
        "port group has the budgets below in the bank's own constraints, as the",
        "timer holds them at each period. The delays count from the mean clock",
        "arrival at the bank's registers and are in ps. The scan inputs are static",
        f"in mode ``func``, and below {MISSION_PERIOD_PS:g} ps their budget is a token {SCAN_TOKEN_PS:g} ps, which",
        "a larger delay in the constraints meets too. The minimum delays of the",
        "functional ports come from the flat run at FF, as the section on minimum",
        "delays below shows, and mode ``shift`` keeps them.",
        "",
    ]

    header = ["Group", "Dir"]
    for grade in grades:
        header += [f"Top at {grade['label']}", f"Bank at {grade['label']}"]
    header += ["func min", "shift max", "shift min"]
    table = []
    for name, direction, _ in GROUPS + TEST_GROUPS:
        kind = "input" if direction == "in" else "output"
        row = [NAMES[name], direction]
        for grade in grades:
            values = grade["budgets"]["func"].get((name, kind, "max"), set())
            if not values:
                sys.exit(f"no func max {kind} delay for group {name} at {grade['label']} ps")
            # a test port carries no data in this mode, so it has no share of the cycle
            share = "" if name in TEST_NAMES else figure({grade["period"] - value for value in values})
            row += [figure(values), share]
        row.append(one_figure(grades, "func", (name, kind, "min")))
        for side in ("max", "min"):
            row.append(one_figure(grades, "shift", (name, kind, side)))
        table.append(row)
    lines += rst_table(header, table)

    lines += [
        "",
        "Shares of the cycle in the flat run",
        "-----------------------------------",
        "",
        "For every copy, the tables give the worst path through each group at SS",
        "(setup) and at FF (hold), in mode ``func``, at each period. The boundary",
        "is the bank's own cell next to its pin, so the wire between the levels is",
        "on the top's side, as in the budget. For setup, the top's and the bank's",
        "shares and the slack add up to the cycle less the setup uncertainty of",
        "25 ps. For hold, the side that launches gives its least delay past the",
        "mean clock arrival of the bank's registers, and the other side's figure",
        "is the rest of the hold slack with the hold uncertainty of 8 ps added",
        "back. A share of the launching side is the delay that the group's budget",
        "bounds.",
        "",
    ]
    for grade in grades:
        header = ["Group", "Copy", "SS top", "SS bank", "SS slack", "FF top", "FF bank", "FF slack"]
        table = []
        for name, _, _ in GROUPS:
            for bank in BANKS:
                row = [NAMES[name], bank]
                for rows in (grade["setup"], grade["hold"]):
                    key = (bank, name)
                    if key not in rows:
                        sys.exit(f"no path of {name} through {bank} at {grade['label']} ps")
                    path = worst(rows[key])
                    row += [f"{float(path['top_ps']):.1f}", f"{float(path['bank_ps']):.1f}",
                            f"{float(path['slack_ps']):.1f}"]
                table.append(row)
        lines += [f"At {grade['label']} ps:", ""]
        lines += rst_table(header, table)
        lines.append("")

    lines += [
        "Minimum delays",
        "--------------",
        "",
        "The least delay that the top gives an input of a group, or that it adds",
        "behind an output, is the least over every path of the group and all four",
        "copies at FF, counted as above, at each period. The minimum delay in the",
        f"constraints is that figure less the larger of {MARGIN_SHARE:.0%} of it and {MARGIN_FLOOR_PS:g} ps, rounded",
        "down to 5 ps. A least figure between 0 and the margin gives 0, and one",
        f"below 0 would give that figure less {MARGIN_FLOOR_PS:g} ps, rounded down to 5 ps. The",
        "constraints hold the minimums derived from the flat run of the layouts",
        "built before them, and the column Derived gives the lowest figure that",
        "this run yields at any period. A group whose minimum in the constraints,",
        "in either mode and at either period, lies above its derived figure fails,",
        "since the top then no longer keeps the bank's budget.",
        "",
    ]
    header = ["Group", "Dir"] + [f"Least at {grade['label']}" for grade in grades] + \
        ["Derived", "Constraints", "Result"]
    table = []
    for name, direction, _ in GROUPS:
        kind = "input" if direction == "in" else "output"
        row = [NAMES[name], direction]
        lowest = None
        kept_everywhere = True
        for grade in grades:
            least = None
            for bank in BANKS:
                for path in grade["hold"][(bank, name)]:
                    value = float(path["top_ps"])
                    if least is None or value < least[0]:
                        least = (value, bank)
            derived = derive(least[0])
            lowest = derived if lowest is None else min(lowest, derived)
            budgets = grade["budgets"]
            constrained = budgets["func"].get((name, kind, "min"), set())
            highest = max(max(budgets[mode][(name, kind, "min")]) for mode in ("func", "shift"))
            kept = highest <= derived
            if not kept:
                kept_everywhere = False
                failed.append(f"{name} at {grade['label']} ps")
            row.append(f"{least[0]:.1f} ({least[1]})")
            print(f"{verdict(kept)} min_{kind}_delay {name} at {grade['label']} ps: least {least[0]:.1f} ps in "
                  f"{least[1]}, derived {derived:g} ps, constraints {figure(constrained)} ps "
                  f"(highest of both modes {highest:g} ps)")
        row += [f"{lowest:g}", one_figure(grades, "func", (name, kind, "min")), "kept" if kept_everywhere else "above"]
        table.append(row)
    lines += rst_table(header, table)

    with open(arguments.out, "w") as text:
        text.write("\n".join(lines) + "\n")
    if failed:
        sys.exit(f"budgets not kept: {', '.join(failed)}")


def derive(least):
    margin = max(MARGIN_SHARE * least, MARGIN_FLOOR_PS)
    if least < 0:
        return 5.0 * int((least - MARGIN_FLOOR_PS) // 5.0)
    if least <= margin:
        return 0.0
    return 5.0 * int((least - margin) // 5.0)


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


if __name__ == "__main__":
    main()
