#!/usr/bin/env python3
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GOOD = {"DELAYG": 27, "IDDRX2F": 26, "ODDRX2F": 10, "EHXPLLL": 4, "CLKDIVF": 3, "TRELLIS_FF": 5}


def netlist(counts):
    cells = {}
    for kind, number in counts.items():
        for index in range(number):
            cells["%s_%d" % (kind, index)] = {"type": kind}
    return {"modules": {"ppt_top": {"attributes": {"top": "1"}, "cells": cells}}}


def run(design, folder, name):
    path = os.path.join(folder, name + ".json")
    with open(path, "w") as handle:
        if design is None:
            handle.write("{ truncated")
        else:
            json.dump(design, handle)
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "netlist_check.py"), path],
                          capture_output=True, text=True).returncode


def main():
    cases = [("good", netlist(GOOD), 0),
             ("delayf", netlist(dict(GOOD, DELAYF=1)), 1),
             ("missing_delay", netlist(dict(GOOD, DELAYG=26)), 1),
             ("unreadable", None, 2)]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, design, expected in cases:
            status = run(design, folder, name)
            if status == expected:
                print("PASS netlist_check %s (exit %d)" % (name, status))
            else:
                print("FAIL netlist_check %s: exit %d, expected %d" % (name, status, expected))
                failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
