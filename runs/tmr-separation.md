# Separation of the triplicated copies

This serves the requirement of Radiation tolerance that no placement site may hold two copies. We take the
logic tile as the site and a copy as one of the three flops of one protected bit (a cell below copy_a, copy_b
or copy_c, or sync_a, sync_b or sync_c). No tile may hold two copies of one bit. Copies of different bits may
share a tile, because an upset confined to that tile then corrupts at most one copy of each bit and every
voter still sees two good copies.

## Why the interleaved tile sets never legalised

scripts/preplace.py confined copy a, b and c of every register to the logic tiles whose column modulo 3 is 0, 1
or 2. Capacity was never short. Each set has 59,245 logic sites, and 3,572 copy flops went into each. The
cause is in how nextpnr's static placer treats a region:

- Its analytic solve has no region term, so confined cells are solved as if free.
- Its strict legaliser takes one cell at a time, draws random tiles in a square around the solved position
  that grows every few draws, and binds the cell to the first bel that lies in its region and passes the
  architecture's validity check. There is no limit on the number of draws. The HeAP placer's legaliser stops
  with an error instead.
- In nextpnr's ECP5 model the flops of one logic tile share one clock (and at most two reset signals). A flop
  fed through DI forms a cluster with its LUT, and the legaliser never rips up a cluster. 3,267 of the 3,572 copy
  a flops are fed through DI, and the copies use 48 of the 315 control sets of the image.
- A confined flop therefore fits only a tile of its own set that holds no flop of another clock. Once the
  tiles near its solved position are taken, every draw falls on a full or foreign tile, and a flop whose set
  has no such tile within reach is drawn for good.

The STOP flop of constraints/place.py had a region of 20 tiles next to the bank 3 gate, where the output
gearing logic of tx_sclk sits. Seed 2 stalled with that region alone while seeds 1 and 3 did not, which fits a
region whose tiles are taken by flops of other clocks on some seeds only.

Evidence:

- A small reproduction on the LFE5U-25F (65 flops). Four tiles of a 2 x 2 box each hold fixed flops of clk_a,
  and a falling-edge flop of clk_b is confined to the box. The static placer prints "Strict legalising 198
  cells..." and nothing after it until it is stopped at 180 s. It does so with one or two clk_a flops per
  tile fed through a LUT, and with two fed straight from another flop. Without the region the same run
  legalises in about a second (the annealer after it then stops on an assertion about the pre-bound flops,
  which has no bearing on legalisation).
- The complete image of commit 3fb27cd, seed 2, with only the STOP region of the committed constraints/place.py:
  "Strict legalising 56820 cells..." at 20:45:27 and no further output until it was stopped 11 min 50 s later.
  The same netlist and seed without the region legalised the same 56,820 cells in under a minute.
- The four seeds with the interleaved sets, and a make pnr run, stayed in legalisation for 40 to 62 minutes
  (runs/full-route.md).

## Method

Nothing is confined during placement. constraints/place.py runs between placement and routing
(nextpnr-ecp5 --pre-route) on the legal placement of the static placer:

- It moves the cell that drives STOP of the output gate, and the copies it votes when a voter drives STOP,
  into the 6 x 7 tiles next to the gate, if the placer left it elsewhere (4 x 5 until seed 3 of 13ef1c8 found
  no site there for the third STOP copy).
- For every tile that holds two copies of one bit it keeps one copy there and moves each other copy to the
  nearest tile (Manhattan distance, up to 24 tiles) that holds no other copy of that bit and where a free bel
  passes nextpnr's validity check. A flop fed through DI moves with its LUT into a free logic cell. Carry, RAM
  and wide-function cells are never moved, so a copy tied to one stays and the other copies move.
- It stops the run with an error before routing when a cell cannot be moved or a shared tile remains.

scripts/tmr_placecheck.py then checks the routed netlist in a fresh process, and make release runs it on every
seed.

The first version kept copies apart per register, as the placement check then did. On seed 2 of commit 3fb27cd
41 of 149 registers shared a tile. The pass moved 3,165 cells (+6.8% placed wirelength) and stopped with 247
shared tiles, all of core.host.master_reg. That register has 673 bits per copy interleaved over the host side,
and no tile within 24 held none of its other copies. Keeping whole registers apart needs a region per copy,
which is what failed above, while the requirement needs only the bits apart, so the rule is now per bit.

The per-bit pass was then run on seeds 1 to 4 of the netlist of this worktree (make release, first attempt).
Seed 4 separated 1,117 shared bits by moving 2,688 cells (mean 2.7 tiles, +1.95% placed wirelength). The
other three stopped before routing, as the pass is meant to:

    place: no legal site for clocks.tx_stop_TRELLIS_FF_Q next to clocks.tx_sync            (seeds 1 and 3)
    place: clocks.vtx_reset_sync.sync_b.chain_TRELLIS_FF_Q has no legal site within 24 tiles of X82/Y43   (seed 2)

The STOP flop is fed through DI, so it needs a whole free logic cell in a tile without flops of another clock,
and the 20 tiles next to the gate had none. The vtx80 reset chain found no free site within 24 tiles in a tile
without flops of another clock. When a unit finds no free site, the pass now takes the nearest tile it may
use and first moves the cells there to their own nearest free sites, flops first, then plain LUTs one at a
time. Those cells keep the copy rule, and the STOP tiles are never used as their destination.

## Cost

All figures below come from `make release` in a worktree based on commit 460c6c4 with the changes of this
record (netlist of rtl/ at that state, nextpnr-ecp5 0.11.1, --placer static --threads 1, four seeds side by side
on a machine loaded by other runs). The pass found between 1,117 and 1,144 of the 3,572 copied bits sharing a
tile on each seed and left none:

    place: 1141 of 3572 copied bits shared a tile, 2683 cells moved (mean 2.9, largest 14 tiles), 0 remain shared
    place: placed wirelength 397510 before the moves, 405760 after (+2.08%)
    tmr_placecheck: PASS build/routed_s1.json: 149 registers, 3572 bits, 10716 copy cells, 0 shared tiles in 0 registers, 0 bits without three copies

| Seed | Cells moved | Placed wirelength | Routed pips | core120 | host125 | left_sclk | right_sclk | vtx80 | tx_sclk | Place and route | tmr_placecheck |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 2,683 | +2.08% | 913,875 | 80.17 | 104.03 | 129.25 | 135.61 | 189.68 | 264.13 | 2243 s | PASS |
| 2 | 2,664 | +1.76% | 911,703 | 84.62 | 111.84 | 125.64 | 126.23 | 187.02 | 259.67 | 2087 s | PASS |
| 3 | 2,718 | +1.99% | 912,712 | 95.33 | 104.18 | 129.95 | 130.63 | 186.71 | 244.86 | 2277 s | PASS |
| 4 | 2,688 | +1.95% | 910,879 | 76.33 | 108.31 | 127.19 | 131.11 | 194.93 | 264.76 | 2166 s | PASS |

Clock figures are the routed Fmax in MHz against 120.24 (core120, left_sclk, right_sclk, tx_sclk), 125.00
(host125) and 80.16 (vtx80). The placed wirelength is nextpnr's half-perimeter measure, taken by the pass before
and after its moves on the same placement. The STOP driver sat at X124/Y47 on every seed, and its route was
0.802 ns on seed 1 against the 1.2 ns that the log check allows.

With and without the pass on one placement (seed 1, same netlist and command, only --pre-route left out):

| | Without the pass | With the pass |
|---|---|---|
| Tiles holding two copies of one bit (tmr_placecheck) | 1,141 in 40 registers, FAIL | 0, PASS |
| Placed wirelength | 397,510 | 405,760 (+2.08%) |
| Routed pips | 910,612 | 913,875 (+0.36%) |
| core120 (MHz) | 80.17 | 80.17 |
| host125 | 105.03 | 104.03 |
| left_sclk | 125.30 | 129.25 |
| right_sclk | 136.35 | 135.61 |
| vtx80 | 191.79 | 189.68 |
| tx_sclk | 256.61 | 264.13 |
| STOP route | 1.672 ns from X115/Y59 | 0.802 ns from X124/Y47 |
| Crossing report problems | 5 (divider STOP at 2.567 ns against 2.079 ns) | 4 |
| Place and route | 1373 s, alone | 2243 s, four seeds side by side |

The placement before the pass is the same in both runs (the estimate after placement is 63.13 MHz for
core120 in both logs). The pass costs about 2% of placed wirelength and 0.4% of routed wire, and moves the
routed clocks by less than 4%, with no clock crossing its target either way. Without the pass the STOP flop is
placed 23 tiles from its gate, and its route breaks both the 1.2 ns of the log check and the divider STOP
crossing. The two run times are not comparable, since the run with the pass shared the machine with three more
seeds and other work.

Legalisation is that of an unconstrained run, since nothing is confined. The time the pass itself takes
was not measured apart from the whole run.

## Crossing report on the same routes

The crossing list now has rows for the readout Gray counters in both directions, the readout request and
release synchronizers, ORBIT_LENGTH in the arm domains, the divider monitor samples and the output gearing
reset, and it takes the holding register into the output gearing as a holding crossing of half a crossing
each way. The row of the removed core.clear_sync is gone. xing40 and the edge clocks keep their routed
insertion only, and CLKOS2 is required at its three-period delay. The FIFO pointers, the handshake flags and
both readout event counters now cross one copy per chain, and their sync rows pass. Each seed has 8,818
crossings in 45 rows and 4 problems (5 on seed 2):

    FAIL vtx80 -> core120 holding: 472 crossings, latest 5.208 (bound 2.079), earliest 0.298 (bound -10.396)
    FAIL core120 -> host125 sync to=clocks.monitor_sync.*: ... 3 first stages see more than 1 source register
    FAIL core120 -> host125 voted-sync to=core.host.status_sync.*: ... 6 first stages see more than 3 source registers
    FAIL host125 -> core120 voted-sync to=core.host.*: ... 3 first stages see more than 3 source registers (core.host.clear_sync...)
    FAIL tx_sclk -> core120 phase to=core.transmitter.sample_first_*: latest 4.180 (bound 4.158)     (seed 2 only)

- With CLKOS2 three VCO periods late, frame B reaches its holding register one VCO period (2.08 ns) before
  core120 reads it, and the routes from the holding registers and their select through the frame logic take
  5.2 to 6.0 ns. Either the read moves a core cycle later or CLKOS2 moves back.
- monitor_sync takes the voted hold request, status_sync several combined flags and clear_sync the OR of three
  voted bits. Each needs its source copies registered and crossed one per chain, as in the FIFOs.
- The rising divider monitor copy has half a core period, and seed 2 misses it by 0.022 ns with the full 1.5 ns
  of assumed CLKDIVF and ECLKSYNCB delay on tx_sclk.

## Hand-made copies

A register triplicated by hand carries the attribute tmr_hand and no copy or sync instance name, so the pass and
the check used to miss it. Both now take the synthesized netlist and group its flip-flops as the TMR netlist
check does: by the copy mark of the register name (_a, _b, _c or index 0, 1, 2) for vote and stage registers, and
by thirds of the register for vote_bits and stage_bits. A bit is then named by its group and its place in the
copy, as in core.transmitter.sample_first_?[2]. The attribute must come from the synthesized netlist, because
nextpnr's Python API shows no net attributes and the routed design keeps one merged set of attributes per net, in
which tmr_hand can come from an alias. make pnr passes the netlist to the pass in PLACE_NETLIST, and the check
takes it as --netlist. Both stop with an error when a hand-made flip-flop of the netlist is not in the design.

The netlist of this worktree (commit 539a25e) has 2,073 hand-made flip-flops in 691 bits, beside 4,134 bits in
library copies. On seeds 1 and 3 the static placer left 302 to 329 of the 691 hand-made bits with two copies in
one tile, which the earlier pass and check did not see:

    place: 1685 of 4825 copied bits (326 of 691 hand-made) closer than 1 tiles, 3504 cells moved (mean 2.3, largest 18 tiles), 0 remain shared
    tmr_placecheck: PASS build/routed_s2_free.json: 382 registers, 4825 bits (691 hand-made), 14475 copy cells, 0 shared tiles in 0 registers, 0 bits without three copies

The first run with hand-made copies stopped in the pass on seed 1 (floorplan) and on the wider separation below:

    place: no site for core.transmitter.sample_first_b_TRELLIS_FF_Q within 2 tiles of core.transmitter.tx_phase_reg.copy_b.state_TRELLIS_FF_Q_1

The divider monitor's first stages (sample_first_a, _b and _c) are hand-made copies, each kept within 2 tiles of
the tx_sclk flop it samples, and the tiles there that take a core120 flop are few. A first stage could not take
a tile next to a sibling copy that the separation had just put there and that would itself move next. The
first stages now take their sites first and see only the copies already fixed, and a second separation then
moves any other copy of their bits out of the way. That seed placed all twelve first stages on the rerun.

A small design placed three ways checks the check: every copy in its own tile (pass), copies a and b of one
hand-made bit in one tile (fail) and the two in neighbouring tiles (pass, and fail with --separation 2). The
test was seen to fail with the previous check, which cannot read the netlist, with copy letters wrongly
grouped, and with the distance compared off by one.

    python3 tests/test_tmr_placecheck.py     (4 s)

## Copies two tiles apart

The rule of separate tiles leaves an upset that spans the edge between two tiles free to reach two copies
(design review S11). We tried a wider rule in the pass, no other copy of a bit in the eight tiles around a
copy (PLACE_SEPARATION=2), on the placement of seed 1 without the floorplan, which is the same placement as
that of the run s1_free below (the placer's wirelength matched at every iteration):

| | Separate tiles | Two tiles apart |
|---|---|---|
| Bits with copies too close | 1,699 | 4,020 (505 of 691 hand-made) |
| Cells moved | 3,528 | 10,207 |
| Placed wirelength | 490,739 to 500,543 (+2.0%) | 490,739 to 530,314 (+8.1%) |
| Tiles left too close | 0 | 133, stopped before routing |

    place: core.builder.event_reg.copy_?.state_TRELLIS_FF_Q_20 copies bc cannot leave X108/Y63
    RuntimeError: place: 266 cells could not be separated, 133 tiles still hold two copies

The copies of a counter bit whose flop is fed by its own carry chain can't be moved by the pass, and the placer
puts the three chains of a counter side by side. Two tiles apart costs four times the wirelength of separate
tiles and can't be met without moving carry chains, so the pass keeps separate tiles. The floorplan document
gives the reason this is enough.

## What was not checked

- The pass moves copies by up to 17 tiles on these seeds. Which of the worst paths of core120 and host125 it
  lengthened was not traced path by path. Neither clock closes with or without it.
- Timing and hold per clock from scripts/timing_summary.py did not run, because that script is not in this
  worktree, so make release reports that line as failed on every seed.
- The small reproduction stops before routing, and its unconfined run then stops in the annealer on the
  pre-bound flops. Only legalisation was compared there.
