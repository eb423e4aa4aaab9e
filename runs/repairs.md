# Repairs: cut VME cycles, commit crossing after a core reset, BC0 moves, rate gate, crossing report

Each defect got a test first, run on the tree before its mend, then the mend. The commands are the rows of
tests/ci_checks.txt named below, run with `CI_ONLY=<row> bash tests/run_ci.sh`.

## VME cycles cut by the master

Test 94fe811 (unit_host_if), mend 3817acf. The testbench sweeps a table read of OUTPUT_TABLE_0 word 7 cut 150
to 294 ns after DS0 followed 60 to 400 ns later by an ID read or a READOUT_UDP_PORT write, and writes of
READOUT_UDP_PORT and RIGHT_BIT_SLIP_8 cut 60 to 130 ns after DS0 with the lines then left at 0xFFFF or
0x5555, over the host62 phase.

Before the mend (RTL of 0c153eb):

    FAIL table read cut (reply in 3 core cycles), then ID read, cut 150 ns after DS0, host62 phase 0.25 ns,
         gap 60 ns: ID read DTACK 145.8 ns after its DS0 (425.8 ns after the cut DS0), below 224 ns
    FAIL ... ID read DTACK with vme_data_oe_n 1, vme_data_dir 1, d_oe 0
    FAIL READOUT_UDP_PORT write cut, cut 60 ns after DS0, host62 phase 0.25 ns, gap 400 ns: reads ffff after
         writing 15c2 over 0000, lines left at ffff
    FAIL tb_host_if: 379 of 1912 checks failed

After: `PASS tb_host_if: 1912 checks, 1797 bus cycles`. Of the 60 cut writes of each register, 50 and 51 kept
the old value and 10 and 9 took the written one. The cause was a state machine that kept no record of a cut
cycle, so a late done answered the next cycle, and an ENABLE state that took the pins without looking at the
strobes. The mend also holds the offset from the decision to IDLE, because host_if reads it after the
decision: on a throwaway bench a cut table write to word 100 landed on word 101 in 49 of 60 tries before.

| host_if out of context (scripts/ooc_host.sh, seeds 1 to 4) | before (0c153eb) | after (3817acf) |
|---|---|---|
| host62 (target 62.5 MHz, aim 83.3) | 128.6 to 140.6 MHz | 123.1 to 131.2 MHz |
| core120 (aim 160.3) | 162.8 to 179.1 MHz | 158.6 to 172.4 MHz |

The two core120 seeds below 160.3 MHz fail in the request FIFO read side and the reply code, which the mend
does not touch.

## Commit crossing after a core reset

Test 42715d4 (top_commit_core_reset), mend 0ffe91d. Run command at stream crossing 307 (C = 100), core reset
command at 560, crossing clock loss at 760.

Before:

    COMMIT_CROSSING 100 read again at stream crossing 594
    ERROR event 8 carries commit crossing 0, expected that of run command 1 (100) to 1 (100)
    FAIL commit_core_reset 879 frames, 0 mismatched, first problem: readout: wrong commit crossing in an event

After: `SUMMARY commit_core_reset: 14 of 14 readout events received, 0 readout errors`. The commit crossing
now has a triplicated register with no reset, like COMMIT_CROSSING in host_if.

## Arm frames of another crossing after a BC0 move

Test 102bff8 (top_bc0_move), mend f6fddc5. Six cases: BC0 moves of 1 to 4, 5 and 8 crossings later and 1, 2
and 5 earlier at orbits 40 and 60 with the arms early and late in the arrival window, and ORBIT_LENGTH lowered
from 200 to 48 at a count of 124 with the sources moving 0 to 3 crossings after C.

Before (RTL and model of 3817acf):

    FAIL bc0_move_40 1193 frames, 6 mismatched, first problem: line 121 (stream crossing 137)
    FAIL own_frames bc0_move_40: 2 of 1193 crossings leave without the survivors of their own frames
    FAIL bc0_move_60 1753 frames, 4 mismatched, first problem: line 161 (stream crossing 177)
    FAIL own_frames orbit_shrink_1: 1 of 549 crossings leave without the survivors of their own frames

After: all twelve lines pass (for example `PASS own_frames bc0_move_40: 1193 crossings, 1127 with sync_ok,
each from its own frames`). The frames of a jump and the next crossing are now missing, on the arm side and
on the local side. A count of jumps carried with each frame was considered and not taken, because the counts
of two sources never agree again after one of them jumps twice and the other once.

| Arm link out of context (scripts/ooc_front.sh, 160 MHz, seeds 1 to 4) | before (0c153eb) | after (f6fddc5) |
|---|---|---|
| arm_rx_link | 154.0, 174.6, 167.3, 160.6 MHz | 174.6, 175.5, 172.9, 173.5 MHz |
| arm_rx_core | 161.3, 169.2, 168.7, 169.0 MHz | 165.3, 169.5, 169.6, 169.9 MHz |

Seed 1 of the old link missed 160 MHz in this run, under a machine load of about 20; its earlier record was
170.9 to 179.0 MHz.

## Readout-rate gate

Commit be2288e (check_rate_test) made the gate and its test together. The old check printed PASS on the
fixture logs of 4,750 accepts at 90.0 kHz and 5,000 at 99.9 kHz. The new one fails them:

    FAIL readout_rate: offered load 99.900 kHz, below 100 kHz (4999 accepts in 50022.056 us from the first to
         the last, 5000 in the 50050.050 us stream)

A 20-accept case drawn at 90 kHz and simulated in Verilator passed the bench and failed the check at
90.027 kHz. The full case of the new generator has 5,001 accepts at 100.020 kHz (23 min 46 s to generate).
The readout-rate run on the repaired tree is in runs/readout-rate.md.

The crossing counter harness (scripts/ooc_crossing.sh, split variant, seeds 1 to 4) on f6fddc5, with the
jump field in its state and one more bit in each arm copy, reaches 154.13, 153.73, 157.48 and 154.39 MHz
against its aim of 160 MHz. The last record before the change was 146.9 to 150.4 MHz, so the jump compare
does not lower it, and the miss stays listed.
