#!/usr/bin/env python3
import argparse
import os
import re
import sys

STAGES = ["floorplan", "pdn", "place", "cts", "grt", "route", "eco", "finish"]

class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no {path}")
    with open(path, errors="replace") as file:
        return file.read()


def figure(text, label, path):
    found = re.findall(r"^" + re.escape(label) + r"\s+(-?\d+(?:\.\d+)?)\s*$", text, re.M)
    if not found:
        raise Unreadable(f"no '{label}' in {path}")
    return float(found[-1])


def pending_keys(path):
    keys = set()
    if not os.path.isfile(path):
        return keys
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            if line:
                keys.add(line.split()[0])
    return keys


class Level:
    def __init__(self, build, name):
        self.name = name
        self.folder = os.path.join(build, name)
        self.reports = os.path.join(self.folder, "reports")

    def report(self, stage):
        return os.path.join(self.reports, f"{stage}.txt")

    # the stage that the run reached, or else the furthest one with a report
    def last_stage(self, stage=None):
        if stage:
            if not os.path.isfile(self.report(stage)):
                raise Unreadable(f"no {self.report(stage)}")
            return stage
        written = [stage for stage in STAGES if os.path.isfile(self.report(stage))]
        if not written:
            raise Unreadable(f"no stage report in {self.reports}")
        return written[-1]

    def reached(self, last, stage):
        return STAGES.index(last) >= STAGES.index(stage)

    # a line that several stages may write, from the last stage back to the first that writes it
    def stage_line(self, last, first, label):
        if not self.reached(last, first):
            raise Unreadable(f"{first} not reached (last stage {last})")
        stages = STAGES[STAGES.index(first):STAGES.index(last) + 1]
        for stage in reversed(stages):
            path = self.report(stage)
            if os.path.isfile(path):
                text = read_text(path)
                if re.search(r"^" + re.escape(label) + r"\s", text, re.M):
                    return figure(text, label, path), stage
        raise Unreadable(f"no '{label}' in the reports of {', '.join(stages)}")


def timing(level, last):
    path = level.report(last)
    text = read_text(path)
    setup = figure(text, "worst slack max", path)
    total = figure(text, "tns max", path)
    hold = figure(text, "worst slack min", path)
    return [
        ("setup", setup >= 0, f"worst slack {setup:g} ps, total {total:g} ps ({last})"),
        ("hold", hold >= 0, f"worst slack {hold:g} ps ({last})"),
    ]


# The ECO stage runs the router again where it changed nets, and then its
# own report and log hold the count that the layout leaves.
def router_stage(level, last):
    if level.reached(last, "eco"):
        log = os.path.join(level.folder, "logs", "eco.log")
        text = read_text(log)
        rerouted = [int(count) for count in re.findall(r"^eco: (\d+) nets routed again", text, re.M)]
        if any(rerouted) or re.search(r"^eco: \d+ nets routed again$", text, re.M) \
                or re.search(r"Number of violations = ", text):
            return "eco"
    return "route"


def router_drc(level, last):
    if not level.reached(last, "route"):
        raise Unreadable(f"detailed route not reached (last stage {last})")
    stage = router_stage(level, last)
    report = os.path.join(level.reports, f"{stage}_drc.rpt")
    log = os.path.join(level.folder, "logs", f"{stage}.log")
    counts = []
    if os.path.isfile(report):
        counts.append(len(re.findall(r"^violation type:", read_text(report), re.M)))
    # the report holds a sample of at most some thousands, the log the count
    if os.path.isfile(log):
        found = re.findall(r"Number of violations = (\d+)", read_text(log))
        if found:
            counts.append(int(found[-1]))
    if not counts:
        raise Unreadable(f"no {report} and no count in {log}")
    count = max(counts)
    return [("drc", count == 0, f"{count} violations after detailed route ({stage})")]


def overflow(level, last):
    if not level.reached(last, "grt"):
        raise Unreadable(f"global route not reached (last stage {last})")
    path = level.report("grt")
    text = read_text(path)
    if re.search(r"^global route overflow\s", text, re.M):
        tracks = figure(text, "global route overflow", path)
        return [("overflow", tracks == 0, f"{tracks:g} tracks ({path})")]
    report = os.path.join(level.reports, "grt_congestion.rpt")
    congestion = read_text(report)
    edges = re.findall(r"congestion:(\d+)", congestion)
    if "violation type:" in congestion and len(edges) != congestion.count("violation type:"):
        raise Unreadable(f"cannot read the entries of {report}")
    tracks = sum(int(edge) for edge in edges)
    return [("overflow", tracks == 0, f"{tracks} tracks over capacity on {len(edges)} gcell edges (grt)")]


def placement(level, last):
    faults, stage = level.stage_line(last, "place", "placement faults")
    return [("placement", faults == 0, f"{faults:g} faults ({stage})")]


def supply(net):
    def check(level, last):
        faults, stage = level.stage_line(last, "pdn", f"supply {net} unconnected")
        return [(f"supply_{net}", faults == 0, f"{faults:g} unconnected parts ({stage})")]
    return check


def wiring(level, last):
    if not level.reached(last, "route"):
        raise Unreadable(f"detailed route not reached (last stage {last})")
    faults, stage = level.stage_line(last, "route", "wiring faults")
    return [("wiring", faults == 0, f"{faults:g} opens and dead ends ({stage})")]


# items that signoff/pending may list, by the name of their row
PENDABLE = {"setup": "flow_setup", "hold": "flow_hold", "drc": "flow_drc", "overflow": "flow_overflow"}
CHECKS = [
    (timing, ["setup", "hold"]),
    (router_drc, ["drc"]),
    (overflow, ["overflow"]),
    (placement, ["placement"]),
    (supply("VDD"), ["supply_VDD"]),
    (supply("VSS"), ["supply_VSS"]),
    (wiring, ["wiring"]),
]


def judge(level, pending, stage):
    lines = []
    try:
        last = level.last_stage(stage)
        lines.append(("INFO", "stage", f"last stage reached: {last}"))
    except Unreadable as error:
        last = None
        lines.append(("FAIL", "stage", str(error)))
    for check, names in CHECKS:
        try:
            if last is None:
                raise Unreadable("no stage reached")
            results = check(level, last)
        except (Unreadable, OSError) as error:
            results = [(name, False, f"cannot evaluate: {error}") for name in names]
        for name, passed, text in results:
            key = f"{PENDABLE[name]}_{level.name}" if name in PENDABLE else None
            if passed:
                verdict = "PASS"
                if key in pending:
                    verdict = "FAIL"
                    text += f"; the row {key} of signoff/pending covers nothing and must go"
            elif key in pending:
                verdict = "PEND"
                text += f"; listed as {key}"
            else:
                verdict = "FAIL"
            lines.append((verdict, name, text))
    return lines


def main():
    parser = argparse.ArgumentParser(description="flow results against signoff/pending")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stage", choices=STAGES, help="the stage that the flow reached")
    arguments = parser.parse_args()

    pending = pending_keys(arguments.pending)
    failures = 0
    items = 0
    for name in arguments.levels:
        for verdict, item, text in judge(Level(arguments.build, name), pending, arguments.stage):
            print(f"{verdict:<4} {name:<12} {item:<11} {text}")
            if verdict != "INFO":
                items += 1
            if verdict == "FAIL":
                failures += 1
    print(f"flow gate: {items} items, {failures} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
