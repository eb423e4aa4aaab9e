#!/usr/bin/env python3
import argparse
import os
import re
import sys

MISSING_TARGET = re.compile(r"No rule to make target '([^']+)'")
MISSING_SCRIPT = re.compile(r"can't open file '([^']+)'")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return None


def last_fail(text):
    lines = [line.strip() for line in text.splitlines() if "FAIL" in line or "ERROR" in line or "Error" in line]
    return lines[-1][:160] if lines else ""


def judge(folder, step, needs=None, passes=None):
    """Verdict and reason of one step from its exit status and its output."""
    status = read(os.path.join(folder, step + ".status"))
    output = read(os.path.join(folder, step + ".out"))
    if status is None:
        return "NOT RUN", "the step left no exit status"
    if output is None:
        return "FAIL", f"{step}.out is missing"
    try:
        code = int(status.strip())
    except ValueError:
        return "FAIL", f"unreadable exit status '{status.strip()}'"
    for pattern, what in ((MISSING_TARGET, "no make target"), (MISSING_SCRIPT, "missing script")):
        match = pattern.search(output)
        if match:
            return "FAIL", f"{what} {match.group(1)}"
    if code != 0:
        return "FAIL", f"exit {code}" + (f", {last_fail(output)}" if last_fail(output) else "")
    if needs:
        for path in needs:
            if not os.path.exists(path):
                return "FAIL", f"exit 0 but {path} is missing"
    if passes and not re.search(passes, output, re.MULTILINE):
        return "FAIL", "exit 0 but the report has no pass line"
    if not output.strip() and not needs:
        return "FAIL", "exit 0 but no output"
    return "PASS", ""


def judge_route(folder, build, seed):
    """A route passes when nextpnr finished routing and wrote its outputs. Missed clocks are the timing line's."""
    log = read(os.path.join(build, f"pnr_s{seed}.log"))
    if read(os.path.join(folder, f"pnr_s{seed}.status")) is None:
        return "NOT RUN", "the step left no exit status"
    if log is None:
        return "FAIL", f"pnr_s{seed}.log is missing"
    errors = [line for line in log.splitlines() if line.startswith("ERROR") and "Max frequency" not in line]
    if errors:
        return "FAIL", errors[0][:160]
    if "Routing complete." not in log or "Program finished normally." not in log:
        return "FAIL", "routing did not complete"
    for name in (f"routed_s{seed}.json", f"ppt_top_s{seed}.sdf", f"report_s{seed}.json",
                 f"ppt_top_s{seed}.config", f"place_s{seed}.txt"):
        if not os.path.exists(os.path.join(build, name)):
            return "FAIL", f"{name} is missing"
    return "PASS", ""


def main():
    parser = argparse.ArgumentParser(description="Judge the steps of make release from build/release.")
    parser.add_argument("folder", help="folder with the .status and .out file of every step")
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("--committed", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--inject-set", default="all", help="upset injection set that make inject ran")
    args = parser.parse_args()
    if args.committed not in args.seeds:
        print(f"FAIL release: committed seed {args.committed} is not among seeds {' '.join(args.seeds)}")
        return 2
    if not os.path.isdir(args.folder):
        print(f"FAIL release: no folder {args.folder}")
        return 2

    results = []
    synthesis = judge(args.folder, "synth", needs=[os.path.join(args.build, "ppt_top.json")])
    results.append(("synthesis", *synthesis))
    results.append(("TMR netlist", *judge(args.folder, "tmr_check", passes=r"^tmr_check: PASS")))

    # SEEDS
    timing = {}
    for seed in args.seeds:
        if synthesis[0] != "PASS":
            for name in ("place and route", "timing and hold", "TMR placement", "clock crossings"):
                results.append((f"{name} s{seed}", "NOT RUN", "synthesis did not pass"))
            timing[seed] = "NOT RUN"
            continue
        results.append((f"place and route s{seed}", *judge_route(args.folder, args.build, seed)))
        timing[seed] = judge(args.folder, f"timing_s{seed}")
        results.append((f"timing and hold s{seed}", *timing[seed]))
        timing[seed] = timing[seed][0]
        results.append((f"TMR placement s{seed}",
                        *judge(args.folder, f"placecheck_s{seed}", passes=r"^tmr_placecheck: PASS")))
        results.append((f"clock crossings s{seed}",
                        *judge(args.folder, f"crossings_s{seed}", passes=r"^PASS crossing_report")))

    # Every clock and hold on the committed seed and on one other
    others = [seed for seed in args.seeds if seed != args.committed and timing.get(seed) == "PASS"]
    if any(verdict == "NOT RUN" for verdict in timing.values()):
        results.append(("timing on the committed seed and one other", "NOT RUN", "a seed has no timing summary"))
    elif timing.get(args.committed) != "PASS":
        results.append(("timing on the committed seed and one other", "FAIL",
                        f"timing check of committed seed {args.committed} did not pass"))
    elif not others:
        results.append(("timing on the committed seed and one other", "FAIL",
                        "timing check of every other seed did not pass"))
    else:
        results.append(("timing on the committed seed and one other", "PASS", ""))

    bitstream = os.path.join(args.build, f"ppt_top_s{args.committed}.bit")
    results.append((f"bitstream s{args.committed}", *judge(args.folder, "pack", needs=[bitstream])))
    for target in ("readout-rate", "coverage", "netlist-smoke", "inject"):
        verdict = judge(args.folder, target)
        if target == "inject" and verdict[0] == "PASS" and args.inject_set != "all":
            verdict = ("FAIL", f"only the '{args.inject_set}' injection set was run, a release needs all")
        results.append((target, *verdict))

    width = max(len(name) for name, _, _ in results)
    for name, verdict, reason in results:
        print(f"{verdict:7s} {name:{width}s}  {reason}".rstrip())
    failed = [name for name, verdict, _ in results if verdict != "PASS"]
    if failed:
        print(f"FAIL release: {len(failed)} of {len(results)} checks did not pass")
        return 1
    print(f"PASS release: {len(results)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
