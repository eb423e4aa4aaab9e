#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict

COPY_NAMES = ("copy_a", "copy_b", "copy_c")
VOTE_NAMES = ("vote_a", "vote_b", "vote_c")
CHAIN_NAMES = ("sync_a", "sync_b", "sync_c")
FLOP_TYPES = ("TRELLIS_FF",)

# Registers triplicated by hand carry this attribute on their declaration
HAND_ATTRIBUTE = "tmr_hand"
HAND_KINDS = ("vote", "stage", "vote_bits", "stage_bits")
HAND_MARK = re.compile(r"^(?P<stem>.*?)(?:_(?P<letter>[abc])|\[(?P<index>[012])\])$")
PASS_THROUGH = ("LUT4", "PFUMX", "L6MUX21", "CCU2C")


def fail_hard(message):
    print(f"tmr_check: FAIL {message}")
    sys.exit(2)


def split_path(name):
    if "." in name:
        prefix, last = name.rsplit(".", 1)
        return prefix, last
    return "", name


def lut_function(cell):
    """Truth table of a LUT4 as a function of its input bits, constants folded."""
    init = cell["parameters"].get("INIT", "")
    if len(init) != 16 or set(init) - set("01"):
        return None
    table = [int(bit) for bit in reversed(init)]
    pins = [cell["connections"].get(pin, ["0"])[0] for pin in "ABCD"]
    return pins, table


def is_majority(pins, table, inputs):
    """True when the LUT computes the majority of the three nets in inputs."""
    if sorted(p for p in pins if p not in ("0", "1", "x", "z")) != sorted(inputs):
        return False
    for combination in range(8):
        value = {net: (combination >> k) & 1 for k, net in enumerate(inputs)}
        index = 0
        for position, pin in enumerate(pins):
            bit = value[pin] if pin in value else (1 if pin == "1" else 0)
            index |= bit << position
        if table[index] != (1 if bin(combination).count("1") >= 2 else 0):
            return False
    return True


class Netlist:
    def __init__(self, data):
        self.modules = data.get("modules")
        if not isinstance(self.modules, dict) or not self.modules:
            fail_hard("no modules in the netlist")
        self.cone_cache = {}

    def role(self, module_name):
        module = self.modules.get(module_name)
        if module is None:
            return None
        return module.get("attributes", {}).get("tmr_role")

    def port_bits(self, module_name, port):
        return self.modules[module_name]["ports"].get(port, {}).get("bits", [])

    def drivers(self, module_name):
        """Map each net bit to the (cell, port) that drives it inside the module."""
        module = self.modules[module_name]
        result = {}
        for cell_name, cell in module.get("cells", {}).items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if directions.get(port) == "output":
                    for bit in bits:
                        result[bit] = (cell_name, port)
        return result

    def cone_reaches(self, module_name, start, targets, limit=20000):
        """True when the combinational fan-in of net bit start contains one of targets."""
        if module_name not in self.cone_cache:
            module = self.modules[module_name]
            driven = {}
            for cell in module.get("cells", {}).values():
                directions = cell.get("port_directions", {})
                inputs = [bit for port, bits in cell.get("connections", {}).items()
                          if directions.get(port) == "input" for bit in bits if isinstance(bit, int)]
                for port, bits in cell.get("connections", {}).items():
                    if directions.get(port) == "output":
                        for bit in bits:
                            driven[bit] = (cell, inputs)
            self.cone_cache[module_name] = driven
        driven = self.cone_cache[module_name]
        seen = set()
        pending = [start]
        while pending and len(seen) < limit:
            bit = pending.pop()
            if bit in targets:
                return True
            if bit in seen or bit not in driven:
                continue
            seen.add(bit)
            cell, inputs = driven[bit]
            if cell["type"] in FLOP_TYPES or self.role(cell["type"]) is not None:
                continue
            pending.extend(inputs)
        return False

    def flops(self, module_name):
        module = self.modules[module_name]
        return [cell for cell in module.get("cells", {}).values() if cell["type"] in FLOP_TYPES]

    def tops(self):
        return [name for name, module in self.modules.items()
                if module.get("attributes", {}).get("top") not in (None, "0", "00000000000000000000000000000000")]

    def multiplicity(self):
        """Number of instances of every module below the top module."""
        tops = self.tops()
        counts = defaultdict(int)

        def walk(name, times, depth):
            counts[name] += times
            if depth > 64:
                fail_hard(f"hierarchy below {name} is deeper than 64 levels")
            for cell in self.modules[name].get("cells", {}).values():
                if cell["type"] in self.modules and not self.modules[cell["type"]].get("attributes", {}).get("blackbox"):
                    walk(cell["type"], times, depth + 1)

        for top in tops:
            walk(top, 1, 0)
        return counts, tops


def hand_attribute(value):
    return value.strip() if isinstance(value, str) else None


def hand_copy(register, bit, width, kind):
    """Group, copy number and slot of one bit of a hand-made register, as the checks group them. Raises
    ValueError when the register is not three copies."""
    if kind.endswith("_bits"):
        if width % 3:
            raise ValueError(f"{register} is {width} bits wide, not three copies")
        size = width // 3
        return register, bit // size, bit % size
    mark = copy_mark(register)
    if mark is None:
        raise ValueError(f"{register} has no copy mark (_a, _b, _c or [0], [1], [2])")
    return mark[0], mark[1], bit


def copy_mark(path):
    """Group name and copy number of a hand-made copy from the last path part that ends in _a, _b or _c or
    carries index 0, 1 or 2, or None when no part does."""
    parts = path.split(".")
    for position in range(len(parts) - 1, -1, -1):
        match = HAND_MARK.match(parts[position])
        if match and match.group("stem"):
            number = "abc".index(match.group("letter")) if match.group("letter") else int(match.group("index"))
            group = parts[:position] + [match.group("stem") + "_?"] + parts[position + 1:]
            return ".".join(group), number
    return None


class Cones:
    """Combinational fan-in of net bits inside one module. The walk passes LUTs, carry chains, wide muxes,
    voters and kept submodules without state, and stops at every other cell and at the module ports."""

    def __init__(self, net):
        self.net = net
        self.driven = {}
        self.stateless = {}

    def is_stateless(self, module_name):
        if module_name not in self.stateless:
            self.stateless[module_name] = None
            module = self.net.modules.get(module_name)
            result = module is not None and not module.get("attributes", {}).get("blackbox")
            if result:
                for cell in module.get("cells", {}).values():
                    kind = cell["type"]
                    if kind in PASS_THROUGH or kind.startswith("$scopeinfo") or kind in ("VHI", "VLO"):
                        continue
                    if not self.is_stateless(kind):
                        result = False
                        break
            self.stateless[module_name] = result
        return bool(self.stateless[module_name])

    def table(self, module_name):
        if module_name not in self.driven:
            driven = {}
            for cell in self.net.modules[module_name].get("cells", {}).values():
                kind = cell["type"]
                if kind not in PASS_THROUGH and not (kind in self.net.modules and self.is_stateless(kind)):
                    continue
                directions = cell.get("port_directions", {})
                inputs = [bit for port, bits in cell.get("connections", {}).items()
                          if directions.get(port) == "input" for bit in bits if isinstance(bit, int)]
                for port, bits in cell.get("connections", {}).items():
                    if directions.get(port) == "output":
                        for bit in bits:
                            if isinstance(bit, int):
                                driven[bit] = inputs
            self.driven[module_name] = driven
        return self.driven[module_name]

    def reached(self, module_name, start, targets):
        """Members of targets in the fan-in of net bit start, start included."""
        driven = self.table(module_name)
        seen = set()
        found = set()
        pending = [start]
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in targets:
                found.add(bit)
            pending.extend(driven.get(bit, ()))
        return found


def hand_flops(net, top):
    """Every flip-flop whose output net carries the hand-made copy attribute, with the module and net bits in
    which its data input and output are judged. A register in a kept module of its own, whose flip-flop
    takes a port bit and drives a port bit, is judged in the module that instantiates it."""
    found = []
    attributed = {}

    def attributes_of(module_name):
        if module_name not in attributed:
            module = net.modules[module_name]
            bits = {}
            for name, wire in module.get("netnames", {}).items():
                kind = hand_attribute(wire.get("attributes", {}).get(HAND_ATTRIBUTE))
                if kind is None:
                    continue
                wire_bits = wire.get("bits", [])
                for index, bit in enumerate(wire_bits):
                    if isinstance(bit, int):
                        bits[bit] = (name, index, len(wire_bits), kind)
            ports = {}
            for port, info in module.get("ports", {}).items():
                for index, bit in enumerate(info.get("bits", [])):
                    if isinstance(bit, int):
                        ports[bit] = (port, index, info.get("direction"))
            attributed[module_name] = (bits, ports)
        return attributed[module_name]

    def walk(module_name, path, parent, depth):
        if depth > 64:
            fail_hard(f"hierarchy below {path} is deeper than 64 levels")
        bits, ports = attributes_of(module_name)
        for cell_name, cell in net.modules[module_name].get("cells", {}).items():
            kind = cell["type"]
            full = f"{path}.{cell_name}" if path else cell_name
            if kind in net.modules and not net.modules[kind].get("attributes", {}).get("blackbox"):
                walk(kind, full, (module_name, cell), depth + 1)
                continue
            if kind not in FLOP_TYPES:
                continue
            connections = cell.get("connections", {})
            q = connections.get("Q", [None])[0]
            if q not in bits:
                continue
            name, index, width, hand_kind = bits[q]
            data = connections.get("DI", [None])[0]
            enable = connections.get("CE", ["1"])[0]
            where = (module_name, data, q)
            lifted = ports.get(data), ports.get(q)
            if parent and lifted[0] and lifted[1] and lifted[0][2] == "input" and lifted[1][2] == "output":
                parent_module, instance = parent
                outer = instance.get("connections", {})
                outer_data = outer.get(lifted[0][0], [])
                outer_q = outer.get(lifted[1][0], [])
                if lifted[0][1] < len(outer_data) and lifted[1][1] < len(outer_q):
                    where = (parent_module, outer_data[lifted[0][1]], outer_q[lifted[1][1]])
            found.append({"cell": full, "register": f"{path}.{name}" if path else name, "bit": index,
                          "width": width, "kind": hand_kind, "module": where[0], "data": where[1],
                          "q": where[2], "enable": enable})

    walk(top, "", None, 0)
    return found


def check_hand(net, flops):
    """Group the hand-made copies and judge each group. Returns the verdict of every flip-flop (None when it
    passes, else the first problem of its group) and the list of groups with their problems."""
    groups = defaultdict(list)
    verdict = {}
    for flop in flops:
        kind = flop["kind"]
        if kind not in HAND_KINDS:
            verdict[flop["cell"]] = f"unknown {HAND_ATTRIBUTE} value '{kind}'"
            continue
        try:
            group, flop["copy"], flop["slot"] = hand_copy(flop["register"], flop["bit"], flop["width"], kind)
        except ValueError as error:
            verdict[flop["cell"]] = str(error)
            continue
        groups[(group, kind)].append(flop)

    cones = Cones(net)
    results = []
    for (name, kind), members in sorted(groups.items()):
        problems = []
        by_slot = defaultdict(dict)
        for flop in members:
            if flop["copy"] in by_slot[flop["slot"]]:
                problems.append(f"bit {flop['slot']} of copy {'abc'[flop['copy']]} is held twice")
            by_slot[flop["slot"]][flop["copy"]] = flop
        modules = {flop["module"] for flop in members}
        if len(modules) > 1:
            problems.append("the copies sit in different modules")
        every_q = {flop["q"] for flop in members}
        for slot, copies in sorted(by_slot.items()):
            if sorted(copies) != [0, 1, 2]:
                problems.append(f"bit {slot} has copies {''.join('abc'[n] for n in sorted(copies))} only")
                continue
            if len(modules) > 1:
                continue
            module = members[0]["module"]
            own = {copies[n]["q"] for n in range(3)}
            for number in range(3):
                flop = copies[number]
                letter = "abc"[number]
                if flop["enable"] != "1":
                    problems.append(f"bit {slot} of copy {letter} loads through an enable and holds its value")
                if not isinstance(flop["data"], int):
                    if kind.startswith("vote"):
                        problems.append(f"bit {slot} of copy {letter} loads a constant")
                    continue
                reached = cones.reached(module, flop["data"], every_q if kind.startswith("stage") else own)
                if kind.startswith("vote") and reached != own:
                    missing = "".join("abc"[n] for n in range(3) if copies[n]["q"] not in reached)
                    problems.append(f"bit {slot} of copy {letter} loads without a vote of copies {missing}")
                if kind.startswith("stage") and reached:
                    problems.append(f"bit {slot} of copy {letter} loads from a copy of its own register")
            if kind.startswith("vote") and len({copies[n]["data"] for n in range(3)}) < 3:
                problems.append(f"bit {slot}: two copies load from one net")
        for flop in members:
            verdict[flop["cell"]] = problems[0] if problems else None
        results.append((name, kind, len(by_slot), [flop["cell"] for flop in members], problems))
    return verdict, results


def check_copy(net, module_name, kind, problems, where):
    q = net.port_bits(module_name, "q")
    d = net.port_bits(module_name, "d")
    flops = net.flops(module_name)
    if not q:
        problems.append(f"{where}: copy module has no q port")
        return 0
    driven = net.drivers(module_name)
    for bit in q:
        driver = driven.get(bit)
        if driver is None or net.modules[module_name]["cells"][driver[0]]["type"] not in FLOP_TYPES:
            problems.append(f"{where}: output bit {q.index(bit)} is not driven by a flip-flop")
    if kind == "copy" and len(flops) != len(q):
        problems.append(f"{where}: {len(flops)} flip-flops for {len(q)} bits")
    if kind == "sync_copy" and (len(flops) < 2 * len(q) or len(flops) % len(q) != 0):
        problems.append(f"{where}: {len(flops)} flip-flops for a {len(q)}-bit chain")
    if len(d) != len(q):
        problems.append(f"{where}: d and q widths differ")
    return len(q)


def check_vote(net, module_name, problems, where):
    a, b, c, y = (net.port_bits(module_name, port) for port in "abcy")
    if not (len(a) == len(b) == len(c) == len(y)) or not y:
        problems.append(f"{where}: voter ports a, b, c, y differ in width")
        return
    cells = net.modules[module_name]["cells"]
    driven = net.drivers(module_name)
    for i, bit in enumerate(y):
        driver = driven.get(bit)
        if driver is None or cells[driver[0]]["type"] != "LUT4":
            problems.append(f"{where}: output bit {i} is not driven by a LUT")
            continue
        function = lut_function(cells[driver[0]])
        if function is None or not is_majority(*function, [a[i], b[i], c[i]]):
            problems.append(f"{where}: output bit {i} is not a two-of-three vote of its inputs")


def check_chain(net, module_name, problems, where):
    flops = net.flops(module_name)
    reset = net.port_bits(module_name, "reset")
    if len(flops) < 2:
        problems.append(f"{where}: reset chain has {len(flops)} flip-flops")
    driver = net.drivers(module_name).get(reset[0]) if reset else None
    if driver is None or net.modules[module_name]["cells"][driver[0]]["type"] not in FLOP_TYPES:
        problems.append(f"{where}: reset output is not driven by a flip-flop")


def main():
    parser = argparse.ArgumentParser(
        description="Check a synth_ecp5 JSON netlist for complete triplicated registers.",
        epilog="A register or synchronizer needs copy_a, copy_b and copy_c of one module, one flip-flop per "
               "bit in each copy, and vote_a, vote_b and vote_c, each a two-of-three LUT per bit over the three "
               "copies. No two copies may load from one voter of their group. Voters alone in their group, none "
               "named vote_a, vote_b or vote_c, vote lines from outside and need only be two-of-three LUTs. A "
               "reset synchronizer needs sync_a, sync_b and sync_c. A register triplicated by hand carries the attribute tmr_hand "
               "(vote, stage, vote_bits or stage_bits) and needs three copies of every bit, each voted copy "
               "loading through logic that reads all three and each stage copy loading from none of them. "
               "Exit status 0 when all are complete, 1 on any problem, 2 when the "
               "netlist can't be read or holds no triplicated cell.")
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--list", action="store_true", help="print every group found")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        fail_hard(f"can't read {args.netlist}: {error}")

    net = Netlist(data)
    counts, tops = net.multiplicity()
    if not tops:
        fail_hard("no top module in the netlist")

    groups = defaultdict(dict)
    problems = []
    for parent, module in net.modules.items():
        if counts.get(parent, 0) == 0:
            continue
        for cell_name, cell in module.get("cells", {}).items():
            role = net.role(cell["type"])
            if role is None:
                continue
            prefix, last = split_path(cell_name)
            groups[(parent, prefix)][last] = (role, cell)

    registers = synchronizers = resets = 0
    bits = 0
    for (parent, prefix), members in sorted(groups.items()):
        where = f"{parent}/{prefix or '(top)'}"
        times = counts[parent]
        roles = {role for role, _ in members.values()}
        if "reset_chain" in roles:
            missing = [name for name in CHAIN_NAMES if name not in members]
            extra = [name for name in members if name not in CHAIN_NAMES]
            if missing:
                problems.append(f"{where}: reset synchronizer is missing {', '.join(missing)}")
            if extra:
                problems.append(f"{where}: unexpected cells {', '.join(extra)} next to a reset synchronizer")
            for name in CHAIN_NAMES:
                if name in members:
                    check_chain(net, members[name][1]["type"], problems, f"{where}.{name}")
            resets += times
            if args.list:
                print(f"  reset synchronizer {where} x{times}")
            continue

        # Voters of three lines from outside the unit, such as the resets of a pipeline register
        if roles == {"vote"} and not set(members) & set(VOTE_NAMES):
            for name, (role, cell) in members.items():
                check_vote(net, cell["type"], problems, f"{where}.{name}")
            if args.list:
                print(f"  lone voters {where} {', '.join(sorted(members))} x{times}")
            continue

        missing = [name for name in COPY_NAMES + VOTE_NAMES if name not in members]
        extra = [name for name in members if name not in COPY_NAMES + VOTE_NAMES]
        if missing:
            problems.append(f"{where}: missing {', '.join(missing)}")
        if extra:
            problems.append(f"{where}: unexpected cells {', '.join(extra)} in a triplicated group")
        copies = [members[name][1] for name in COPY_NAMES if name in members]
        votes = {name: members[name][1] for name in VOTE_NAMES if name in members}
        copy_roles = {members[name][0] for name in COPY_NAMES if name in members}
        if copy_roles - {"copy", "sync_copy"} or len(copy_roles) > 1:
            problems.append(f"{where}: copies of different kinds {sorted(copy_roles)}")
        if len({cell["type"] for cell in copies}) > 1:
            problems.append(f"{where}: the copies are different modules")
        for name in VOTE_NAMES:
            if name in members and members[name][0] != "vote":
                problems.append(f"{where}.{name} is not a voter")

        width = 0
        for name in COPY_NAMES:
            if name in members:
                width = check_copy(net, members[name][1]["type"], members[name][0], problems, f"{where}.{name}")
        for name, cell in votes.items():
            check_vote(net, cell["type"], problems, f"{where}.{name}")

        # Wiring in the parent: each voter sees copy_a, copy_b and copy_c in that order
        if len(copies) == 3 and len(votes) == 3:
            q = [cell["connections"].get("q", []) for cell in copies]
            outputs = []
            for name, cell in votes.items():
                inputs = [cell["connections"].get(port, []) for port in "abc"]
                if inputs != q:
                    problems.append(f"{where}.{name}: inputs are not copy_a, copy_b and copy_c")
                outputs.append(tuple(cell["connections"].get("y", [])))
            if len(set(outputs)) != 3:
                problems.append(f"{where}: voters share output nets")
            voted = {bit for output in outputs for bit in output if isinstance(bit, int)}
            d = [cell["connections"].get("d", []) for cell in copies]
            if members[COPY_NAMES[0]][0] == "copy":
                for i in range(min(len(bits_) for bits_ in d)):
                    column = [d[0][i], d[1][i], d[2][i]]
                    for bit in {b for b in column if isinstance(b, int) and column.count(b) > 1}:
                        if net.cone_reaches(parent, bit, voted):
                            problems.append(f"{where}: bit {i} of two copies comes from one voter")

        if members.get(COPY_NAMES[0], ("copy",))[0] == "sync_copy":
            synchronizers += times
        else:
            registers += times
        bits += width * times
        if args.list:
            print(f"  {members.get(COPY_NAMES[0], ('?',))[0]} {where} {width} bits x{times}")

    # HAND-MADE COPIES
    verdict, hand_groups = check_hand(net, [flop for top in tops for flop in hand_flops(net, top)])
    grouped = set()
    for name, kind, width, cells, group_problems in hand_groups:
        grouped.update(cells)
        problems.extend(f"{name} ({kind}): {problem}" for problem in group_problems[:3])
        if len(group_problems) > 3:
            problems.append(f"{name} ({kind}): {len(group_problems) - 3} more problems")
        if args.list:
            print(f"  hand {kind} {name} {width} bits, {len(cells)} flip-flops")
    problems.extend(f"{cell}: {problem}" for cell, problem in sorted(verdict.items()) if cell not in grouped)
    hand = len(grouped)

    total = registers + synchronizers + resets + len(hand_groups)
    for problem in problems:
        print(f"tmr_check: {problem}")
    summary = (f"{registers} registers and {synchronizers} synchronizers ({bits} bits, {3 * bits} flip-flops "
               f"in copies), {resets} reset synchronizers, {len(hand_groups)} hand-made registers ({hand} "
               f"flip-flops), {len(problems)} problems")
    if total == 0:
        fail_hard(f"{args.netlist}: no triplicated cell found")
    if problems:
        print(f"tmr_check: FAIL {args.netlist}: {summary}")
        sys.exit(1)
    print(f"tmr_check: PASS {args.netlist}: {summary}")


if __name__ == "__main__":
    main()
