#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib

# UNIT COLOURS
UNITS = [
    (r"^core\.lanes\[(\d+)\]", None),
    (r"^core\.(left_arm|left_cal)", (230, 90, 60)),
    (r"^core\.(right_arm|right_cal)", (60, 120, 230)),
    (r"^core\.vertex", (150, 90, 200)),
    (r"^core\.(sorter|output|transmit|tx)", (240, 200, 40)),
    (r"^core\.(host|shadow)", (110, 110, 110)),
    (r"^core\.(tables|manager)", (60, 200, 200)),
    (r"^core\.(ring|builder|mac|phy_port)", (200, 120, 40)),
    (r"^core\.playback", (230, 150, 190)),
    (r"^clocks", (0, 0, 0)),
]
LANE_SHADES = [(40 + 12 * k, 160 + 6 * k, 60 + 5 * k) for k in range(12)]
BACKGROUND = (255, 255, 255)
UNUSED = (232, 232, 232)
OTHER = (190, 170, 150)


def colour(name):
    for pattern, rgb in UNITS:
        match = re.match(pattern, name)
        if match:
            return LANE_SHADES[int(match.group(1)) % 12] if rgb is None else rgb
    return OTHER


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="nextpnr --write JSON of a placed design")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        modules = design["modules"]
        top = next(m for m in modules.values() if m.get("attributes", {}).get("top"))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print("FAIL placement_png: cannot read %s (%s)" % (args.netlist, error))
        return 2

    # Tile grid from the BEL names X<col>/Y<row>/...
    cells = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
        if match:
            cells.append((int(match.group(1)), int(match.group(2)), name, cell["type"]))
    if not cells:
        print("FAIL placement_png: no placed cells in %s" % args.netlist)
        return 2
    columns = max(c[0] for c in cells) + 1
    rows = max(c[1] for c in cells) + 1

    # Majority unit per tile, logic and memory only
    votes = {}
    for x, y, name, kind in cells:
        if kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B"):
            votes.setdefault((x, y), {}).setdefault(colour(name), 0)
            votes[(x, y)][colour(name)] += 1
    scale = args.scale
    pixels = [[BACKGROUND] * (columns * scale) for _ in range(rows * scale)]
    for y in range(rows):
        for x in range(columns):
            rgb = max(votes[(x, y)].items(), key=lambda item: item[1])[0] if (x, y) in votes else UNUSED
            for dy in range(scale - 1):
                for dx in range(scale - 1):
                    pixels[y * scale + dy][x * scale + dx] = rgb
    write_png(args.png, pixels, columns * scale, rows * scale)
    print("PASS placement_png: %d placed cells on %d x %d tiles, %s" % (len(cells), columns, rows, args.png))
    return 0


if __name__ == "__main__":
    sys.exit(main())
