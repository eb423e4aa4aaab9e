# Line coverage of the top-level testbench

`make coverage` builds the top-level testbench in Verilator with `--coverage-line` (tb/top/run_verilator.sh with
COVERAGE=1) and runs every top-level Verilator case of CI: smoke, ties, edges, errors, relock, empty at its
twelve word offsets and the 20-loss relock run from tb/top/gen_relock_case.py. scripts/coverage_report.py
merges exactly the 18 data files it is given with verilator_coverage, reads the merged lcov file and prints the
lines per RTL file, the total and the uncovered lines. It fails below 90% and on data it cannot trust: a missing
or cut-off data file, a run whose points differ from the others, an unparsed line, a failed merge, or an RTL
file without line data that is not on its short list of files without points.

A line is Verilator's: a source line that holds a procedural statement or a branch, counted as covered when any
statement on it ran. Continuous assignments have no line points, so tmr_vote.v is not measured, and
tmr_reg_load.v is not instantiated in the image. Toggle coverage is left out, because the sign-off figure is on
lines.

## Result

Run with `VERILATOR_JOBS=2 make coverage` in a worktree based on commit 460c6c4: all 18 runs pass and the
report gives 90.5%, 1529 of 1690 lines, in 344 s of wall time (about 2 minutes of build and 4 of runs). A
second run, after the report took over the merge from the Makefile, gave the same figures. `make coverage` is in
CI as the check coverage (213 s with the build already present).

| Unit | Lines | Covered | % |
|---|---|---|---|
| rtl/arm_rx.v | 280 | 257 | 91.8 |
| rtl/best_sorter.v | 72 | 72 | 100.0 |
| rtl/calibration.v | 56 | 56 | 100.0 |
| rtl/clocking.v | 108 | 99 | 91.7 |
| rtl/config_shadow.v | 41 | 41 | 100.0 |
| rtl/crossing_sync.v | 33 | 33 | 100.0 |
| rtl/event_builder.v | 98 | 87 | 88.8 |
| rtl/host_if.v | 306 | 243 | 79.4 |
| rtl/output_stage.v | 28 | 28 | 100.0 |
| rtl/output_tx.v | 39 | 38 | 97.4 |
| rtl/pair_lane.v | 134 | 134 | 100.0 |
| rtl/ppt_core.v | 34 | 34 | 100.0 |
| rtl/ppt_top.v | 1 | 1 | 100.0 |
| rtl/rgmii_tx.v | 5 | 5 | 100.0 |
| rtl/ring_buffer.v | 39 | 39 | 100.0 |
| rtl/udp_tx.v | 85 | 85 | 100.0 |
| rtl/vertex_rx.v | 55 | 55 | 100.0 |
| rtl/vme_slave.v | 89 | 73 | 82.0 |
| rtl/lib/async_fifo.v | 11 | 11 | 100.0 |
| rtl/lib/secded_dec.v | 16 | 1 | 6.2 |
| rtl/lib/secded_enc.v | 15 | 0 | 0.0 |
| rtl/lib/table_manager.v | 107 | 99 | 92.5 |
| rtl/lib/table_ram.v | 21 | 21 | 100.0 |
| rtl/lib/tmr_counter.v | 2 | 2 | 100.0 |
| rtl/lib/tmr_reg.v | 5 | 5 | 100.0 |
| rtl/lib/tmr_reset_sync.v | 5 | 5 | 100.0 |
| rtl/lib/tmr_sync.v | 5 | 5 | 100.0 |
| Total | 1690 | 1529 | 90.5 |

The margin is small: 1521 lines are needed, so nine lines fewer would fail the target, and so would a new unit
of 100 lines covered at 80%. A new RTL file is counted as soon as it is in rtl/.

## Uncovered lines

We read all 161 uncovered lines and sorted them by the reason they are not reached.

| Lines | Where | Reason |
|---|---|---|
| 85 | secded_enc.v 13-31, secded_dec.v 16-34, arm_rx.v 756-765 and 886-904, event_builder.v 403-412, host_if.v 121-141 and 655-661 | constant functions (data_position, check_mask, crc_shift, mask, chunk_signed, chunk_word, word_table) called only for localparams and generate conditions, so they run at elaboration and never in simulation |
| 21 | host_if.v 696-714, 1151-1166, 1180, 1229-1230 | host operations no case issues: control writes (lane, scrub, injection, status clear, injection address), the stop command, the injection and raw table windows, and an access to an unmapped offset |
| 12 | host_if.v 1193-1196, 1207-1210, 1215-1218 | a table access refused because the core or its clock went away while it waited |
| 5 | host_if.v 360-361, 365-367 | host path state on a clock loss or a core restart during its release |
| 1 | host_if.v 1212 | request FIFO not ready on the first offer, which the cases' host access rate does not cause |
| 13 | vme_slave.v 225-231, 255-257, 274-276 | master cycles the bus model never makes: another slot's cycle reaching SETTLE, strobes released during settling or before the response, and byte or 32-bit cycles that must end in BERR |
| 5 | vme_slave.v 299-301, host_if.v 1235-1236 | default branches of state machines, reached only from an illegal state after an upset, which triplication repairs |
| 10 | clocking.v 400-409, output_tx.v 165 | output divider slip and its restart, which needs a divider phase jump from an upset or a glitch on the edge clock |
| 6 | table_manager.v 104-105, 188, 195-197 | the scrubber finding a corrected or double error, and an injection over more than one table copy |
| 2 | table_manager.v 179, 192 | WAIT0 and WHOLD, used only when the tables register their port B inputs (B_REGISTERED = 1), which the image does not |
| 1 | event_builder.v 192 | ring collision flag: the trigger rules and the ACCEPT_LATENCY limit of 480 in the specification keep the oldest crossing from being overwritten before it is read |

Without the constant functions the same runs cover 1529 of 1605 lines (95.3%). We count them anyway, because
the report reads the tool's own data without exceptions.

## What new top-level tests would cover

- Clock loss with host traffic: an access while the crossing clock is lost covers the refused table accesses
  (12 lines) and the host path states on a loss during release (5 lines). The relock run loses the clock 20
  times but makes no host access meanwhile.
- SYSRESET and readout reset in mid-traffic, with an access in the first cycle after each reset: the core
  restart during release (host_if.v 365-367) and refused accesses if the access falls inside the reset.
- Playback and injection through the host, where they use the control registers: the control writes,
  injection and raw windows (21 lines), the injection steps of the table manager and, once an injected error
  is scrubbed, the corrected-error path (6 lines).
- Run-mode commit at a reported crossing adds no new line, because the commit path (A_COMMIT) is already
  covered by the commits the cases make. A stop command in the same test would cover host_if.v 1165-1166.
- ACCEPT_LATENCY 480 with a burst at the trigger-rule limit is not expected to set the ring collision flag,
  since the specification sizes the ring to prevent it.
- A host protocol case with byte and 32-bit cycles, an unmapped offset and a cycle for another slot would
  cover most of vme_slave.v, if the bus model can make those cycles.

Upset branches (default states, divider slip, corrected words) remain for the injection runs, which are not
merged into this figure.

## Check of the report

The report must refuse data it cannot read. `make coverage` cuts smoke.dat in half, runs the report again on
it with the other 17 files, and requires it to fail:

    PASS coverage report refuses a truncated data file: FAIL coverage data unusable: build/coverage/truncated.dat: last line is cut off

By hand, on the same data:

| Input | Report |
|---|---|
| all 18 runs | PASS coverage 90.5% of 1690 RTL lines in 18 runs, limit 90% |
| smoke alone | FAIL coverage 88.9% of 1690 RTL lines in 1 runs, limit 90% |
| a named data file that does not exist | FAIL coverage data unusable: build/coverage/none.dat is missing |
| ties.dat cut to its first half of lines | FAIL ... holds 1280 points and ... smoke.dat 2562, 1282 differ, so one of them is incomplete |
| verilator_coverage not on the path | FAIL coverage data unusable: verilator_coverage did not run |
| the merged lcov file cut at 30,000 bytes, given to read_info | DataError ... line 2007: cannot parse 'DA:114' |

## Commit 0133f61

The playback and spy unit (rtl/playback_spy.v) and the larger host_if bring the image to 2036 measured lines.
The target at this commit makes 19 runs, the 18 above and the playback case. `VERILATOR_JOBS=1 make coverage`
in a worktree based on commit 0133f61 passed all 19 runs but failed the target:

    FAIL coverage 89.5% of 2036 RTL lines in 19 runs, limit 90%

The target lists the top-level Verilator runs of CI, and CI had gained nine since the list was written (in
the checks top_resets, top_latency_limit, top_loss_readout, top_playback, top_spy and top_commit_run). We
added the ones that pass: reset_readout, latency_limit, loss_readout, playback_run and the generated spy_capture. The
other four (reset_host, reset_core, reset_arm and commit_run) are known misses of CI and write no data file
when they fail, so they are left out of the list until they pass. The limit and the report are unchanged.

| Unit | 460c6c4 lines | covered | % | 0133f61, 19 runs | 0133f61, 24 runs | % |
|---|---|---|---|---|---|---|
| rtl/arm_rx.v | 280 | 257 | 91.8 | 229 of 252 | 229 of 252 | 90.9 |
| rtl/calibration.v | 56 | 56 | 100.0 | 55 of 55 | 55 of 55 | 100.0 |
| rtl/clocking.v | 108 | 99 | 91.7 | 93 of 102 | 93 of 102 | 91.2 |
| rtl/crossing_sync.v | 33 | 33 | 100.0 | 35 of 35 | 35 of 35 | 100.0 |
| rtl/host_if.v | 306 | 243 | 79.4 | 334 of 415 | 334 of 415 | 80.5 |
| rtl/playback_spy.v | | | | 232 of 266 | 251 of 266 | 94.4 |
| rtl/ppt_core.v | 34 | 34 | 100.0 | 31 of 31 | 31 of 31 | 100.0 |
| rtl/vertex_rx.v | 55 | 55 | 100.0 | 62 of 62 | 62 of 62 | 100.0 |
| rtl/lib/table_manager.v | 107 | 99 | 92.5 | 98 of 106 | 98 of 106 | 92.5 |
| rtl/lib/table_ram.v | 21 | 21 | 100.0 | 18 of 18 | 18 of 18 | 100.0 |
| rtl/lib/tmr_reg.v | 5 | 5 | 100.0 | 8 of 9 | 8 of 9 | 88.9 |
| Total | 1690 | 1529 | 90.5 | 1822 of 2036 (89.5) | 1841 of 2036 | 90.4 |

Every other unit has the same lines and covered lines as at 460c6c4. The five added runs cover 19 more lines,
all in playback_spy.v (mostly the spy capture step), and no new line of host_if.v.

The margin is now 8 lines, as 1833 are needed. The uncovered lines of playback_spy.v are a register write with
a bad value (350-351), a spy stop command while the spy captures (858) and two constant functions used only
at elaboration (1010-1015, 1072-1077). host_if.v has 81 uncovered lines, against 63 at 460c6c4. Line 49 of
tmr_reg.v, the reset of a falling-edge copy, is new.

Run with `VERILATOR_JOBS=1 make coverage` in a worktree based on commit 0133f61, with the Verilator build of
the first run already present: all 24 runs pass and the target passes in 534 s of wall time.

    PASS coverage 90.4% of 2036 RTL lines in 24 runs, limit 90%
    PASS coverage report refuses a truncated data file: FAIL coverage data unusable: build/coverage/truncated.dat: last line is cut off

The first run, which also built the coverage model with one job, took 908 s. The CI check coverage allows
1800 s. The four left-out runs and the 81 uncovered host_if lines are where the margin can be won back.

## Coverage with every top-level CI case

With the reset and commit cases passing, make coverage runs all 28 top-level CI runs. On commit db047e2 it
reports 90.7% (1,869 of 2,060 RTL lines) and refuses the truncated data file.

## Closure tree

`make coverage` from the release run of 9cb936a (28 runs, all passing): 89.9% of 2,163 lines, below the 90%
limit. 103 of the uncovered lines are constant functions that only compute localparams and generate
conditions (secded_enc.v and secded_dec.v, the arm receiver's parity mask, data positions and CRC columns, the
event builder's data positions, host_if's chunk tables). They run at elaboration and never in simulation, so
the next commit wraps them in Verilator coverage_off and coverage_on pragmas, and secded_enc.v, left with
continuous assignments only, joins tmr_vote.v among the files without points. The same runs on that tree give
94.4% of 2,060 lines (make coverage on the tree of the next commit, whose RTL differs from 9cb936a only by
the pragmas). Counted as before, the figure is the 89.9% above.

The uncovered lines that remain are host_if's error paths (staging refusals, double errors, injection walks,
BERR time-outs), the VME slave's refused cycles, the table manager's port B configurations that the image does
not use, the clocking unit's slip recovery, and the playback unit's spy word refusals.
