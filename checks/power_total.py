#!/usr/bin/env python3
import re
import sys

RATIO_LIMIT = 0.15
COPIES = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
FIGURES = ["full_power_mw", "idle_power_mw", "full_leakage_mw", "idle_leakage_mw"]


def cannot_evaluate(reason):
    print(f"FAIL idle_power_ratio cannot evaluate: {reason}")
    sys.exit(1)


# the scope that a log measured, the workload's period and its figures
def measurement(path, period):
    scope = None
    measured_period = None
    found = {}
    try:
        with open(path) as log:
            for line in log:
                match = re.fullmatch(r" {5}scope +(\S+)", line.rstrip())
                if match:
                    scope = match[1]
                match = re.match(r" {5}period +([0-9.]+) ps", line)
                if match:
                    measured_period = float(match[1])
                match = re.fullmatch(r"FIGURE (\w+) ([0-9.]+)", line.strip())
                if match and match[1] in FIGURES:
                    found[match[1]] = float(match[2])
    except OSError as error:
        cannot_evaluate(f"{path}: {error.strerror}")
    if scope is None:
        cannot_evaluate(f"no scope in {path}")
    if measured_period is None:
        cannot_evaluate(f"no period in {path}")
    if abs(measured_period - period) > 0.01:
        cannot_evaluate(f"{path} measured the workload at {measured_period:g} ps, not at {period:g} ps")
    missing = [figure for figure in FIGURES if figure not in found]
    if missing:
        cannot_evaluate(f"no {', '.join(missing)} in {path}")
    if found["full_power_mw"] <= 0.0:
        cannot_evaluate(f"full load reads {found['full_power_mw']} mW in {path}")
    return scope, found


def row(name, full, idle, leakage):
    share = f"{100 * leakage / idle:.0f}%" if idle > 0 else "n/a"
    print(f"     {name:<9} {full:>9.3f} {idle:>9.3f} {100 * idle / full:>9.2f}% {leakage:>9.3f} {share:>6}")


# The top's own cells and every bank copy, each from its own activity. A
# copy that is missing or measured twice leaves the whole design unknown.
def main():
    if len(sys.argv) < 4 or sys.argv[1] != "--period-ps":
        sys.exit("usage: power_total.py --period-ps PERIOD TOP_LOG COPY_LOG...")
    try:
        period = float(sys.argv[2])
    except ValueError:
        sys.exit(f"power_total.py: no period in '{sys.argv[2]}'")
    logs = sys.argv[3:]
    top_scope, top = measurement(logs[0], period)
    if top_scope.rsplit("/", 1)[-1] in COPIES:
        cannot_evaluate(f"{logs[0]} measured the bank copy {top_scope}, not the top")

    copies = {}
    for path in logs[1:]:
        scope, figures = measurement(path, period)
        name = scope.rsplit("/", 1)[-1]
        if name not in COPIES:
            cannot_evaluate(f"{path} measured {scope}, which is no bank copy")
        if name in copies:
            cannot_evaluate(f"{name} is measured twice ({copies[name][0]} and {path})")
        copies[name] = (path, figures)
    missing = [name for name in COPIES if name not in copies]
    if missing:
        cannot_evaluate(f"no measurement of {', '.join(missing)}")

    print(f"     {'unit':<9} {'full mW':>9} {'idle mW':>9} {'ratio':>10} {'leak mW':>9} {'share':>6}")
    for name in COPIES:
        figures = copies[name][1]
        row(name, figures["full_power_mw"], figures["idle_power_mw"], figures["idle_leakage_mw"])
    banks = {figure: sum(copies[name][1][figure] for name in COPIES) for figure in FIGURES}
    row("banks", banks["full_power_mw"], banks["idle_power_mw"], banks["idle_leakage_mw"])
    row("top", top["full_power_mw"], top["idle_power_mw"], top["idle_leakage_mw"])
    full = top["full_power_mw"] + banks["full_power_mw"]
    idle = top["idle_power_mw"] + banks["idle_power_mw"]
    row("whole", full, idle, top["idle_leakage_mw"] + banks["idle_leakage_mw"])
    print("     leakage and its share are those of the idle span")

    ratio = idle / full
    verdict = "PASS" if ratio <= RATIO_LIMIT else "FAIL"
    clock = f"{period:g} ps, {1000.0 / period:.3f} GHz"
    print(f"{verdict} idle_power_ratio {ratio:.4f} at {clock}, idle {idle:.3f} mW of full {full:.3f} mW, "
          f"standard cells of the top and the four bank copies (limit {RATIO_LIMIT:.2f})")
    print(f"FIGURE idle_power_ratio {ratio:.4f}")
    print(f"FIGURE full_power_mw {full:.3f}")
    print(f"FIGURE idle_power_mw {idle:.3f}")
    # leakage of each level in the idle span, at SS
    print(f"FIGURE top_leakage_mw {top['idle_leakage_mw']:.3f}")
    for name in COPIES:
        print(f"FIGURE {name}_leakage_mw {copies[name][1]['idle_leakage_mw']:.3f}")
    print(f"FIGURE banks_leakage_mw {banks['idle_leakage_mw']:.3f}")
    print(f"FIGURE whole_leakage_mw {top['idle_leakage_mw'] + banks['idle_leakage_mw']:.3f}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
