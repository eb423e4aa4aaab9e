# Out-of-context timing of the units

Each unit was synthesized alone with synth_ecp5 and placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context`, seeds side by side. The aim is a third
above the unit's clock: 160 MHz for core120 and the arm clocks, 166.7 MHz for host125. The figures come from
the scripts named below, run on the unit sources of the commit given. They were not rerun after later commits.

| Unit | Script | Commit | Clock | Fmax by seed (MHz) | Aim |
|---|---|---|---|---|---|
| pair_lane (-nowidelut) | scripts/ooc_lane.sh | d8fc25f | core120 | 174.3, 184.3, 182.5 | met |
| table_ram, 3-cycle read, with SECDED and a TMR counter | tb/unit/run_lib_tests.sh --timing | b6073e8 | core120 | 170.8 to 173.5 | met |
| table_manager with 44 tables | tb/unit/run_lib_tests.sh --timing | b6073e8 | core120 | 120.2, 143.3 (range of seeds 1 to 4) | missed |
| calibration | scripts/ooc_front.sh | 591105e | core120 | 159.1 to 171.8 (seeds 1 to 4) | missed on seed 3 |
| arm_rx core side | scripts/ooc_front.sh | e27d19c | core120 | 162.8, 161.8, 166.9, 166.6 | met |
| arm_rx arm side | scripts/ooc_front.sh | e27d19c | left_sclk | 161.2, 163.2, 168.5, 162.4 | met |
| vertex_rx | scripts/ooc_front.sh | 591105e | core120, vtx80 | 176 to 180, 255 to 290 | met |
| best_sorter, NSURV 4 | scripts/ooc_back.sh | 9c0d1b1 | core120 | 160.6, 160.7, 161.4 | met, no margin |
| best_sorter, NSURV 5 | scripts/ooc_back.sh | 9c0d1b1 | core120 | 142.8, 142.3, 143.8 | missed |
| output_stage | scripts/ooc_back.sh | 9c0d1b1 | core120 | 175.0, 178.1, 174.2 | met |
| host_if | scripts/ooc_host.sh | 77ac4a5 | host125 | 118.6, 138.1, 127.8, 134.4 | missed |
| host_if | scripts/ooc_host.sh | 77ac4a5 | core120 | 150.9, 141.6, 145.4, 141.2 | missed |
| config_shadow | scripts/ooc_host.sh | 77ac4a5 | core120 | 219.1, 225.9, 216.1, 210.7 | met |
| ring_buffer | scripts/ooc_readout.sh | accb1bd | core120 | 178.1, 174.5, 170.7 | met |
| event_builder | scripts/ooc_readout.sh | accb1bd | core120, host125 | 168.9, 169.1, 167.1 and 181.9, 182.4, 180.1 | met |
| udp_tx | scripts/ooc_readout.sh | accb1bd | host125 | 197.0, 195.9, 194.9 | met |

## What limits the misses

- The table read first missed 120.24 MHz itself (108.7 to 113.2 MHz) with a 2-cycle read, because the block RAM
  has no output register in this flow (4.26 ns clock to output) and the SECDED decode followed in the same
  cycle. Reading in three cycles (A_LATENCY 3) gave 170 MHz, and every unit now budgets three cycles.
- The table manager's port B address, codeword and write enables fan out to 44 block RAMs across the device, and
  5.2 to 6.7 ns of each failing path is routing. Registering port B inside each table (B_REGISTERED) gave 126 to
  137 MHz for 1.7k LUTs more and is not used. Group-local registered copies of the port B bus are the next step.
- host_if misses inside the dual-clock FIFO: the request and echo voters feed the ready and valid logic and
  then the pointer update, about 80% routing. Before that FIFO went in, host_if reached 168 to 173 MHz.
- The five-survivor sorter's stage-3 address path (registered selects, a 12:1 multiplexer and the fifth slot's
  extra LUT level) limits NSURV 5, which the later output change needs.
- The arm receiver's arm side first reached 138 to 151 MHz through the next-state logic of the frame tag. The
  deskew slot rework of e27d19c removed the orbit-end boundary logic and brought it to 161 to 168 MHz.

## Host interface and table manager after the staging RAM

The host interface was placed again with scripts/ooc_host.sh (`UNITS=host_if SEEDS="1 2 3 4" JOBS=2`) and the
table manager harness with six group buses (`chparam -set B_GROUPS 6 table_manager_timing_top`, then
`nextpnr-ecp5 ... --out-of-context --freq 160`), on worktrees based on commit 460c6c4. The aims are unchanged:
166.7 MHz for host125, 160 MHz for core120.

| Unit | Tree | Clock | Fmax by seed (MHz) | Aim |
|---|---|---|---|---|
| host_if | staging RAM | host125 | 121.4, 110.4, 117.9, 111.2 | missed |
| host_if | staging RAM | core120 | 134.4, 122.7, 138.2, 127.7 | missed |
| host_if | and the request decode stage, the status clear and scrub counts registered | host125 | 117.5, 117.8, 117.2, 123.2 | missed |
| host_if | same | core120 | 141.4, 156.7, 156.9, 147.0 | missed |
| host_if | and the power-on flag and the scrubber's step registered | host125 | 114.2, 122.5, 127.3, 124.1 | missed |
| host_if | same | core120 | 140.7, 157.1, 153.1, 153.9 | missed |
| table_manager with 44 tables | six registered group buses | core120 | 131.3, 125.1 (seeds 1 and 2) | missed |

The clock-loss flag is now taken through a register in each copy, which removes the 9.1 ns host125 path of
the routed image (clock monitor voter to the register read multiplexer). The clock monitor sits outside host_if,
so these runs cannot show that path, and the image has not been routed with the change.

What limits them now:

- host125, last tree: inside the reply FIFO on seed 1 (read request voter, running flag, Gray pointer seen,
  read pointer and the distributed RAM read into the output word, 8.8 ns), the 31-bit decode of the reply word
  into the triplicated reply stage on seed 2 (8.2 ns), and the staging RAM decode into the scrubber's next
  state on seeds 3 and 4 (7.9 and 8.1 ns). The FIFO is a library block and was not changed. A decode stage in
  each copy before the reply stage and before the scrubber decision is the next step.
- core120, last tree: the 41-bit SECDED decode of the request word into the per-copy stage, eight LUT levels
  and 6.4 to 7.1 ns on every seed.
- Table manager: with the group buses the worst paths are the table's bypass compare of the port B address
  against the lane address into the triplicated bypass flag (seed 1, 7.6 ns), and the manager's own request
  decode into the mask and state registers (seed 2, 8.0 ns). The fan-out of the bus is no longer the limit.
  ppt_core still drives one port B bus to every table, so the image does not use the group buses yet. The
  group buses add one core cycle to every table request (the manager's WAIT0 and WHOLD phases), which the
  interface document's outcomes allow, and tb_table_manager passes with them.

## Reruns during closure of the complete image

These runs used the worktree based on commit 460c6c4 with the changes named in each row. ooc_back.sh and
ooc_readout.sh now run at most three place-and-route jobs at a time (OOC_BACK_JOBS, OOC_READOUT_JOBS), so that
they fit beside full routes on a shared machine. ooc_readout.sh run that way on 460c6c4 gives the readout figures of
the table above unchanged.

| Unit | Source | Clock | Fmax by seed (MHz) | Aim |
|---|---|---|---|---|
| pair_lane (-nowidelut) | 460c6c4, as ooc_lane.sh | core120 | 175.7, 173.9, 168.0 | met |
| best_sorter, NSURV 5 | 460c6c4, as ooc_back.sh | core120 | 142.8, 142.3, 143.8 | missed |
| best_sorter, NSURV 4, addresses selected in stage 2 | trial, not kept | core120 | 163.7, 158.5, 158.4 | missed on two seeds |
| best_sorter, NSURV 5, addresses selected in stage 2 | trial, not kept | core120 | 137.0, 140.7, 139.0 | missed |
| output_stage | 460c6c4, ooc_back.sh | core120 | 175.0, 178.1, 174.2 | met |
| calibration | 460c6c4, as ooc_front.sh, seed 3 | core120 | 159.1 | missed |
| calibration, table_ram bypass compared from registers | trial in a copy of the tree | core120 | 163.1, 158.4, 163.4, 162.1 | missed on seed 2 |

The sorter with NSURV 5 is limited in stage 3 by the address path: the registered selects (pick_2) drive the
12:1 AND-OR of the group addresses, which then passes the fifth slot's multiplexer into the running list
(7.03 ns, 5.4 ns of it routing). Selecting the addresses in stage 2 removes that path, but stage 2 then limits:
the select chain, a 1.6 to 2.4 ns route of each select to its 19 AND terms and two OR levels into group_2 and
both key copies (7.06 to 7.19 ns). The routed delays of the trial's seed 2, taken against 160 MHz, give these
worst slacks per stage:

| Stage | Worst slack at 160 MHz (ns) |
|---|---|
| 1, compares and half counts | +0.45 |
| 2, selects and upper bits | -0.81 |
| 3, merge compares into the running list | -0.48 |

No stage has the time that another lacks, and the trial also cost NSURV 4 its margin, so it was not kept. The
fifth survivor at 160 MHz needs a merge with fewer logic levels or a sixth sorter cycle, and the latency
budget gives the sorter five.

The calibration path runs from the gain product through the rounding and the first-read address select into
the table's write-bypass compare (port_addr == a_addr) and its register. Comparing registered copies of both
addresses one edge later, with the same cycle behaviour, moved seed 3 from 159.1 to 163.4 MHz. Seed 2 is then
limited by the first read itself: the rounded xi goes straight to the block RAM address (1.46 ns of route,
6.32 ns). The change adds 21 flip-flops to every table. It is in rtl/lib/table_ram.v and is not part of this
tree.

## STOP of the output edge clock gate, placed in a wrapper

Every routed seed of 5b57676 missed the STOP bound of 2.079 ns (2.39 to 2.91 ns), because a falling-edge
core120 flop, a voter and two routes had to reach the gate within half an edge period, with 0.5 ns of assumed
global insertion on top. STOP now passes a core120 stage (tx_stop_launch) and a stage on the falling edge of
CLKOP itself, brought onto a primary clock by a DCCA (tx_stop_stage). Each copy hop is flop to flop in
2.079 ns, and voter A has a whole edge period (4.158 ns) to the gate. The tx_sclk phase is unchanged, and
the release comes one core period later.

The run placed rtl/clocking.v with crossing_sync and output_tx in a small wrapper on the full device with the
image's pins, because the clock primitives need their real sites (worktree based on 51db24d):

    yosys: read_verilog -defer rtl/lib/*.v rtl/clocking.v rtl/crossing_sync.v rtl/output_tx.v wrap.v;
        synth_ecp5 -top clock_wrap
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf wrap.lpf --placer static --seed S --threads 1
        --pre-route constraints/place.py --sdf --write --report --detailed-timing-report
    scripts/crossing_report.py with constraints/crossings.txt

| Seed | core120 to tx_edge_fabric:fall, latest / earliest (ns) | tx_edge_fabric:fall to STOP, latest / earliest (ns) |
|---|---|---|
| bound | 2.079 / -2.079 | 4.158 / 0 |
| 1 | 1.353 / -0.044 | 2.695 / 1.380 |
| 2 | 1.353 / -0.044 | 2.540 / 1.376 |

    latest   clocks.tx_stop_stage.copy_a ... -> clocks.tx_sync.STOP: data 1.758..2.195,
             source clock 0.150..0.650, destination clock 0.150..0.150

nextpnr derived 240.5 MHz for clocks.tx_edge_fabric, gave it global 5 and routed the ECLKSYNC input on its
dedicated edge route. The report script before this change put these flops in the tx_edge domain and saw no
STOP crossing at all. Seed 2 missed core120 in the wrapper (119.88 MHz), on the crossing counter of
crossing_sync, a path that is not near the STOP cells. The whole image was not routed with this change, so
the figures of a full seed are still open.

## Sorter merge with carry-chain selects

The sorter was placed again with `OOC_BACK_JOBS=2 bash scripts/ooc_back.sh` (seeds 1 to 3) on a worktree
based on commit 51db24d. Three changes remove logic levels and routes from stages 2 and 3, with the same
cycles and the same five-cycle budget:

- Stage 1 registers each half count as a 3-bit code (7 for NSURV or more), so every stage 2 select, the fifth
  slot's too, is one LUT6 of six register bits.
- A slot bit is the OR of six two-record terms. The terms and the OR now sit in one carry chain (four CCU2C),
  which replaces the term LUTs and two OR levels. The stage 3 address selects use the same chain on the
  registered selects.
- In each merge slot the compare bit steers a LUT that picks the running or the group bit, and the previous
  bits steer the PFUMX and L6MUX21 tree. The fifth slot then fits one PFU, without the extra LUT level.

| Unit | Tree | Fmax by seed (MHz) | Aim 160 MHz |
|---|---|---|---|
| best_sorter, NSURV 4 | 9c0d1b1 (earlier record) | 160.6, 160.7, 161.4 | met, no margin |
| best_sorter, NSURV 4 | carry-chain selects | 163.5, 167.0, 168.0 | met |
| best_sorter, NSURV 5 | 9c0d1b1 (earlier record) | 142.8, 142.3, 143.8 | missed |
| best_sorter, NSURV 5 | carry-chain selects | 160.5, 161.5, 153.8 | missed on seed 3 |
| output_stage | unchanged source | 164.6, 167.3, 173.5 | met |

In the harness, the NSURV 4 sorter uses 4620 LUT sites (a CCU2C counts two) and 2026 flip-flops, against
4453 and 1978 before. NSURV 5 uses 5750 and 2207, against 5812 and 2183. The new flip-flops are a second copy
of the half counts for the address selects.

NSURV 4 is now limited in stage 2 by the route of a select to its 19 carry chains (2.0 to 2.5 ns of 6.0 to
6.1 ns). NSURV 5 is limited in stage 3 on every seed by the address compare: the group key copy, 1.8 to 2.0 ns
of route, the 18-bit compare chain, 1.6 to 2.1 ns of route to the fifth slot's tree and the survivor
register. Seed 3:

```
routing 1.80 2.20 Net unit.group_key_address[57] (8,4) -> (26,13)
logic   0.33 3.27 Source unit.address_order.group_first_CCU2C_S0_7$CCU2_COMB0.F
routing 2.09 5.36 Net unit.first_address[8] (28,13) -> (60,8)
logic   0.18 6.03 Source unit.merge_slot[4].entry_bit[18].choose.pair[2].better.OFX
routing 0.47 6.50 Net unit.merged[174] (60,8) -> (59,8)
```

An earlier form of the change kept the term LUTs and steered a PFU multiplexer tree with ORs of the selects.
It gave 162.7, 160.8, 152.6 MHz (NSURV 4) and 155.4, 157.6, 154.5 MHz (NSURV 5), limited by the route from
each select to its OR and on to the trees, which the carry chain removes. A trial that split the address
compares into a mass_addr and a rap_addr copy, each with its own key copies,
spread the unit further and gave 146.8 and 152.9 MHz on seeds 1 and 2 (upper compare into the fifth slot), so
it was not kept. The netlists after synth_ecp5 were simulated with the unit testbench against about 460
crossings of the model's vectors for each of NSURV 4 and 5 and matched, and a single carry-chain LUT changed in
the NSURV 5 netlist was caught at crossing 12. The image has not been synthesized or routed with the change.

## Arm link, arm core side and vertex receiver at 160 MHz

These runs use a worktree based on commit 51db24d with the arm link and vertex receiver changes below, and
`OOC_FRONT_UNITS="arm_rx_link vertex_rx" OOC_FRONT_JOBS=2 bash scripts/ooc_front.sh` (now placed at
`--freq 160`, two jobs at a time, and every seed judged against 160 MHz). arm_rx_core is unchanged by the
tree and was run the same way with `OOC_FRONT_UNITS="arm_rx_core vertex_rx"`.

The routed image of 5b57676 was limited in both arm clocks by the voted alignment passing the SECDED encoder
into the deskew block RAM. Out of context that path was never timed, because the encoder output was a port of
arm_rx_link. Now the check bits are encoded one edge ahead from the unregistered aligned word, with the tag
field encoded apart and XORed after the registers, so the block RAM data comes from registers. The write
cycles and the deskew slots are unchanged. With the encoder timed, the link state then limited through the
numbering of the frame (the lock and BC0 outcome of the event applied in the word-0 cycle). The terms of that
outcome that depend on the link state alone are now formed with the check one edge earlier, the ageing compare
is decoded without an adder, the last CRC part and the crossing-counter wrap compare are registered a cycle
ahead, and the slots of the crossing numbers are formed ahead of the step select.

| Unit | Clock | Tree | Fmax by seed 1 to 4 (MHz) | Aim |
|---|---|---|---|---|
| arm_rx_link | left_sclk | 51db24d, --freq 160, seeds 1 and 2 only | 152.2, 150.4 | missed |
| arm_rx_link | left_sclk | changed | 151.3, 155.7, 147.8, 152.3 | missed |
| arm_rx_core | core120 | 51db24d (unchanged) | 164.9, 164.1, 165.3, 167.5 | met |
| vertex_rx | core120 | 51db24d | 156.3, 175.8, 167.8, 153.0 | missed on seeds 1 and 4 |
| vertex_rx | core120 | changed | 174.0, 174.7, 169.6, 177.5 | met |
| vertex_rx | vtx80 | changed | 255.4, 245.0, 235.6, 265.4 | met |

The vertex receiver missed on the half-period path from the voted crossing phase into the falling-edge frame B
check. The phase 0 flag is now a triplicated register loaded a cycle ahead, and each check copy takes its own
flag copy straight from the flop.

What limits the arm link now, all inside the triplicated link state:

     seeds 1, 3, 4  6.6 to 6.8 ns  state_reg (hunt count) -> voter -> step-ahead offset select -> target
                                   offset -> extract_shift and extract_reg (two routes of 1.3 to 1.5 ns)
     seed 2         6.4 ns         check_reg (event flag) -> voter -> frame numbering -> slot start ->
                                   fresh flags -> frame_reg

The extraction target reads the state in the cycle right after the event is applied, so it cannot take the
terms a cycle early as the numbering does. The write address of word 0 still leaves the numbering through the
slot select into the block RAM address and is not timed out of context. The image has not been routed with
these changes.

## Host interface with per-copy decode stages

The host interface was placed with the commands of scripts/ooc_host.sh (synth_ecp5 of vme_slave and host_if,
then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed S`, default placer), on a
worktree based on commit 51db24d. The base row is that commit unchanged. The changed tree has these steps:

- the BC0 and divider status events come from the host copy of the counter snapshot, decoded into two stages
  of each copy, instead of from the core120 snapshot register,
- the reply word is registered in each copy every cycle, without the triplicated hold and its voter,
- the scrubber takes the decoded staging word from a stage of each copy and waits one more cycle for it,
- the request word is decoded over two core120 cycles, the syndrome in a stage of each copy,
- both FIFOs read the word at the pointer and the one after it from two copies of the storage, and the take
  only selects between them.

| Tree | Clock | Seed 1 | Seed 2 | Aim |
|---|---|---|---|---|
| 51db24d | host125 | 124.39 | 123.02 | 166.7 |
| 51db24d | core120 | 157.31 | 156.57 | 160 |
| changed | host125 | 124.44 | 133.17 | 166.7 |
| changed | core120 | 163.99 | 171.06 | 160 |

Synthesis of the changed tree: 10,384 LUT4, 6,133 TRELLIS_FF, 44 TRELLIS_DPR16X4 (10,893, 5,758 and 22 before).
Seeds 3 and 4 were not run.

On the base tree both seeds were limited by the status event, from the snapshot register through two decoders
and a 16-bit compare into the access register (8.04 and 8.13 ns). With the changes host125 is limited by:

    seed 1  keep_reg copy C -> vote -> commit index compare -> fault -> step -> A_COMMIT done -> access_reg (8.04 ns)
    seed 2  port_code -> SECDED decode -> encode -> corrected_q (7.51 ns)

The commit completion can read the registered step and fault at the cost of one host125 cycle on the run
command, and the write-back codeword can be corrected from a registered syndrome. Neither was tried. An earlier
netlist with the same core120 logic (the status events still decoded in one stage) reached 154.7 MHz in core120
on seed 1, limited by the request FIFO's read hold (echo voter, hold, rd_valid, take, read pointer, 6.46 ns),
so the core120 margin depends on placement.

The MAC (udp_tx) with its byte position compares registered a cycle ahead, six copies of the header load and
shift flags and a registered derandomizer address was synthesized alone (synth_ecp5, 918 LUT4, 769
TRELLIS_FF) and placed on seed 1 with `--freq 166.67`: 201.53 MHz, against 194.9 to 197.0 MHz for accb1bd.
Its limit in the routed image was routing, which an out-of-context run does not show, so the gain there is
not known until the image is routed again.

## Scorer lane with a register on each side of every multiplier

In the routed image every lane multiplier fails on the same pattern: the table output register (or the parameter
copy) is placed near its block RAM or its shadow, the MULT18X18D sits in its fixed row, and 2 to 3 ns of routing
is added to the 3.07 ns of the multiply. Every multiplier of the lane now takes its operands from registers that
feed nothing else, so that the long route gets a cycle of its own. Synthesis (synth_ecp5 of the installed
Yosys) puts no register into a MULT18X18D, so these are fabric registers. The lane keeps its 18 cycles and the
table read cycles. The extra stages are paid for as follows:

- The mass product and the rapidity window move one stage later, which the mass path can afford.
- The time operands (dt and a copy of TIME_SCALE) get stage 3, paid by the nearest vertex minimum, which now
  takes two stages (pairs, then one three-way compare) instead of three.
- The three table scores and a copy of each weight get stage 14, paid by the score saturation, which is now one
  LUT in front of the record register.
- The vertex hold's late copy loads in phase 2, because the distances are taken one cycle later (cycles 21 to 23).

Runs use the worktree based on commit 51db24d with rtl/pair_lane.v changed, `OOC_LANE_JOBS=2 bash
scripts/ooc_lane.sh` (seed 4 by the same nextpnr command), and `--placer static` for a group of four lanes
wired as in ppt_core.

| Lane | Fmax by seed 1, 2, 3, 4 (MHz) | Four-lane group, static, seed 1 (MHz) |
|---|---|---|
| 51db24d | 166.9, 166.3, 165.4, 166.2 | 154.3 |
| registered multipliers | 161.2, 160.0, 157.6, 160.3 | 162.5 |
| registered multipliers, trial table_ram decode first | 179.3, 173.9, 175.4, 180.8 | 182.5 |

The lane misses 160 MHz on seed 3. Before and after the change, every lane run and group run is limited by the
same path inside table_ram, from the voted delayed-bypass flag through the select of the decoded word and the
SECDED decode into data_out (eight LUT levels, 1.65 ns logic and 4.3 to 4.8 ns routing). This is the path that
fails as rapidity_table to rapidity_table in the image. The trial decodes the written word one cycle early and
selects after the decode, as the two-cycle read already does. It passes the table_ram, calibration,
output_stage and pair_lane testbenches, and is not part of this tree. With it, the group is limited by a
multiplier:

    clk-to-q  0.40  0.40 Source lanes[1].scorer.mass_score_14_TRELLIS_FF_Q_4.Q
     routing  1.02  1.42 Net lanes[1].scorer.mass_score_14[4] (54,36) -> (54,34)
       logic  3.07  4.49 Source lanes[1].scorer.w_mass_14_MULT18X18D_B7.P18
     routing  0.99  5.48 Net lanes[1].scorer.w_mass_14_MULT18X18D_B7_P9[18] (54,34) -> (55,33)

In the group with the tree's table_ram, the routed input and output arcs of all twenty multipliers stay within
1.12 ns each, so no multiplier path exceeds 5.58 ns (3.47 ns cell, 2.11 ns route). On 51db24d the group's worst
is 5.87 ns with a 1.54 ns input arc. A group of four lanes is packed far more tightly than the image, so it shows
the structure rather than the image's routes. The lane costs 6 CCU2C, 5 LUT4 and 57
flip-flops more (190, 503, 1407), with the same 5 MULT18X18D and 3 DP16KD. The full image has not been routed
with the change.

## Table bypass from registers and one port B bus per unit

Worktree based on commit 51db24d. Each table with A_LATENCY 3 now keeps its port B address and write enable
in a triplicated register and the port A address in a plain one, and compares them one edge after the block
RAM sampled both. The manager drives each lane, each calibration and the output stage from a bus register of
its own (B_UNIT_BUSES, 15 buses), as ppt_core now wires it. Commands: the synthesis of
tb/unit/run_lib_tests.sh --timing (`chparam -set B_UNIT_BUSES 1`), the calibration synthesis of
scripts/ooc_front.sh, then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 160
--seed S` one seed at a time.

| Unit | Tree | Fmax by seed 1 to 4 (MHz) | Aim 160 |
|---|---|---|---|
| table_manager with 44 tables | compare from registers, delayed flag ahead of the decoder | 119.6, 123.5, 115.1, 118.7 | missed |
| table_manager with 44 tables | and the written word decoded while the compare runs | 132.9, 132.8, 135.4, 126.2 | missed |
| calibration | compare from registers, delayed flag ahead of the decoder | 160.2, 171.9, 165.7, 165.6 | met |
| calibration | and the written word decoded while the compare runs | 173.9, 172.2, 169.6, 169.8 | met |

With the flag ahead of the decoder, every seed of the manager harness was limited inside a table: a copy of
the delayed flag, placed 2.0 to 3.0 ns of routing away from its voter, then the bypass select and seven LUT
levels of the SECDED decode into data_out (8.1 to 8.7 ns). The harness reads all 44 tables from one address
register, which probably pulls the compare registers away from their block RAMs. The written word is now
decoded a cycle early, as in the 2-cycle table, so the flag drives only the select ahead of data_out. The
harness then synthesizes to 8,921 LUT4 and 5,315 flip-flops, against 9,273 and 5,321 with the select ahead of
the decoder.

The manager's own next-state logic then limits. On seeds 1 and 4 the port handshake feeds the request decode
(7.52 and 7.93 ns, 5.86 and 6.26 ns of routing):

    clk-to-q  0.40  manager.control_register.copy_c -> vote_a -> req_ready -> transfer
    routing   1.06  manager.transfer -> mask_register.next (in_range compare)
    ...
    setup     7.52  manager.control_register.copy_a

Seeds 2 and 3 end in a carry-chain compare of the table range and in the scrub position increment into the
control register (7.53 and 7.39 ns, 5.70 and 5.28 ns of routing). Registering the request decode and the port
handshake ahead of the control register is the next step. Calibration is limited by the block RAM read into
the raw register on every seed (5.75 to 5.89 ns). The rounded xi into the first read address no longer limits.
The image has not been routed with these changes.

## Table manager request register

The table manager with its 44 tables (unit buses) reached 126 to 135 MHz, limited by its own next-state logic:
the voted state through req_ready and the request decode into the control register, and carry-chain compares
of the table range and the scrub position. We now register req_ready in the control state and decode every
taken request into a triplicated request register, which the control register loads one edge later. The write
range is an equality with the base of each table, and the scrub position, its group, the next injection copy
and its end test are formed a cycle ahead in the control state. The read-back ORs the tables of one unit bus
first. A table request takes one core cycle more, and a scrub step takes one cycle more (a full pass of 44
tables in 450598 cycles instead of 405543).

Runs use the worktree based on commit 0586a98 with the unit bus changes, synth_ecp5 of the harness with
B_UNIT_BUSES 1 and `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 160 --seed S`. The
second row also gives every unit of the harness its own port A address and result register, as in ppt_core.

| Table manager | Fmax by seed 1, 2, 3, 4 (MHz) |
|---|---|
| unit buses, before | 126 to 135 |
| request register, sums ahead | 148.5, 138.2, 146.8, 152.8 |
| and unit read-back, unit port A in the harness | 153.2, 152.4, 140.4, 149.8 |

The aim is not reached. Seed 3 is still limited by the control state, but by routing (4 LUT levels, 1.31 ns
logic, 5.82 ns routing) from the WRITTEN phase through the injection walk into ISSUE, because the mask logic
spreads the control cells over the device. The other seeds are limited outside the next-state logic: a block
RAM output into its read-back register across the device (4.10 ns clock-to-output, 2.46 ns route), the SECDED
decode with write bypass inside table_ram (8 LUT levels, 5.0 ns routing), and a saturating error counter.

    clk-to-q  4.10  4.10 Source tables[36].ram.memory.0.0.DOA10
     routing  2.46  6.56 Net b_rcode[658] (4,22) -> (37,11)

## Host interface with the commit end, scrub write-back and request word registered

The host interface was placed with scripts/ooc_host.sh (`UNITS=host_if SEEDS="1 2 3 4" JOBS=2`, default
placer) on a worktree based on commit 0586a98, whose host_if is the changed tree of the section above. The
changes, in the order they were placed:

- the run command ends from the registered step and fault, one host125 cycle after the copy sequence
  (135 host125 cycles in place of 134),
- the scrub write-back codeword is corrected from a registered codeword, syndrome and parity, and no longer
  decoded and encoded again in one cycle,
- the clock-loss flag passes a second register in each copy, so the register next to the logic is not pulled
  towards the clock monitor,
- then the readout address words are written a cycle after the decision through eight strobes of each copy,
  and each copy registers its request word, which is voted and encoded into the request FIFO.

| Tree | Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Aim |
|---|---|---|---|---|---|---|
| 0586a98 (section above) | host125 | 124.44 | 133.17 | not run | not run | 166.7 |
| 0586a98 (section above) | core120 | 163.99 | 171.06 | not run | not run | 160 |
| first three changes | host125 | 133.76 | 145.58 | not run | not run | 166.7 |
| first three changes | core120 | 146.22 | 161.86 | not run | not run | 160 |
| all changes | host125 | 144.45 | 148.72 | 143.02 | 145.62 | 166.7 |
| all changes | core120 | 149.45 | 183.45 | 156.54 | 165.13 | 160 |

Synthesis of the placed tree: 10,473 LUT4, 6,319 TRELLIS_FF, 44 TRELLIS_DPR16X4 (10,384, 6,133 and 44 before).
The core120 logic was not changed, so its spread is placement.

After the first three changes, seed 1 was limited by the readout address write (access state, voter and
control decode into the enables of all 128 address bits, 7.48 ns) and seed 2 by the request word built from
copy A's decode stage and encoded into request_code_q (6.87 ns). With all changes, host125 is limited inside
the library FIFO on seeds 1, 2 and 4, and by the staging write codeword on seed 3:

    seed 1  reply_fifo rd_echo_from_wr vote -> running -> wr_gray_seen -> rd_pointer (6.92 ns, 5.31 routing)
    seed 2  request_fifo rd_pointer_to_wr vote -> full -> wr_pointer (6.72 ns, 5.24 routing)
    seed 3  fields_stage copy B -> fields_voted -> write_encoder -> write_code_q (6.99 ns, 5.50 routing)
    seed 4  request_fifo wr_request vote -> wr_running -> wr_pointer (6.87 ns, 5.25 routing)

core120 on seeds 1 and 3 is limited by the request FIFO's read side (pointer or echo voter, rd_ready, read
pointer, 6.69 and 6.39 ns, 77 to 78% routing). Every remaining host125 limit is 7 LUT levels or fewer with 76 to
79% routing, so a further gain needs a shorter ready and pointer path in async_fifo, or a write codeword encoded
from a stage of each copy. The placed tree still held the request word's constant bit in each copy's stage.
That bit was taken out afterwards (synthesis 10,334 LUT4 and 6,315 TRELLIS_FF), and the tree was not placed
again. The image has not been routed with
these changes.

## Arm link, arm core side and calibration with the static placer

These runs use the worktree of commit 539a25e with the changes below and `OOC_FRONT_UNITS="arm_rx_link
arm_rx_core calibration front_end" OOC_FRONT_JOBS=4 bash scripts/ooc_front.sh`. The script now places with
`--placer static`, the placer of the image (OOC_FRONT_PLACER selects another), at `--freq 160`, and judges
every seed against 160 MHz. Its new unit front_end is arm_rx_core and calibration wired as in ppt_core, with the
six multipliers bound to the left arm's sites of constraints/dsp_sites.py, so that the paths between the two
units are timed. In the routed image of 9cb936a these were the worst arm paths of core120 (cand_early into the
left calibration multiplier, -0.58 ns, and the deskew read into the word registers, -0.51 ns).

On the unchanged tree the link missed on three seeds, through the step-ahead compare into the lane shifts
(seed 1) and through the numbering of the frame into the fresh flags (seeds 3 and 4). The front end missed on
every seed in the first logarithm read, because the static placer put the table block RAMs 35 to 58 columns
from the bound multipliers:

    seed 1  state_reg copy B -> vote -> step ahead -> target -> extract_shift (6.41 ns, 4.93 routing)
    seed 3  check_reg copy C -> vote -> numbered -> start slot -> fresh flags -> frame_reg
            (6.68 ns, 5.02 routing)
    front end, seed 1
      logic   0.33  2.17 Source left_calibration.xi_now[0]_..._CCU2C_S0$CCU2_COMB0.F
      routing 1.64  3.81 Net left_calibration.xi_now[0]_... (23,37) -> (46,38)
      routing 1.12  7.47 Net left_calibration.address0[3] (62,39) -> (62,46)

The changes keep every cycle of both units:

- The step-ahead flag of each link copy is a triplicated register, formed a cycle early from the event and the
  state that the copy loads. It is written out from registered compares of the extraction offset with the
  offset and the next offset, and a SAT proof shows it equal to the flag taken from the next-state function.
- The numbering terms for a pass, a failure and no event are formed with the check, from the BC0 bit of the
  aligned word ahead of its register, so the start slot needs one select after the voter.
- The CRC part of the last word, the check bits of the deskew word and its overall parity are each formed from
  two halves (lanes 0 to 6 and 7 to 12), registered and XORed after the registers, which the linear codes
  allow. Each tree behind the lane select is one LUT level shorter.
- The first XOR level of the deskew SECDED syndrome is registered from the block RAM output (raw_groups, 70
  flip-flops), so the decode of every deskew word is one LUT level shorter.
- cand_early is a register of its own that feeds only the calibration multipliers, while cand, checked_frame and
  stored_frame take cand_checked. It loads on the phase of voter B, which keeps synthesis from merging the two.
- The reset votes of arm_rx_core, calibration and output_tx are tmr_vote cells. The TMR netlist check now
  takes a group made only of voters, none named vote_a, vote_b or vote_c, as voters of lines from outside
  the unit, and still checks that each is a two-of-three vote.

| Unit | Tree | Fmax by seed 1, 2, 3, 4 (MHz) | Aim 160 |
|---|---|---|---|
| arm_rx_link | 539a25e, heap placer (the script's placer before) | 157.83, 155.50, 162.65, 159.80 | missed |
| arm_rx_link | 539a25e, static placer | 156.01, 161.84, 149.59, 151.75 | missed |
| arm_rx_link | changed, static placer | 173.40, 172.27, 178.99, 170.91 | met |
| arm_rx_link | changed, heap placer | 167.39, 167.03, 161.97, 165.62 | met |
| arm_rx_core | 539a25e, static placer | 171.09, 169.41, 162.95, 169.00 | met |
| arm_rx_core | changed, static placer | 161.26, 169.20, 168.72, 168.98 | met |
| calibration | 539a25e, static placer | 181.72, 183.89, 180.51, 182.78 | met |
| calibration | reset vote only, static placer | 184.16, 177.12, 184.37, 182.35 | met |
| front_end | 539a25e, heap placer | 163.75, 165.92, 154.56, 148.32 | missed |
| front_end | 539a25e, static placer | 130.82, 135.15, 138.60, 138.75 | missed |
| front_end | changed, static placer | 144.26, 143.80, 145.20, 142.21 | missed |
| front_end | changed, heap placer | 162.00, 162.87, 157.65, 171.23 | missed on seed 3 |
| front_end, block RAMs bound by the multipliers (trial) | 539a25e, static placer | 157.85, 150.67, 150.44, 155.76 | missed |
| front_end, block RAMs bound by the multipliers (trial) | changed, static placer | 168.83, 171.38, 171.64, 169.78 | met |

Synthesis of arm_rx_core goes from 1,179 LUT4, 271 PFUMX, 100 L6MUX21 and 793 TRELLIS_FF to 977, 141, 19 and
984, and arm_rx_link from 1,898 LUT4 and 323 TRELLIS_FF to 1,817 and 340. In the image cand_early keeps only
its 72 xi bits, so each arm gains about 140 flip-flops.

The link is now limited by the extraction, frame slot and link state registers at 5.59 to 5.85 ns. The core
side is limited by the block RAM into the registered groups on seeds 2 to 4 (5.91 to 5.93 ns, 4.26 ns of it
the read) and by the frame status into stored_frame on seed 1 (6.20 ns). With the static placer the front end
misses on every seed, now on the multiply. The placer puts cand_early at X41 to X55, 32 to 46 columns from the
bound multipliers, and the product register 1.15 to 1.49 ns of route from them:

    clk-to-q  0.40  0.40 Source left_arm.cand_early_TRELLIS_FF_Q_8.Q
     routing  2.28  2.67 Net cand_early[9] (44,36) -> (4,34)
       logic  3.07  5.74 Source left_calibration.product[0]_TRELLIS_FF_Q_DI_MULT18X18D_P9.P17
     routing  1.15  6.89 Net left_calibration.product[0]_TRELLIS_FF_Q_DI[17] (4,34) -> (4,38)

With the heap placer the front end misses only on seed 3, on the block RAM read into the registered groups
(4.26 ns read, 1.78 ns route, one LUT, 6.34 ns). That cycle has about 2 ns to spare at 120.24 MHz in the image.
The budget has no cycle for a second register on the multiplier route, and the multipliers take no input
register in this flow.

As a trial, the two deskew block RAMs and the two table block RAMs were also bound, by a pre-place script kept
out of the tree, to the free sites nearest the multipliers (X8 and X10 in rows 22 and 46). The unchanged tree is
then limited by the deskew decode into cand_early and the word registers (6.34 to 6.65 ns), the paths of the
routed image, and the changed tree by the block RAM read into the registered groups and by cand_early (5.83 to
5.92 ns). Binding the deskew buffer and the calibration tables next to the multipliers of their arm, as the
multipliers are bound, is therefore the next step for the image. The image has not been routed with these
changes.

Checks on the changed tree: the unit testbenches of arm_rx (11,896 crossing checks), calibration, vertex_rx and
output_tx pass, and so do the top-level smoke, reset_arm, reset_core, ties, edges, errors, relock, empty and
playback cases and the four-state smoke run, so the latency is unchanged. The flop check, the TMR netlist check
and the netlist check pass on a full synthesis (45,698 LUT4, 4,945 CCU2C, 45,210 TRELLIS_FF). A Yosys
equivalence proof shows calibration and output_tx unchanged by the voter cells. The arm_rx testbench failed on
a planted fault in each of the step flag, the early BC0 bit, the split CRC part, the split check bits and the
registered groups, but not on a step flag that ignores the link reset, which the SAT proof covers instead.

## Core units with the static placer

The core120 units were placed again with the placer of the image and the router aimed at the 160 MHz target
(`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 160 --seed S`), seeds
1 to 4. scripts/ooc_lane.sh and scripts/ooc_back.sh now use these options (`OOC_BACK_SEEDS="1 2 3 4"
OOC_BACK_JOBS=4 bash scripts/ooc_back.sh`, `OOC_LANE_JOBS=2 bash scripts/ooc_lane.sh`), ooc_back.sh takes
OOC_BACK_UNITS, and its harness registers the three resets, as the reset synchronizers do in the image. The
table manager harness was synthesized as in tb/unit/run_lib_tests.sh --timing (B_UNIT_BUSES 1) and placed
with the same nextpnr command. The before figures come from the sources of commit 539a25e with the same
scripts and commands, the after figures from the worktree of commit 539a25e with the changes below.

| Unit | Tree | Fmax by seed 1, 2, 3, 4 (MHz) | Aim 160 |
|---|---|---|---|
| table_manager with 44 tables | 539a25e | 154.23, 146.46, 147.95, 153.99 | missed |
| table_manager with 44 tables | changed | 165.32, 169.61, 169.46, 160.03 | met |
| best_sorter, NSURV 4 | 539a25e | 153.33, 170.07, 144.38, 153.35 | missed on three seeds |
| best_sorter, NSURV 4 | changed | 165.15, 173.85, 173.40, 162.42 | met |
| best_sorter, NSURV 5 | 539a25e | 135.04, 135.01, 139.72, 140.15 | missed |
| best_sorter, NSURV 5 | changed | 164.39, 166.64, 163.48, 166.94 | met |
| output_stage | 539a25e | 195.69, 195.20, 191.20, 197.01 | met |
| output_stage | changed | 196.97, 193.95, 192.01, 192.72 | met |
| pair_lane (-nowidelut) | 539a25e | 185.43, 185.19, 181.00, 184.43 | met |
| pair_lane (-nowidelut) | changed | 184.47, 184.57, 184.88, 176.83 | met |

The static placer spreads the sorter far more than the default placer of the earlier records, so the sorter
figures of 539a25e are lower here than there. The lane, which reached 157.6 MHz on seed 3 with the default
placer, passes on every seed with the static one and is limited by a multiplier (5.39 to 5.66 ns) or by the
table decode.

### Table manager

The seeds of 539a25e failed on three paths:

    seeds 1, 2  tables[4].ram.raw -> read decode and bypass select, 7 LUT levels -> data_out
                (6.48 ns, 1.48 logic, 5.01 routing)
    seed 3      tables[3].ram.memory DOA0, 4.10 clock to output -> 2.66 route -> manager.gated
    seed 4      manager.raw -> decode -> encode again -> corrected_register, 8 LUT levels

- The read decode of a table maps to five LUT levels when the table is synthesized alone and to seven in the
  flat harness, probably because the mapper relaxes every cone towards the longest path of the design. The
  decode and the bypass select now form a kept cell (table_ram_read), which keeps the five levels.
- A single error is no longer repaired by decoding and encoding again. The data bits come from the decoder,
  and the check and parity bits are flipped where the syndrome points, with the syndrome taken from an encoder
  of the raw data beside the decoder. For each of the 73,728 words of 2^18 that decode as a single error the
  result equals the word encoded again (exhaustive simulation), and no other word is written back. The
  register still holds a whole codeword.
- The read-back register took the table select on its reset input, so the placer kept it beside the manager,
  away from the block RAM. Each word is now registered ungated (table_word) and cleared in the first OR. The
  near mask holds from the cycle after ISSUE until WAIT3, so the word taken is the same.

The phases of a request and of a scrub step are unchanged. The harness grows from 9,044 to 10,434 LUT4 (553 to
1,329 PFUMX, 111 to 496 L6MUX21) and from 5,830 to 5,832 flip-flops, most of it in the faster decode of each of
the 44 tables, which the image has as well. Seed 4 is limited by one block RAM output placed far from its
register:

    clk-to-q  4.10  4.10 Source tables[1].ram.memory.0.0.DOA11
     routing  2.15  6.25 Net b_rcode[29] (100,46) -> (70,47)

### Sorter

On 539a25e both sizes were limited in stage 3 by the address compare: the key copy, the compare chain, a route
of 2.8 to 3.1 ns to the slot trees, whose other inputs came from the address gather chains of the same stage.

    routing  3.08  6.12 Net unit.first_address[16] (117,65) -> (76,85)

Two changes keep the five cycles of the sorter and the cycle of every result:

- The addresses are gathered in stage 2 from their own half counts, like the upper bits, so stage 3 reads
  the group from registers (group_address_2 replaces pick_2 and addresses_2).
- The entry bits are steered in four parts of ten, each with its own compares, so a compare bit drives at
  most twenty slot bits. Two parts share a copy of the group keys, and the compares read the running keys
  from the running list, so the running key copies are gone.

NSURV 5 now uses 1,842 CCU2C, 1,499 LUT4 and 1,830 flip-flops (1,542, 1,500 and 2,207 before), NSURV 4 1,486,
1,077 and 1,677 (1,286, 1,078 and 2,026). Trials that were not kept, NSURV 5 on seeds 1 and 2 unless noted:

| Trial | Fmax (MHz) | Limit |
|---|---|---|
| addresses gathered in stage 2 only | 150.85, 143.95 | address compare to the fifth slot, 2.8 to 2.9 ns of route |
| and two address compares with their own running key copies | 152.11, 152.42 | key copy, upper compare, slot, running key copies |
| parts of ten, a group key copy each | 157.01, 158.10, 158.98, 149.75 (seeds 1 to 4) | stage 2 select into five key copies (NSURV 4 at 156.91 and 158.53 on seeds 3 and 4) |
| parts of five | 150.06, 137.55 | compare to slot |
| parts of seven | 157.78, 159.97 | compare to slot |

A placement of NSURV 4 with the resets straight from the harness ports put the crossing phase register at
the edge of the device (129.47 MHz on seed 2, 6.97 ns of routing into the survivor load enable), which is why
the harness now registers them. The worst remaining paths on every seed are the merge loop, from a group
key copy or the running list through a compare to the running list or the survivors (5.75 to 6.16 ns, 3.8
to 4.3 ns of routing). NSURV 5 on seed 3:

    clk-to-q  0.40  0.40 Source unit.part[2].key.group_key_copy.q_TRELLIS_FF_Q_17.Q
     routing  1.86  2.26 Net unit.group_key[108] (68,21) -> (75,6)
     routing  1.49  4.87 Net unit.group_first[91] (77,6) -> (84,16)
     routing  0.58  6.12 Net unit.merged[188] (84,16) -> (83,15)

### Checks and what is open

- The table RAM, table manager (four port B arrangements), sorter (RTL and netlist), output stage and lane
  unit tests pass. A table RAM without the bypass select fails at both latencies (935 errors), and a manager
  whose counters take one clear copy for all three fails the check that a clear of one copy is outvoted.
- The output stage reset vote is now a tmr_vote cell, so the TMR netlist check accepts a lone voter whose
  three inputs are distinct nets from input ports, flip-flops or kept cells with state. The run above
  reported the output stage as failing the earlier form of that check, and the same netlist passes now. A
  voter with two equal inputs, or with one input from a voter, still fails.
- The image was synthesized with these changes (with counter_clear of the table manager and the crossing
  sync still driven by one bit). The flip-flop, TMR and netlist checks pass on it. It has not been routed,
  and the crossing sync counter clear has no unit test.

## Lane records registered beside the sorter

In a routed image on seed 2 the pair records missed core120 on their way into the first sorter stage, by
1.44 ns into the half count copy (23 endpoints), 1.24 ns into first_half_1 and 0.30 ns into second_half_1. The
twelve lanes are spread over the die, and each record register drove the score compares and half counts of
stage 1 directly, so the route across the die, the compare chain and the count shared one cycle. The compact
harness above registers the records next to the sorter and cannot show this.

The cycle boundary was moved and the latency kept:

- The last two lane stages are merged. Stage 17 adds the partial sum and the time weight, saturates the score
  and loads the record, with the pair index of the next phase. The lane is limited by its multipliers either
  way, and each lane drops 35 flip-flops (1,503 to 1,468), the used bits of sum_17, the stage 17 addresses
  and pass_17.
- The sorter takes the records into its own register (records_0), and stage 1 reads them from there. A record
  now leaves the lane in cycle 33 + j for pair j and reaches stage 1 in cycle 34 + j as before, and the
  survivors are still held from cycle 39. The sorter harness grows from 1,677 to 2,133 flip-flops.

To place the sorter as the image does, scripts/ooc_back.sh has a unit best_sorter_lanes, the NSURV 4 harness
with a pre-place script that binds the 38 record flip-flops of lane k to the five logic tiles nearest
X(8+10k)/Y50, so the lanes span X8 to X118. The sorter itself is free. The before figures of this unit come
from the sources of commit c1c6744 with the changed script, and those of the compact harness and the lane
from the section above. The after figures were made with
`OOC_BACK_UNITS="best_sorter best_sorter_nsurv5 best_sorter_lanes" OOC_BACK_SEEDS="1 2 3 4" bash
scripts/ooc_back.sh` and `OOC_LANE_SEEDS="1 2" bash scripts/ooc_lane.sh`.

| Unit | Tree | Fmax by seed 1, 2, 3, 4 (MHz) | Aim 160 |
|---|---|---|---|
| best_sorter_lanes | c1c6744 | 144.09, 150.92, 141.18, 142.90 | missed |
| best_sorter_lanes | changed | 169.15, 166.58, 168.32, 158.96 | missed on seed 4 |
| best_sorter, NSURV 4 | c1c6744 | 165.15, 173.85, 173.40, 162.42 | met |
| best_sorter, NSURV 4 | changed | 173.10, 167.95, 167.48, 162.26 | met |
| best_sorter, NSURV 5 | c1c6744 | 164.39, 166.64, 163.48, 166.94 | met |
| best_sorter, NSURV 5 | changed | 162.76, 162.15, 165.70, 162.84 | met |
| pair_lane (-nowidelut) | c1c6744 | 184.47, 184.57, 184.88, 176.83 | met |
| pair_lane (-nowidelut) | changed | 184.09, 178.60, not run, not run | met |

Before the change every seed was limited by a far record into a compare chain and a half count, with 5.2 to
5.7 ns of routing. Seed 3:

    routing  2.41  2.80 Net records[147] (38,52) -> (67,48)
    routing  1.69  5.29 Net unit.first_half_L6MUX21_Z_3_SD[5] (67,48) -> (45,44)

The far net now has its own cycle. Its worst sink on seed 4 is records_0 at 3.77 ns (detailed timing
report), so that path has about 2 ns of slack at 160 MHz. Seed 4 misses by 0.04 ns in stage 1, because the
placer leaves some records_0 registers towards their lanes and the compares spread after them:

    routing  3.26  3.66 Net unit.records_0[453] (96,45) -> (38,42)
    routing  0.97  5.36 Net unit.second_half_PFUMX_Z_1_C0[4] (38,42) -> (37,49)
    routing  0.73  6.29 Net unit.second_half[3] (37,49) -> (35,52)

In the compact harness both sizes stay above the aim and are limited in stages 2 and 3 as before, by a half
count into a group key copy or by the merge loop (5.8 to 6.2 ns). The lane is limited by the stage 15
multipliers on both seeds (5.43 and 5.60 ns), not by the merged stage 17.

### Checks and what is open

- The lane, sorter (RTL and netlist, NSURV 4 and 5), smoke and top-level case tests pass. The changed lane and
  sorter testbenches fail on the sources of c1c6744 (every lane record and 19,503 sorter errors), because the
  records move by one cycle at the unit ports. The pre-place script stops nextpnr on a netlist without the
  twelve lane records.
- The pair record cycle in the buses table of the Microarchitecture document (section Buses) still reads
  34 + j.
- The image has not been placed or routed with the change, and the flip-flop check of the image netlist has
  not been run against the renamed sorter register entry.
