VME timing budget
=================

The host reaches the image through a VME64x A24/D16 slave (vme_slave inside host_if) that runs entirely on
host125. The bus is asynchronous and fully handshaken: the slave synchronizes the strobes, decodes the cycle,
waits for the register file or the table path, and answers with DTACK or BERR, which the master waits for. The
budget therefore has two parts. The response time sets the margin to the bus timer of the crate. A few edge
relations on the board are not covered by the handshake and need margins of their own: write data through the
data transceiver, read data ahead of DTACK, and the release of the bus at the end of a cycle.

Board path
----------

- Address, modifier, data, the strobes, DTACK and BERR sit on bank 0 (top side of the device).
- The transceiver controls (vme_data_dir, vme_data_oe_n, vme_ctrl_oe_n), the geographic address, SYSRESET and
  the interrupt daisy chain sit on bank 4 (bottom side), because bank 0 is full. Their routes cross the die.
- Data passes one bidirectional transceiver, turned by vme_data_dir (1 drives the bus) and enabled by
  vme_data_oe_n. Address, modifier and strobes pass input transceivers enabled by vme_ctrl_oe_n. DTACK and BERR
  leave through open-collector drivers.
- No VME pin uses an I/O register. Strobes meet the first flops of their synchronizers, and address, modifier,
  data, LWORD and IACK meet one pin register per copy in the logic array.

Assumed figures
---------------

Every figure in this table is assumed, none has been measured on a board. The bus figures are the ones we take
for a slave from the VME64 standard (ANSI/VITA 1-1994) and its VME64x extensions (ANSI/VITA 1.1), and must be
checked against their timing tables. The transceiver figures stand for the board's parts, which are not chosen
yet. nextpnr does not model the I/O buffers, so their delays are assumed as well.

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

These are the routed delays of seed 1 of commit 3fb27cd (the run record Place and route of the whole image,
section Routes of the complete image), read from its SDF from the launching flop to the pad or from the pad to
the first flop, without the I/O buffers. The placement of the
slave may move with every route, so the figures show the size of the effect, not a bound.

.. list-table:: Routed delays, seed 1 of 3fb27cd
   :header-rows: 1

   * - Path
     - Delay (ns)
   * - cycle state to vme_dtack_n, vme_berr_n
     - 5.05 to 6.20
   * - cycle state to vme_data_oe_n (bank 4)
     - 9.18 to 10.80
   * - cycle state to vme_data_dir (bank 4)
     - 7.94 to 9.03
   * - cycle state to vme_ctrl_oe_n (bank 4)
     - 8.56 to 9.95
   * - cycle state to vme_d output and output enable
     - 3.63 to 5.26
   * - vme_d pad to its pin registers
     - 1.05 to 3.22
   * - AS, DS0, DS1, WRITE pad to the first synchronizer stage
     - 3.06 to 4.65
   * - address and modifier pad to their pin registers
     - 0.68 to 3.01
   * - setup of a logic array flop
     - 0.23

Slave cycle
-----------

E1 is the first host125 edge that takes the falling data strobe into the first stage of its synchronizer. It
comes 0 to 8 ns after the strobe reaches that flop, or 8 ns later still when the first stage resolves late. The
strobes are seen by the logic after E2. The edges below are counted from E1 and are those of the RTL.

.. list-table:: Edges of a register access
   :header-rows: 1

   * - Edge
     - Read
     - Write
   * - E3
     - IDLE to SETTLE, which waits 3 cycles for the second strobe and the address match
     - same
   * - E6
     - start pulse to host_if
     - transceiver enabled towards the logic (vme_data_oe_n low), ENABLE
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
     - ACCESS to DRIVE: read data on vme_d, vme_data_dir set
     - decision in host_if
   * - E14
     - transceiver enabled (vme_data_oe_n low)
     -
   * - E15
     - DTACK
     - the slave sees done
   * - E16
     -
     - DTACK or BERR

An access that is decided with an error in host_if (unmapped offset, a core counter while the core is not ready,
a lane table read with TABLE_READ_LANE above 11) skips DRIVE, so a read ends with BERR at E13. A byte access or
LWORD low ends with BERR at E6. When the strobes rise, the slave sees it 2 to 3 cycles later and releases DTACK,
BERR and the transceiver enable at the same edge, and the data drivers one cycle after that.

Table accesses
~~~~~~~~~~~~~~

A table access is decided at E10 (E13 for a write) and then crosses into core120 and back:

- host_if writes the request into the request FIFO at E12 (E15 for a write),
- the Gray pointer reaches core120 through its synchronizer, and table_manager takes the request 4 to 5 core
  cycles after the first core edge that follows the FIFO write, because the request word is decoded over two
  core cycles on its way to the holding register,
- table_manager serves it, and the reply enters the reply FIFO 9 core cycles after it was taken for a read,
  5 for a write, 11 for an injection into a single table and 8 more for every further copy (99 for a lane
  table with its 12 copies),
- while scrubbing is on, a scrub step may be running when the request arrives, which delays it by up to
  8 core cycles, or 10 when the step writes a corrected word back,
- the reply pointer reaches host125 through its synchronizer, and DTACK or BERR follows 8 host125 cycles after
  the first host edge that sees it (6 for a write).

Response times
--------------

Each figure runs from the falling data strobe at the first synchronizer flop to DTACK or BERR leaving the slave's
register. The simulated column is the range over 40 cycles of each kind at spread phases, with vme_slave,
host_if and table_manager and the bus model of the unit testbench. The run command row comes from the four run
commands of the host_if unit testbench, measured from the falling data strobe at its port. The worst case adds
the phase of every crossing, one late resolution in each synchronizer on the way, and the longest scrub step.

.. list-table:: Response times
   :header-rows: 1

   * - Access
     - host125 cycles
     - core120 cycles
     - Simulated (ns)
     - Worst case (ns)
   * - byte access or LWORD low, BERR
     - 5
     - 0
     - not simulated
     - 56
   * - read decided with BERR
     - 12
     - 0
     - 96.2 to 104.0
     - 112
   * - register read
     - 14
     - 0
     - 112.1 to 119.9
     - 128
   * - register or parameter write
     - 15
     - 0
     - 120.0 to 128.0
     - 136
   * - run command (COMMAND bit 1 in configure mode)
     - 135
     - 0
     - 1080.1 to 1085.5
     - 1096
   * - table read
     - 19
     - 13 to 14
     - 256.1 to 279.9 (scrub off), 287.3 to 309.8 (scrub on)
     - 401
   * - table write (every copy at once)
     - 20
     - 9 to 10
     - 233.7 to 250.8
     - 376
   * - injection into a single table
     - 20
     - 15 to 16
     - 281.5 to 303.7
     - 426
   * - injection into a lane table (12 copies)
     - 20
     - 103 to 104
     - 1016.1 to 1039.8 (scrub off), 1023.2 to 1053.7 (scrub on)
     - 1158
   * - access forwarded to the playback and spy unit, answered in the last cycle before its 64-cycle time-out
     - 79 (read), 80 (write)
     - 0
     - not simulated
     - 656

The core120 cycles include the pointer synchronizer and the holding register but not the scrub step, which is
counted in the worst case only. The simulated ranges of table accesses were taken with a single decode stage
in front of the holding register, so each is one core120 cycle (8.3 ns) shorter than the present RTL gives,
while the cycle counts and the worst case include the second stage.

The run command keeps master_stable low for 15 cycles, copies for 92 and settles for 12. It ends one cycle
after that sequence, because host_if takes the registered step and fault to end it. It also waits for the core
to drop the acknowledge of a previous commit, which the simulation did not exercise. The first table access
after a host or core reset waits until the table path has finished its reset handshake, and took 271.4 to
322.5 ns in the simulation when the data strobe fell 100 ns after SYSRESET was released.

The playback and spy unit was not part of the RTL measured here. Its row follows from the time-out alone: an
access that the unit does not answer ends with BERR 65 host125 cycles after it was forwarded, and it must be
measured once the unit is in the image.

The longest response is the injection into a lane table, because table_manager reads, corrects and writes back
every copy in turn. At 1149 ns in the worst case it leaves 2.85 us against a 4 us bus timer.

Margins
-------

The margins below add the routed delays, the assumed figures and the edge counts. A negative margin is not met.

.. list-table:: Edge margins
   :header-rows: 1

   * - Relation
     - Requirement
     - Available
     - Margin
   * - address, modifier and LWORD before their use at E3 and E5
     - at the pin registers before E3
     - stable from t_as_setup before AS, and E3 is at least 16 ns after the first strobe
     - 16.8 ns or more
   * - DS0 to DS1 skew
     - t_ds_skew, 10 ns
     - SETTLE takes the second strobe up to 16 ns after the first, even with a late first stage
     - 6 ns
   * - write data into the pin registers at E8
     - transceiver enabled at E6, so vme_data_oe_n route, t_obuf, t_xcvr_en, t_ibuf, vme_d route and setup
       within 16 ns
     - 13.76 to 24.75 ns needed
     - +2.24 to -8.75 ns, not met
   * - read data at the connector before DTACK
     - t_read_valid, 0 ns
     - enable at E14 through 9.18 to 10.80 ns, t_obuf and t_xcvr_en, DTACK at E15 through 5.05 to 6.07 ns,
       t_obuf and t_oc
     - +10.4 to -4.25 ns, not met
   * - direction before enable (read)
     - vme_data_dir settled before vme_data_oe_n falls
     - direction set at E13, enable at E14
     - 6.65 ns or more
   * - read data on vme_d before the transceiver is enabled
     - FPGA drives vme_d before vme_data_oe_n falls
     - vme_d at E13 through 5.26 ns, enable at E14 through 9.18 ns
     - 10.4 ns or more
   * - data bus released at the end of a read
     - released before the master drives the next write
     - the transceiver is disabled at the edge that releases DTACK, but its route is 4.1 to 4.7 ns longer
     - up to 12.25 ns of overlap after DTACK starts to rise, covered only by its rise time on the backplane
   * - response against the bus timer
     - t_bus_timer, 4 us
     - 1149 ns
     - 2.85 us

Two relations miss in the worst case, and both come from the long route to the transceiver enable on bank 4:

- A write takes its data two host125 cycles after enabling the transceiver. With the enable 10.8 ns away in the
  routed design, only 1.75 ns remain for the output buffer, the transceiver and the input buffer. One more cycle
  in ENABLE (a count of 3 instead of 2) still leaves -0.75 ns with the worst figures, and two more give +7.25 ns.
- A read raises DTACK one host125 cycle after the transceiver enable. One more DRIVE cycle gives +3.75 ns in the
  worst case.

Each added cycle costs 8 ns of response time, and none has been made. The other way is to place the logic that
drives the three controls next to bank 4, which must then still meet the host125 period from the cycle state.

What was run
------------

- The edge counts were read from rtl/vme_slave.v, rtl/host_if.v, rtl/lib/async_fifo.v and
  rtl/lib/table_manager.v, and the simulated column confirms every one of them within its phase range.
- The simulation bench that measured the response times is not part of the repository.
- The routed delays come from one seed of one commit without the I/O buffers, and no timing of the VME pins is
  checked by nextpnr, which has no input or output constraints for them.
- Nothing has been measured on a board, and none of the assumed figures has been checked against a data sheet or
  the standard's tables.
