#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT = 90.0

# Files that have no line coverage point in the elaborated testbench, and why. Any other RTL file without
# points fails the report, because it means the data do not describe the whole design.
NO_POINTS = {
    "rtl/lib/tmr_vote.v": "continuous assignments only",
    "rtl/lib/tmr_reg_load.v": "not instantiated under ppt_top",
    "rtl/lib/secded_enc.v": "continuous assignments and elaboration-time functions only",
    "rtl/lib/parity_tree.v": "continuous assignments and elaboration-time functions only",
}

POINT_LINE = re.compile(r"^C '(.*)' (\d+)$")
DATA_HEADER = "# SystemC::Coverage-3"


class DataError(Exception):
    pass


def rtl_files():
    found = []
    for folder in ("rtl", "rtl/lib"):
        for name in sorted(os.listdir(os.path.join(ROOT, folder))):
            if name.endswith(".v"):
                found.append(f"{folder}/{name}")
    return found


def relative(path):
    path = os.path.realpath(path)
    rel = os.path.relpath(path, os.path.realpath(ROOT))
    if rel.startswith(".."):
        raise DataError(f"{path} lies outside this checkout")
    return rel


def point_file(key):
    fields = dict(item.split("\x02", 1) for item in key.split("\x01") if "\x02" in item)
    if "f" not in fields or "l" not in fields:
        raise DataError("point without file or line field")
    return fields["f"]


# RUN DATA
def read_run(path):
    if not os.path.isfile(path):
        raise DataError(f"{path} is missing")
    points = {}
    with open(path, encoding="utf-8", errors="strict") as handle:
        lines = handle.read().split("\n")
    if not lines or lines[0] != DATA_HEADER:
        raise DataError(f"{path}: no '{DATA_HEADER}' header")
    if lines[-1] != "":
        raise DataError(f"{path}: last line is cut off")
    for number, text in enumerate(lines[1:-1], start=2):
        match = POINT_LINE.match(text)
        if not match:
            raise DataError(f"{path} line {number}: cannot parse '{text[:60]}'")
        points[match.group(1)] = int(match.group(2))
    if not points:
        raise DataError(f"{path}: no coverage points")
    if not any(points.values()):
        raise DataError(f"{path}: every point has a zero count, so the run did not execute")
    return points


def check_runs(paths):
    reference = None
    files = set()
    for path in paths:
        points = read_run(path)
        keys = set(points)
        if reference is None:
            reference = (path, keys)
            for key in keys:
                files.add(relative(point_file(key)))
        elif keys != reference[1]:
            raise DataError(f"{path} holds {len(keys)} points and {reference[0]} {len(reference[1])}, "
                            f"{len(keys ^ reference[1])} differ, so one of them is incomplete")
    return files


# MERGED LINE DATA
def read_info(path):
    if not os.path.isfile(path):
        raise DataError(f"{path} is missing")
    units = {}
    current = None
    with open(path, encoding="utf-8") as handle:
        for number, text in enumerate(handle, start=1):
            text = text.rstrip("\n")
            tag, _, value = text.partition(":")
            if text == "end_of_record":
                if current is None:
                    raise DataError(f"{path} line {number}: end_of_record without SF")
                current = None
            elif tag == "SF":
                if current is not None:
                    raise DataError(f"{path} line {number}: SF inside a record")
                current = units.setdefault(relative(value), {})
            elif tag == "DA":
                if current is None:
                    raise DataError(f"{path} line {number}: DA outside a record")
                match = re.fullmatch(r"(\d+),(\d+)", value)
                if not match:
                    raise DataError(f"{path} line {number}: cannot parse '{text}'")
                line, count = int(match.group(1)), int(match.group(2))
                current[line] = current.get(line, 0) + count
            elif tag in ("TN", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH"):
                pass
            else:
                raise DataError(f"{path} line {number}: cannot parse '{text[:60]}'")
    if current is not None:
        raise DataError(f"{path}: last record has no end_of_record, so the file is cut off")
    if not units:
        raise DataError(f"{path}: no source file records")
    return units


# The merge is made here from exactly the runs given, so the figures cannot come from other data.
def merge(runs, work):
    os.makedirs(work, exist_ok=True)
    merged = os.path.join(work, "merged.dat")
    info = os.path.join(work, "coverage.info")
    for path in (merged, info):
        if os.path.exists(path):
            os.remove(path)
    for command in (["verilator_coverage", "--write", merged] + runs,
                    ["verilator_coverage", "--write-info", info, merged]):
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise DataError(f"{command[0]} did not run: {error}")
        if result.returncode != 0:
            raise DataError(f"{' '.join(command[:2])} failed: {(result.stdout + result.stderr).strip()[:200]}")
    return info


def ranges(numbers):
    spans = []
    for n in sorted(numbers):
        if spans and n == spans[-1][1] + 1:
            spans[-1][1] = n
        else:
            spans.append([n, n])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder for the merged data")
    parser.add_argument("--source", action="store_true", help="print the text of every uncovered line")
    parser.add_argument("runs", nargs="+", help="data file of every run that was merged")
    args = parser.parse_args()

    try:
        run_files = check_runs(args.runs)
        units = read_info(merge(args.runs, args.work))
    except (DataError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL coverage data unusable: {error}")
        return 1

    # COMPLETENESS
    problems = []
    design = rtl_files()
    measured = [name for name in design if name in units]
    for name in design:
        if name not in units and name not in NO_POINTS:
            problems.append(f"{name} has no line data")
        if name in units and name not in run_files:
            problems.append(f"{name} is in the merged data but in no run")
    for name in run_files:
        if name.startswith("rtl/") and name not in units:
            problems.append(f"{name} has run data but no merged line data")

    # PER UNIT
    total_lines = 0
    total_hit = 0
    print(f"{'unit':30} {'lines':>6} {'hit':>6} {'percent':>8}")
    for name in measured:
        lines = units[name]
        hit = sum(1 for count in lines.values() if count > 0)
        total_lines += len(lines)
        total_hit += hit
        percent = 100.0 * hit / len(lines) if lines else 100.0
        print(f"{name:30} {len(lines):6} {hit:6} {percent:8.1f}")
    if total_lines == 0:
        print("FAIL coverage data hold no RTL line")
        return 1
    total = 100.0 * total_hit / total_lines
    print(f"{'total':30} {total_lines:6} {total_hit:6} {total:8.1f}")
    for name in design:
        if name not in units and name in NO_POINTS:
            print(f"not measured: {name} ({NO_POINTS[name]})")

    # UNCOVERED LINES
    print()
    for name in measured:
        missed = [line for line, count in units[name].items() if count == 0]
        if not missed:
            continue
        print(f"uncovered {name}: {ranges(missed)}")
        if args.source:
            with open(os.path.join(ROOT, name)) as handle:
                text = handle.read().split("\n")
            for line in sorted(missed):
                print(f"    {line:5}  {text[line - 1] if line <= len(text) else '(beyond the end of the file)'}")

    print()
    for problem in problems:
        print(f"ERROR {problem}")
    summary = f"{total:.1f}% of {total_lines} RTL lines in {len(args.runs)} runs, limit {LIMIT:.0f}%"
    if problems:
        print(f"FAIL coverage {summary}, {len(problems)} data problems")
        return 1
    if total < LIMIT:
        print(f"FAIL coverage {summary}")
        return 1
    print(f"PASS coverage {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
