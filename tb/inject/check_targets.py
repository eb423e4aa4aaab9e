#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "..", "scripts"))
sys.path.insert(0, here)
import gen_targets  # noqa: E402
import tmr_check  # noqa: E402

TASK = re.compile(r"^task automatic flip_copy_([abc])\(input \[(\d+):0\] kinds, inout integer bits\);$")
FLIP = re.compile(r"^\s*if \(kinds\[(?P<kind>\d+)\]\) begin (?P<target>\S+) = ~(?P=target); bits = bits \+ \d+; end$")
SELECT = re.compile(r"^(?P<name>[^\[\]]+)(?:\[(?P<high>\d+)(?::(?P<low>\d+))?\])?$")


def fail_hard(message):
    print("FAIL check_targets: %s" % message)
    sys.exit(2)


def flipped_bits(include, variables):
    """Copy letters of every flip of each (register, bit), read from the flip_copy tasks of an include."""
    flips = defaultdict(list)
    letter = None
    tasks = set()
    with open(include) as stream:
        for number, line in enumerate(stream, 1):
            where = "%s:%d" % (include, number)
            match = TASK.match(line)
            if match:
                letter, kinds = match.group(1), int(match.group(2)) + 1
                tasks.add(letter)
                continue
            if line.startswith("task") and "flip_copy_" in line:
                fail_hard("%s: unparsed task line: %s" % (where, line.strip()))
            if line.startswith("endtask"):
                letter = None
                continue
            if letter is None or line.strip() in ("begin", "end"):
                continue
            match = FLIP.match(line)
            select = match and SELECT.match(match.group("target").rpartition(".")[2])
            if not match or not select:
                fail_hard("%s: unparsed line in flip_copy_%s: %s" % (where, letter, line.strip()))
            if int(match.group("kind")) >= kinds:
                fail_hard("%s: kind %s is outside the %d kinds of the task" % (where, match.group("kind"), kinds))
            path = match.group("target").rpartition(".")[0] + "." + select.group("name")
            if path not in variables:
                fail_hard("%s: %s is no register of the elaborated design" % (where, path))
            msb, lsb = variables[path]
            if msb < lsb:
                fail_hard("%s: %s is declared with an ascending range" % (where, path))
            if select.group("high") is None:
                bits = range(lsb, msb + 1)
            else:
                high = int(select.group("high"))
                low = int(select.group("low") or high)
                bits = range(low, high + 1)
            for bit in bits:
                flips[(path, bit)].append(letter)
    if tasks != set("abc"):
        fail_hard("%s holds flip tasks for copies %s, not a, b and c" % (include, "".join(sorted(tasks)) or "none"))
    return flips


def register_names(net, top):
    """Every name with the tmr_hand attribute of each hand-made flip-flop, by cell path. Synthesis merges
    equal flip-flops, so one flip-flop can stand for registers of several names."""
    names = defaultdict(list)

    def walk(module_name, path):
        module = net.modules[module_name]
        bits = defaultdict(list)
        for name, wire in module.get("netnames", {}).items():
            kind = tmr_check.hand_attribute(wire.get("attributes", {}).get(tmr_check.HAND_ATTRIBUTE))
            if kind is None:
                continue
            for index, bit in enumerate(wire.get("bits", [])):
                if isinstance(bit, int):
                    bits[bit].append((f"{path}.{name}" if path else name, index, len(wire["bits"]), kind))
        for cell_name, cell in module.get("cells", {}).items():
            full = f"{path}.{cell_name}" if path else cell_name
            if cell["type"] in net.modules and not net.modules[cell["type"]].get("attributes", {}).get("blackbox"):
                walk(cell["type"], full)
            elif cell["type"] in tmr_check.FLOP_TYPES:
                names[full] = bits.get(cell.get("connections", {}).get("Q", [None])[0], [])

    walk(top, "")
    return names


def main():
    parser = argparse.ArgumentParser(
        description="Check that the injection include flips every hand-made copy of the synthesized netlist "
                    "in the task of its own copy.",
        epilog="A hand-made copy is a flip-flop whose register carries the tmr_hand attribute in the netlist, "
               "grouped into copies as the TMR netlist check and the placement check group it. Exit status 0 "
               "when every such flip-flop is flipped once, in the task of its own copy, 1 when one is not, 2 "
               "when an input can't be read or parsed.")
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist (build/ppt_top.json)")
    parser.add_argument("--vvp", required=True, help="the elaborated design the include was generated from")
    parser.add_argument("--include", required=True, help="include written by tb/inject/gen_targets.py")
    parser.add_argument("--root", default="tb_ppt_top.dut")
    args = parser.parse_args()

    # REGISTERS OF THE SIMULATION
    try:
        scopes = gen_targets.read_vvp(args.vvp)
    except (OSError, SystemExit) as error:
        fail_hard(str(error))
    variables = {}
    for scope in scopes.values():
        for name, msb, lsb in scope["vars"]:
            variables[scope["path"] + "." + name] = (msb, lsb)
    try:
        flips = flipped_bits(args.include, variables)
    except OSError as error:
        fail_hard(str(error))

    # HAND-MADE COPIES OF THE NETLIST
    try:
        with open(args.netlist) as stream:
            data = json.load(stream)
    except (OSError, ValueError) as error:
        fail_hard("can't read %s: %s" % (args.netlist, error))
    if not isinstance(data, dict):
        fail_hard("%s is not a Yosys JSON netlist" % args.netlist)
    net = tmr_check.Netlist(data)
    tops = net.tops()
    if len(tops) != 1:
        fail_hard("%s has %d top modules" % (args.netlist, len(tops)))
    flops = tmr_check.hand_flops(net, tops[0])
    if not flops:
        fail_hard("%s holds no flip-flop with the %s attribute" % (args.netlist, tmr_check.HAND_ATTRIBUTE))
    aliases = register_names(net, tops[0])

    missing = defaultdict(list)
    wrong = defaultdict(list)
    registers = set()
    for flop in flops:
        for register, index, width, kind in aliases.get(flop["cell"]) or [(flop["register"], flop["bit"],
                                                                          flop["width"], flop["kind"])]:
            if kind not in tmr_check.HAND_KINDS:
                fail_hard("%s: unknown %s value '%s'" % (flop["cell"], tmr_check.HAND_ATTRIBUTE, kind))
            try:
                letter = "abc"[tmr_check.hand_copy(register, index, width, kind)[1]]
            except ValueError as error:
                fail_hard(str(error))
            path = args.root + "." + register
            registers.add(path)
            if path not in variables:
                missing[path].append(index)
                continue
            msb, lsb = variables[path]
            bit = lsb + index
            letters = flips.get((path, bit), [])
            if not letters:
                missing[path].append(bit)
            elif letters != [letter]:
                wrong[path].append("bit %d of copy %s flipped in copy %s" % (bit, letter, ", ".join(letters)))

    # VERDICT
    for path in sorted(missing):
        print("  not flipped: %s, %d bit%s" % (path, len(missing[path]), "s" if len(missing[path]) > 1 else ""))
    for path in sorted(wrong):
        print("  wrong copy or twice: %s, %s" % (path, wrong[path][0]))
    summary = "%d hand-made flip-flops in %d registers of %s" % (len(flops), len(registers), args.netlist)
    if missing or wrong:
        print("FAIL check_targets: %s, not flipped in %d of them, flipped in another copy's task or twice in %d (%s)"
              % (summary, len(missing), len(wrong), args.include))
        sys.exit(1)
    print("PASS check_targets: %s, each flipped in its own copy's task of %s" % (summary, args.include))


if __name__ == "__main__":
    main()
