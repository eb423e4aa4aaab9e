Clock and reset plan
====================

The image has four PLLs and one oscillator. PLL C multiplies the 40.08 MHz crossing clock into the core, vertex
bus and output link clocks, PLL L and PLL R regenerate the bit clocks of the two arms from their forwarded
clocks, and PLL H halves the 125 MHz oscillator into host62 for the VME slave and the host registers. The
oscillator itself runs the power-on counters, the clock monitor and the readout. Crossing-rate work stays inside core120
on a triplicated crossing phase, and every path between two clocks is a synchronizer, a holding register read
at a fixed phase, or a reset chain. The facts below are taken from rtl/clocking.v, rtl/ppt_core.v and the
units, and are checked against the specification. Where the two disagree, the section on open points says so.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - MHz
     - Source
     - Phase
   * - xing40
     - 40.08
     - PLL C CLKOS3 (divide by 12), which is also the PLL feedback
     - zero
   * - core120
     - 120.24
     - PLL C CLKOS (divide by 4)
     - zero
   * - vtx80
     - 80.16
     - PLL C CLKOS2 (divide by 6)
     - three VCO periods (6.24 ns) late, set by VERTEX_PHASE_COARSE = 3 and VERTEX_PHASE_FINE = 0 of ppt_top
   * - tx_eclk
     - 240.48
     - PLL C CLKOP (divide by 2) through ECLKSYNCB (tx_sync)
     - zero, gated by STOP
   * - tx_edge_fabric
     - 240.48
     - PLL C CLKOP through the primary clock buffer tx_edge_buffer (DCCA), for the STOP stage only
     - zero, never gated
   * - tx_sclk
     - 120.24
     - CLKDIVF (tx_divider, DIV 2.0) from tx_eclk
     - half a core120 period after core120, fixed by the divider start
   * - left_eclk, left_sclk
     - 240.48, 120.24
     - PLL L CLKOP from left_clk, ECLKSYNCB (left_sync) and CLKDIVF (left_divider)
     - free against the core
   * - right_eclk, right_sclk
     - 240.48, 120.24
     - PLL R CLKOP from right_clk, ECLKSYNCB (right_sync) for the lanes, a second ECLKSYNCB
       (right_divider_sync) and CLKDIVF (right_divider) for right_sclk
     - free against the core
   * - host125
     - 125.00
     - osc125 pin (PCLKT0_0), no PLL
     - unrelated to every other clock
   * - host62
     - 62.50
     - PLL H CLKOP (divide by 10) from osc125 through the general routing
     - unrelated to every other clock, host125 included

The three crossing-clock PLLs use CLKI_DIV 1, internal feedback from CLKOS3 (FEEDBK_PATH INT_OS3) with CLKFB_DIV 1 and
CLKOS3_DIV 12, so each VCO runs at 480.96 MHz (2.079 ns). PLL C enables CLKOP, CLKOS, CLKOS2 and CLKOS3, and
the arm PLLs use CLKOP only. Every phase is the zero phase of its divider (CPHASE = DIV - 1) except CLKOS2, whose
CPHASE is 5 + VERTEX_PHASE_COARSE. In the routed seed 1 of commit 3fb27cd the PLLs sit at X124/Y94 (PLL C,
lower right), X1/Y4 (PLL L, upper left) and X125/Y4 (PLL R, upper right).

PLL H takes the oscillator with CLKI_DIV 2, feedback from CLKOP (FEEDBK_PATH CLKOP, CLKFB_DIV 1) and CLKOP_DIV 10,
so its VCO runs at 625 MHz and CLKOP at 62.5 MHz. It is the free PLL at the lower left, and nextpnr places it
there because the other three are bound by their input pins. The oscillator pin is not a PLL input of that
site, so the general routing adds an unknown delay and host62 has no fixed phase to host125. We treat the two
as unrelated clocks.

nextpnr gives every PLL output its own unrelated clock and checks no path between two of them. The FREQUENCY
statements of constraints/ppt.lpf set the rate of each net, and constraints/crossings.txt lists every crossing
for the post-route crossing report.

Edge clocks and dividers
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Edge clock gates and dividers
   :header-rows: 1

   * - Clock
     - Gate and divider (routed seed 1 of 3fb27cd)
     - STOP and divider reset from
     - Start
   * - tx_eclk, tx_sclk
     - ECLKSYNC0_BK3 at X126/Y47, CLKDIV0 at X126/Y46
     - core reset sequencer (core120). STOP comes from voter A of tx_stop_stage, three flops on the falling
       edge of tx_edge_fabric, the divider reset from copy A of the sequencer.
     - fixed edge, so the output word boundary never moves
   * - left_eclk, left_sclk
     - ECLKSYNC0_BK7 at X0/Y46, CLKDIV0 at X0/Y46
     - left arm_clock_start (host62)
     - free edge, the receiver hunts the word boundary
   * - right_eclk, right_sclk
     - ECLKSYNC0_BK2 and ECLKSYNC1_BK2 at X126/Y46, CLKDIV1 at X126/Y46
     - right arm_clock_start (host62), one STOP for both gates
     - free edge

The output divider starts from a stopped edge clock. The sequencer raises STOP, waits 16 core cycles, holds
CLKDIVF in reset for 16 cycles, releases it and waits 16 more, then drops its STOP bit at the core120 edge E
that opens crossing phase 0. STOP reaches the gate through two triplicated stages:

- copy n of tx_stop_launch (core120) takes vote n of the sequencer at E + 8.32 ns,
- copy n of tx_stop_stage takes copy n of tx_stop_launch on the next falling edge of the edge clock, one VCO
  period (2.079 ns) later,
- voter A of tx_stop_stage drives STOP, and the first falling-edge stage of ECLKSYNCB takes it a whole edge
  period (4.158 ns) after it was launched.

tx_stop_stage runs on CLKOP of PLL C itself, brought onto a primary clock by tx_edge_buffer, so the voter and
its route to the gate have a whole edge period. The two falling-edge stages of ECLKSYNCB then pass the edge
clock from its rising edge at E + 10 VCO periods (E + 2.5 core periods), which is a core120 falling edge, so
tx_sclk rises half a core period after core120 after every start. The transmitter reset follows at least 8
core cycles after the STOP bit drops, while the first tx_sclk edge comes 2.5 core cycles after it.

No single upset can move that edge. A flipped copy of either stage lasts until the next edge of its own clock
and reaches one input of voter A only, so the gate neither stops while the output runs nor opens early while
the divider waits. tb_clocking flips one copy of each stage in both states and checks the tx_sclk phase, the
output word boundary and that no edge passes the gate while STOP is asserted.

Both STOP stages, voter A and the sequencer voters packed with tx_stop_launch are moved next to ECLKSYNC0_BK3
by constraints/place.py, each core120 copy within one tile of the edge-clock copy it feeds. nextpnr derives
the 240.48 MHz of tx_edge_fabric from PLL C but checks neither hop, because both are cross-domain paths and
STOP is an unclocked endpoint for it. The crossing report bounds them with these rows:

.. list-table:: STOP timing
   :header-rows: 1

   * - Path
     - Bound, latest and earliest
     - Clock insertion assumed beyond the routed figure
   * - tx_stop_launch copy n to tx_stop_stage copy n
     - 2.079 ns and -2.079 ns (one VCO period each way)
     - 0 to 0.5 ns on core120 and on tx_edge_fabric
   * - tx_stop_stage through voter A to STOP
     - 4.158 ns and 0 ns (one edge period, never the launching edge)
     - 0 to 0.5 ns on tx_edge_fabric, none on the edge clock ahead of the gate

We placed and routed rtl/clocking.v with output_tx and crossing_sync in a small wrapper (full device, pins of
the image, the static placer and constraints/place.py, seed 1). The first hop reached 1.353 ns latest and
-0.044 ns earliest, and the STOP hop 2.695 ns and 1.380 ns (clock-to-out 0.40 ns, 0.80 ns to the voter,
0.18 ns LUT, 0.80 ns to STOP). The STOP hop therefore keeps its bound with up to about 1.9 ns of unmodelled
global insertion instead of 0.5 ns. The whole image was not routed with this change.

The design relies on three facts that were not measured:

- ECLKSYNCB samples STOP on falling edges of ECLKI through two stages, as the primitive model of the
  testbenches does, and its setup and hold on STOP are taken as zero,
- CLKOP can drive the ECLKSYNC input on its dedicated edge route and a DCCA at once. nextpnr routes it so,
  but the bitstream has not been tried on a device,
- the two primary clocks of one PLL differ by less than 0.5 ns in insertion beyond the routed figures.

Each arm divider is started from host62
instead. STOP and the divider reset are held while the arm PLL lock is counted (255 host62 cycles), the divider
reset is released, STOP follows 16 cycles later and the arm reset 16 cycles after that. The start edge is
therefore not tied to any other clock. A COMMAND arm reset finds the PLL locked and holds the divider reset for
16 cycles instead of the lock count.

Clock domains of the units
--------------------------

.. list-table:: Units by clock
   :header-rows: 1

   * - Clock
     - Units and registers
   * - core120
     - crossing_sync, config_shadow, the core side of arm_rx (deskew read, frame check, unpacking, counter
       pulses), both calibration units, the core side of vertex_rx (frame check, calibration), the twelve
       pair_lane units, best_sorter, the status pipeline, output_stage, the core side of output_tx (holding
       register, divider monitor), the error counters, table_manager, the core ends of the table FIFOs and of the
       counter snapshots, ring_buffer, the core side of event_builder, the core reset sequencer and the core side
       of the readout reset
   * - core120, falling edge
     - frame_b_check of vertex_rx
   * - tx_edge_fabric, falling edge
     - tx_stop_stage (STOP of the output gate), fed by tx_stop_launch in core120
   * - vtx80
     - vertex capture (in the I/O logic), the holding registers hold0 and hold1, their triplicated BC0 and
       accept bits and the select register
   * - left_sclk, right_sclk
     - arm_rx_link of each arm (bit slip, word boundary hunt and lock, arm crossing counter, deskew write) and the
       destination of the bit-slip transfer, with IDDRX2F on the eclk and sclk pair
   * - tx_sclk
     - the tx side of output_tx (tx phase, tx frame) and ODDRX2F on the tx_eclk and tx_sclk pair. The falling edge
       of tx_sclk clocks the phase copies that the divider monitor samples.
   * - host125
     - clock monitor, both power-on counters, the readout hold counter, the derandomizer read port, udp_tx,
       rgmii_tx, the PHY reset and the source end of the EVENTS_SENT snapshot
   * - host62
     - vme_slave and host_if (registers, staging RAM and scrubber, master copies, run command, readout settings
       offer), the host ends of the table FIFOs and snapshots, the host port of playback_spy, both
       arm_clock_start sequencers and the core reset command toggle
   * - xing40
     - the three free-running toggles xing_toggle, nothing else

Crossings
---------

Every crossing below is built to need at most one destination period or a stated edge budget, because nextpnr
checks none of them. The synchronizer kinds are:

- sync: two flops per copy in tmr_sync, three copies and three voters, for a single bit or a Gray code,
- reset chain: tmr_reset_sync, asserted at once and released through two flops, one chain per copy and no
  voter,
- handshake: a request and an acknowledge, each through a sync, with the data held stable until the acknowledge
  is seen,
- holding register: data written in the source clock and read at a fixed phase while it is stable,
- deskew read: a register written in an arm clock, whose phase is free, and read by core120 at a fixed cycle,
  safe while the arm frames arrive inside the on-time window,
- memory: a dual-clock RAM addressed so that a word is never read while it is written.

The crossing report takes a sync as safe only when its first flop takes the crossing on its data input and
drives nothing but the second flop, on the same clock and edge.

.. list-table:: Clock crossings
   :header-rows: 1

   * - From, to
     - Signals
     - Kind
     - Bound
   * - xing40 to core120
     - xing_toggle, one per copy
     - one sample flop per copy (toggle_sample), then the triplicated phase is aligned once and runs free
     - one core120 period
   * - xing40 to host125
     - xing_toggle, for the clock monitor
     - sync, one chain per copy (toggle_sync)
     - two host125 periods
   * - vtx80 to core120
     - select, sampled by select_sample at the crossing edge, frame B checked from the capture register by
       the falling-edge frame_b_check in cycle 3, frame A (hold0 or hold1 with its BC0 and accept copies)
       read at the start of cycle 4, frame B at the start of cycle 5
     - holding registers read at fixed cycles
     - the vertex read table of the specification, 2.08 ns or more on each side at the three-period CLKOS2
       delay
   * - core120 to tx_sclk
     - the 120-bit frame
     - holding register (output_tx hold), taken by tx_sclk in tx phase 1
     - 1.5 core120 periods on each side, earliest and latest arrival both checked
   * - tx_sclk to core120
     - tx phase copies (rising and falling tx_sclk)
     - two core120 flops per copy, in the divider monitor
     - half a core120 period from the launching edge
   * - core120 to tx_edge_fabric
     - STOP, copy n of tx_stop_launch to copy n of tx_stop_stage
     - timed, both copies next to the gate
     - one VCO period
   * - tx_edge_fabric to tx_eclk gate
     - STOP, from voter A of tx_stop_stage
     - timed, same PLL output on both sides
     - one edge period
   * - core120 to tx_eclk gate
     - divider reset
     - reset released while the edge clock is stopped
     - 16 core cycles
   * - core120 to tx_sclk
     - transmitter reset
     - reset chain (tx_reset_sync)
     - none needed
   * - left_sclk, right_sclk to core120
     - deskew buffer words
     - memory, addressed by the arm crossing number and read at a fixed cycle
     - one crossing between write and read
   * - left_sclk, right_sclk to core120
     - fresh flags of the slots (fresh_read in arm_rx)
     - deskew read, at the edge that reads word 0
     - one core120 period either way (see below)
   * - left_sclk, right_sclk to core120
     - link status (locked, heartbeat, CRC error and lock loss toggles)
     - sync (status_sync in arm_rx)
     - one core120 period per bit
   * - core120 to left_sclk, right_sclk
     - LEFT_BIT_SLIP, RIGHT_BIT_SLIP from the shadows
     - handshake (config_shadow_handshake)
     - one destination period
   * - core120 to left_sclk, right_sclk
     - ORBIT_LENGTH
     - none, static while running
     - none needed
   * - host62 to core120
     - master parameter set and its commit number
     - handshake: master_stable, capture_request and host_run through a sync, shadows captured in core120
     - the master changes only while master_stable is low, 14 host62 cycles after it falls and 11 before it
       rises
   * - host62 to core120
     - host62 reset
     - one chain per copy (host_reset_sync in config_shadow), straight from reset_stage_a, _b, _c
     - one core120 period, and the capture pause covers 8 core cycles after the release is seen
   * - core120 to host62
     - capture_ack with the commit crossing, config_loaded, crossing_synced, arm locks, table path flags
     - registered per copy in core120 (core_flags_launch), one chain per copy (status_sync), the commit
       crossing held while capture_ack is high
     - one host62 period
   * - host62 to and from core120
     - table requests and replies, each with its 4-bit tag
     - memory with Gray pointers (async_fifo, 4 words each way), reset as a whole from either side
     - one destination period per pointer bit
   * - core120 to host62
     - error counters, arm counters
     - handshake (host_if_snapshot, three instances), request and acknowledge one chain per copy
     - one host62 period
   * - host62 to core120
     - table path request, scrub enable, counter clear, core reset command
     - one chain per copy (host_request_sync, scrub_sync, clear_sync, core_input_sync), straight from
       core_request_launch and command_toggle
     - one core120 period
   * - host125 to core120
     - clock lost, gearing hold
     - one chain per copy (core_input_sync), straight from monitor_state
     - one core120 period
   * - host125 to host62
     - power-on reset, clock lost, derandomizer not empty
     - power-on copy n as the asynchronous reset of host62 chain n (clock_reset_sync) and of the monitor
       power-on chain (power_on_host_sync), the clock loss flag and the not-empty flag one chain per copy
       (lost_stage and lost_near, derandomizer_sync), straight from lost_stage and readout_not_empty_stage
     - one host62 period
   * - host125 to host62
     - EVENTS_SENT
     - handshake (events_counter_snapshot)
     - one host62 period
   * - host62 to host125
     - readout settings offer, host62 reset, readout reset command, counter clear
     - the offer held stable and announced by a toggle per copy, every other signal straight from its flop of
       each copy onto its own chain (readout_toggle_sync, readout_clear_sync). The reset command is a toggle
       and the clear is held for three host62 cycles, so neither depends on a short pulse.
     - one host125 period, the offer stable for 8 host125 cycles before the toggle can be seen
   * - core120 to host125
     - hold request of the sequencer
     - one chain per copy (monitor_sync), straight from sequence_state
     - one host125 period
   * - host125 to tx gearing
     - tx_hold, asynchronous reset of every ODDRX2F
     - asynchronous, from the monitor voter
     - none needed
   * - core120 to host125
     - derandomizer slots and the completed-event Gray counter
     - memory, and sync of the 8-bit Gray counter (written_sync_reg in udp_tx)
     - one host125 period per bit
   * - host125 to core120
     - released-event Gray counter
     - sync (read_sync_reg in event_builder)
     - one core120 period per bit
   * - host62 to left and right arm clocks
     - STOP, divider reset, arm reset
     - timed while the edge clock is stopped, and reset chains (left_reset_sync, right_reset_sync)
     - none needed
   * - VME pins to host62
     - AS, DS0, DS1, WRITE and the geographic pins, SYSRESET
     - sync. Address, modifier, data and LWORD pass one register per copy and are used only after the strobes
       are seen and have settled
     - two host62 periods
   * - PLL locks to every domain
     - PLL C lock, PLL L, PLL R and PLL H lock
     - reset chain in core120 (align_reset_sync), sync in host62 for the arm PLLs, reset chain in host62
       (clock_reset_sync) for PLL H
     - none needed

The fresh flags change with the write of word 0 and are taken with the read of word 0, so their margins
come from the on-time window. A frame whose first bit arrives at the start of local crossing N has its word
0 written at least 8.38 ns before the read at the worst gearing phase (the window edge runs of the arm unit
testbench), so a flag must arrive within 8.38 ns. The flag of N is cleared by the word-0 write of N+3, and for
a frame at the early end of the window that write comes at least 10.25 ns after the read. The clear may
therefore reach the core no more than 10.25 ns early, less the edge clock insertion, which the input delay
taps take back from the launch. We bound the routed delays at one core period (8.32 ns) on both sides, which
keeps 1.9 ns for that insertion.

Resets
------

Every reset reaches its registers as three copies. The rule is that copy n of a reset clears only copy n of
triplicated state, and that a register outside the copies is cleared by the vote of the three copies or not at
all.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Source
     - Chain and copies
     - Clears
   * - power-on, monitor side
     - configuration of the device
     - 10-bit triplicated counter in rtl/clocking.v, 1023 host125 cycles, one register per copy, and a reset
       chain per copy into host62 (power_on_host_sync)
     - clock monitor, and in host62 the core reset command toggle and both arm_clock_start sequencers
   * - host (host62)
     - its own 8-bit triplicated power-on counter in host_if (255 host125 cycles) or PLL H not locked, through a
       reset chain per copy, or VME SYSRESET (sync), and the power-on pass over the staging RAM
     - one register per copy (reset_stage_a, _b, _c)
     - vme_slave, the access state of host_if, the host side of the table path and the host ends of the
       snapshots, and it pauses the shadow capture in core120. Mode, staging, master, readout addresses and
       their offer, the commit number, the request tag, the readout path and the other kept registers are
       never reset.
   * - host power-on
     - the same power-on counter in host_if
     - one register per copy (power_on_stage_a, _b, _c)
     - the readout hold counter, so the readout reset runs once, and the PHY reset
   * - align
     - PLL C lock
     - reset chain in core120 (align_reset_sync)
     - crossing phase alignment, core reset sequencer, core_input_sync, and it asserts every reset below
   * - core
     - sequencer copy n or align copy n. The sequencer asserts it on clock loss, on a COMMAND core reset and
       until the phase is aligned.
     - 24 registered copies (core_reset_stage), one per unit
     - config_shadow (shadows recaptured), crossing_sync counter, core side of both arms, both calibration units,
       vertex_rx core side, the twelve lanes, the sorter, output_stage and the status phase, the counters, ring
       buffer and event builder, table_manager, the core side of host_if
   * - transmitter, core side
     - sequencer or align. Also asserted for a divider restart.
     - one registered copy (tx_core_reset_copy)
     - core side of output_tx (phase, holding register, divider monitor)
   * - transmitter, tx_sclk side
     - sequencer or align
     - reset chain in tx_sclk (tx_reset_sync)
     - tx phase and tx frame of output_tx
   * - gearing hold
     - clock monitor (clock lost or sequencer hold request)
     - the monitor voter, asynchronous
     - every output ODDRX2F, so the pins send the idle frame
   * - left arm, right arm
     - arm PLL lock held 255 host62 cycles, COMMAND arm reset, power-on
     - arm_clock_start in host62, then a reset chain in the arm clock
     - arm_rx_link of that arm, the destination of its bit-slip transfer
   * - readout
     - COMMAND readout reset (a toggle per copy from host62) or the host power-on, held 15 host125 cycles
     - readout_request per copy, sync into core120 and vote, readout_core_reset per copy, sync back and vote,
       readout_host_reset per copy
     - event builder control and derandomizer pointers (core side), udp_tx (host side)
   * - table path
     - host reset or core reset
     - path state machines on both sides and the reset handshake of async_fifo
     - both table FIFOs as a whole, core side released first

Release order
~~~~~~~~~~~~~

After configuration the resets leave in this order:

1. The host power-on falls after 255 host125 cycles (2.0 us). Once PLL H has locked as well, host62 writes
   every staging word with its own number and zero data, one word per cycle, and the host reset falls after
   the last one. The VME slave enables its transceivers 3 cycles later, and the host can now read registers
   and write the staging set.
2. The monitor power-on falls after 1023 host125 cycles (8.2 us). Until then the monitor holds the gearing and
   reports the clock as lost.
3. When PLL C locks, the align chains release and the crossing phase aligns to the first xing40 toggle seen.
4. The sequencer waits for the hold to be seen in core120, stops tx_eclk, resets and releases CLKDIVF, releases
   STOP in phase 0, waits at least 8 cycles and releases the transmitter's tx_sclk reset in phase 0. It then drops
   its hold request and waits until the monitor has released the gearing.
5. In crossing phase 1 the sequencer releases the core and transmitter resets, and every registered copy leaves
   reset at the edge that opens phase 0, so all unit phases start together.
6. config_shadow captures the master set at its first decision (configuration loaded), the table path
   completes its handshake (core ready in MODE), and the crossing counter waits for the first good vertex BC0.
7. Each arm leaves reset on its own after its PLL has held lock for 255 host62 cycles and its divider has
   started, and its frames count once it has locked and seen its BC0.

A lost crossing clock raises the monitor's hold at once, and the sequencer and the align chains reassert the core
and transmitter resets. When PLL C relocks, steps 3 to 6 run again without host action. A COMMAND core reset
first asserts the core reset and the transmitter's core reset alone for 14 core cycles (STEP_DRAIN), so that
the idle frame reaches the pins before the gearing is held, and then runs steps 4 to 6.

Settled points
--------------

Writing this plan turned up differences between the specification, the crossing list and the RTL. We settled
them as follows. The specification now describes the RTL where the difference was internal, and the RTL
changed where the old design could not meet its bound.

- xing40 is the CLKOS3 output of PLL C, which is also the PLL feedback, and only the three toggles run on it.
  The specification's clock table now says so.
- The bit-slip settings go from the core120 shadows to the arm domains by handshake (config_shadow_handshake).
  The specification's crossing table now has this source.
- The counters are snapshot by handshake (host_if_snapshot), not passed through FIFOs. The specification now
  names the snapshot, and its request and acknowledge cross one chain per copy.
- The specification's crossing table now has rows for the arm link status, the fresh flags read with the
  deskew buffer, the divider monitor, the gearing hold, both readout Gray counters and the table path flags.
- The vtx80 reset chain (vtx_reset_sync) drove nothing and is removed from the RTL with its crossing list row.
  The vtx80 registers are reloaded every period and need no reset, and core120 samples the select rather than
  relying on its value.
- The two power-on counters stay, 255 host125 cycles in host_if for the host reset and 1023 in the clock unit
  for the monitor and both arm starts, which SYSRESET does not restart. The specification names both.
- Every chain of the readout request and release carries all three copies, and each destination copy votes
  them. The specification now says so, and every first stage still sees one source flop.
- The crossing list and the RTL both use CLKOS2_CPHASE 8 (three VCO periods), and the specification states it.
  The vertex reads moved instead of CLKOS2 (Crossings above).
- The clock monitor keeps 7 host125 cycles (56 ns). Two crossing periods was our own figure, not a requirement,
  and with a running clock the count of cycles without a toggle change never passes 4, even with a late first
  stage, so 7 leaves three cycles of margin. The specification now gives 7 cycles.
- The arm dividers start on a free edge, and the word boundary hunt absorbs either phase. The specification has
  a section on it. The README's statement that their phase is fixed in hardware is wrong.
