# Playback and spy unit: size and out-of-context timing

The unit (rtl/playback_spy.v) was synthesized alone and placed and routed out of context with
`bash scripts/ooc_playback.sh` (seeds 1 and 2, host125 aimed at 166.7 MHz and core120 at 160.3 MHz). The
arm and vertex receivers were run the same way at HEAD and with the playback inputs, to see what the
replacement select costs them. All runs were made in a work tree based on commit 460c6c4 with the unit's
changes not yet committed.

## Size

| Cells | Unit alone |
|---|---|
| LUT4 | 3,220 |
| PFUMX, L6MUX21 | 519, 107 |
| CCU2C | 118 |
| TRELLIS_FF | 3,054 |
| DP16KD | 20 |

In the whole image (`CI_ONLY=synth_pack bash tests/run_ci.sh`, which also ran the TMR and netlist checks and
packed the design) the unit and the host_if auxiliary port it answers on take the image from 42,087 to
46,432 LUT4 (+4,345, of which host_if's port is 113), from 39,431 to 42,519 flip-flops and from 78 to 98
DP16KD. The figure before is a synthesis of 460c6c4 without changes. The TMR check counts 109 registers and
48 synchronizers with no problem.

The LUTs go to the triplicated state and its voters (about a third), twelve SECDED corrections of the played
words, the three-way time select of the spy samples (about 400) and the host read select over 28 memory words
(about 350). That is above the 2,200 LUTs that the requirements estimate for the scrubber, injection and spy
buffers together. The flip-flops are mostly pipeline data: the four-crossing delay of the output frame, the
played frames and the spy samples.

## Timing

| Run | core120 (MHz) | host125 (MHz) |
|---|---|---|
| first placement, address and run decision unregistered | 104.7, 110.1 | 112.9, 114.2 |
| registered read address, lean played-word correction, registered write enables | 144.1, 127.5 | 160.6, 167.3 |
| registered phase strobes, one more host read stage | 130.9, 136.4 | 166.0, 181.0 |
| run decision of copy A formed on its own (current) | 139.8, 139.5 | 168.5, 164.4 |

The first run missed the clocks themselves. Its core path ran from the run state through the crossing compare
into the read address of twelve block RAMs spread over the die, and its host path from the command toggles
through the busy flags into the RAM write enables. Registering the address one cycle earlier, which the slot
order allows, and registering the write enables and busy flags fixed both.

The current core120 paths are the next-state logic of the triplicated run and capture state, about eight LUT
levels with 75% routing:

    Info: 1.84 ns logic, 5.32 ns routing      (spy capture state, seed 1)
    Info: 1.84 ns logic, 5.33 ns routing      (playback run state, seed 2)

The host125 limit is the block RAM output into its first register, 4.26 ns clock to output plus routing, so
host125 sits at the aim with no margin. The core120 aim of 160 MHz is missed by 13%. The unit meets
120.24 MHz with 16% margin out of context.

## Receivers with the replacement select

| Unit, core120 | HEAD (MHz) | With playback (MHz) | LUT4 before, after |
|---|---|---|---|
| arm_rx_core | 165.3, 166.6 | 156.8, 165.2 | 912, 1,060 |
| vertex_rx | 181.5, 177.8 | 172.4, 175.5 | 300, 390 |

The arm path that loses is the deskew word correction into the early candidates, which gains the select as a
PFUMX and one LUT. The arm side misses the 160 MHz aim on seed 1. The vertex holding register path from vtx80
is not timed by nextpnr and was not checked by the crossing report, which needs a routed image.

## Not run

- The crossing report and the TMR placement check on a routed image with the unit.
- Seeds 3 and 4.

## Closing both clocks

All figures below come from `OUT=... SEEDS="1 2" bash scripts/ooc_playback.sh` (and `SEEDS="3 4"`), run side by
side in a work tree based on commit 7fe15ea with the changes not yet committed. The script now also runs
the TMR netlist check on the unit and stops when it fails.

The core120 limit was the depth of the step logic, which ran from the voters through the start compare, the
command check and the remaining count into every field of the state. We now form everything but the start
compare at phase 1 in registers of each copy (the command flags, the go-on flag, the arm settings with the
start turned into the crossing before it, and a copy of the start), so the step at phase 2 is the compare
and one selecting LUT. The spy forms its whole step at phase 1 the same way and loads it at phase 2. These
registers belong to one copy each and are refreshed every cycle, so an upset in one reaches that copy alone.
A copy that is in reset at phase 1 skips its step. Copy A's run decision for the read address and the replace
flags is formed again with the vote of the three resets, because a reset pulse on copy A alone must not drop
a played crossing, which the first version did and the testbench caught.

The state also became smaller. The run goes on while the played count is below the length taken at the arm
command, which removes the remaining count, and the spy keeps one count for SPY_POST and the crossings still
to capture. The oldest entry is formed from the pointer and the wrap flag, which no longer move once stopped.
The state is 43 bits for playback and 21 for the spy, against 54 and 35.

Three more changes took out the rest of the long paths:

- Every memory port now reads through the DP16KD output register, which takes the place of the fabric
  register that followed it, so the 4.26 ns clock-to-output became 0.72 ns at the same latency.
- The host read select is an OR of the 20 memory outputs. The memories that are not addressed hold their
  output register at zero through RST, which is driven from a register one cycle after the address. The spy
  memories are read 18 bits wide on port B, so no half select is left.
- The parity of a played vertex frame is the parity of the stored bits, turned over by each corrected bit it
  uses, so it waits for the syndromes only. The arm words pass a register beside the decoders before they go
  to the frame registers, because they have a crossing to spare, and that keeps each decoder next to its
  memory.

The XOR trees of the SECDED codes (played-word syndromes, spy and host encoders, vertex parity) are now
built from LUT4 cells under SYNTHESIS. The mapper otherwise builds a parity of more than four bits as one
wide LUT from PFUMX and L6MUX21 cells: an 8-bit parity took 9 LUT4, 4 PFUMX and 3 L6MUX21 instead of 3 LUT4.
A netlist of the encoder, syndrome, decoder and a 44-bit tree simulated against the library code over all
262,144 codewords agreed, and failed with one LUT INIT changed.

The remaining core120 path is the decode of a played word into its first register, and the host125 path
the decode of the selected word into the read data:

    clk-to-q  0.72  0.72 Source playback_memory[9].ram.ram.DOB5      (core120, seed 1)
    1.44 ns logic, 4.31 ns routing
    clk-to-q  0.40  0.40 Source host.selected_TRELLIS_FF_Q_13.Q      (host125, seed 2)
    1.32 ns logic, 3.68 ns routing

| Run | core120 (MHz) | host125 (MHz) | LUT4 | TRELLIS_FF | PFUMX, L6MUX21 | CCU2C | DP16KD |
|---|---|---|---|---|---|---|---|
| 7fe15ea, seeds 1, 2 | 139.82, 139.53 | 168.46, 164.37 | 3,220 | 3,054 | 519, 107 | 118 | 20 |
| this change, seeds 1, 2 | 173.88, 166.56 | 196.50, 200.12 | 2,712 | 2,469 | 308, 8 | 120 | 20 |
| this change, seeds 3, 4 | 171.59, 171.56 | 203.96, 190.80 | | | | | |

The aims are 160.33 and 166.67 MHz. The TMR check counts 10 registers and 3 synchronizers of 155 bits with
no problem.

The arm receiver's core side was run with the nextpnr command of scripts/ooc_front.sh (out of context,
`--freq 120.24`, seeds 1 and 2 side by side). The replacement select now sits in the deskew word decoder,
which takes the played word as its base and turns its correction off, so the select no longer follows the
correction.

| arm_rx_core | seed 1 (MHz) | seed 2 (MHz) | LUT4 |
|---|---|---|---|
| 7fe15ea | 144.86 | 150.97 | 2,038 |
| this change | 163.75 | 168.12 | 1,144 |

The figures at 7fe15ea are below those recorded above for the same source (156.8 and 165.2 MHz, 1,060 LUT4),
and we have not found why.

Tests, in the same work tree: `CI_ONLY="unit_playback_spy unit_arm_rx unit_vertex_rx top_smoke" CI_JOBS=3
bash tests/run_ci.sh` passes. The unit testbench now also pulses each reset copy alone for one and two cycles
at every offset of two crossings while playback is armed and running and the spy captures, and flips single
bits of played vertex words, among them a used bit of word 29 and an unused bit of word 33.

`CI_ONLY=synth_pack bash tests/run_ci.sh` passes too. The whole image then takes 46,196 LUT4, 42,196
flip-flops and 98 DP16KD, against 46,432, 42,519 and 98 recorded above, and the TMR check counts 129 registers
and 48 synchronizers with no problem.

The top-level playback case (`BUILD_DIR=build/pb tb/top/run_verilator.sh playback`) matches all 260 output
frames but receives 0 of 2 readout events. It fails the same way on 7fe15ea without this change, because the
vertex receiver takes BC0 and accept of a played frame from its holding registers. With the vertex receiver
of commit b04d7aa, which takes them from the played frame, and this change, the case passes with 2 of 2
events.

Still open:

- 2,712 LUT4 against the 2,200 of the requirements' estimate. The voters of the 155 protected bits take 465
  LUT4, the 17 encoders 272, the twelve played-word decoders about 430, and the spy's slot select and
  capture step about 320 (a synthesis with the unit's modules kept apart). We found no further saving that
  keeps every control bit in three copies.
- The host read select depends on RST clearing the DP16KD output register. No simulation model of the
  primitive covers the output register and RST, so the testbench models the stricter reading, in which RST
  also clears the read latch, and the select works with either. It has not been seen on the device.
- The block RAM model that the netlist smoke test of commit f749733 uses stops on output registers, on RST
  and on a 36-bit port beside an 18-bit one, so that test needs the model extended before it can run on this
  unit.
- The crossing report and the TMR placement check on a routed image with the unit, and the vertex receiver
  out of context, were not run.

## Command order, final count and the host62 port

An arm and a stop in one COMMAND write moved two toggles, which crossed on two bits of one synchronizer chain
in each copy. When the first stage of the arm bit resolved a core cycle late, the core's step could take the
stop a crossing before the arm and leave the side armed. We now keep three toggles per side (arm, stop, and arm
with stop), and every write moves exactly one of them, so a command crosses as a single bit and no synchronizer
outcome can split it. The core takes the joint toggle as an arm followed by a stop, and two commands of
separate writes that reach one step together still end with the stop.

A status read right after a stop showed the stop as taken before the core had made its last step, and the
count came from a snapshot up to two crossings old. A PLAYBACK_STATUS read now waits in cycle 2 of the access
while a playback command is on its way, until the snapshot shows the command taken, for at most 31 host
cycles. The seen toggles and the count in the snapshot come from one state, so the count is final when the wait
ends. During a core reset the wait runs out and the status shows the command as taken.

With the host port on host62 the status word had a second fault. It was loaded every other crossing and held
for six core cycles (49.9 ns), but the host takes it up to four host62 edges (64 ns) after the flag moved. The
phase sequence now runs over twelve cycles and the word is loaded every fourth crossing, so it is held for
99.8 ns. The longest status wait in the testbench is 10 host62 cycles.

The unit now uses the library SECDED encoder and decoder, the voted reset of the run decision is a tmr_vote
cell, and the counter clear enters each copy of the correction counter on its own line (counter_clear[2:0]).
With the library codes as they were, core120 fell to 144.6 and 143.4 MHz, because the mapper folded the wide
syndrome parities into the parity of the played vertex frame through PFUMX and L6MUX21 cells. The library
modules have two parameters for this, both off by default: SYNDROME_ONLY corrects a data bit from the syndrome
alone, and LUT_TREE builds every parity from kept levels of four-input XORs. The decoder also gives its
syndrome, from which the unit forms the flags of the used vertex bits. A first try formed the crossing phase as
a remainder, which mapped to a carry chain and gave 130.0 and 135.2 MHz.

The core120 limit is still the parity of a played vertex frame, now through the syndrome tree:

    clk-to-q  0.72  0.72 Source playback_memory[4].ram.ram.DOB9      (core120, seed 2)
    1.87 ns logic, 4.21 ns routing
    clk-to-q  0.40  0.40 Source host.port_stage.copy_b.state_TRELLIS_FF_Q_16.Q      (host62, seed 1)
    1.12 ns logic, 3.74 ns routing

| Run | core120 (MHz) | host62 (MHz) | LUT4 | TRELLIS_FF | PFUMX, L6MUX21 | CCU2C | DP16KD |
|---|---|---|---|---|---|---|---|
| 539a25e, seeds 1, 2 | 163.45, 158.33 | 129.68, 147.45 | 3,247 | 2,594 | 510, 184 | 120 | 20 |
| library codes as they were, seeds 1, 2 | 144.59, 143.41 | 141.84, 137.31 | 2,953 | 2,649 | 416, 25 | 125 | 20 |
| this change, seeds 1, 2 | 173.25, 164.37 | 138.24, 143.14 | 2,853 | 2,649 | 309, 0 | 129 | 20 |
| this change, seeds 3, 4 | 166.14, 166.22 | 140.41, 142.55 | | | | | |

All rows come from `OUT=... SEEDS="1 2" bash scripts/ooc_playback.sh` (and `SEEDS="3 4"`), which now aims the
host port at 83.33 MHz as host62, in a work tree based on commit 539a25e with the changes not yet committed. The
first row is the unit of 539a25e itself with the same script, and it misses the core120 aim on seed 2. The
record above gives 2,712 LUT4 for an earlier commit, and we did not look for the cause of the difference. The
aims are 160.33 and 83.33 MHz.

The testbench runs the host port at 62.5 MHz. It sends an arm and a stop in one write while playing, with
PLAYBACK_START a few crossings ahead, under four forced outcomes (the arm bit late in every copy, the stop bit
late in every copy, the joint toggle late in two copies and in copy A alone) at six host cycle offsets from the
core phase, and the same with the spy. The stop must win, no crossing may be played after it, and the count
read right after the write must equal the crossings played. With the old encoding (arm and stop moving their
own toggles) it fails 73 checks, the first at the arm late and offset 0 with the side armed, and the spy still
capturing. With the wait removed it fails 54 checks with counts one short. The testbench passes with the host
port at 125 MHz too (longest status wait 19 cycles).

Still open:

- scripts/tmr_check.py rejects a tmr_vote cell that votes the three reset lines alone, so the script stops at
  the TMR check until the check accepts such a voter. The figures above were taken with that case accepted.
  In the image the unit is flattened, so the voter's inputs are internal nets there, not ports.
- The image was synthesized only in a copy whose core connects the counter clear to all three copies. There
  the flop check passes (0 unclassed), the netlist check passes, and the TMR check passes with lone voters
  accepted (252 registers, 50 synchronizers, 0 problems). The top-level cases playback, playback_run,
  spy_capture, smoke, reset_core and reset_host pass in that copy, with the host port still on host125.
- The crossing report and the TMR placement check need a routed image and were not run.
