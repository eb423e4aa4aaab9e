#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tmr_check  # noqa: E402

# Cells that hold state. Anything not listed here or in COMBINATIONAL is refused rather than guessed.
# PLL and clock gate settings are configuration memory, like the LUT contents.
SEQUENTIAL = {"TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B", "IDDRX1F",
              "IDDRX2F", "ODDRX1F", "ODDRX2F", "IDDR71B", "ODDR71B", "CLKDIVF"}
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "DELAYG", "DELAYF", "TRELLIS_IO", "DCCA", "DCSC",
                 "EHXPLLL", "ECLKSYNCB", "$scopeinfo", "$specify2", "$specify3", "$_TBUF_", "VHI", "VLO", "GSR",
                 "SGSR"}
BIT = re.compile(r"(\[\d+\])+$")
GENERATED = re.compile(r"_(LUT4|PFUMX|L6MUX21|CCU2C|TRELLIS_FF|MULT18X18D|DP16KD)_")
CLASSES = ("tmr_copy", "sync_stage", "hand_copy", "listed")


def fail_hard(message):
    print(f"FAIL flop_check: {message}")
    sys.exit(2)


def read_list(path):
    """Lines of the register list, each 'pattern | reason'. A pattern is a shell pattern matched against the
    names of a flip-flop's output net without their bit index, or against TYPE:instance for another cell."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail_hard(f"can't read {path}: {error}")
    entries = []
    bad = []
    for number, raw in enumerate(lines, 1):
        text = raw.strip()
        if not text or text.startswith("#"):
            continue
        fields = [field.strip() for field in text.split("|")]
        if len(fields) != 2 or not fields[0] or not fields[1] or " " in fields[0] or not fields[0].strip("*"):
            bad.append(f"{path}:{number}: not 'pattern | reason': {text}")
            continue
        entries.append({"line": number, "pattern": fields[0], "reason": fields[1], "hits": 0})
    return entries, bad


def net_names(module):
    """Every readable name of every net bit of a module, the plainest first. A bit with no visible name gets
    its best generated one."""
    names = defaultdict(list)
    ports = set(module.get("ports", {}))
    for name, net in module.get("netnames", {}).items():
        hidden = bool(net.get("hide_name", 0)) or name.startswith("$")
        bits = net.get("bits", [])
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            label = name if len(bits) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            generated = bool(GENERATED.search(name))
            rank = (hidden, generated, name in ports, name.count("$"), name.count("."), len(name))
            names[bit].append((rank, label))
    result = {}
    for bit, labels in names.items():
        labels.sort()
        visible = [label for rank, label in labels if not rank[0]]
        result[bit] = visible or [labels[0][1]]
    return result


def tmr_groups(net):
    """Class of every member cell of a triplicated group, judged with the checks of tmr_check."""
    groups = defaultdict(dict)
    for parent, module in net.modules.items():
        for cell_name, cell in module.get("cells", {}).items():
            role = net.role(cell["type"])
            if role is not None:
                prefix, last = tmr_check.split_path(cell_name)
                groups[(parent, prefix)][last] = (role, cell_name, cell)

    member_class = {}
    for (parent, prefix), members in groups.items():
        where = f"{parent}/{prefix or '(top)'}"
        problems = []
        roles = {role for role, _, _ in members.values()}
        if "reset_chain" in roles:
            if sorted(members) != sorted(tmr_check.CHAIN_NAMES) or roles != {"reset_chain"}:
                problems.append("reset synchronizer without exactly sync_a, sync_b and sync_c")
            for name, (role, cell_name, cell) in members.items():
                tmr_check.check_chain(net, cell["type"], problems, where)
            kind = "sync_stage"
        else:
            if sorted(members) != sorted(tmr_check.COPY_NAMES + tmr_check.VOTE_NAMES):
                problems.append("group without exactly copy_a, copy_b, copy_c, vote_a, vote_b and vote_c")
            copy_roles = {members[name][0] for name in tmr_check.COPY_NAMES if name in members}
            vote_roles = {members[name][0] for name in tmr_check.VOTE_NAMES if name in members}
            if len(copy_roles) != 1 or copy_roles - {"copy", "sync_copy"} or vote_roles - {"vote"}:
                problems.append("copies of mixed kinds or a voter that is not one")
            for name in tmr_check.COPY_NAMES:
                if name in members:
                    tmr_check.check_copy(net, members[name][2]["type"], members[name][0], problems, where)
            for name in tmr_check.VOTE_NAMES:
                if name in members:
                    tmr_check.check_vote(net, members[name][2]["type"], problems, where)
            if len(problems) == 0:
                copies = [members[name][2] for name in tmr_check.COPY_NAMES]
                votes = [members[name][2] for name in tmr_check.VOTE_NAMES]
                q = [cell["connections"].get("q", []) for cell in copies]
                if any([cell["connections"].get(port, []) for port in "abc"] != q for cell in votes):
                    problems.append("voter inputs are not copy_a, copy_b and copy_c")
            kind = "sync_stage" if copy_roles == {"sync_copy"} else "tmr_copy"
        for role, cell_name, cell in members.values():
            member_class[(parent, cell_name)] = problems[0] if problems else kind
    return member_class


def main():
    parser = argparse.ArgumentParser(
        description="Class every flip-flop and other state-holding cell of a synth_ecp5 JSON netlist.",
        epilog="A cell passes as a copy of a complete triplicated register, a stage of a complete triplicated "
               "synchronizer, a copy of a complete register triplicated by hand (attribute tmr_hand), or a "
               "match of a line of the register list. Any other cell, a list line that matches nothing and "
               "a line that does not parse fail the check (exit 1). A missing or unreadable input gives "
               "exit 2.")
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--list", required=True, help="register list, one 'pattern | reason' a line")
    parser.add_argument("--show", choices=CLASSES, action="append", default=[],
                        help="print every cell of this class")
    parser.add_argument("--limit", type=int, default=300, help="unclassed registers printed by name")
    args = parser.parse_args()

    entries, bad_lines = read_list(args.list)
    if not entries and not bad_lines:
        fail_hard(f"{args.list} holds no pattern")
    try:
        with open(args.netlist) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        fail_hard(f"can't read {args.netlist}: {error}")
    if not isinstance(data, dict) or not isinstance(data.get("modules"), dict) or not data["modules"]:
        fail_hard(f"{args.netlist}: no modules")

    net = tmr_check.Netlist(data)
    tops = net.tops()
    if len(tops) != 1:
        fail_hard(f"{args.netlist}: {len(tops)} top modules")
    member_class = tmr_groups(net)
    hand_verdict, _ = tmr_check.check_hand(net, tmr_check.hand_flops(net, tops[0]))
    names_of = {}

    # WALK THE HIERARCHY
    counts = Counter()
    shown = defaultdict(Counter)
    unclassed = Counter()
    also = defaultdict(set)
    unknown = Counter()

    def walk(module_name, path, inherited, depth):
        if depth > 64:
            fail_hard(f"hierarchy below {path} is deeper than 64 levels")
        module = net.modules[module_name]
        if module_name not in names_of:
            names_of[module_name] = net_names(module)
        names = names_of[module_name]
        for cell_name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            full = f"{path}.{cell_name}" if path else cell_name
            if kind in net.modules and not net.modules[kind].get("attributes", {}).get("blackbox"):
                walk(kind, full, member_class.get((module_name, cell_name), inherited), depth + 1)
                continue
            if kind in COMBINATIONAL:
                continue
            if kind not in SEQUENTIAL:
                unknown[kind] += 1
                continue
            if kind == "TRELLIS_FF":
                q = cell.get("connections", {}).get("Q", [None])[0]
                aliases = [BIT.sub("", f"{path}.{label}" if path else label) for label in names.get(q, [cell_name])]
                register = aliases[0]
            else:
                register = f"{kind}:{full}"
                aliases = [register]
            if inherited in ("tmr_copy", "sync_stage") and kind == "TRELLIS_FF":
                counts[inherited] += 1
                shown[inherited][register] += 1
                continue
            if full in hand_verdict:
                if hand_verdict[full] is None:
                    counts["hand_copy"] += 1
                    shown["hand_copy"][register] += 1
                else:
                    unclassed[f"{register} (hand-made copy: {hand_verdict[full]})"] += 1
                continue
            match = next((entry for entry in entries
                          if any(fnmatch.fnmatchcase(alias, entry["pattern"]) for alias in aliases)), None)
            if match is not None:
                match["hits"] += 1
                counts["listed"] += 1
                shown["listed"][f"{register}  [{match['pattern']}]"] += 1
                continue
            why = f" (in a triplicated group that fails: {inherited})" if inherited else ""
            unclassed[register + why] += 1
            also[register + why].update(alias for alias in aliases[1:]
                                        if alias != register and not GENERATED.search(alias))

    walk(tops[0], "", None, 0)

    # VERDICT
    stale = [entry for entry in entries if entry["hits"] == 0]
    for kind in args.show:
        for name, number in sorted(shown[kind].items()):
            print(f"  {kind} {name} x{number}")
    for index, (name, number) in enumerate(sorted(unclassed.items())):
        if index == args.limit:
            print(f"flop_check: ... {len(unclassed) - args.limit} more unclassed registers")
            break
        others = sorted(also[name])[:3]
        aliases = f" (also {', '.join(others)})" if others else ""
        print(f"flop_check: unclassed {name} x{number}{aliases}")
    for entry in stale:
        print(f"flop_check: {args.list}:{entry['line']}: pattern {entry['pattern']} matches nothing")
    for line in bad_lines:
        print(f"flop_check: {line}")
    for kind, number in sorted(unknown.items()):
        print(f"flop_check: {number} cells of unknown type {kind}")
    summary = (f"{counts['tmr_copy']} in TMR copies, {counts['sync_stage']} synchronizer stages, "
               f"{counts['hand_copy']} in hand-made copies, {counts['listed']} listed ({len(entries)} patterns), "
               f"{sum(unclassed.values())} unclassed in {len(unclassed)} registers, "
               f"{len(stale)} stale patterns, {len(bad_lines)} bad lines, {sum(unknown.values())} unknown cells")
    total = sum(counts[kind] for kind in CLASSES) + sum(unclassed.values())
    if total == 0:
        fail_hard(f"{args.netlist}: no state-holding cell found")
    if unclassed or stale or bad_lines or unknown:
        print(f"FAIL flop_check: {args.netlist}: {summary}")
        return 1
    print(f"PASS flop_check: {args.netlist}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
