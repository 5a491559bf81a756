#!/usr/bin/env python3
import argparse
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|ASYNC)")
CLOCK_PREFIX = "clkbuf_eco_"


def components(path):
    cells = {}
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[match[1].replace("\\", "")] = match[2]
    return cells


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def quoted(names, per_line):
    rows = []
    for start in range(0, len(names), per_line):
        rows.append("    " + ", ".join(f'"{name}"' for name in names[start:start + per_line]) + ",")
    return rows


def main():
    parser = argparse.ArgumentParser(description="write the except list of a [frozen] table")
    parser.add_argument("config")
    parser.add_argument("--removed", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    arguments = parser.parse_args()

    removed = []
    with open(arguments.removed) as report:
        for line in report:
            if line.strip():
                removed.append(line.split()[0])

    # The clock tree check counts every added flip-flop, and the copied
    # branches keep one prefix, so they stand as a pattern.
    start = components(arguments.start)
    final = components(arguments.final)
    added = [name for name in final if name not in start]
    registers = sorted((name for name in added if REGISTER.match(final[name])), key=natural)
    clock = [f"{CLOCK_PREFIX}*"] if any(name.startswith(CLOCK_PREFIX) for name in added) else []

    rows = quoted(clock, 1) + quoted(registers, 4) + quoted(removed, 8)

    with open(arguments.config) as config:
        lines = config.read().split("\n")
    try:
        first = lines.index("except = [")
        last = lines.index("]", first)
    except ValueError:
        sys.exit(f"{arguments.config} has no except list of the form 'except = [' to ']'")
    lines[first + 1:last] = rows
    with open(arguments.config, "w") as config:
        config.write("\n".join(lines))
    print(f"{arguments.config}: {len(clock)} clock pattern, {len(registers)} added flip-flops, "
          f"{len(removed)} removed cells")


if __name__ == "__main__":
    main()
