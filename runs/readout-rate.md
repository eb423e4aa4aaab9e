# Readout rate at 100 kHz of accepts

We run the top-level testbench in Verilator on one long case to show that the readout sustains 100 kHz of
accepts. The case is written by tb/top/gen_rate_case.py: random events on clean links, orbit 3564,
ACCEPT_LATENCY 480 (the largest legal value) and at least 5,000 accepts. The accepts are drawn at random gaps,
one draw in twenty a burst of four accepts three crossings apart, and thinned to the trigger rules (at most one
in 3 crossings, at most 4 in 240). The mean gap is scaled to the thinning over three trial draws, and single
accepts are then added at random crossings that the rules allow until the offered load is above 100 kHz. The
generator exits with an error and leaves no case when it cannot reach that load or the number of accepts.

Every output frame and every datagram is compared with the reference model, byte for byte, and EVENTS_SENT and
EVENTS_DROPPED are read once every event has left. tb/top/check_rate.py then judges the log of the run:

| Figure | Required |
|---|---|
| accepts sent | at least RATE_ACCEPTS (5,000) |
| offered load | at least 100 kHz |
| datagrams and events received | one per accept |
| events byte-exact | every one, no readout error |
| testbench | PASS, no output frame mismatch, no bad host operation |
| bytes on the wire | 232 per datagram |
| events held | 2 to 128 |

The offered load is taken at the pins from the vertex frames that carry an accept. It is the lower of two
figures: N - 1 accepts over the time from the first accept to the last, and N accepts over the whole stream,
which includes the crossings before the first accept and the 600 after the last. Every READOUT and SUMMARY line
of the log must parse, and a missing line or figure fails the check, as does any ERROR or FAIL line.

    make readout-rate

Both runs were made in a worktree based on commit 460c6c4, with the testbench, generator and check of this
record on top, and the Verilator build limited to two jobs.

## First run: 93 kHz

The first case drew its gaps for 100 kHz before the trigger rules were applied, and the rules removed 7% of the
accepts (a single accept or a burst inside the 240 crossings after a burst loses accepts). It reached 4,651
accepts at 93.0 kHz, so check_rate.py refuses it. The generator was then made to shorten the mean gap until the
accepts after thinning came within 0.5% of the wanted rate, which took one step.

| Case | Crossings | Accepts | Rate | Bursts of four |
|---|---|---|---|---|
| before, seed 909 | 2,005,122 | 4,651 | 93.0 kHz | 139 |
| after, seed 909 | 2,005,122 | 5,004 | 100.1 kHz | 146 |

The 93 kHz run itself, made with `tb/top/run_verilator.sh` on the first case, went through: every one of the
2,005,122 output frames matched and all 4,651 events arrived byte-exact.

    READOUT readout_rate_93k: 4651 accepts sent, 4651 datagrams, 4651 events matched of 4651 expected, 0 readout errors
    READOUT readout_rate_93k: at most 5 events held (accepted, not yet sent) at stream crossing 1715968
    READOUT readout_rate_93k: 1079032 bytes on the wire, 1859.9 ns per datagram, link busy 17.29% of the 50027.994 us stream, 181.5 Mb/s on average, accept rate 92.97 kHz
    PASS readout_rate_93k 2005122 frames (verilator, 5371.1 s wall, log build/readout_rate_93k/tb_top/verilator/readout_rate_93k.log)

It simulated 51.4 ms in 5,371 s of wall time (71 minutes of CPU) on a machine loaded well above its 15 cores,
so one accept at this rate costs about 1.2 s of wall time, or 0.9 s of CPU. Generating the case takes 27
minutes more, most of it in the model's scoring.

## Run at 100 kHz

`make readout-rate` took 112 minutes from 20:59 to 22:51 UTC: 38 minutes to generate the case, the build, and
4,383 s of simulation (0.88 s of wall time per accept).

    READOUT readout_rate: 5004 accepts sent, 5004 datagrams, 5004 events matched of 5004 expected, 0 readout errors
    READOUT readout_rate: at most 5 events held (accepted, not yet sent) at stream crossing 1596345
    READOUT readout_rate: 1160928 bytes on the wire, 1859.9 ns per datagram, link busy 18.60% of the 50027.994 us stream, 195.2 Mb/s on average, accept rate 100.02 kHz
    PASS readout_rate 2005122 frames (verilator, 4382.8 s wall, log build/readout_rate/tb_top/verilator/readout_rate.log)
    PASS readout_rate: 5004 accepts at 100.02 kHz, 5004 events byte-exact, none dropped, at most 5 held, 195.2 Mb/s (18.6% busy), 1859.9 ns per datagram

| Figure | Result |
|---|---|
| simulated time, crossings | 51.4 ms, 2,005,122, every output frame compared |
| accepts taken | 5,004 at 100.02 kHz, 146 bursts of four at the rule limit |
| events received byte-exact | 5,004 of 5,004 |
| events dropped | 0 (no datagram missing, EVENTS_DROPPED read 0, EVENTS_SENT read 0x138C) |
| largest number of events held | 5 of 128 slots |
| link | 195.2 Mb/s, 18.6% busy, 1,860 ns per datagram from preamble to frame check |

The derived figures hold: 244 bytes per event on the wire give 195 Mb/s at 100 kHz, and one datagram leaves in
1.86 us plus its 96 ns gap, so a burst of four is gone within about 8 us and the derandomizer never holds more
than the burst and the stragglers around it.

## What this run does not show

- The number of events held is counted at the pins, from the vertex frame that carries an accept to the end of
  its datagram. It includes the event being copied and the one on the wire, so it bounds the derandomizer
  occupancy from above and is not read from the design.
- The links are clean: no frame errors, relocks, clock losses or resets, so the run shows the rate alone.
- The PHY is not modelled. The testbench checks the RGMII data 1 ns either side of every TXC edge at the pins.
- The run used the RTL of commit 460c6c4 and was not repeated after later commits.

## Release run of 9cb936a

`make readout-rate` as a step of the release run of 9cb936a, from an empty build folder and beside four place
and route seeds: 58 minutes to generate the case, then 5,496 s of simulation (5,102 s of CPU).

    PASS readout_rate: 5004 accepts at 100.02 kHz, 5004 events byte-exact, none dropped, at most 5 held, 195.2 Mb/s (18.6% busy), 1859.9 ns per datagram

The figures are those of 460c6c4, with the MAC's registered position flags, the host's per-copy stages and the
per-unit table buses in the RTL.

## Run on the repaired tree

The readout-rate target of the release run of f6fddc5 (`make release` in a clean clone, empty build folder),
with the gate above. Generating the case took about 24 minutes and the simulation 5,075 s of wall time beside
the four seeds, the injection set and a clean-clone CI.

    READOUT readout_rate: 5001 accepts sent, 5001 datagrams, 5001 events matched of 5001 expected, 0 readout errors
    READOUT readout_rate: at most 4 events held (accepted, not yet sent) at stream crossing 28241
    READOUT readout_rate: accepts offered at stream crossings 522 to 2003402, 49972055.888 ns apart, stream of 2004002 crossings, 50000049.900 ns
    PASS readout_rate 2004002 frames (verilator, 5075.0 s wall, log build/readout_rate/tb_top/verilator/readout_rate.log)
    PASS readout_rate: 5001 accepts at an offered load of 100.020 kHz (100.056 kHz from the first to the last accept, 100.020 kHz over the stream), 5001 events byte-exact, none dropped, at most 4 held, 195.2 Mb/s (18.60% busy), 1859.9 ns per datagram

| Figure | Result |
|---|---|
| crossings, every output frame compared | 2,004,002 |
| accepts offered | 5,001 (5,000 drawn, 1 added), 125 bursts of four at the rule limit |
| offered load | 100.020 kHz over the stream, 100.056 kHz from the first to the last accept |
| events received byte-exact | 5,001 of 5,001, none dropped |
| largest number of events held | 4 of 128 slots |
| link | 195.2 Mb/s, 18.6% busy, 1,860 ns per datagram |

## Release run of 73c9bfe

The readout-rate target of the release run of 73c9bfe (the readout settings copies without reset, the header
flags fed from two state bits), beside the four seeds and the injection set: 4,495 s of simulation.

    PASS readout_rate: 5001 accepts at an offered load of 100.020 kHz (100.056 kHz from the first to the last accept, 100.020 kHz over the stream), 5001 events byte-exact, none dropped, at most 4 held, 195.2 Mb/s (18.60% busy), 1859.9 ns per datagram

Every figure equals that of f6fddc5, as the datagrams do not depend on where the header flags are formed.
