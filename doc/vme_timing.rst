VME timing budget
=================

The host reaches the image through a VME64x A24/D16 slave (vme_slave inside host_if) that runs entirely on
host62, 62.5 MHz from PLL H, so one cycle is 16 ns. The bus is asynchronous and fully handshaken: the slave
synchronizes the strobes, decodes the cycle, waits for the register file or the table path, and answers with
DTACK or BERR, which the master waits for. The budget therefore has two parts. The response time sets the margin
to the bus timer of the crate. A few edge relations on the board are not covered by the handshake and need
margins of their own: write data through the data transceiver, read data ahead of DTACK, and the release of
the bus at the end of a cycle.

Board path
----------

- Address, modifier, data, the strobes, DTACK and BERR sit on bank 0 (top side of the device).
- The transceiver controls (vme_data_dir, vme_data_oe_n, vme_ctrl_oe_n), the geographic address, IACK,
  SYSRESET and the interrupt daisy chain sit on bank 4 (bottom side), because bank 0 is full. Their routes cross
  the die.
- Data passes one bidirectional transceiver, turned by vme_data_dir (1 drives the bus) and enabled by
  vme_data_oe_n. Address, modifier and strobes pass input transceivers enabled by vme_ctrl_oe_n. DTACK and BERR
  leave through open-collector drivers.
- No VME pin uses an I/O register. Strobes meet the first flops of their synchronizers, and address, modifier,
  data, LWORD and IACK meet one pin register per copy in the logic array.

Assumed figures
---------------

Every figure in this table is assumed, and none has been measured on a board. The bus figures are the ones we
take for a slave from the VME64 standard (ANSI/VITA 1-1994) and its VME64x extensions (ANSI/VITA 1.1), and must
be checked against their timing tables. The transceiver figures stand for the board's parts, which are not
chosen yet. nextpnr does not model the I/O buffers, so their delays are assumed as well.

.. list-table:: Assumed figures
   :header-rows: 1

   * - Name
     - Figure (assumed)
     - Meaning
   * - t_as_setup
     - 10 ns min
     - address, modifier, LWORD and IACK valid at the slave's connector before AS falls (35 ns at the master)
   * - t_ds_setup
     - 10 ns min
     - write data valid at the slave's connector before the first data strobe falls
   * - t_ds_skew
     - 10 ns max
     - DS1 after DS0, or the reverse, at the slave's connector
   * - t_read_valid
     - 0 ns min
     - read data valid at the connector before DTACK falls
   * - t_bus_timer
     - 4 us min
     - bus timer of the system controller, the shortest setting in common use
   * - t_xcvr
     - 1.0 to 4.5 ns
     - transceiver propagation, either direction
   * - t_xcvr_en, t_xcvr_dis
     - 1.0 to 6.0 ns
     - transceiver output enable and disable after its enable pin
   * - t_oc
     - 1.0 to 5.0 ns
     - DTACK and BERR driver, input to output low
   * - t_obuf
     - 1.5 to 3.0 ns
     - FPGA LVCMOS33 output buffer
   * - t_ibuf
     - 0.8 to 1.5 ns
     - FPGA LVCMOS33 input buffer

The master releases the strobes only after it has seen DTACK or BERR, and starts the next cycle only after it has
seen both released. No other bus rule is used below.

Routed delays in the logic array
--------------------------------

These are routed figures, not assumed ones. They come from seed 1 of the first full route with the host side on
host62, whose vme_slave and host_if are those of commit eb3521a. They were read from its SDF by adding the
interconnect and cell delays from the clock pin of the launching flop, through the voter, to the pad, or from
the pad to the first flop. The I/O buffers and the clock network are not included. The present slave drives its
pins from the same state bits, but the placement may move with every route, so the figures show the size of the
effect and are not a bound.

.. list-table:: Routed delays, seed 1 with the host side on host62
   :header-rows: 1

   * - Path
     - Delay (ns)
   * - cycle state to vme_dtack_n, vme_berr_n
     - 2.19 to 3.56
   * - cycle state to vme_data_oe_n (bank 4)
     - 8.01 to 9.81
   * - cycle state to vme_data_dir (bank 4)
     - 7.47 to 8.85
   * - cycle state to vme_ctrl_oe_n (bank 4)
     - 8.17 to 10.01
   * - cycle state to vme_d output and output enable
     - 2.04 to 3.70
   * - vme_d pad to its pin registers
     - 0.63 to 1.73
   * - AS, DS0, DS1, WRITE pad to the first synchronizer stage
     - 0.88 to 1.82
   * - address, modifier and LWORD pad to their pin registers
     - 0.67 to 2.40
   * - IACK pad (bank 4) to its pin registers
     - 6.13 to 7.03
   * - setup of a logic array flop
     - 0 (hold 0.21 to 0.23)

The paths to the bank 0 pins take 2 to 4 ns, while the three transceiver controls take 8 to 10 ns to reach
bank 4.

Slave cycle
-----------

E1 is the first host62 edge that takes the falling data strobe into the first stage of its synchronizer. It
comes 0 to 16 ns after the strobe reaches that flop, or 16 ns later still when the first stage resolves late.
The strobes are seen by the logic after E2. The edges below are counted from E1 and are those of the RTL.

.. list-table:: Edges of a register access
   :header-rows: 1

   * - Edge
     - Read
     - Write
   * - E3
     - IDLE to SETTLE, which waits 3 cycles for the second strobe and the address match
     - same
   * - E6
     - start pulse to host_if, vme_data_dir set and the pins driven with the last read word
     - transceiver enabled towards the logic (vme_data_oe_n low), ENABLE
   * - E7
     - transceiver enabled towards the bus (vme_data_oe_n low)
     -
   * - E8
     -
     - write data captured in the pin registers
   * - E9
     - host_if in A_DECIDE
     - start pulse with the write data
   * - E10
     - decision in host_if (done, read data)
     -
   * - E12
     - the slave sees done through its two answer registers
     - host_if in A_DECIDE
   * - E13
     - ACCESS to DRIVE, read data on vme_d
     - decision in host_if
   * - E15
     - DTACK
     - the slave sees done
   * - E16
     -
     - DTACK or BERR

A read turns the transceiver towards the bus at E7, long before its data is known, so that DTACK has to wait
only for the data and not for the long route of the enable to bank 4. Until E13 the pins carry the word of the
previous read.

A cycle whose master releases either data strobe before it is answered is never answered. The slave drops the
drivers and the enable as soon as it sees the release. An access that has already started (a read at E6, a write
at E9) is completed by host_if with the offset, direction and write data that the slave holds, and its answer is
dropped. The slave then returns to IDLE and decodes the next cycle from there, even if that cycle's strobes are
already asserted, so that cycle is answered later by the time the cut access still needed. A write starts at E9
only if both strobes were still asserted at the E8 edge that captured its data, as seen one cycle after the data
because the strobes pass two synchronizer stages. Otherwise it is not done. A D16 cycle that loses one strobe in
SETTLE is released without BERR.

An access that is decided with an error in host_if (unmapped offset, a core counter while the core is not ready,
a lane table read with TABLE_READ_LANE above 11) skips DRIVE, so a read ends with BERR at E13. A byte access or
LWORD low ends with BERR at E6 and never drives the data pins. When the strobes rise, the slave sees it 2 to 3
cycles later and releases DTACK, BERR and the transceiver enable at the same edge, and the data drivers one cycle
after that.

The staging scrubber never delays an access. A scrub write-back waits while the slave is away from IDLE, because
a write on port B can spoil a port A read of the same word in that cycle, and the port A read that a decision at
E10 uses is made at E5, after the slave has left IDLE. Only a host write to the staging RAM holds the next
decision, for 7 cycles.

Table accesses
~~~~~~~~~~~~~~

A table access is decided at E10 (E13 for a write) and then crosses into core120 and back:

- host_if writes the request into the request FIFO at E12 (E15 for a write),
- the Gray pointer reaches core120 through its synchronizer, and table_manager takes the request 5 to 7 core
  cycles after the first core edge that follows the FIFO write, because the request word is decoded over two
  core cycles on its way to the holding register, and while idle the FIFO is read and the request port of
  table_manager is open only in every other cycle,
- table_manager serves it, and the reply enters the reply FIFO 11 core cycles after it was taken for a read,
  7 for a write, 14 for an injection into a single table and 10 more for every further copy (124 for a lane
  table with its 12 copies), because port B passes the bus register of its unit and every further copy
  takes ISSUE, WAIT0 to WAIT3, DECODE, ACT, WRITE, WHOLD and WRITTEN,
- while scrubbing is on, a scrub step may be running when the request arrives, which delays it by up to
  11 core cycles. Every scrub step passes the write phases whether or not it writes a corrected word back, so
  the delay depends on the phase of the request and never on the data,
- the reply pointer reaches host62 through its synchronizer, and DTACK or BERR follows 8 host62 cycles after
  the first host edge that sees it (6 for a write).

Response times
--------------

Each figure runs from the falling data strobe at the first synchronizer flop to DTACK or BERR leaving the slave's
register. The worst case adds the phase of every crossing, one late resolution in each synchronizer on the way,
and the longest scrub step. It is (host62 cycles + 2) x 16 ns for an access that stays in host62, and
(host62 cycles + 4) x 16 ns + (core120 cycles + 13) x 8.32 ns for a table access. The simulated column is the
range over the accesses of the host_if unit testbench, which models the table manager, so the table rows were
not simulated at 62.5 MHz.

.. list-table:: Response times
   :header-rows: 1

   * - Access
     - host62 cycles
     - core120 cycles
     - Simulated (ns)
     - Worst case (ns)
   * - byte access or LWORD low, BERR
     - 5
     - 0
     - 94.0
     - 112
   * - read decided with BERR
     - 12
     - 0
     - 205.5 to 206.0
     - 224
   * - register read
     - 14
     - 0
     - 225.5 to 239.6
     - 256
   * - register or parameter write
     - 15
     - 0
     - 242.0 to 254.0
     - 272
   * - run command (COMMAND bit 1 in configure mode)
     - 135
     - 0
     - 2161.6 to 2173.9
     - 2192
   * - table read
     - 19
     - 16 to 18
     - not simulated
     - 626
   * - table write (every copy at once)
     - 20
     - 12 to 14
     - not simulated
     - 609
   * - injection into a single table
     - 20
     - 19 to 21
     - not simulated
     - 667
   * - injection into a lane table (12 copies)
     - 20
     - 129 to 131
     - not simulated
     - 1583
   * - access forwarded to the playback and spy unit, answered in the last cycle before its 64-cycle time-out
     - 79 (read), 80 (write)
     - 0
     - 1277.5 (read)
     - 1312

The first access after SYSRESET, whose strobes fall as the reset ends, took 256.0 ns in the simulation. The
run command keeps master_stable low for 15 cycles, copies for 92 and settles for 12. It ends one cycle
after that sequence, because host_if takes the registered step and fault to end it. It also waits for the core
to drop the acknowledge of a previous commit. An access that the playback and spy unit does not answer ends
with BERR 65 host62 cycles after it was forwarded. The first table access after a host or core reset waits
until the table path has finished its reset handshake.

The longest response is the injection into a lane table, because table_manager reads, corrects and writes back
every copy in turn. At 1583 ns in the worst case it leaves 2.41 us against a 4 us bus timer.

Margins
-------

The margins below add the routed delays, the assumed figures and the edge counts. Each takes the slow end of
every figure on the path that must come first and the fast end on the other, and a negative margin would not be
met.

.. list-table:: Edge margins
   :header-rows: 1

   * - Relation
     - Requirement
     - Available
     - Margin
   * - address, modifier, LWORD and IACK in the pin registers at E3
     - valid t_as_setup before AS, then t_xcvr, t_ibuf and the pad route (7.03 ns for IACK)
     - E3 comes 32 ns after the first strobe reaches its synchronizer, which is at least t_xcvr, t_ibuf and
       0.88 ns after AS reaches the connector
     - 31.6 ns
   * - DS0 to DS1 skew
     - t_ds_skew, and 3.5 ns of t_xcvr, 0.7 ns of t_ibuf and 0.92 ns of pad routes between the strobes
     - SETTLE takes the second strobe up to 32 ns after the first
     - 16.9 ns
   * - write data into the pin registers at E8
     - transceiver enabled at E6, then the vme_data_oe_n route, t_obuf, t_xcvr_en, t_ibuf and the vme_d route,
       11.94 to 22.04 ns
     - 32 ns
     - 9.96 ns
   * - read data at the connector before DTACK
     - data on the pins at E13, then the vme_d route, t_obuf and t_xcvr, at most 11.09 ns, with the transceiver
       enabled since E7
     - DTACK at E15, then its route, t_obuf and t_oc, at least 36.86 ns after E13
     - 25.77 ns
   * - direction before enable (read)
     - vme_data_dir settled at the transceiver before vme_data_oe_n falls there
     - direction at E6 within 11.85 ns, enable at E7 no earlier than 25.51 ns after E6
     - 13.66 ns
   * - data pins driven before the transceiver is enabled (read)
     - the FPGA drives vme_d before vme_data_oe_n falls, so the bus never sees a floating input
     - drivers on at E6 within 6.70 ns, enable at E7 no earlier than 25.51 ns after E6
     - 18.81 ns
   * - data bus released at the end of a read
     - released before the master drives the next write
     - the transceiver is disabled at the edge that releases DTACK, but its route is 4.4 to 7.5 ns longer
     - up to 13.95 ns of overlap after DTACK starts to rise, covered only by its rise time on the backplane
   * - response against the bus timer
     - t_bus_timer, 4 us
     - 1583 ns
     - 2.41 us

Every relation is met with the worst assumed figures. The two relations that failed on host125, write data at
the transceiver enable and read data before DTACK, are met as follows:

- A write still takes its data two cycles after enabling the transceiver, which at 16 ns per cycle leaves 9.96 ns
  beyond the slowest path through the enable on bank 4.
- A read enables the transceiver at E7 instead of one cycle before DTACK, so DTACK waits only for the data path
  on bank 0, which has two cycles. The response time is the same as before.

The release at the end of a read is the one relation that rests on the backplane. Moving the enable off one
cycle ahead of DTACK would remove the overlap and cost 16 ns of every response, and has not been done.

What was run
------------

- The edge counts were read from rtl/vme_slave.v, rtl/host_if.v, rtl/lib/async_fifo.v and
  rtl/lib/table_manager.v. The simulated column confirms those of the host62 rows within their phase range.
- The simulation bench that measured the response times is not part of the repository. It watched the pins of
  the host_if unit testbench.
- The routed delays come from one seed of one image without the I/O buffers, and no timing of the VME pins is
  checked by nextpnr, which has no input or output constraints for them.
- Nothing has been measured on a board, and none of the assumed figures has been checked against a data sheet or
  the standard's tables.
