# Binds the copy flops by the names of their output nets, copy a in column 10, b in 20 and c in 30, one row
# per bit. PLACECHECK_CROWD=tile puts copy b of held bit 0 into the tile of copy a, and =next into the tile
# beside it.
import os
import re

COPY = re.compile(r"^(?:held_(?P<letter>[abc])\[(?P<bit>[01])\]|request\[(?P<copy>[012])\])$")
COLUMNS = {"a": 10, "b": 20, "c": 30}
crowd = os.environ.get("PLACECHECK_CROWD", "")
if crowd not in ("", "tile", "next"):
    raise RuntimeError("placecheck case: PLACECHECK_CROWD=%s is not tile or next" % crowd)

bels = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_FF":
        where = ctx.getBelLocation(bel)
        bels[(where.x, where.y, where.z)] = bel

found = 0
for item in ctx.cells:
    cell = item.second
    if cell.type != "TRELLIS_FF":
        continue
    net = None
    for port in cell.ports:
        if port.first == "Q":
            net = port.second.net
    match = COPY.match(net.name) if net is not None else None
    if not match:
        continue
    if match.group("letter"):
        letter, row = match.group("letter"), 10 + int(match.group("bit"))
    else:
        letter, row = "abc"[int(match.group("copy"))], 12
    x, z = COLUMNS[letter], 1
    if crowd and letter == "b" and row == 10:
        x, z = COLUMNS["a"] + (crowd == "next"), 5
    ctx.bindBel(bels[(x, row, z)], cell, STRENGTH_USER)
    print("placecheck case: %s (%s) at X%d/Y%d" % (item.first, net.name, x, row))
    found += 1

if found != 9:
    raise RuntimeError("placecheck case: %d copy flops found by net name, expected 9" % found)
