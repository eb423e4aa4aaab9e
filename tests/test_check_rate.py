#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOGS = os.path.join(ROOT, "tests", "cases", "readout_rate")
CHECK = os.path.join(ROOT, "tb", "top", "check_rate.py")
GENERATOR = os.path.join(ROOT, "tb", "top", "gen_rate_case.py")
CASE_FILES = ("case.txt", "stimulus.hex", "expected.hex", "events.hex", "setup.txt")

# Each log: file, least accepts, expected exit status, text every line of which the output must hold
LOG_CASES = [
    ("pass.txt", 5000, 0, ["PASS readout_rate: 5001 accepts at an offered load of 100.020 kHz"]),
    ("load_99k9.txt", 5000, 1, ["offered load 99.900 kHz, below 100 kHz"]),
    ("load_90k.txt", 5000, 1, ["offered load 90.000 kHz, below 100 kHz", "4750 accepts, fewer than the 5000"]),
    ("load_between.txt", 5000, 1, ["offered load 99.980 kHz, below 100 kHz"]),
    ("few_accepts.txt", 5000, 1, ["4999 accepts, fewer than the 5000 required"]),
    ("pass.txt", 5002, 1, ["5001 accepts, fewer than the 5002 required"]),
    ("dropped.txt", 5000, 1, ["events dropped: 5001 accepts, 5000 datagrams"]),
    ("mismatched.txt", 5000, 1, ["events not byte-exact: 5000 of 5001 matched"]),
    ("no_summary.txt", 5000, 1, ["no 'counts' line", "no 'offered' line", "no 'result' line"]),
    ("no_offered.txt", 5000, 1, ["no 'offered' line"]),
    ("unparsed.txt", 5000, 1, ["unparsed line 'READOUT readout_rate: 5001 accepts sent"]),
    ("absent.txt", 5000, 1, ["FAIL readout_rate: [Errno 2]"]),
]


def run(command):
    result = subprocess.run([sys.executable] + command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def report(name, good, output):
    print(f"{'PASS' if good else 'FAIL'} check_rate {name}")
    if not good:
        print(output[-2000:])
    return 0 if good else 1


# Offered load of a generated case, read back from the accept bits of its vertex frames
def case_load(folder):
    accepts = []
    crossings = 0
    with open(os.path.join(folder, "stimulus.hex")) as handle:
        for line in handle:
            if line.startswith("//"):
                continue
            if int(line, 16) >> 314 & 1:
                accepts.append(crossings)
            crossings += 1
    between = Fraction(len(accepts) - 1) * 40_080_000 / (accepts[-1] - accepts[0])
    return accepts, crossings, min(between, Fraction(len(accepts)) * 40_080_000 / crossings)


def main():
    failures = 0

    # logs
    for name, least, expected, texts in LOG_CASES:
        status, output = run([CHECK, os.path.join(LOGS, name), "--accepts", str(least)])
        good = status == expected and all(text in output for text in texts)
        if expected and "PASS" in output:
            good = False
        failures += report(f"{name} --accepts {least} (exit {status})", good, output)

    with tempfile.TemporaryDirectory() as folder:
        # an aim beyond the trigger rules leaves no case, not even the one there before
        missed = os.path.join(folder, "missed")
        os.makedirs(missed)
        open(os.path.join(missed, "case.txt"), "w").write("crossings = 10\n")
        status, output = run([GENERATOR, missed, "--accepts", "20", "--rate", "700e3", "--seed", "4"])
        left = [name for name in CASE_FILES if os.path.exists(os.path.join(missed, name))]
        good = status != 0 and "FAIL gen_rate_case: no crossing left" in output and not left
        failures += report(f"generator aim beyond the trigger rules (exit {status}, files left {left})", good, output)

        # a small case meets its aim
        small = os.path.join(folder, "small")
        status, output = run([GENERATOR, small, "--accepts", "20", "--seed", "4"])
        good = status == 0 and all(os.path.exists(os.path.join(small, name)) for name in CASE_FILES)
        if good:
            accepts, crossings, load = case_load(small)
            gaps = [b - a for a, b in zip(accepts, accepts[1:])]
            windows = [accepts[k + 4] - accepts[k] for k in range(len(accepts) - 4)]
            good = len(accepts) >= 20 and load > 100_000 and min(gaps) >= 3 and min(windows) >= 240
            output += (f"\n{len(accepts)} accepts in {crossings} crossings, offered load {float(load):.1f} Hz, "
                       f"closest gap {min(gaps)}, closest five in {min(windows)} crossings")
        failures += report("generator small case of 20 accepts", good, output)

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
