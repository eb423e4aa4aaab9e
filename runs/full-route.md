# Place and route of the whole image

Every run below used synth_ecp5 on rtl/lib/*.v and rtl/*.v with the top ppt_top, then
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/ppt.lpf --placer static --seed S` with the
pre-place scripts named. nextpnr exits 1 when a clock misses, and it still writes its reports.

## First route, with stand-ins

The first run placed the working tree of the afternoon before the top level was committed, with throwaway
stand-ins for the dual-clock FIFO and the output stage (never committed). Synthesis took 8 min 34 s and place
and route 25 min 2 s, seed 1, 44,001 TRELLIS_COMB (52%), 44 DP16KD, 78 MULT18X18D.

| Clock | Fmax (MHz) | Target |
|---|---|---|
| core120 | 35.77 | 120.24 |
| host125 | 80.13 | 125.00 |
| left_sclk, right_sclk | 92.68, 85.32 | 120.24 |
| vtx80 | 231.64 | 80.16 |
| tx_sclk | 268.74 | 120.24 |

The core120 path ran from the ORBIT_LENGTH shadow voter through 51 carry cells of the arm receiver's orbit-end
boundary logic (a modulo-3 residue and a subtraction), which synthesis had shared between both arms and both
clock domains, into the right arm's boundary register. The deskew slot rework of e27d19c removed that logic.

## Second route, trigger path and host side

The tree between commits e27d19c and 169bb8e, readout not yet connected, seeds 1 to 3 with
constraints/place.py only and seed 4 with scripts/preplace.py as well. 47,144 TRELLIS_COMB (56%), 32,876
TRELLIS_FF, 48 DP16KD, 78 MULT18X18D. Place and route took 1253 to 1373 s per seed, four side by side.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 (TMR regions) | Target |
|---|---|---|---|---|---|
| core120 | 105.29 | 107.00 | 102.85 | 93.13 | 120.24 |
| host125 | 103.30 | 112.98 | 109.08 | 110.07 | 125.00 |
| left_sclk | 146.33 | 145.82 | 151.81 | 141.34 | 120.24 |
| right_sclk | 132.64 | 128.14 | 137.67 | 128.21 | 120.24 |
| vtx80 | 148.94 | 157.36 | 153.66 | 159.41 | 80.16 |
| tx_sclk | 247.77 | 252.33 | 256.61 | 246.00 | 120.24 |

Seed 2's worst core120 path, 9.35 ns:

    clk-to-q  0.40  0.40 Source core.lanes[0].scorer.w_mass_q_TRELLIS_FF_Q_6.Q
     routing  3.93  4.33 Net core.lanes[0].scorer.w_mass_q[6] (87,42) -> (18,58)
       logic  3.07  7.39 Source core.lanes[1].scorer.mass_table.data_out_MULT18X18D_A9.P0
     routing  1.95  9.35 Net core.lanes[1].scorer.mass_table.data_out_MULT18X18D_A9_P9[0] (18,58) -> (53,59)

Synthesis had merged the twelve lanes' local copies of W_MASS into one register, which then fed lanes across
the device. d6c2922 keeps each lane in its own hierarchy so that every lane keeps its own copy; that fix has
not been through a route yet. The other core120 paths of seeds 1 and 3 run from the crossing-sync alignment
voter through the vertex BC0 into the reset sequencer's next state, and the host125 paths from the clock
monitor voter through the host interface's alive flags into the register read multiplexer. Both are control
logic with several LUT levels and long routes, for pipelining next.

## Routes of the complete image

Commit 3fb27cd, the complete image with the readout path. Synthesis took 737 s on a loaded machine. The first
attempt ran four seeds with both pre-place scripts; all four stayed in the static placer's strict legalisation
of 56,820 cells for over 40 minutes and were stopped (the same happened to a make pnr run on the same netlist
after 62 minutes). The TMR regions of scripts/preplace.py were then left out, and seeds 1 to 3 were run with
constraints/place.py alone, side by side:

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json ppt_top.json --lpf constraints/ppt.lpf \
        --placer static --seed S --pre-place constraints/place.py --post-route scripts/route_report.py \
        --write routed_sS.json --sdf sS.sdf --report report_sS.json --detailed-timing-report

53,220 TRELLIS_COMB (63%), 37,624 TRELLIS_FF (44%), 78 DP16KD (37%), 78 MULT18X18D (50%), 156 of 365 I/O.
Seeds 1 and 3 routed in 1632 and 1640 s. Seed 2 was still legalising after 30 minutes when this record was
written and is not reported.

| Clock | Seed 1 | Seed 3 | Target |
|---|---|---|---|
| core120 | 78.78 | 83.34 | 120.24 |
| host125 | 108.12 | 108.79 | 125.00 |
| left_sclk | 144.43 | 131.01 | 120.24 |
| right_sclk | 136.02 | 133.94 | 120.24 |
| vtx80 | 164.39 | 163.64 | 80.16 |
| tx_sclk | 254.00 | 270.34 | 120.24 |

The worst core120 path of both seeds (12.4 and 11.7 ns) starts at the crossing counter's state, runs through
its increment carry chain to the host interface's voted counter-clear flag placed far away, and comes back to
the counter's next-state logic (3.2 and 2.7 ns of route each way on seed 1). Registering the clear flag inside
the crossing sync with its own three copies removes the round trip. host125 is limited by host_if using the
clock-lost flag in its read logic without a register (9.1 ns). Neither fix has been through a route.

Checks on the seed 1 result:

| Check | Result |
|---|---|
| ecppack --compress | packs, exit 0 |
| scripts/tmr_placecheck.py | FAIL, 1203 tiles hold two copies of one register, as expected without the TMR regions |
| scripts/crossing_report.py | FAIL, 15 problems in 9058 crossings over 36 rows |

The crossing report passes the xing40 phase alignment (latest 3.845, earliest 1.670 ns), the vertex holding
registers (latest 5.474 against 8.317 ns), the output divider STOP (latest 1.835 against 2.079 ns) and the shadow
capture (6057 crossings, latest 4.392 against 66.5 ns). Its failures are crossings the list does not describe yet:
the readout Gray counters in both directions, ORBIT_LENGTH read in the arm domains, a row for a synchronizer
that no longer exists, and FIFO and status synchronizers whose first stage sees several source registers (the
Gray pointer bits pass through a voter before the synchronizer). The list and those synchronizers are still to
be brought into line.

The placement picture of the record (scripts/placement_png.py) shows the majority unit of every tile: scorer
lanes in shades of green, left arm red, right arm blue, vertex receiver purple, sorter and output yellow, host
side grey, tables and manager cyan, readout orange, clocking black. Only the picture of the last route is kept,
runs/placement-73c9bfe-s1.png (seed 1 of the release run of 73c9bfe).

## Routes after registering the counter-clear flag

Worktree based on commit 460c6c4, which holds d6c2922 (one hierarchy per lane). rtl/crossing_sync.v registers
the host's counter-clear pulse in three copies of its own, and the counter clears one cycle later. Synthesis
took 872 s. The netlist was placed and routed with the command of the previous section, without
scripts/preplace.py, seeds 1 to 4 side by side, on a machine with a load of 35 to 42 on 15 cores:

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json ppt_top.json --lpf constraints/ppt.lpf \
        --placer static --seed S --pre-place constraints/place.py --post-route scripts/route_report.py \
        --textcfg ppt_top_sS.config --sdf sS.sdf --report report_sS.json --detailed-timing-report --log pnr_sS.log

58,895 cells went into the strict legalisation, 2,075 more than at 3fb27cd, because the twelve lanes no longer
share logic. Seeds 1, 2 and 4 stayed in the strict legalisation for 25 to 30 minutes and were stopped. Seed 3
finished in 3439 s with 54,780 TRELLIS_COMB (65%) and 39,390 TRELLIS_FF (47%).

| Clock | 3fb27cd seed 1 | 3fb27cd seed 3 | This route, seed 3 | Target |
|---|---|---|---|---|
| core120 | 78.78 | 83.34 | 72.25 | 120.24 |
| host125 | 108.12 | 108.79 | 109.53 | 125.00 |
| left_sclk | 144.43 | 131.01 | 128.95 | 120.24 |
| right_sclk | 136.02 | 133.94 | 133.55 | 120.24 |
| vtx80 | 164.39 | 163.64 | 197.16 | 80.16 |
| tx_sclk | 254.00 | 270.34 | 257.86 | 120.24 |

The lanes' merged parameter copies are gone from the failing paths. The clear flag is gone from the counter,
but the counter's loop still leaves the unit, now through the orbit length, which comes straight from the
shadow register on the far side of the device:

    clk-to-q  0.40  0.40 Source core.shadow.shadow_reg.copy_c.state_TRELLIS_FF_Q.Q
     routing  3.15  4.48 Net core.orbit_length[1] (51,4) -> (99,16)
     routing  4.15 10.35 Net core.crossing_counter.count_state.next_LUT4_Z_15_D_LUT4_B_D[2] (100,18) -> (37,42)
     routing  3.01 13.54 Net core.crossing_counter.count_state.next_LUT4_Z_15_D_LUT4_B_Z[4] (37,42) -> (92,32)
       setup  0.00 13.84 Source core.crossing_counter.count_state.copy_b.state_TRELLIS_FF_Q_12.DI

nextpnr prints one path per clock, so every failing endpoint was listed from the routed delays of the SDF
(longest arrival per endpoint, ideal clocks). Against 120.24 MHz the groups are:

| From | To | Endpoints | Worst slack (ns) |
|---|---|---|---|
| config shadow (orbit length) | crossing counter | 51 | -5.52 |
| host scrub-enable synchronizer | table manager control register | 32 | -1.24 |
| lane table data out | lane weighted products (lanes 1, 3, 6 to 9, 11) | 39 | -1.20 |
| crossing counter | left arm crossing residue and next crossing | 16 | -1.17 |
| one bypass codeword register of the left calibration | table data out of both calibrations | 18 | -0.67 |
| clocking sequence and transmit monitor | divider restart counter | 30 | -0.58 |
| left arm raw frame | early candidates | 1 | -0.50 |
| calibration rounding, table manager port B | table write-bypass compares | 4 | -0.43 |
| crossing counter | readout ring orbit counter | 34 | -0.34 |
| status phase | vertex error counter | 9 | -0.13 |

The bypass codeword registers of all tables load the same port B codeword, so synthesis merged those of the
calibration tables into one, which then feeds four tables.

host125 fails only through the unregistered clock-lost flag into the host read logic (10 endpoints, -1.13 ns).
We keep a copy of the orbit length in three registers inside the crossing sync (it changes only with a shadow
capture at the end of crossing phase 2, so the copy holds the new value before the next count in phase 1) and
give the readout an orbit-start flag from the counter state, so that the ring no longer compares the crossing
number itself. The crossing sync also keeps its own hierarchy, so that no consumer's logic is merged into its
loop.

## Timing summary of a seed

scripts/timing_summary.py reads the --report JSON and the log of one seed and prints, for every clock of the
image, the Fmax against its target and the hold result. It exits 1 when a clock misses its target, when nextpnr
constrained a clock below its target, when a clock is missing from the report, on a hold violation after
routing, and when either file is missing, cannot be parsed or comes from a run that did not finish routing.

nextpnr-ecp5 0.11 gives no hold slack in its report. Its log lists hold violations only when there are some
(`N Hold/min time violations`, then `Hold/min time violation for clock 'X'` or `for path 'A' -> 'B'` for the ten
worst), so the script reads those lines after `Routing complete.` and prints "met" when there are none. As a
cross-check, the earliest arrival at every register input was computed from the routed delays of the SDF (min
delays, ideal clocks, the largest hold figure of the speed grade). On seed 3 of the route above the worst hold
slack is 0.36 ns in core120, host125, left_sclk, right_sclk, tx_sclk and vtx80, and 0.002 ns on the xing40 toggle
sample.

The edge clocks clock only the IDDRX2F and ODDRX2F gearing, so nextpnr finds no register path on them and reports
no Fmax. The script passes an edge clock only when the log shows its 240.48 MHz constraint, its promotion to a
bank edge clock and its dedicated routing, and it prints "gearing" in place of a figure.

The script was run on these inputs, all taken from the 3fb27cd route of seed 1:

| Input | Exit | Reason printed |
|---|---|---|
| report and log as routed | 1 | core120 at 78.78 and host125 at 108.12 MHz below target |
| report with every clock raised above its target, log as routed | 0 | PASS |
| the same with a hold violation added after routing | 1 | core120: 1 hold violations after routing |
| vtx80 removed from the report | 1 | clock vtx80 not in the timing report |
| core120 constrained at 100 MHz | 1 | constrained at 100.00 MHz, below its 120.24 MHz |
| report cut after 200 bytes | 1 | cannot read the run |
| left_eclk promotion line removed from the log | 1 | no evidence of bank ECLK |
| log cut before routing | 1 | routing did not complete |
| log missing | 1 | cannot read the run |

## Routes with the fixes proposed for other units

To see what limits once the known paths are fixed, a copy of the tree was routed with changes to files of
other units (not part of this tree, listed below), on the same command. Its netlist had 59,119 cells in the
legalisation, and 55,803 TRELLIS_COMB (66%) and 39,560 TRELLIS_FF (47%) after routing.

- The ring buffer takes the orbit start from the crossing sync instead of comparing the crossing number
  (ring_buffer.v, ppt_core.v).
- The divider restart pulse passes a triplicated register before its counter (ppt_core.v).
- host_if registers the clock-lost flag in three copies at its input (host_if.v).
- table_ram compares the write-bypass addresses from registered copies, one edge later with the same cycle
  behaviour (table_ram.v).
- table_manager, event_builder, ring_buffer and vertex_rx keep their own hierarchy.
- best_sorter selects the addresses in stage 2 (the trial of the out-of-context record, not kept).

The crossing sync already had its own hierarchy and the orbit-start flag here, but not yet its copy of the
orbit length. Seeds 3 and 4 were stopped in the placer to make room for the next netlist, and seed 1 was still
in the strict legalisation after 14 minutes and was stopped. Seed 2 routed in 3063 s:

| Clock | Previous route, seed 3 | Seed 2 | Target |
|---|---|---|---|
| core120 | 72.25 | 89.34 | 120.24 |
| host125 | 109.53 | 111.10 | 125.00 |
| left_sclk | 128.95 | 149.77 | 120.24 |
| right_sclk | 133.55 | 132.52 | 120.24 |
| vtx80 | 197.16 | 152.00 | 80.16 |
| tx_sclk | 257.86 | 256.74 | 120.24 |

The failing core120 endpoints fell from 236 to 70, and 56 of them are now inside the crossing counter. Its
three copies sit far apart, because the voter of copy A also drives the crossing number to every unit of the
device:

     routing  2.03  2.43 Net core.crossing_counter.count_state.state_c[3] (55,55) -> (78,37)
     routing  1.32  3.93 Net core.crossing[3] (78,37) -> (67,38)
     routing  1.51  8.59 Net core.crossing_counter.count_state.next_..._S1[5] (68,40) -> (41,40)
     routing  1.93 10.90 Net core.crossing_counter.vertex_bc0_LUT4_B_3_Z[5] (41,40) -> (70,44)
       setup  0.00 11.19 Source core.crossing_counter.count_state.copy_a.state_TRELLIS_FF_Q_29.DI

The other core120 failures are the first calibration table read (address path, -0.48 ns), a lane product
(-0.16 ns), the host request handshake into the table manager (-0.29 ns) and the counter into the event builder
(-0.04 ns). In host125 the registered clock-lost flag still fails into the host's access register through its
read logic (-0.70 ns), and the MAC's header load enable now limits: its reset and enable net crosses the device
to the 305-bit header register (4.16 ns and 1.97 ns of route, -1.00 ns). The worst hold slack from the SDF is
0.32 ns in core120 and 0.36 ns in the other clocks of the list.

In the tree the crossing sync now keeps its own copy of the orbit length and votes its outputs with a fourth
voter of its own, so that the loop voters can stay with the copies.

## Routes with the orbit length kept in the crossing sync

The same copy of the tree with the crossing sync's own copy of the orbit length (59,179 cells in the
legalisation, 55,839 TRELLIS_COMB, 66%), seeds 1 to 3 side by side. Seed 1 was still in the strict
legalisation after 18 minutes and was stopped. Seeds 2 and 3 routed in 2053 and 2057 s:

| Clock | Seed 2 | Seed 3 | Target |
|---|---|---|---|
| core120 | 84.78 | 98.81 | 120.24 |
| host125 | 114.61 | 112.68 | 125.00 |
| left_sclk | 140.83 | 130.38 | 120.24 |
| right_sclk | 146.86 | 133.64 | 120.24 |
| vtx80 | 139.72 | 142.96 | 80.16 |
| tx_sclk | 266.81 | 240.10 | 120.24 |

The shadow no longer appears in any failing path. The counter loop still limits both seeds (-3.48 and -1.80
ns), with copy B spread over about 50 columns between its voter, the carry chain and logic drawn towards the vertex
receiver:

     routing  1.18  6.80 Net core.crossing_counter.count_state.next_..._S1[5] (83,39) -> (102,39)
     routing  2.34  9.51 Net core.crossing_counter.vertex_bc0_LUT4_A_1_Z[5] (102,39) -> (54,39)
       setup  0.00 10.12 Source core.crossing_counter.count_state.copy_b.state_TRELLIS_FF_Q_14.M

The separate output voter of the tree was written after this netlist and has not been routed. The other
failing groups, worst slack over both seeds:

| From | To | Worst slack (ns) |
|---|---|---|
| lane table data out (lane 10) | lane weighted product, through the multiplier | -1.67 |
| builder state | ring read collision | -0.70 |
| calibration rounding | first logarithm table read address | -0.60 |
| host request path register | table manager control register | -0.58 |
| status phase | vertex error counter | -0.54 |

In host125 the registered clock-lost flag still fails through the host read logic (-0.88 ns), the MAC's header
load enable fails (-0.49 ns) and the MAC state fails into the derandomizer address (-0.72 ns). No hold violation
was reported in any route, and the SDF cross-check gives a worst hold slack of 0.32 ns in core120, 0.36 ns in the
other listed clocks and 0.09 ns on the xing40 toggle sample.

The worktree with the output voter (synthesis 467 s, TMR netlist check PASS with 3476 protected bits, netlist
check PASS) was started on seeds 1 to 4 with the same command. All four were still in the strict legalisation
of 59,005 cells after 12 minutes and were stopped, so it has no routed figures.

Not met and not run:

- core120 and host125 miss their targets on every routed seed, so the release rule is not met.
- Seed 1, the committed seed, never left the static placer's strict legalisation (stopped after 12 to 30
  minutes on four netlists), so no netlist has the four seeds the release needs.
- The crossing sync with the output voter is tested in simulation but not routed.
- The crossing report, the placement check and ecppack were not run on these routes.

## Routes with the separation pass in make pnr

These routes use the release flow (`make synth`, then `make -j4 release-seed-1 ... release-seed-4`): the static
placer with nothing confined, constraints/place.py between placement and routing, the timing summary, the
placement check and the crossing report on each seed.

Commit 13ef1c8 (with the playback unit before its timing rework). Seeds 1 and 3 first stopped in the
separation pass: four copy C flops of the right arm's orbit_last_reg are tied to carry cells, and the pass had
picked them to leave their tile. The pass now keeps a copy that cannot move (02a668e). Seed 3 then stopped
again because copy C of the triplicated STOP flop found no legal site in the 4 x 5 tile box next to the gate,
and the box was widened to 6 x 7 tiles (358a738). Seed 3 was not rerun on this netlist.

| Seed | core120 | host125 | left_sclk | right_sclk | tx_sclk | vtx80 | Tiles with two copies | Crossing problems |
|---|---|---|---|---|---|---|---|---|
| 1 | 90.03 | 79.84 | 114.52 | 108.91 | 245.64 | 215.94 | 0 | 9 |
| 2 | 94.53 | 70.30 | 119.30 | 112.66 | 246.73 | 251.07 | 0 | 7 |
| 3 | stopped in the pass | | | | | | | |
| 4 | 98.83 | 76.16 | 111.40 | 117.11 | 266.52 | 219.83 | 0 | 8 |

Both failing clocks were limited inside the playback unit: its run state next-state logic in core120 and the
host-side word decode through a carry chain in host125, the paths its out-of-context rework of 0133f61 shortened.
The arm clocks were limited by the triplicated link state (state_reg, align_reg) feeding the deskew write.

Commit 5b57676 (playback rework, reset fixes, hand-made copy classes; before the per-copy synchronizers and the
new vertex read of later commits). Synthesis: 43,383 LUT4, 4,821 CCU2C, 40,923 TRELLIS_FF, 100 DP16KD,
78 MULT18X18D. The separation pass moved 2,366 cells on seed 3 (+1.3% placed wirelength) and left no tile with
two copies of one bit.

| Seed | core120 | host125 | left_sclk | right_sclk | tx_sclk | vtx80 | Tiles with two copies | Crossing problems |
|---|---|---|---|---|---|---|---|---|
| 1 | 100.84 | 94.63 | 116.51 | 117.63 | 216.83 | 198.02 | 0 | 7 |
| 2 | 101.08 | 95.05 | 119.70 | 120.26 | 184.98 | 199.52 | 0 | 7 |
| 3 | 99.40 | 94.47 | 119.53 | 121.70 | 194.25 | 205.93 | 0 | 8 |
| 4 | 91.20 | 96.22 | 108.05 | 117.76 | 190.04 | 208.81 | 0 | 7 |

Worst paths of seed 3:

    core120  10.06 ns  core.manager.write_strobe_register.copy_b -> voter -> b_we -> output table bypass
                       compare -> bypass_register.copy_b (8.27 ns of routing)
    host125  10.59 ns  core.mac.position_q -> carry compare -> core.mac.checksum enable (9.15 ns of routing)
    left     8.37 ns   core.left_arm.link.align_reg.copy_b -> voter -> SECDED encode -> deskew DP16KD data

The core120 limit is the table manager's port B write enable, which reaches 44 tables across the device and
then enters each table's write-bypass compare in the same cycle. The table manager already has registered group
buses (B_GROUPS) that are not wired yet, and the bypass compare can be formed from registered copies of the
address and enable one edge later. The host125 limit is the MAC's byte position compare, and the arm clocks
are limited by the encoder behind the voted alignment. No hold violation was reported on any seed.

The crossing report on seed 3 finds 8 problems. Four are addressed by later, unrouted commits (the vertex
holding registers, now read at cycles 4 and 5, and the monitor, status and clear synchronizers, now one chain
per copy). The playback unit's crossings (30 core120 to host125 and 1,580 host125 to core120) have no rows in
the list, the host access register row misses its bound by 0.145 ns, and the STOP crossing takes 2.633 ns
against 2.079 ns since the STOP voter and its three copies share the widened box.

## Routes of 51db24d

Commit 51db24d (per-copy synchronizers, the vertex read at cycles 4 and 5, tmr_launch_reg folded into tmr_reg),
`make release` seeds 1 to 4 side by side in a worktree, on a machine shared with out-of-context runs (load 13 to
27 on 15 cores). Synthesis: 43,625 LUT4, 4,818 CCU2C, 40,919 TRELLIS_FF, 100 DP16KD, 78 MULT18X18D; the TMR
netlist check passed (228 registers, 50 synchronizers, 65 hand-made registers). Place and route took 41 to 61
minutes per seed. The separation pass moved 2,317 to 2,515 cells (+1.4 to +1.5% placed wirelength) and the
placement check found no tile with two copies on any seed.

| Seed | core120 | host125 | left_sclk | right_sclk | tx_sclk | vtx80 | Crossing problems |
|---|---|---|---|---|---|---|---|
| 1 | 94.83 | 95.67 | 117.76 | 109.96 | 256.94 | 205.13 | 5 |
| 2 | 91.40 | 93.94 | 118.71 | 112.65 | 249.44 | 186.22 | not run |
| 3 | 99.23 | 97.82 | 112.91 | 115.93 | 248.20 | 204.08 | 4 |
| 4 | 86.92 | 97.42 | 121.24 | 116.36 | 242.19 | 196.04 | 5 |

No hold violation was reported. nextpnr names one path per clock, so every failing endpoint was grouped by
source and destination from the routed SDF (longest arrival, ideal clocks, the method of the crossing report).
The worst groups against 120.24 and 125 MHz over the four seeds:

| From | To | Worst slack (ns) |
|---|---|---|
| right arm cand_early | right calibration multiplier (placed 100 columns away on seed 4) | -3.19 |
| MAC byte position | header, checksum, sum and fold enables (305 + 70 endpoints) | -2.65 |
| table manager control register | output tables | -2.23 |
| crossing counter align state | crossing counter copies | -2.13 |
| lane xi, tables | mass product, weighted scores | -2.09 |
| host register decode | playback settings and write state | -1.99 |
| host clock-lost stage | host access register | -1.90 |
| calibration product | table bypass compare | -2.62 |
| sequencer voters | divider restart counter | -1.37 |

The crossing report failed the STOP bound (2.59 and 2.68 ns against 2.079 ns), the host access register row
(8.17 ns against 8.0 ns), the divider monitor's rising-edge samples on seeds 1 and 4 (4.35 and 4.31 ns against
4.158 ns, 2.6 ns of route), and the playback crossings that had no rows. The crossing report of seed 2 was cut
short when its worktree was moved to the next commit.

Fixes that followed, each in its own commit: STOP launched from a stage on the edge clock itself (c3010e3); the
crossing counter's increments and phase strobe formed a cycle ahead (c3010e3); the divider restart pulse
registered (c3010e3); the playback host port staged and its crossings listed (5b2484f); the MAC position flags
registered a cycle ahead and per-copy host decode stages (57e4d5e); a register on each side of every lane
multiplier (37fcb09); the calibration multipliers bound next to their arms and the divider monitor's first stage
kept by its source (de160d7).

## Routes of 4a1030f

Commit 4a1030f (STOP from an edge-clock stage, the crossing counter's increments a cycle ahead, the playback host
port stage and crossing rows, the sorter's carry-chain selects, the deskew check bits encoded an edge early),
`make release` seeds 1 to 4 in a worktree. Synthesis: 42,822 LUT4, 5,391 CCU2C, 41,268 TRELLIS_FF; the TMR
netlist check passed. The flop check found 36 flip-flops unclassed, the x_prior residues that Yosys names after
the arm slot function, now listed (48a0537).

Seeds 2 and 3 stopped in the placement pass: no legal site in the box by the gate for a core120 STOP copy
(tx_stop_launch), so they have no figures. Seeds 1 and 4:

| Seed | core120 | host125 | left_sclk | right_sclk | tx_sclk | vtx80 | Crossing problems |
|---|---|---|---|---|---|---|---|
| 1 | 99.81 | 88.26 | 123.46 | 125.39 | 181.03 | 193.80 | 2 |
| 4 | 95.97 | 82.50 | 122.67 | 134.54 | 246.79 | 187.09 | 1 |

Both arm clocks now pass on both seeds, and the STOP crossing passes on both with the new stages. host125 fell:
the playback port stage fed its voted fields through the register decode, the write-data range checks and the
busy flags into every settings copy, ten LUT levels over 55 columns (-4.12 ns on seed 4):

    clk-to-q  0.40  core.playback.host.port_stage.copy_a
     routing  1.80  core.playback_host_code[2] (34,26) -> (36,9)
     routing  2.53  ...register_value...DI... (36,9) -> (88,8)
       ...   12.12  core.playback.host.settings_state.copy_c  (2.22 ns logic, 9.90 ns routing)

The core120 worst paths are the left calibration multipliers, placed at (9,58) for an arm core at (78,33)
(-2.10 ns), the table manager's control register into the tables' bypass compares (-1.70 ns), and the align
state into the counter copies (-1.37 ns). The crossing report fails the host access register row on both seeds
(fixed in 57e4d5e, not in this commit) and the divider monitor on seed 1 (4.49 ns against 4.158 ns).

Fixes that followed: the playback verdict registered in the request cycle (ab90d51); the phase voted for the
device by output voters of its own (4b22251); the calibration multipliers bound next to their arms and
the monitor's first stage kept next to its source, which also needed the monitor to sample each copy's own
flip-flop instead of the voter (de160d7, 0586a98); the STOP copies allowed outside the box when it is full
(0586a98 and 91c8f7f).

## Routes of 0586a98

Commit 0586a98 (the MAC and host decode stages, the lane multiplier registers, the calibration multipliers bound
next to their arms, the divider monitor's first stage by its source), `make release` seeds 1 to 4 in a
worktree. Synthesis: 42,313 LUT4, 5,468 CCU2C, 42,347 TRELLIS_FF; the TMR netlist check and the flop check
passed (0 unclassed). Seed 4 stopped in the placement pass (no site in the box by the gate for an edge-clock
STOP copy); the pass now lets STOP cells take tiles within eight of the gate when the box is full (91c8f7f), and
a rerun of seed 4 with that pass got through placement and was stopped for time.

| Seed | core120 | host125 | left_sclk | right_sclk | tx_sclk | vtx80 | Crossing report |
|---|---|---|---|---|---|---|---|
| 1 | 82.12 | 89.71 | 129.55 | 127.94 | 196.93 | 207.64 | PASS, 11,182 crossings in 51 rows |
| 2 | 91.27 | 88.39 | 130.58 | 140.39 | 173.70 | 198.37 | PASS |
| 3 | 78.31 | 94.87 | 137.02 | 144.63 | 224.11 | 212.45 | PASS |

The crossing report passes on every routed seed, and both arm clocks with margin. core120 fell, because the
crossing counter spread out: its copies over 47 columns, its loop voters over 75, and the align state was pulled
to the output transmitter in the far corner (X120 to X123, Y77 to Y81), since the loop voters of the phase also
drove every unit. Worst groups of seed 3 (endpoint report):

| From | To | Worst slack (ns) |
|---|---|---|
| vertex status | crossing counter copies | -4.45 |
| crossing counter length copy | crossing counter copies | -3.94 |
| align state | crossing counter copies | -3.60 |
| crossing counter copies | error increment stage | -2.97 |
| playback host port stage | playback settings | -2.54 |
| crossing counter | playback run state | -2.26 |

The phase now leaves through output voters of its own (4b22251) and the playback verdict is registered
(ab90d51, 9cb936a); neither was in this netlist. Seed 3 of 4a1030f was also placed again with the calibration
multipliers bound (worktree, same command): core120 95.12 MHz against 91.2 to 99.8 MHz on the unbound seeds of
that commit, host125 76.34 MHz, limited by the playback port stage as above.

## Release run of 9cb936a

`make release INJECT_SET=reduced` in a worktree of 9cb936a with an empty build folder, the long simulations
beside the seeds. Synthesis took about 14 minutes: 45,841 LUT4, 4,948 CCU2C, 44,944 TRELLIS_FF, 100 DP16KD, 78
MULT18X18D. The TMR netlist check (250 registers, 50 synchronizers, 78 hand-made registers, 0 problems), the flop
check (0 unclassed of 44,944) and the netlist check passed. Seeds 1 and 4 failed routing
(`Failed to find a route for arc 0 of net core.transmitter.lane[6].word_PFUMX_Z_1_ALUT`): the placement pass,
clearing tiles by the output gate, had moved a LUT that feeds the F1 input of its slice's wide multiplexer. The
pass now leaves such LUTs in place (c6db80a), and seeds 1 and 4 were placed and routed again on the same
netlist with that pass, with the command of make pnr, side by side with the release.

| Seed | core120 | host125 | left_sclk | right_sclk | tx_sclk | vtx80 | Hold | Crossing report | Shared tiles |
|---|---|---|---|---|---|---|---|---|---|
| 1 (rerun) | 109.33 | 102.08 | 146.05 | 147.15 | 215.66 | 194.89 | met | PASS | 0 |
| 2 | 112.38 | 107.09 | 138.43 | 148.32 | 152.09 | 195.81 | met | PASS | 0 |
| 3 | 110.77 | 111.04 | 141.88 | 149.88 | 243.13 | 186.25 | met | PASS | 0 |
| 4 (rerun) | 109.30 | 107.70 | 135.78 | 140.59 | 204.50 | 210.88 | met | PASS | 0 |

The edge clocks pass as gearing on every seed. The crossing report finds no problem in 11,182 crossings over 51
rows on every seed. The separation pass moved 2,894 to 3,096 cells (+1.6 to +1.7% placed wirelength). The
seed 1 configuration packs with `ecppack --compress` (1,500,228 bytes).

core120 and host125 still miss. The worst groups of seed 2 (endpoint report; seed 3 is alike):

| From | To | Worst slack (ns) |
|---|---|---|
| host clock-lost second stage | host access register | -1.34 |
| playback host port stage | playback write state and settings | -1.19 |
| clock-lost stage | playback register value | -0.85 |
| left arm cand_early | left calibration multiplier | -0.58 |
| left arm start state (host125) | its own copies | -0.57 |
| left arm deskew read | word registers | -0.51 |

core120 has 83 failing endpoints on seed 2 (was 331 on seed 3 of 51db24d) and host125 168 (was 560). What is
left is cross-unit routing into wide decode: the playback host decode still spans the 20 playback memories, the
clock-lost flag reaches host and playback logic far from the clock monitor, and the left arm core sits far from
the multipliers bound on its side.

Other release steps: netlist-smoke PASS (smoke, playback and spy on the netlist, both RST readings); coverage
FAIL at 89.9% of 2,163 lines (see the coverage record for the pragmas that followed); inject FAIL, stopped in
its target generator (see the injection record); readout-rate PASS (5,004 accepts at 100.02 kHz, every event
byte-exact, none dropped, at most 5 held, 195.2 Mb/s; 58 minutes to generate the case and 5,496 s to simulate
on the loaded machine). The release summary fails, as it must, on the missed clocks, the routing failures of
seeds 1 and 4 in the run itself, coverage and inject.

## Routes with the core120 floorplan

Commit 539a25e with the floorplan and the separation of hand-made copies, `make pnr SEED=n
FLOORPLAN=constraints/floorplan.py` and `make pnr SEED=n RUN=sn_free` (without it), seeds 1 to 3, up to four seeds
side by side on a machine shared with simulations and other routes (load 10 to 58). Synthesis: 45,841 LUT4, 4,948
CCU2C, 44,944 TRELLIS_FF, 100 DP16KD, 78 MULT18X18D. constraints/floorplan.py binds the block RAMs of the arms, the
calibration tables and the output tables next to their banks and hands the lane blocks out from left to right
around column 64 (the floorplan document has the sites). The static placer legalised with every block bound, on
every seed.

    floorplan: 36 DP16KD of 12 lanes at X24 to X105, Y 46
    floorplan: 60 MULT18X18D of 12 lanes at X31 to X97, Y 34/58
    place: 1722 of 4825 copied bits (329 of 691 hand-made) closer than 1 tiles, 3611 cells moved (mean 2.2, largest 13 tiles), 0 remain shared

| Seed | Floorplan | core120 | core120 failing (worst ns) | host125 | left_sclk | right_sclk | tx_sclk | vtx80 | Placed wirelength | Routed pips | Router (s) | Placement check | Crossing report |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 1 | no | 111.07 | 82 (-0.686) | 101.82 | 147.43 | 145.33 | 215.24 | 199.76 | 500,543 | 1,044,756 | 1,347 | PASS | PASS |
| 1 | yes | 75.42 | 882 (-4.942) | 93.62 | 151.70 | 144.82 | 225.43 | 163.08 | 493,076 | 1,052,319 | 4,070 | PASS | PASS |
| 2 | no | 110.18 | 78 (-0.759) | 105.16 | 139.18 | 147.58 | 150.01 | 208.46 | 490,112 | 1,042,730 | 983 | PASS | PASS |
| 2 | yes | 87.53 | 638 (-3.108) | 101.46 | 140.19 | 138.72 | 233.32 | 193.69 | 484,753 | 1,047,590 | 2,368 | PASS | PASS |
| 3 | no | 107.94 | 228 (-0.947) | 111.82 | 143.60 | 142.86 | 243.19 | 185.60 | 482,394 | 1,038,569 | 1,701 | PASS | PASS |
| 3 | yes | stopped in routing | | | | | | | 494,299 | | | | |

Clock figures are the routed Fmax in MHz against 120.24 (core120 and the edge-clock domains), 125.00 (host125)
and 80.16 (vtx80). The placed wirelength is nextpnr's half-perimeter measure after the separation pass, and the
routed pips are counted from the ROUTING attribute of every net in the routed netlist. Every finished run passed
scripts/tmr_placecheck.py with --netlist (382 registers, 4,825 bits, 691 of them hand-made, no shared tile) and
the crossing report (11,182 crossings in 51 rows). No run met core120 or host125.

The floorplan does what it is meant to do, and the left arm's logic moves from a median column of 51 to 18 on
seed 2, but core120 falls on seed 2 from 110.18 to 87.53 MHz and its failing endpoints rise from 78 to 638. The
worst groups of seed 2 with the floorplan (endpoint report):

| From | To | Worst slack (ns) |
|---|---|---|
| vertex status | crossing counter count state | -3.11 |
| crossing counter length register | crossing counter count state | -2.80 |
| event builder state | derandomizer odd bank | -1.95 |
| crossing counter count state | event builder state | -1.76 |
| event builder state | event counter copies | -1.57 |
| vertex status | vertex error counter | -1.54 |

Without the floorplan the worst core120 group of seed 2 is the crossing counter into the playback state (-0.76
ns), then the left arm's cand_early into the left calibration multipliers (-0.40 ns). The crossing counter and
the event builder are left free. With the lanes laid across the full width between rows 34 and 58, the counter
settles at X41/Y83, far from the vertex receiver at X86/Y12 whose status it reads, and the builder stretches
between the ring buffer and the output side. The router also needed 2,368 s on seed 2 against 983 s for the run
without the floorplan routed beside it.

make pnr now leaves the floorplan out (FLOORPLAN=constraints/floorplan.py adds it). A lighter variant that binds
only the arm, calibration and output blocks and leaves the lanes free was placed on seed 2 and stopped with
30,820 arcs left to route, so it gives no figure.

What failed or went unchecked:

- The first attempt of all four seeds stopped in the pass after 30 minutes of placement on a missing import, and
  the second attempt of seed 1 with the floorplan stopped in the pass when a divider monitor first stage found no
  tile beside its source (the separation record has the fix). Both were placed again on the same netlist.
- Seed 3 with the floorplan (16,968 arcs left after 3,035 s of routing) and the lighter variant on seed 2 were
  stopped before routing finished, so the floorplan has two routed seeds.
- Hold was not read per clock, and no run was made of make release.
- Only the two runs of seed 2 routed at the same time. The other router times come from different loads (the
  machine's load changed by a factor of five during the runs) and compare only roughly.

## Routes during the host clock split

These routes were made while the host side moved to host62, to see where core120 stood. None of them decided a
setting, and two were lost.

| Tree | Seed | core120 | host62 | host125 | Notes |
|---|---|---|---|---|---|
| host62 change alone (eb3521a without the readout settings copy) | 1 | 89.57 | 107.35 | 103.02 | hold met, crossing report fails only on the unwired readout settings |
| same | 2 | 82.74 | 99.37 | 111.99 | same |
| c81ee54 | 1 | stopped in the separation pass | | | a copy of the power-on register by PLL H found no site, though no tile was left shared |
| c81ee54 | 2 | stopped in the router by mistake | | | |
| c81ee54 with the arm block RAMs bound next to their multipliers | 2 | 74.06 | 117.72 | 117.36 | not kept |

The worst core120 groups of the host62 change (seed 2, endpoint report) were all around the crossing counter:
the vertex status into its count state (-3.77 ns), its own count into its state (-2.68 ns), and its state into
the playback unit (-2.00 and -1.70 ns), the arms and the event builder, with the lanes into the sorter (-1.44
ns) and the left arm's block RAM output into cand_early (-1.69 ns) next. The counter feeds units in every part
of the device, so the placer puts it between them and every route to it is long. Two RTL changes followed: the
far units take their own triplicated copy of the crossing number (runs/crossing-copies.md), and each pair
record crosses from its lane into a register beside the sorter (runs/ooc-units.md). The pass after placement
now stops only on copies that still share a tile (a124290).

Binding the arm block RAMs next to the calibration multipliers raised the arm front end out of context from
142-145 to 169-172 MHz, but in the full image on seed 2 the crossing counter stayed the limit (length register
into count state -5.19 ns, the shadow into the event builder -4.68 ns), the left arm's deskew groups still
failed by up to 1.13 ns, and seed 1 sat in the final legalisation for over 23 minutes. The binding was not kept.

## Routes of 41cd94d

`make synth`, then `make pnr SEED=1` to `SEED=4` side by side on one netlist of 41cd94d, the first route of the
whole host clock split (host62, the readout settings copy, per-copy clears, the scrubber fix, the crossing number
copies and the lane records registered by the sorter). The machine also ran a clean-clone CI and the injection
set (load 15 to 25). Synthesis: 49,290 LUT4, 5,147 CCU2C, 46,590 TRELLIS_FF, 100 DP16KD, 78 MULT18X18D. The
crossing report used the list of 476c960, which names the readout settings instance and the commit number row.

| Seed | core120 | host62 | host125 | left_sclk | right_sclk | tx_sclk | vtx80 | Hold | Placement check | Crossing report |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 87.06 | 100.70 | 129.25 | 129.45 | 153.00 | 242.25 | 220.12 | met | PASS | PASS, 12,527 in 66 rows |
| 2 | 91.90 | 103.25 | 120.08 | 138.16 | 150.78 | 187.27 | 221.04 | met | PASS | PASS |
| 3 | 91.87 | 104.70 | 133.16 | 134.61 | 149.14 | 137.02 | 215.61 | met | PASS | PASS |
| 4 | 56.15 | 102.95 | 144.82 | 132.47 | 153.70 | 221.53 | 218.39 | met | PASS | PASS |

Targets: 120.24 MHz for core120 and the arm and transmit clocks, 62.5 for host62, 125 for host125, 80.16 for vtx80;
the edge clocks pass on every seed. The placement check found 410 registers and 5,350 bits (708 hand-made) with no
tile holding two copies on any seed. host62 passes with 38 ns to spare, host125 passes on seeds 1, 3 and 4, and
the crossing report passes on every seed.

    seed 2  core120  55282 endpoints,  13 failing, worst slack -2.564 ns
     -2.564   2  core.shadow.state_reg.copy_c -> core.builder.write_code
     -0.504   1  clocks.core_reset_copies.stage.reset -> core.manager.error_register.copy_b
    seed 4  core120  55228 endpoints, 378 failing, worst slack -9.493 ns
     -9.493   2  core.shadow.state_reg.copy_c -> core.builder.write_code
     -3.517  19  core.lanes.scorer.rap_score_14 -> core.lanes.scorer.rap_weighted_15

The worst core120 path of every seed (-3.17, -2.56, -2.57 and -9.49 ns) is the commit number from the shadow
state through the event builder's SECDED encoder into its write register. The number changes at the edge that
reports the commit crossing, so it was read straight from the state register, far from the builder. The crossing
counter's length register into its count state follows on seeds 1 and 3 (-2.34 and -1.04 ns), then single lane
paths (table reads, the weighting multipliers of seed 4). Without the commit number path seed 2 has 12 failing
endpoints, the worst -0.50 ns, which is about 113 MHz.

The fix (822a12e) gives the builder its own triplicated copy of the number, loaded from the state's next value
under the same reset, so it equals the state in every cycle and can sit by the builder. It has not been routed.

A route of 0c153eb, which holds that fix, was made on seed 1 alone (`make synth`, `make pnr SEED=1`, at the
start of the repairs, load up to 20): core120 85.93 MHz, host125 111.76 MHz, host62 102.41 MHz, hold met. The
builder's copy of the number did not remove the path. It now starts at the copy and still fails by 3.32 ns
into write_code, and the crossing counter's length register into its count state (-1.42 ns) follows. The placer
puts the copy beside the state register that loads it, not by the builder: on seed 1 of f6fddc5 (below) the
median tile of the copy is (61, 36), of the state register (58, 30) and of write_code (109, 66).

## Release run of f6fddc5

`make release` in a clean clone of f6fddc5 with an empty build folder, `env -i` with an empty HOME, which holds
the repairs of the cut VME cycles, the commit crossing register and the arm frames around a renumbering jump
(runs/repairs.md). Synthesis: 49,511 LUT4, 5,144 CCU2C, 46,677 TRELLIS_FF, 100 DP16KD, 78 MULT18X18D. The four
seeds ran side by side with readout-rate, coverage, netlist-smoke and inject, from 05:48 to 06:52.

| Seed | core120 | host62 | host125 | left_sclk | right_sclk | tx_sclk | vtx80 | Hold | Placement check | Crossing report |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 102.25 | 108.00 | 121.52 | 132.26 | 149.79 | 171.26 | 231.54 | met | PASS | PASS, 12,563 in 74 rows |
| 2 | 90.00 | 103.51 | 110.08 | 134.01 | 143.82 | 167.39 | 179.73 | met | PASS | PASS, 12,563 in 74 rows |
| 3 | 69.51 | 107.37 | 121.45 | 124.16 | 133.80 | 148.63 | 225.17 | met | PASS | PASS, 12,563 in 74 rows |
| 4 | 99.06 | 105.66 | 122.87 | 132.36 | 136.59 | 161.39 | 222.57 | met | PASS | PASS, 12,563 in 74 rows |

core120 (target 120.24 MHz) and host125 (125 MHz) miss on every seed. The edge clocks pass, and no hold
violation is reported. The placement check finds 412 registers and 5,379 bits (708 hand-made) with no tile
holding two copies on any seed. The release ran the crossing report of f6fddc5 (67 rows, PASS on every seed).
The report of dc83620, which requires the second stage of every synchronizer and bounds the deskew fresh flags
on their own rows, was then run on the same routed seeds, since dc83620 changes no input of synthesis or place
and route: PASS on all four, 12,563 crossings in 74 rows, the fresh flags at 3.40 and 3.66 ns latest and 0.38
and 0.55 ns earliest against one core period (seed 1).

    seed 1  core120  55190 endpoints,  67 failing, worst slack -1.463 ns
     -1.463   2  core.shadow.number_copy.copy_a -> core.builder.write_code
     -0.611  26  core.lanes.scorer.time_score_14 -> core.lanes.scorer.time_weighted_15
     -0.525   3  core.crossing_counter.length_hold.copy_c -> core.crossing_counter.count_state.copy_b
            host125   3883 endpoints,   8 failing, worst slack -0.229 ns
     -0.229   3  core.host.power_on_stage_b.state -> core.settings.active_reg.copy_b
    seed 3  core120  55214 endpoints, 197 failing, worst slack -6.069 ns
     -6.069   3  core.shadow.number_copy.copy_a -> core.builder.write_code
     -3.963  13  core.lanes.scorer.mass_table -> core.lanes.scorer.mass_table

The commit number into the builder's SECDED encoder is again the worst core120 path on every seed (-1.46, -2.79,
-6.07 and -1.78 ns), then single lane table reads, the crossing counter's length register and, on host125, the
MAC state into its header flags (seeds 2 and 4) or the power-on stage into the readout settings (seeds 1 and 3).
No timing work was part of these repairs, so these paths are unchanged in kind.

The other long runs of the release: coverage 94.9% of 2,091 RTL lines in 28 runs (PASS), the netlist smoke,
playback and spy cases on the synthesized netlist (PASS), inject 462 of 465 (runs/injection.md) and readout-rate
(runs/readout-rate.md). The committed seed packed.

## Release run of 73c9bfe

`make release` in a clean clone of 73c9bfe with an empty build folder and an empty HOME, which holds the host125
mend of 7ee30ec (runs/host125.md). Synthesis: 49,494 LUT4, 5,157 CCU2C, 46,683 TRELLIS_FF, 100 DP16KD, 78
MULT18X18D. The figures of every seed equal those of the route of 7ee30ec, whose netlist is the same.

| Seed | core120 | host62 | host125 | left_sclk | right_sclk | tx_sclk | vtx80 | Hold | Placement check | Crossing report |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 96.13 | 100.78 | 139.49 | 123.26 | 145.37 | 150.40 | 200.84 | met | PASS | PASS, 12,563 in 74 rows |
| 2 | 77.55 | 103.06 | 137.36 | 130.41 | 140.49 | 157.75 | 238.44 | met | PASS | PASS, 12,563 in 74 rows |
| 3 | 103.49 | 108.50 | 120.90 | 124.64 | 140.67 | 230.63 | 224.77 | met | PASS | PASS, 12,563 in 74 rows |
| 4 | 99.30 | 105.94 | 125.60 | 127.23 | 141.42 | 231.86 | 192.64 | met | PASS | PASS, 12,563 in 74 rows |

host125 (125 MHz) is met on seeds 1, 2 and 4, the committed seed among them, and misses on seed 3 by 0.27 ns in
a header flag pair into its slice. core120 (120.24 MHz) misses on every seed, limited on every seed by the
commit number copy into the event builder's SECDED encoder. The placement check finds 412 registers and 5,381
bits (708 hand-made) with no shared tile on any seed.
