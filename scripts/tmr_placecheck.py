#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tmr_check  # noqa: E402

COPY = re.compile(r"^(?P<group>(?:.*\.)?)(?P<kind>copy|sync)_(?P<letter>[abc])\.(?P<cell>.+)$")
BEL = re.compile(r"^X(?P<x>\d+)/Y(?P<y>\d+)/")


class CopyError(Exception):
    pass


def library_copy(name):
    """Bit and copy letter of a cell inside copy_a, copy_b or copy_c (sync_a, sync_b or sync_c), or None. The
    copies are instances of one kept module, so a cell has the same name inside each copy of its bit."""
    match = COPY.match(name)
    if not match:
        return None
    return match.group("group") + match.group("kind") + "_?." + match.group("cell"), match.group("letter")


def hand_copies(path):
    """Bit and copy letter of every flip-flop of a register triplicated by hand (attribute tmr_hand), by cell
    name, read from the synthesized netlist, because a placed design keeps one merged set of attributes per
    net. The grouping is that of the TMR netlist check. Raises CopyError when a flip-flop can't be grouped."""
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise CopyError(f"can't read {path}: {error}")
    if not isinstance(data, dict) or not isinstance(data.get("modules"), dict) or not data["modules"]:
        raise CopyError(f"{path}: no modules")
    net = tmr_check.Netlist(data)
    tops = net.tops()
    if len(tops) != 1:
        raise CopyError(f"{path}: {len(tops)} top modules")

    owner = {}
    for flop in tmr_check.hand_flops(net, tops[0]):
        kind = flop["kind"]
        if kind not in tmr_check.HAND_KINDS:
            raise CopyError(f"{flop['cell']}: unknown {tmr_check.HAND_ATTRIBUTE} value '{kind}'")
        try:
            group, number, slot = tmr_check.hand_copy(flop["register"], flop["bit"], flop["width"], kind)
        except ValueError as error:
            raise CopyError(str(error))
        owner[flop["cell"]] = (f"{group}[{slot}]", "abc"[number])
    return owner


def fail_hard(message):
    print(f"tmr_placecheck: FAIL {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(
        description="Check a placed nextpnr-ecp5 JSON design for tiles holding two copies of one bit.",
        epilog="Library copies are the cells below copy_a, copy_b and copy_c (or sync_a, sync_b and sync_c) of "
               "one instance path. Hand-made copies are the flip-flops of registers with the attribute tmr_hand "
               "in the synthesized netlist, grouped by bit as the TMR netlist check groups them. Exit status 0 "
               "when no tile holds two copies of one bit, 1 when one does or a bit lacks a copy, 2 when a "
               "design can't be read, holds no copy, a copy is not placed or a hand-made copy of the "
               "synthesized netlist is missing from the placed design.")
    parser.add_argument("design", help="JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist the design was placed from")
    parser.add_argument("--separation", type=int, default=1,
                        help="tiles between copies of one bit, counted in the larger of the two directions "
                             "(1: separate tiles, 2: no copy in the eight tiles around another)")
    parser.add_argument("--list", action="store_true", help="print every shared tile")
    args = parser.parse_args()
    if args.separation < 1:
        fail_hard(f"separation {args.separation} is below one tile")

    try:
        with open(args.design) as handle:
            data = json.load(handle)
        modules = data["modules"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail_hard(f"can't read {args.design}: {error}")
    try:
        hand = hand_copies(args.netlist)
    except CopyError as error:
        fail_hard(str(error))

    # Tiles of each copy of each bit
    tiles = defaultdict(lambda: defaultdict(set))
    cells = 0
    hand_found = 0
    for module in modules.values():
        for name, cell in module.get("cells", {}).items():
            owner = library_copy(name) or hand.get(name)
            if owner is None:
                continue
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            location = BEL.match(bel)
            if not location:
                fail_hard(f"{name} is not placed ({bel or 'no NEXTPNR_BEL'})")
            bit, letter = owner
            tiles[bit][letter].add((int(location.group("x")), int(location.group("y"))))
            cells += 1
            hand_found += name in hand

    if cells == 0:
        fail_hard(f"{args.design}: no copy of a triplicated register found")
    if hand_found != len(hand):
        missing = sorted(set(hand) - {name for module in modules.values() for name in module.get("cells", {})})
        fail_hard(f"{len(hand) - hand_found} hand-made copies of {args.netlist} are not in {args.design} "
                  f"(first {missing[:1]})")

    shared = []
    incomplete = []
    reach = args.separation - 1
    for bit, by_letter in sorted(tiles.items()):
        owners = defaultdict(set)
        for letter, used in by_letter.items():
            for tile in used:
                owners[tile].add(letter)
        for tile, letters in sorted(owners.items()):
            near = set()
            for other, more in owners.items():
                if max(abs(other[0] - tile[0]), abs(other[1] - tile[1])) <= reach:
                    near |= more
            if len(near) > 1:
                shared.append((bit, tile, "".join(sorted(near))))
        if len(by_letter) != 3:
            incomplete.append(bit)
            print(f"tmr_placecheck: {bit} has copies {''.join(sorted(by_letter))} only")

    for bit, (x, y), letters in shared[: None if args.list else 20]:
        print(f"tmr_placecheck: tile X{x}/Y{y} {'holds' if reach == 0 else 'is near'} copies {letters} of {bit}")
    hand_bits = {bit for bit, _ in hand.values()}
    register = {bit: bit.rsplit("[", 1)[0] if bit in hand_bits else bit.rsplit("_?.", 1)[0] for bit in tiles}
    registers = set(register.values())
    sharing = {register[bit] for bit, _, _ in shared}
    summary = (f"{len(registers)} registers, {len(tiles)} bits ({len(hand_bits)} hand-made), {cells} copy cells, "
               f"{len(shared)} {'shared tiles' if reach == 0 else f'tiles within {reach} of another copy'} in "
               f"{len(sharing)} registers, {len(incomplete)} bits without three copies")
    if shared or incomplete:
        print(f"tmr_placecheck: FAIL {args.design}: {summary}")
        sys.exit(1)
    print(f"tmr_placecheck: PASS {args.design}: {summary}")


if __name__ == "__main__":
    main()
