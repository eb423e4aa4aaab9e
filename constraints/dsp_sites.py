# Run by nextpnr-ecp5 --pre-place. The static placer put a calibration's multipliers up to 100 columns from
# the arm core that feeds them, and that route alone took 5.6 ns of a core120 cycle. Each calibration's six
# multipliers are therefore bound to the middle multiplier row on its own arm's side of the device.
SITES = {
    "core.left_calibration.": [(4, 34), (5, 34), (8, 34), (9, 34), (13, 34), (14, 34)],
    "core.right_calibration.": [(109, 34), (110, 34), (114, 34), (115, 34), (118, 34), (119, 34)],
}

bels = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "MULT18X18D":
        where = ctx.getBelLocation(bel)
        bels[(where.x, where.y)] = bel

for prefix, tiles in sorted(SITES.items()):
    chosen = []
    for item in ctx.cells:
        if str(item.second.type) == "MULT18X18D" and item.first.startswith(prefix):
            chosen.append(item.second)
    if len(chosen) != len(tiles):
        raise RuntimeError("dsp_sites: %d multipliers under %s, expected %d" % (len(chosen), prefix, len(tiles)))
    chosen.sort(key=lambda cell: cell.name)
    for cell, tile in zip(chosen, tiles):
        if tile not in bels or not ctx.checkBelAvail(bels[tile]):
            raise RuntimeError("dsp_sites: no free multiplier site at X%d/Y%d" % tile)
        ctx.bindBel(bels[tile], cell, STRENGTH_USER)
        print("dsp_sites: %s at X%d/Y%d" % ((cell.name,) + tile))
