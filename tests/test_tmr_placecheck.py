#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "tmr_placecheck")
CHECK = os.path.join(ROOT, "scripts", "tmr_placecheck.py")
DEVICE = ["--25k", "--package", "CABGA256"]


class TestError(Exception):
    pass


def run(command, log, timeout, env=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp", **(env or {})))
    except (OSError, subprocess.TimeoutExpired) as error:
        raise TestError(f"{command[0]} did not run: {error}")
    if result.returncode != 0:
        raise TestError(f"{command[0]} failed with {result.returncode}, see {log}")


def check(*arguments):
    try:
        result = subprocess.run([sys.executable, CHECK] + list(arguments), capture_output=True, text=True,
                                timeout=120)
    except subprocess.TimeoutExpired:
        return None, "time-out"
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(
        description="Place a small design with registers triplicated by hand three times, with every copy in a "
                    "tile of its own, with two copies of one bit in one tile and with two in neighbouring tiles, "
                    "and check that scripts/tmr_placecheck.py passes the first, fails the second, and fails the "
                    "third only when asked for a separation of two tiles.")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "ci", "tmr_placecheck"))
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.work, "design.json")

    failures = []
    try:
        run(["yosys", "-q", "-p", f"read_verilog {os.path.join(CASE, 'design.v')}; "
             f"synth_ecp5 -top placecheck_demo -json {netlist}"], os.path.join(args.work, "synth.log"), 300)
        placed = {}
        for name, crowd in (("apart", ""), ("crowded", "tile"), ("beside", "next")):
            placed[name] = os.path.join(args.work, f"{name}.json")
            run(["nextpnr-ecp5"] + DEVICE + ["--json", netlist, "--lpf-allow-unconstrained", "--seed", "1",
                                             "--pre-place", os.path.join(CASE, "place.py"),
                                             "--write", placed[name], "--log", os.path.join(args.work, f"{name}.log")],
                os.path.join(args.work, f"{name}.out"), 600, {"PLACECHECK_CROWD": crowd})
    except TestError as error:
        print(f"FAIL test_tmr_placecheck: {error}")
        sys.exit(1)

    # Every copy in its own tile
    status, output = check(placed["apart"], "--netlist", netlist)
    print(output.rstrip())
    if status != 0 or "3 bits (3 hand-made)" not in output:
        failures.append(f"copies in separate tiles gave status {status}, expected 0 with 3 hand-made bits")

    # Copies a and b of held bit 0 in one tile
    status, output = check(placed["crowded"], "--netlist", netlist)
    print(output.rstrip())
    if status != 1 or "holds copies ab of held_?[0]" not in output:
        failures.append(f"two hand-made copies in one tile gave status {status}, expected 1 naming held_?[0]")

    # Copy b of held bit 0 in the tile beside copy a, apart by the rule of separate tiles but not by two
    status, output = check(placed["beside"], "--netlist", netlist)
    print(output.rstrip())
    if status != 0:
        failures.append(f"copies in neighbouring tiles gave status {status} for separate tiles, expected 0")
    status, output = check(placed["beside"], "--netlist", netlist, "--separation", "2")
    print(output.rstrip())
    if status != 1 or "is near copies ab of held_?[0]" not in output:
        failures.append(f"copies in neighbouring tiles gave status {status} for a separation of 2, expected 1")

    # A netlist that cannot be read
    status, output = check(placed["apart"], "--netlist", os.path.join(CASE, "place.py"))
    print(output.rstrip())
    if status != 2:
        failures.append(f"an unreadable netlist gave status {status}, expected 2")

    for failure in failures:
        print(f"FAIL test_tmr_placecheck: {failure}")
    if failures:
        sys.exit(1)
    print("PASS test_tmr_placecheck: separate copies pass, two hand-made copies in one tile fail, and two in "
          "neighbouring tiles fail a separation of two tiles")


if __name__ == "__main__":
    main()
