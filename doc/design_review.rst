Design review
=============

The architecture was reviewed before design work from the requirements and the architecture alone, and a second time later
from the same two documents. Each row gives a failing case that the review worked through, its severity, the
fix now in the specification or the reason for none, and the test or run that covers it.
Where a covering run has not been made, the row says so and the README lists it as open.
Rows H1 to H8 come from failing cases worked through the change that moved the staging copy of the parameters
into a block RAM under a scrubber, and the counter snapshots into SECDED codewords. Rows HC1 to HC4 come from
the review of the host clock split, which moved the host side onto host62. Rows S15 to S17 are failing cases
found with directed testbench cases after the image had been routed.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - nextpnr checks no path between two PLL outputs. With CLKOS2 shifted 3.9 ns for the vertex bus, the second
       vertex frame has 0.26 ns into core120, and a 9 ns route on a lane enable still passes.
     - high
     - Crossing-rate logic stays in core120 on a triplicated phase counter aligned once to xing40. Vertex frames
       pass through two holding registers stable for a crossing. Every PLL C crossing has an edge budget in the
       post-route crossing report.
     - tb/unit/tb_vertex_rx.v at CLKOS2 delays of 0 and 24 eighths, failing at 32 and 40 as the budget predicts;
       scripts/crossing_report.py on the routed image
   * - R2
     - A setting changed while running lands in mid-crossing, and a parameter wider than 16 bits is half written
       between two D16 cycles, so a shadow refresh can hold a torn value for 64 crossings.
     - high
     - Configure and run modes, a full-width staging copy, a run command that commits in one cycle and a commit
       crossing C reported to the host. Parameter and table writes end with BERR in run mode.
     - tb/unit/tb_host_if.v (20-bit parameter with a refresh between its two writes, run-mode BERR)
   * - R3
     - The host-to-core request FIFO has its ends in different resets. After 21 writes, SYSRESET clears the write
       pointer while the read pointer stays at 21, and the core replays 11 stale writes.
     - high
     - Every two-clock FIFO is reset as a whole when either domain resets, core side released first. Table
       accesses end with BERR until core-ready returns.
     - tb/unit/tb_host_if.v (SYSRESET after queued table writes)
   * - R4
     - After a core reset the shadows hold reset values, and with BC0 ten crossings after release the outputs are
       valid and scored with them until the next refresh.
     - high
     - A full shadow capture at every core reset release, and a triplicated configuration-loaded flag that keeps
       the output idle until it completes.
     - tb/unit/tb_host_if.v (first access after a core reset, shadows recaptured); tb/unit/tb_arm_rx.v (core reset
       alone)
   * - R5
     - A DELAYF tap count sits in the I/O cell and cannot be triplicated or read back, so one upset moves a lane's
       sampling point and the arm stays out until the host rewrites the tap.
     - high
     - Fixed per-lane delays (DELAYG) set in the build, which are configuration memory. Whole-bit skew is a
       triplicated bit-slip setting.
     - scripts/netlist_check.py on the synthesized image (no DELAYF, 27 DELAYG), seen to fail on a netlist with
       one DELAYF
   * - R6
     - With a zero-seeded CRC an empty frame passes at all twelve offsets, so empty crossings lock the word
       boundary wrongly 11 times in 12.
     - medium
     - CRC-10 with seed 0x3FF and an inverted result. Lock drops on the fourth failure within 64 frames.
     - tests/test_model.py (empty frame at every offset); tb/unit/tb_arm_rx.v (lock from each of 12 offsets)
   * - R7
     - CLKDIVF can start on either edge-clock edge, so the output word shifts by two bits after a relock.
     - medium
     - ECLKSYNCB is stopped, CLKDIVF released from reset and STOP released from a core120 flop, so the divider
       starts on the same edge every time.
     - tb/unit/tb_clocking.v (20 relocks at random phases); top-level relock run (20 clock losses, same word
       boundary after each)
   * - R8
     - A derandomizer of 170 slots cannot have a Gray-coded pointer, because the wrap from 169 to 0 flips several
       bits.
     - medium
     - 128 slots of 256 bytes with an 8-bit Gray event counter.
     - tb/unit/tb_event_builder.v (1030 events over 1032 Gray steps, about four counter wraps)
   * - R9
     - With 256-crossing buffers and an accept latency of 254, a second accept three crossings later waits behind
       the first copy and crossing N+2 is overwritten unflagged.
     - medium
     - 512-crossing ring buffers, ACCEPT_LATENCY limited to 480 by the derivation in the specification, crossing
       numbers kept in every entry and an overwritten crossing flagged.
     - tests/test_model_scoring.py (largest accept latency); tb/unit/tb_event_builder.v (overwrite burst; the
       burst at the trigger-rule limit with the largest legal latency is not run)
   * - R10
     - A single shared crossing enable per lane feeds all three copies of the lane sequencing, so one upset makes
       the lane score one right candidate twice.
     - medium
     - Each lane keeps its own triplicated crossing phase.
     - scripts/tmr_check.py on the synthesized image; tb/inject/ runs that flip every copy A, B and C bit
   * - R11
     - Bank 0 has 56 bonded pins, but the VME signals, the oscillator and the transceiver controls need 57 or
       more.
     - medium
     - Transceiver controls move to bank 4.
     - scripts/pincheck.py, seen to fail on a planted over-full bank
   * - S1
     - The output gearing runs from PLL C, whose only reference is the lost crossing clock, so during clock loss
       the pins may carry a frozen or drifting pattern that decodes as valid survivors. A PLL model that keeps
       running would hide this.
     - high
     - Sync-error is carried inverted on the link, so zero on every lane is the idle frame. host125 holds every
       output ODDRX2F in reset during clock loss and while ECLKSYNCB is stopped.
     - tb/unit/tb_clocking.v (pins at zero during loss, PLL model stops); top-level relock run
   * - S2
     - A lane that arrives 1.04 ns later than assumed samples on the data transition, and no whole-bit slip can
       move it back to the eye, so the arm never locks.
     - medium
     - The DELAYG value of each lane is a build parameter set per installation from the measured skew (the delay
       range exceeds one bit). Bit slip covers the whole-bit remainder.
     - tb/unit/tb_arm_rx.v with a fractional-bit lane skew compensated by the lane delay
   * - S3
     - Output words pass from core120 to tx_sclk with no hold check. If tx_sclk arrives 2 ns after core120, a bit
       with 0.9 ns of delay is captured a cycle early while a slower bit is not, and the words mix two cycles.
     - medium
     - The whole frame is passed in a holding register stable for a crossing, and tx_sclk picks its words half a
       crossing away from the update. The crossing report checks earliest and latest arrival with the insertion
       delay of both clocks.
     - tb/unit/tb_output_tx.v (first bit at the crossing start, 1.5-period margins); scripts/crossing_report.py
       on the routed image
   * - S4
     - An upset in the output CLKDIVF shifts tx_sclk by one edge-clock period, which moves every output word by
       two bits until the next core reset, and nothing notices.
     - medium
     - A triplicated core120 monitor samples the tx_sclk phase every crossing. On a slip the output goes idle and
       the stop and reset sequence reruns, and the restart is counted.
     - tb/unit/tb_output_tx.v (divider slip detected)
   * - S5
     - A core reset resets the derandomizer as a two-clock FIFO, losing 100 accepted events uncounted, while the
       MAC sends the rest of a datagram from slot 0 with a correct FCS.
     - medium
     - The derandomizer is exempt from the core reset. Completed events and pointers are kept, the event being
       written is discarded and counted, and only the readout reset empties it.
     - tb/unit/tb_event_builder.v (core reset during a copy keeps completed events, discards and counts the
       event being copied)
   * - H1
     - The staging copy moves from triplicated flip-flops into a block RAM under a scrubber. The scrubber reads
       word 58 and finds a single error, the host writes word 58 two cycles later, and the write-back in the
       next cycle stores the corrected old value over it. The run command then commits the old value with no
       error anywhere.
     - high
     - A host write stops the scrub step in progress, and the step starts again on the same word.
     - tb/unit/tb_host_if.v (a host write landing at 32 offsets around the scrub step of its word, and an
       assertion that no write-back follows a host write to its word within 4 cycles), seen to fail with the
       stop removed
   * - H2
     - The run command now fills the master word by word over 92 cycles. A 64-crossing refresh, or the first
       capture after a core reset, that falls inside the copy captures a set that is half old and half new.
     - high
     - master_stable is low from 15 cycles before the copy until 12 cycles after it, and the shadows capture
       only while it is high.
     - tb/unit/tb_host_if.v (master checked against the old and new sets while master_stable is high, shadows
       at every core cycle, commits with refreshes and core resets)
   * - H3
     - During the copy every master copy loads the same decoded word. An upset in the RAM output register, or
       a stored bit flipped after the host write, would otherwise load one wrong value into all three copies.
     - medium
     - The decoder sits between the port B output register and the three per-copy load registers, each copy
       with its own load strobe.
     - tb/unit/tb_host_if.v (a data bit flipped after the run command and before the copy, master and shadows
       compared), seen to fail when the copies load the raw codeword
   * - H4
     - Two upsets in one staging word before the next scrub pass, or a word taken from the wrong address by an
       upset in the block RAM address register, cannot be corrected, and a clean codeword from another address
       would decode as valid.
     - medium
     - The codeword covers {chunk, data}. A word with a double error or another chunk number ends a host read
       and the run command with BERR, the mode stays configure and master_stable stays low, and the scrubber
       counts it in STAGING_DOUBLE.
     - tb/unit/tb_host_if.v (double error: read BERR, run command BERR, configure mode, STAGING_DOUBLE, then
       rewrite and commit)
   * - H5
     - Port A reads the addressed word every cycle. A scrub write-back to that word in the same edge gives an
       undefined read, which could reach the host as read data.
     - medium
     - A scrub write-back waits while the VME slave is away from IDLE, and the read that an access is decided on
       is made after the slave has left IDLE. The earlier quiet count of 7 cycles after every port B write held
       every access for a whole pass when every word was corrected, so the count now follows host writes only.
     - tb/unit/tb_host_if.v (read-back after every write of the race loop, read times with every word under
       correction); no test places a write-back in the exact edge of a port A read
   * - H6
     - After configuration the RAM holds zeros, which is a valid codeword of chunk 0 only, so every other
       parameter word reads as foreign and the first run command fails.
     - low
     - The 255-cycle power-on reset writes {c, 0} into every word.
     - tb/unit/tb_host_if.v (every parameter word reads 0 with DTACK after power-on)
   * - H7
     - An upset in the block RAM write address register during a host write stores the word at another address,
       so the intended word keeps its old value.
     - low
     - None in the design. The misplaced word carries the wrong chunk number, so the copy refuses the run
       command or the scrubber counts it, and the host rewrites the set. The table RAMs have the same exposure,
       and the injection runs do not flip block RAM port registers. A guarded write that reads the neighbours
       A xor 2^k before and after the write and repairs them masks the upset, but each guarded write takes 57
       core cycles, and a scrub write-back that takes longer than a clean step makes the VME response depend on
       the stored data again. Every scrub step must then take the guarded length, which is open.
     - not covered by a test
   * - H8
     - The counter snapshots were single registers. An upset in the held copy of DIVIDER_RESTARTS makes the
       next update look like a restart and sets STATUS bit 3 with no restart in the core.
     - medium
     - The snapshots cross and are held as SECDED codewords, 22 bits per counter, and are decoded where the
       read data and the status events use them.
     - tb/unit/tb_host_if.v (bits forced in held and arriving codewords, reads and STATUS unchanged), seen to
       fail with the decoders removed
   * - S6
     - The copies of every triplicated register are confined to three interleaved column sets. The static
       placer solves without regions and then legalises cell by cell, trying random tiles near the solved
       position with no limit on the attempts, and a flop fits only a tile whose flops share its clock. All
       four seeds of the complete image stayed in legalisation for over 40 minutes, and seed 2 did so with
       only the 20-tile region of the STOP flop.
     - high
     - Nothing is confined during placement. A pass between placement and routing moves each copy that shares
       a tile with another copy of its bit to the nearest tile that holds none, and the STOP driver into the
       tiles next to its gate, clearing a tile when no free site is left. It stops the run with an error when
       a cell cannot be moved.
     - scripts/tmr_placecheck.py on the routed netlist of every seed of make release, seen to fail on a route
       without the pass; the legalisation and cost figures in the separation run record
   * - S7
     - A copy flop fed through DI is moved alone. DI is reachable only from the LUT of the same logic cell, so
       the moved flop cannot be routed.
     - medium
     - The pass moves such a flop together with its LUT into a free logic cell, and never moves carry, RAM or
       wide-function cells.
     - the routed seeds of make release
   * - S8
     - Registers triplicated by hand (the readout request and reset bits, the transmit fall and sample flops,
       the core reset stages) have no copy or sync instance name. Two of their copies can share a tile while
       the pass and the placement check both see nothing.
     - medium
     - The pass and the placement check read the hand-made copies from the synthesized netlist, grouped by
       their tmr_hand attribute and names as the TMR netlist check groups them, and keep them in separate tiles
       like the library copies.
     - tests/test_tmr_placecheck.py (fails on two hand-made copies in one tile); scripts/tmr_placecheck.py on
       every routed seed
   * - S9
     - A Gray pointer copy crosses through voter A. The first synchronizer stage then samples a LUT that
       combines three flops with three different routes, which the crossing report cannot bound as a single
       source, and a transient on that LUT while one copy disagrees is taken as a second changed bit.
     - medium
     - Each copy of a pointer, an event count or a handshake flag crosses on its own chain straight from its
       flop, and the destination votes the three chains.
     - tb/unit/tb_async_fifo.v, tb/unit/tb_event_builder.v (copies agree at every step); the sync rows of the
       crossing report on the routed image
   * - S10
     - Copies of one wide register are kept apart per register. core.host.master_reg holds 673 bits per copy
       interleaved over the host side, and on seed 2 of commit 3fb27cd 247 tiles kept two of its copies because
       no tile within 24 held none of its other copies.
     - medium
     - No tile holds two copies of one bit. An upset confined to one tile then corrupts at most one copy of
       each bit, which its voter masks.
     - scripts/tmr_placecheck.py (per bit) on every seed of make release
   * - S11
     - A particle upsets flops in two neighbouring tiles that hold copy a and copy b of one bit. Neither the
       interleaved sets nor the per-bit rule keep copies of one bit more than one tile apart.
     - low
     - Separate tiles are kept. A single upset reaches one copy, a configuration upset reaches one slice, and a
       multiple-cell upset reaches two copies only across a tile edge. A distance of two tiles moved three times
       as many cells, added 8.1% wirelength and still left 133 tiles too close (doc/floorplan.rst). The
       multiple-cell case across a tile edge stays open.
     - scripts/tmr_placecheck.py --separation 2 counts such pairs on a route; not required to pass
   * - S12
     - STOP of the output gate had half an edge period (2.079 ns) from a falling core120 flop through voter A,
       with 0 to 0.5 ns of unmodelled global insertion on top. Every routed seed of 5b57676 and 51db24d missed
       it (2.39 to 2.91 ns), and even a voter next to the gate leaves no margin.
     - high
     - Three core120 copies feed three copies on the falling edge of the edge clock itself (CLKOP through a
       DCCA), copy by copy, and voter A of those drives STOP with a whole edge period. The tx_sclk phase is
       unchanged. The design assumes that ECLKSYNCB samples STOP on two falling-edge stages, as the project's
       model does (doc/clock_reset_plan.rst).
     - tb/unit/tb_clocking.v (same tx_sclk phase after every restart, one copy of either stage flipped while
       running and while stopped, no edge through the gate while STOP is asserted); both hops in the crossing
       report of every routed seed, passing on 4a1030f and 0586a98
   * - S13
     - The table manager drove one port B bus to 44 tables across the device, and every table compared that
       bus with its own read address in the same cycle. The write strobe reached the farthest tables' bypass
       compares 8.3 ns after its voter.
     - high
     - One triplicated bus register per unit (each lane, each calibration, the output stage), and each table
       compares registered copies of both addresses one edge later. A table request takes two more core cycles
       and a scrub pass 11% longer, within the VME response budget (doc/vme_timing.rst).
     - tb/unit/tb_table_manager.v with the per-unit buses in unit_lib, tb/unit/tb_table_ram.v (fails on a
       compare one edge early), top_cases and top_commit_run
   * - S14
     - After a lock drop the arm receiver wrote the frames it no longer numbered into a slot chosen by a
       free-running counter. With an early arm, frame N+2 could overwrite frame N before the core read it, so
       a frame the model calls good came out missing whenever the stream started on an edge 0 mod 4.
     - high
     - Unnumbered frames go to the spare slot 5, which is never read, and the counter is removed.
     - top_cases relock at 17 stream start offsets, top_relocks
   * - S15
     - Every source moves its BC0 from crossing B to B+2 with the arms two crossings early. The arm numbers the
       frame of B+3 as 1 and stores it over the frame of B+1 before the core reads B+1, whose output then
       carries sync_ok with the pairs of another crossing. A lowered ORBIT_LENGTH makes the local counter
       return to 0 at once and gives the same recurrence.
     - high
     - A passing BC0 frame that does not find the arm counter counting to 0, and the frame after it, go to the
       spare slot. In the crossing of a local jump (a BC0 error, or a return to 0 from above ORBIT_LENGTH-1)
       and the next, the core takes the arm entries as stale. Those two crossings leave with sync_ok clear.
     - tb/unit/tb_arm_rx.v (directed stream with jumps one and two crossings after a BC0, BC0 jump of arm and
       vertex bus, arm BC0 back in place), model tests (hand-worked stream), top_bc0_move (moves of -5 to 8
       crossings at two arm leads, ORBIT_LENGTH 200 lowered to 48, every crossing against its own frames)
   * - S16
     - A master releases the strobes of a table read 150 to 300 ns after DS0, before any answer, and starts an
       ID read 100 ns later. The late done of the table read acknowledges the ID read with the transceiver off.
       A write cut 60 to 130 ns after DS0 stores what the lines carry after the release (0xFFFF).
     - high
     - A cycle whose strobes rise before its answer is never answered. host_if completes the access with the
       offset, direction and write data that the slave holds, and the slave decodes the next cycle from IDLE.
       A write starts only when the strobes of its data edge were asserted (doc/vme_timing.rst, Slave cycle).
     - tb/unit/tb_host_if.v (cut reads and writes swept over the host62 phase, the next cycle's response time,
       drivers and data, the register value after a cut write)
   * - S17
     - A run command commits C, then a core reset or a crossing clock loss restarts the core. Every later event
       carries 0 as its commit crossing while COMMIT_CROSSING still reads C.
     - medium
     - The commit crossing has a triplicated register of its own that no reset clears, like COMMIT_CROSSING.
     - top_commit_core_reset
   * - HC1
     - With the clock monitor on host62 and PLL H lock in the host and readout resets, a PLL H relock or a
       200 ms SYSRESET either holds the crossing clock lost (core reset, trigger down for up to one orbit) or
       blinds the edge check, and the readout reset throws away up to 128 queued events.
     - high
     - host125 stays on the oscillator pin and keeps the power-on counter, the clock monitor and the readout.
       PLL H lock and SYSRESET reset host62 alone. host125 keeps its copy of the readout settings, and the core
       pauses its shadow refresh while host62 is in reset and for 8 core cycles after.
     - top_host62_resets (SYSRESET and a PLL H lock loss in mid-traffic, each with a read in the first host62
       cycle after, outputs and datagrams bit-exact throughout)
   * - HC2
     - A host reset 35 ns after a table read request resets the FIFOs, but the core's reply to word A is pushed
       after release, so the next read of word B returns A and every later read the previous word. A core
       reset with an access waiting gives neither DTACK nor BERR.
     - medium
     - Every table request carries a 4-bit tag that its reply echoes, and a reply with another tag is dropped.
       An access waiting when the table FIFOs reset or core-ready falls ends with BERR.
     - top_table_resets (reads cut by SYSRESET and by PLL C lock loss, then reads of other words, every reply
       its own word; fails with the tag check and the reply FIFO reset removed); tb/unit/tb_host_if.v
   * - HC3
     - A core reset empties the derandomizer mid-datagram without counting.
     - medium
     - None needed. The derandomizer is kept through a core reset, and only the event being written is
       discarded and counted.
     - top_loss_readout
   * - HC4
     - Readout settings copied into host125 change a few cycles after the master, with no link to the commit
       crossing C, so a datagram can carry fields from two sets and queued events go out under the new set.
     - medium
     - host125 keeps pending and active copies. A run command offers the settings with a commit number, which
       the core stores with every event, and the MAC makes the pending copy active before a datagram whose
       event carries its number. The number changes at the edge that reports C.
     - top_readout_commit (events queued across C, every datagram header against the set of its event's
       commit crossing); tb/unit/tb_readout_settings.v with its planted faults
