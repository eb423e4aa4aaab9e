#!/usr/bin/env python3
import argparse
import os
import sys

OUTPUT_BITS = 120
SYNC_OK = 0x2
SURVIVOR_FIELDS = ((1 << OUTPUT_BITS) - 1) & ~0xC3     # slot valid bits and slot words
SLOTS = 4
NEIGHBOURS = 4
COMMIT_SHIFTS = range(-1, 3)            # shifts of the commit crossing that the case covers


# A crossing that leaves with sync_ok set carries the survivors of its own left, right and vertex frames.
# With sync_ok clear it carries those or none, as when an arm frame is missing.
def rule_holds(frame, own):
    fields = frame & SURVIVOR_FIELDS
    return fields == own or (not frame & SYNC_OK and fields == 0)


def pairs(frame):
    return [(frame >> (8 + 28 * slot)) & 0x3F for slot in range(SLOTS) if frame >> (2 + slot) & 1]


def describe(frame):
    listed = " ".join(str(p) for p in pairs(frame)) or "none"
    return f"sync_ok {frame >> 1 & 1}, pairs {listed}"


def fault_text(line, frame, own):
    text = f"line {line}: got {describe(frame)}, its own frames give {describe(own[line] | SYNC_OK)}"
    fields = frame & SURVIVOR_FIELDS
    same = [other for other in range(max(line - NEIGHBOURS, 0), min(line + NEIGHBOURS + 1, len(own)))
            if other != line and fields and own[other] == fields]
    if same:
        text += ", the survivors of line " + " and ".join(map(str, same))
    return text


def read_lines(path):
    if not os.path.exists(path):
        raise ValueError(f"{path} not found")
    with open(path) as handle:
        return [text.strip() for text in handle if text.strip() and not text.startswith(("//", "#"))]


# The first line after the idle frames of configure mode, within the lines before the planned commit
def resume_line(seen, commit):
    for line in range(commit - 40, len(seen)):
        if seen[line] and not seen[line - 1]:
            return line
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="case folder with own.hex")
    parser.add_argument("frames", help="output frames by line, written by the testbench with +frames=")
    parser.add_argument("--max-reports", type=int, default=20)
    args = parser.parse_args()
    name = os.path.basename(os.path.normpath(args.case))
    try:
        own = [int(text, 16) for text in read_lines(os.path.join(args.case, "own.hex"))]
        seen = {}
        for text in read_lines(args.frames):
            line, frame = text.split()
            seen[int(line)] = int(frame, 16)
    except ValueError as error:
        print(f"FAIL own_frames {name}: {error}")
        return 1
    missing = [line for line in range(len(own)) if line not in seen]
    if not own or missing:
        print(f"FAIL own_frames {name}: {len(missing)} of {len(own)} lines have no output frame")
        return 1

    commit_file = os.path.join(args.case, "commit.txt")
    if os.path.exists(commit_file):
        try:
            commit = int(read_lines(commit_file)[0].split("=")[1])
        except (ValueError, IndexError):
            print(f"FAIL own_frames {name}: {commit_file} gives no commit line")
            return 1
        resume = resume_line(seen, commit)
        if resume is None or resume - commit not in COMMIT_SHIFTS:
            print(f"FAIL own_frames {name}: the output leaves configure mode at line {resume}, the case plans "
                  f"the commit crossing at line {commit} and covers shifts of {COMMIT_SHIFTS[0]} to "
                  f"{COMMIT_SHIFTS[-1]}")
            return 1
        print(f"  commit crossing at line {resume}, planned at {commit}")

    faults = [line for line in range(len(own)) if not rule_holds(seen[line], own[line])]
    for line in faults[:args.max_reports]:
        print(f"  {fault_text(line, seen[line], own)}")
    synced = sum(seen[line] >> 1 & 1 for line in range(len(own)))
    if faults:
        print(f"FAIL own_frames {name}: {len(faults)} of {len(own)} crossings leave without the survivors of "
              f"their own frames ({synced} with sync_ok)")
        return 1
    print(f"PASS own_frames {name}: {len(own)} crossings, {synced} with sync_ok, each from its own frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
