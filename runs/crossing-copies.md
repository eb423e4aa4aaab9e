# Crossing counter copies for the far units

The crossing counter failed core120 in the routed image on paths into and out of its triplicated state. A
routed seed of the tree before this change listed, worst first:

    -3.769  core.vertex.status_reg.copy_c -> core.crossing_counter.count_state.copy_b
    -2.683  core.crossing_counter.copies.count_now -> core.crossing_counter.count_state.copy_c
    -2.004  core.crossing_counter.count_state.copy_c -> core.playback.playback.active_sources
    -1.697  core.crossing_counter.count_state.copy_a -> core.playback.playback.state_reg
    -0.962  core.crossing_counter.count_state.copy_a -> core.right_arm.core.slot_of_next

The counter's output voter fed the playback unit, both arms, the event builder, the ring, the shadows and the
status pipeline, so the placer drew the three copies towards the middle of the device and away from the
vertex receiver and from their own next-state logic. Routes of 8 to 11 ns resulted.

## Change

Each far unit now reads its own triplicated copy of the values it takes from the counter. The copies are
tmr_reg groups in crossing_sync, loaded from each copy's next state at the counter's own edge and reset by the
same copy resets, so they hold the counter's value in every cycle and add no latency.

| Copy | Bits | Read by |
|---|---|---|
| playback_copy | crossing, synced | playback and spy |
| left_copy | crossing | left arm |
| right_copy | crossing | right arm |
| builder_copy | synced | event builder |

The ring, the shadows, the status pipeline and the host snapshot keep the shared output vote. The BC0 check
now tests for no wrap in place of a nonzero following number, which is the same condition because number_up
is 0 only for number 4095, and 4095 always wraps.

We did not put a register stage on the vertex status. The status is loaded at the edge that opens cycle 4, the
counter moves at the end of cycle 4 and the playback reads the number in cycle 5, so a stage would move the
count and every reader a cycle later.

## Checks

`bash scripts/crossing_copies_proof.sh` proves by induction that every far copy equals the shared crossing
number and sync flag in every cycle from power-up, under any input. It fails on a copy loaded from the voted
state (a cycle late) and on a playback sync flag taken from the BC0 error bit. The same induction against the
counter of commit 9882f22 (all 40 output bits and the far copies) succeeded at length 3 and
failed on an error select planted with the wrong condition.

Every top-level and unit testbench that reads the counter passed (57 results, 0 failures), and the TMR,
flip-flop and netlist checks passed on the synthesized image:

    tmr_check: PASS build/ppt_top.json: 269 registers and 58 synchronizers (4516 bits, 13548 flip-flops in copies), 6 reset synchronizers, 77 hand-made registers (2124 flip-flops), 0 problems
    PASS flop_check: build/ppt_top.json: 13206 in TMR copies, 720 synchronizer stages, 2124 in hand-made copies, 30811 listed (229 patterns), 0 unclassed in 0 registers, 0 stale patterns, 0 bad lines, 0 unknown cells

## Out-of-context timing

`bash scripts/ooc_crossing.sh` places crossing_sync with registers standing for the vertex status, the
playback step, the arms' slot prediction and the builder's accept, each held in a region of its own. The
shared variant is the counter of commit 9882f22. Static placer, aim 160 MHz:

| Seed | Shared output (MHz) | Far copies (MHz) |
|---|---|---|
| 1 | 124.33 | 146.89 |
| 2 | 116.89 | 150.42 |
| 3 | 121.65 | 149.75 |

Before the change the counter sat in a corner and its vote crossed the device to an arm:

    routing  4.66  5.93 Net crossing[1] (32,14) -> (107,42)
    1.61 ns logic, 6.44 ns routing

With the copies the worst path is still the route into an arm, because each copy stays beside the counter
with its three voters and only the voter output crosses to the arm:

    routing  3.11  4.39 Net left_crossing[0] (73,35) -> (18,40)
    1.90 ns logic, 4.75 ns routing

Hand copies with a single voter per unit gave 144.89 and 137.44 MHz on seeds 1 and 2 and were not kept.

## Not checked

The full image was not placed and routed with this change, so the effect on the failing core120 endpoints is
not known. The regions of the stand-ins are chosen by hand and are not taken from the image's placement. The
harness misses the 160 MHz aim on every seed.
