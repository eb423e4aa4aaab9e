#!/usr/bin/env python3
import argparse
import json
import re
import sys

# CLOCKS
# (name, net in the netlist, target MHz). The edge clocks drive only the IDDRX2F and ODDRX2F gearing,
# so nextpnr finds no register path to time on them and they are judged from the log below.
CLOCKS = (
    ("core120", "core120", 120.24),
    ("tx_sclk", "tx_sclk", 120.24),
    ("left_sclk", "left_sclk", 120.24),
    ("right_sclk", "right_sclk", 120.24),
    ("tx_eclk", "tx_eclk", 240.48),
    ("left_eclk", "left_eclk", 240.48),
    ("right_eclk", "right_eclk", 240.48),
    ("vtx80", "vtx80", 80.16),
    ("host62", "host62", 62.50),
    ("host125", "osc125", 125.00),
)
EDGE_CLOCKS = ("tx_eclk", "left_eclk", "right_eclk")

# nextpnr rounds a constraint to its own delay unit, so 120.24 MHz comes back as 120.25.
CONSTRAINT_TOLERANCE_MHZ = 0.02

CONSTRAINED = re.compile(r"^Info: constraining clock net '([^']+)' to ([\d.]+) MHz")
PROMOTED = re.compile(r"^Info: Promoted '([^']+)' to bank \d+ ECLK\d")
DEDICATED = re.compile(r"^Info:\s+trying dedicated routing for edge clock source (\S+)")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)')")
UNCONSTRAINED_IO = re.compile(r"is unconstrained in LPF")


def net_name(name):
    name = re.sub(r"^(posedge|negedge) ", "", name)
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def read_log(path, problems):
    with open(path) as handle:
        lines = handle.read().splitlines()
    routed = [number for number, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not routed:
        problems.append(f"{path}: routing did not complete")
    if not any(line.startswith("Info: Program finished normally.") for line in lines):
        problems.append(f"{path}: nextpnr did not finish normally")

    constrained, promoted, dedicated = {}, set(), set()
    hold_reported = None
    holds = []                              # capture net of every violation listed
    for number, line in enumerate(lines):
        match = CONSTRAINED.match(line)
        if match:
            constrained[match.group(1)] = float(match.group(2))
        match = PROMOTED.match(line)
        if match:
            promoted.add(match.group(1))
        match = DEDICATED.match(line)
        if match:
            dedicated.add(match.group(1))
        if UNCONSTRAINED_IO.search(line):
            problems.append(f"{path}: {line.strip()}")
        # The analysis after placement estimates the routes, so only the one after routing counts.
        if not routed or number < routed[-1]:
            continue
        match = HOLD_COUNT.match(line)
        if match:
            hold_reported = int(match.group(1)) if hold_reported is None else hold_reported + int(match.group(1))
        match = HOLD_PATH.search(line)
        if match:
            capture = match.group(1) or match.group(3)
            holds.append(net_name(capture))

    if hold_reported and not holds:
        problems.append(f"{path}: {hold_reported} hold violations counted but none listed")
    return constrained, promoted, dedicated, hold_reported or 0, holds


def main():
    parser = argparse.ArgumentParser(description="Per-clock setup and hold result of one nextpnr-ecp5 run.")
    parser.add_argument("report", help="JSON written by nextpnr --report")
    parser.add_argument("log", help="log written by nextpnr --log")
    args = parser.parse_args()

    problems = []
    try:
        with open(args.report) as handle:
            fmax = json.load(handle)["fmax"]
        achieved = {net_name(name): (float(entry["achieved"]), float(entry["constraint"]))
                    for name, entry in fmax.items()}
        constrained, promoted, dedicated, hold_count, holds = read_log(args.log, problems)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"timing_summary: FAIL, cannot read the run: {error}")
        return 1

    # SETUP AND HOLD PER CLOCK
    print(f"{'clock':12s} {'Fmax MHz':>9s} {'target':>8s}  {'setup':6s} hold")
    listed = set()
    for name, net, target in CLOCKS:
        listed.add(net)
        violations = [capture for capture in holds if capture == net]
        hold = "met" if not violations else f"{len(violations)} failing"
        if violations:
            problems.append(f"{name}: {len(violations)} hold violations after routing")

        if net in achieved:
            figure, constraint = achieved[net]
            verdict = "PASS" if figure >= target else "FAIL"
            if verdict == "FAIL":
                problems.append(f"{name}: {figure:.2f} MHz, below its {target:.2f} MHz")
            if constraint < target - CONSTRAINT_TOLERANCE_MHZ:
                problems.append(f"{name}: constrained at {constraint:.2f} MHz, below its {target:.2f} MHz")
            print(f"{name:12s} {figure:9.2f} {target:8.2f}  {verdict:6s} {hold}")
            continue

        if name in EDGE_CLOCKS:
            # No register path, so the clock passes only if it was constrained, sits on a bank edge clock
            # and was given dedicated routing.
            missing = []
            if abs(constrained.get(net, 0.0) - target) > CONSTRAINT_TOLERANCE_MHZ:
                missing.append("constraint")
            if net not in promoted:
                missing.append("bank ECLK")
            if net not in dedicated:
                missing.append("dedicated routing")
            if missing:
                problems.append(f"{name}: no register path and no evidence of {', '.join(missing)} in the log")
                print(f"{name:12s} {'-':>9s} {target:8.2f}  {'FAIL':6s} {hold}")
            else:
                print(f"{name:12s} {'gearing':>9s} {target:8.2f}  {'PASS':6s} {hold}")
            continue

        problems.append(f"{name}: clock {net} not in the timing report")
        print(f"{name:12s} {'absent':>9s} {target:8.2f}  {'FAIL':6s} {hold}")

    # OTHER CLOCKS IN THE REPORT
    for net, (figure, constraint) in sorted(achieved.items()):
        if net in listed:
            continue
        verdict = "PASS" if figure >= constraint else "FAIL"
        if verdict == "FAIL":
            problems.append(f"{net}: {figure:.2f} MHz, below its {constraint:.2f} MHz")
        print(f"{net:12s} {figure:9.2f} {constraint:8.2f}  {verdict:6s} (not in the clock list)")

    other_holds = [capture for capture in holds if capture not in listed]
    if other_holds:
        problems.append(f"hold violations into {', '.join(sorted(set(other_holds)))}")
    print(f"hold violations after routing: {hold_count}")
    if hold_count > len(holds):
        problems.append(f"{hold_count - len(holds)} hold violations beyond the ten that nextpnr lists")

    if problems:
        for problem in problems:
            print(f"timing_summary: {problem}")
        print(f"timing_summary: FAIL, {len(problems)} problems in {args.report}")
        return 1
    print(f"timing_summary: PASS {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
