#!/usr/bin/env python3
import argparse
import json
import sys

# A DELAYF tap count sits in the I/O cell, where it cannot be triplicated or read back, so the arm lanes use
# fixed DELAYG delays and no DELAYF may appear anywhere in the image.
EXPECTED = {"DELAYG": 27, "IDDRX2F": 26, "ODDRX2F": 10, "EHXPLLL": 4, "CLKDIVF": 3}
FORBIDDEN = ("DELAYF",)


def count_cells(design):
    counts = {}
    for module in design["modules"].values():
        for cell in module.get("cells", {}).values():
            counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            counts = count_cells(json.load(handle))
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print("FAIL netlist_check: cannot read %s (%s)" % (args.netlist, error))
        return 2
    problems = []
    for kind in FORBIDDEN:
        if counts.get(kind, 0):
            problems.append("%d %s cells" % (counts[kind], kind))
    for kind, number in EXPECTED.items():
        if counts.get(kind, 0) != number:
            problems.append("%d %s cells, expected %d" % (counts.get(kind, 0), kind, number))
    if problems:
        print("FAIL netlist_check: " + "; ".join(problems))
        return 1
    print("PASS netlist_check: no DELAYF, %s" % ", ".join("%d %s" % (n, k) for k, n in EXPECTED.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
