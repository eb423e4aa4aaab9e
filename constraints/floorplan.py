# Run by nextpnr-ecp5 --pre-place after constraints/dsp_sites.py. The block RAMs and multipliers of the core120
# units are bound in boxes, and the static placer then pulls each unit's logic toward its own blocks. No logic
# cell is confined, because the strict legaliser retries a confined flop without limit.

# Each arm's blocks go beside its banks (left arm on bank 7, right arm on bank 2) and the output tables toward
# bank 3. The lanes share the middle columns, lane 0 at the left, each taking the next free sites of its rows.
LEFT = (2, 30)                          # columns, first and last
RIGHT = (96, 124)
MIDDLE = 64                             # column the lane sites gather around
LANES = 12

UNITS = [
    ("core.left_arm.", "DP16KD", (22, 46), LEFT),
    ("core.left_calibration.", "DP16KD", (22, 46), LEFT),
    ("core.right_arm.", "DP16KD", (22, 46), RIGHT),
    ("core.right_calibration.", "DP16KD", (22, 46), RIGHT),
    ("core.output_frame.", "DP16KD", (82, 70), (100, 124)),
]
LANE_BLOCKS = [("DP16KD", (46,)), ("MULT18X18D", (34, 58))]


def listed(mapping):
    found = []
    for item in mapping:
        found.append(item)
    return found


sites = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind in ("DP16KD", "MULT18X18D"):
        where = ctx.getBelLocation(bel)
        sites.setdefault(kind, []).append((where.x, where.y, bel))

cells = listed(ctx.cells)
problems = []
for prefix, kind, rows, columns in UNITS:
    chosen = sorted((item.second for item in cells
                     if str(item.second.type) == kind and item.first.startswith(prefix) and item.second.bel is None),
                    key=lambda cell: cell.name)
    bound = sum(1 for item in cells
                if str(item.second.type) == kind and item.first.startswith(prefix) and item.second.bel is not None)
    if not chosen and not bound:
        problems.append("no %s under %s" % (kind, prefix))
    if not chosen:
        continue
    centre = (columns[0] + columns[1]) / 2.0

    # A full box spills to the nearest free site, and the rows named first are filled first
    def rank(site):
        x, y, _ = site
        outside = max(columns[0] - x, 0, x - columns[1]) + min(abs(y - row) for row in rows)
        return (outside, rows.index(y) if y in rows else len(rows), abs(x - centre), x)

    free = sorted((site for site in sites.get(kind, []) if ctx.checkBelAvail(site[2])), key=rank)
    if len(free) < len(chosen):
        problems.append("%d %s under %s for %d free sites" % (len(chosen), kind, prefix, len(free)))
        continue
    spilled = 0
    for cell, (x, y, bel) in zip(chosen, free):
        ctx.bindBel(bel, cell, STRENGTH_USER)
        spilled += not (columns[0] <= x <= columns[1] and y in rows)
    placed = free[:len(chosen)]
    print("floorplan: %d %s of %s at X%d to X%d, Y %s%s"
          % (len(chosen), kind, prefix.rstrip("."), min(site[0] for site in placed),
             max(site[0] for site in placed), "/".join(str(y) for y in sorted({site[1] for site in placed})),
             ", %d outside the box" % spilled if spilled else ""))

# LANES
# The sites nearest the middle are taken, then handed out from left to right in lane order.
for kind, rows in LANE_BLOCKS:
    chosen = []
    for lane in range(LANES):
        prefix = "core.lanes[%d]." % lane
        found = sorted((item.second for item in cells
                        if str(item.second.type) == kind and item.first.startswith(prefix)), key=lambda cell: cell.name)
        if not found or any(cell.bel is not None for cell in found):
            problems.append("%d %s under %s, or some already placed" % (len(found), kind, prefix))
        chosen.extend(found)
    free = sorted((site for site in sites.get(kind, []) if site[1] in rows and ctx.checkBelAvail(site[2])),
                  key=lambda site: (abs(site[0] - MIDDLE), site[0], site[1]))
    if len(free) < len(chosen):
        problems.append("%d lane %s for %d free sites" % (len(chosen), kind, len(free)))
        continue
    taken = sorted(free[:len(chosen)], key=lambda site: (site[0], site[1]))
    for cell, (x, y, bel) in zip(chosen, taken):
        ctx.bindBel(bel, cell, STRENGTH_USER)
    print("floorplan: %d %s of %d lanes at X%d to X%d, Y %s"
          % (len(chosen), kind, LANES, taken[0][0], taken[-1][0], "/".join(str(row) for row in rows)))

if problems:
    raise RuntimeError("floorplan: " + "; ".join(problems))
