# CI wall time

CI ran in 913 s with `CI_JOBS=8 bash tests/run_ci.sh` on the tree of 539a25e (load average about 22 at the
start). Four checks set that time: synth_pack (912 s), flop_check (902 s), coverage (837 s) and unit_lib
(741 s). Every other check ended within 330 s.

## Causes and fixes

flop_check ran a second synthesis of the whole image. Its Yosys script was that of `make synth` without the
closing `tee -o build/synth_stat.txt stat`, which only reads the design after the JSON is written, and with an
empty TOP_PARAMS, as in CI. The two netlists of the run were byte-identical (sha256 452adc80e0a3..., 86,000,818
bytes). flop_check now waits for synth_pack through tests/ci_after.sh and reads build/ppt_top.json. It fails
when synth_pack fails or times out, and tests/run_ci.sh starts it only after synth_pack has ended, so it holds
no job while it waits.

unit_lib ran the four table manager configurations side by side inside one check, after the other library
tests. Each configuration is now a check of its own (unit_lib_table_manager_direct, _registered, _groups and
_units), and unit_lib runs the rest (`--except 'table_manager_*'`, 44 s alone). One configuration alone took
461 s at a load average of 22.

coverage built its model once but ran its 28 runs one after another, about 680 s of simulation. The runs now go
four at a time (COVERAGE_JOBS) with the two longest cases first. Each top-level check also built its own copy
of the same Verilator model. tb/top/run_verilator.sh now keeps one model per variant in build/models, and a
lock holds later builds until the first has finished, after which Verilator finds the model up to date.

The new check playback_cells runs the playback and spy unit testbench on rtl/playback_spy.v with SYNTHESIS
defined, so its 20 DP16KD instances run on tb/netlist/ecp5_dp16kd.v and its check bit trees on the Yosys LUT4
model. It catches planted row 11:

    PASS planted_11 rtl/playback_spy.v:bit_flip caught by playback_cells in 168 s: FAIL 648667000: vertex playback frames

## Result

| Check | Before (s) | After, partial runs (s) | After, full run (s) |
|---|---|---|---|
| synth_pack | 912 | 1008 | 2139 |
| flop_check | 902 | 10 | 11 |
| coverage | 837 | 552 (2 jobs) | 1317 |
| unit_lib | 741 | 72 | 84 |
| unit_lib_table_manager_units | (in unit_lib) | 461 | time-out at 1200 |
| playback_cells | (new) | 565 | time-out at 900 |
| planted | 274 | | 564 |
| top_cases | 277 | | 837 |
| Wall time | 913 | | 2152 |

The partial runs were made with CI_ONLY at a load average of 35 to 42. The full run (`CI_JOBS=8 nice -n 5 bash
tests/run_ci.sh` from an empty build folder) shared the machine with other CI runs, five nextpnr routes and an
injection run, at a load average of 40 to 64 on 15 cores. The Verilator builds took 451 s and 439 s in it
against about 60 s in the run before the changes, synthesis took 2,103 s, and the run ended with 274 passed and 7 failed.

    stage synth: done in 2103.1 s
    [flop_check] PASS flop_check: build/ppt_top.json: 11748 in TMR copies, 654 synchronizer stages, 2073 in hand-made copies, 30736 listed (225 patterns), 0 unclassed in 0 registers, 0 stale patterns, 0 bad lines, 0 unknown cells
    wall time 2152 s

## Not met or not checked

- The full run did not meet the twenty-minute aim, and its table manager checks and playback_cells timed out.
  Their limits are now 1,500 s, the old limit of unit_lib. The full run has not been repeated on a quiet machine.
- In the full run the planted check failed on row 11, because its copies held only the files known to git and
  playback_cells was not yet added. The copies now also take files not yet added, and row 11 alone then
  passed (caught by playback_cells in 206 s).
- pincheck fails on this tree in both runs, because constraints/ppt.lpf lacks the host62 frequency line that
  scripts/gen_pins.py writes. Planted row 3 is counted as caught by that same difference.
- The line of planted row 8 is gone (re-indented), so the row leaves the table.

## Clean clones of 41cd94d, 822a12e, 49b2aef and 3423de5

`env -i HOME=$(mktemp -d) PATH=/usr/local/bin:/usr/bin:/bin:/usr/sbin:/sbin CI=true bash .ci/run` on a fresh
clone, once on 41cd94d beside the four routes of that commit and the injection set (load 15 to 25), and once on
822a12e beside the injection set on five jobs.

| Clone | Result | Wall time | Longest checks |
|---|---|---|---|
| 41cd94d | 304 passed, 5 failed | 1,175 s | synth_pack 1,088 s, table manager checks 579 to 783 s, coverage 436 s |
| 822a12e | 313 passed, 0 failed | 900 s | synth_pack 841 s, table manager checks 437 to 586 s, coverage 321 s |
| 49b2aef | 312 passed, 1 failed | 767 s | coverage failed: the new rtl/lib/parity_tree.v has no line data |
| 3423de5 | 313 passed, 0 failed | 826 s | no other job on the machine |

The five failures of 41cd94d were the block RAM model check, whose iverilog line lacked the include path of the
table manager's new bus map; cb0191c added it. The 822a12e run meets the twenty-minute aim with synthesis as its
longest check. The clone of 49b2aef failed the coverage check because the new parity tree module holds no
coverage point, and 3423de5 lists it with the other files of that kind. The run of 3423de5 had the machine to
itself.

## Clean clones of dc83620 and 0883700

The same command on a fresh clone of dc83620 beside the four seeds of the release run of f6fddc5, and of
0883700 beside the last hour of its readout-rate simulation and injection set.

| Clone | Result | Wall time | Longest checks |
|---|---|---|---|
| dc83620 | 354 passed, 1 failed | 1,560 s | top_commit_core_reset failed: its case builder returned no case |
| 0883700 | 355 passed, 0 failed | 1,505 s | synth_pack 1,136 s, table manager checks 710 to 978 s |

The builder of dc83620 had lost its last line when the BC0 move builders were merged beside it, and the next
commit restored it. Neither run had the machine to itself, so neither meets the twenty-minute aim. The last run
alone on the machine took 826 s (3423de5, above).

A fresh clone of cba8670 with `CI=true CI_JOBS=4 bash .ci/run` and an empty HOME, beside the release run of
73c9bfe (four seeds, readout-rate and the injection set):

| Clone | Result | Wall time | Longest checks |
|---|---|---|---|
| cba8670 | 358 passed, 0 failed | 2,187 s | synth_pack 1,260 s, table manager checks 618 to 749 s |

Four jobs instead of eight left the release more of the machine, and the run is the longest recorded. It does
not meet the twenty-minute aim.

A fresh clone of 72ce619 (the two proofs on one verdict function), `CI=true bash .ci/run`, empty HOME, alone on
the machine: 358 passed, 0 failed, 1,170 s, within the twenty-minute aim.

A fresh clone of 06f65e0 (the inject_targets check added, which starts after synth_pack and took 88 s),
`CI=true bash .ci/run`, empty HOME, alone on the machine: 362 passed, 0 failed, 1,087 s. synth_pack took 999 s
and the table manager checks 434 to 621 s, so synth_pack followed by the new check now sets the wall time.

A fresh clone of 508b4a6 (the copy grouping of the netlist checks moved into tmr_check), `CI=true bash .ci/run`,
empty HOME, alone on the machine: 362 passed, 0 failed, 1,272 s. synth_pack took 1,113 s this time and
inject_targets 96 s after it, so the run misses the twenty-minute aim by 72 s. Synthesis time varies between
runs of the same RTL (999 s on 06f65e0, 1,113 s here).

On c64eb38 inject_targets judges the design and target list that inject_reduced elaborated and generated, so
it no longer elaborates the design again after synthesis. A fresh clone, `CI=true bash .ci/run`, empty HOME,
alone on the machine: 362 passed, 0 failed, 1,115 s (synth_pack 1,103 s, inject_targets 11 s after it).
