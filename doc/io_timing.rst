External interface timing budgets
=================================

The image meets the outside world through five interfaces. Both arms arrive on 13 LVDS lanes each at 480.96
Mb/s with a forwarded crossing-rate clock, and are geared in the I/O logic of their own pins (DELAYG, then
IDDRX2F on an edge clock from the arm's own PLL). The vertex bus is 44 LVCMOS33 pins, captured in the input
registers of its pins at vtx80. The output link leaves on 10 LVDS lanes from ODDRX2F on the edge clock of PLL C,
without a forwarded clock. The readout leaves on RGMII from ODDRX1F registers on host125, and the image delays
TXC itself. The VME slave has a budget of its own.

Every budget below states the relation at the pins, the figures it takes, and the margin that follows. Where the
routed image gives a figure, it is used and the run is named. All other figures are assumed and marked so.
nextpnr checks none of these pin relations, because the LPF sets clock rates only, so these budgets are the only
place where they are added up.

What the routed image gives
---------------------------

The routed figures are those of the release run of 9cb936a, seeds 2 and 3 (make release from an empty build
folder), read by scripts/io_timing.py from the routed netlist and the SDF of each seed. They are collected in
Routed figures at the end, and both seeds give the same value for every pin figure.

The routed image fixes where the gearing sits and which clock reaches it. Every arm lane has its DELAYG and
IDDRX2F in the IOLOGIC of its own pin, every output lane its ODDRX2F, every vertex pin its input register and
every RGMII pin its ODDRX1F. The right arm lanes take ECLK from right_sync, while their CLK comes from a divider
behind a second gate (right_divider_sync) on the same PLL R output.

The routed image does not give the pin-to-register delays. The ECP5 model of nextpnr has a fixed 0.050 ns from
every pad to its I/O logic, 0.100 ns from the I/O logic to every output pad and 0.100 ns from DELAYG to IDDRX2F.
An I/O register has 0.500 ns from its clock to its fabric outputs, 0.100 ns setup and 0 hold at its fabric
inputs, and no timing at all towards its pad. There is no delay for the input and output buffers, the DELAYG
taps, the PLLs, ECLKSYNCB, CLKDIVF and the global and edge clock trees. Every pin of a group therefore shows
the same figures, and the routed image shows no skew between pins. The budgets use the routed figures where
they stand in a path, and the assumed figures below for everything the model leaves out.

Assumed device figures
----------------------

Every figure in this table is assumed. None has been measured on a device or checked against the device data
sheet, and each must be checked there before the budgets are relied on.

.. list-table:: Assumed device figures
   :header-rows: 1

   * - Name
     - Figure (assumed)
     - Meaning
   * - t_ibuf_lvds
     - 0.8 to 1.5 ns
     - LVDS input buffer, pad to I/O logic or PLL input
   * - t_ibuf_cmos
     - 0.8 to 1.5 ns
     - LVCMOS33 input buffer, pad to I/O logic
   * - t_spo
     - -0.3 to +0.3 ns
     - static phase of a PLL output at zero phase against CLKI at the PLL, internal feedback (INT_OS3)
   * - t_pll_jitter
     - 0.150 ns peak to peak
     - output jitter of a PLL at 240.48 MHz and below
   * - t_global
     - 0.5 to 2.0 ns
     - primary clock network from a PLL output to an I/O register, beyond the routed figure
   * - t_edge
     - 0.3 to 1.2 ns
     - ECLKSYNCB and edge clock tree to the I/O logic, beyond the routed figure
   * - t_edge_duty
     - ±0.050 ns
     - error of an edge clock's falling edge against the middle of its period
   * - t_tap
     - 25 ps a tap, 0 to 127 taps
     - DELAYG step, the figure the RTL and the primitive models use
   * - t_oddr_lvds
     - 1.5 to 3.0 ns
     - ODDRX2F clock to pad through the LVDS driver
   * - t_io_skew
     - 0.3 ns
     - spread between the pins of one group on one bank and one clock (buffers and clock tree), the same
       I/O logic on every pin

The crossing list of the post-route crossing report adds 0 to 0.5 ns to a global clock and 0 to 0.8 ns to an
edge clock, and a crossing inside the image depends on the difference between two such clocks. At a pin the
whole insertion counts, so the budgets here take the wider t_global and t_edge.

Arm inputs
----------

Each arm sends 13 lanes at 480.96 Mb/s, so one bit lasts 2.079 ns, and a forwarded clock at 40.08 MHz whose
rising edge marks the first bit of every lane word (the specification, section Arm link). The forwarded clock
drives the arm's PLL from the dedicated PLL input pair of its bank. CLKOP at 240.48 MHz passes ECLKSYNCB and
samples every lane in IDDRX2F on both edges, and CLKDIVF gives the 120.24 MHz word clock. The PLL uses internal
feedback, so nothing compensates the insertion of the clock path. Each lane passes its own DELAYG, whose taps
are a build parameter (LEFT_DELAY_TAPS, RIGHT_DELAY_TAPS), ahead of its IDDRX2F.

Clock against data
~~~~~~~~~~~~~~~~~~

We assume the arm sends each lane with its transitions aligned to the forwarded clock at the connector (edge
aligned). Both the clock and the data then pass an LVDS input buffer of the same kind, which cancels. With
zero taps the sampling edge falls this far into the bit:

- the clock path adds 0.250 ns from the pad to PLL CLKI (routed), t_spo, 0.250 ns from CLKOP to the edge-clock
  gate (routed, both arms) and t_edge,
- the data path adds 0.050 ns from the pad to DELAYG and 0.100 ns from DELAYG to IDDRX2F (routed), and the
  fixed part of DELAYG, which we leave out because the taps are set on the installation anyway,
- so the edge falls 0.35 to 1.85 ns into the bit, a range of 72% of a bit that is fixed for one device and
  one installation but not known beforehand.

The taps move each lane later by 25 ps a tap. A lane is centred by a delay of 0 to 2.08 ns (0 to 83 taps),
because a whole bit more or less is taken by the word boundary hunt and the bit slip. The 127 taps reach
3.18 ns, so every phase can be reached with half a bit to spare. The release image carries the default of 42
taps (1.05 ns) on every lane of both arms (Routed figures). With the assumed figures that leaves the sampling
edge 0.24 to 1.04 ns from the middle of the bit, so the default is a starting point and not a setting. An
installation build must carry its own taps, set from the measured skew as the specification says.

What the word logic absorbs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Skew and where it is absorbed
   :header-rows: 1

   * - Skew
     - Absorbed by
     - Range
   * - whole bits between the forwarded clock and the data, common to all lanes
     - word boundary hunt over the 12 offsets
     - any number of bits
   * - phase of the arm divider after its start
     - word boundary hunt, because the divider starts on a free edge
     - either phase
   * - whole bits between lanes
     - LEFT_BIT_SLIP and RIGHT_BIT_SLIP, 0 to 3 bits per lane
     - 3 bits (6.24 ns) between the earliest and the latest lane
   * - sub-bit phase of each lane against the sampling edge
     - DELAYG taps of that lane, set per installation
     - one bit
   * - arrival of the frame against the local crossing
     - deskew buffer, on-time window of the specification (section Arm alignment and arrival window)
     - two crossings
   * - sub-bit skew left after the taps, jitter and drift
     - nothing, it closes the eye below
     -

The hunt and the bit slip only move whole bits, so they cannot take a lane that sits a fraction of a bit away
from the others. That part must be taken by the taps. Note that a lane whose skew changes across a bit boundary
after the taps are set (by drift or a cable change) is not recovered by the hunt, because the hunt moves all
lanes together.

Eye at the sampling point
~~~~~~~~~~~~~~~~~~~~~~~~~

The specification assumes that every data edge moves by at most 100 ps around its nominal time and that the
taps leave no lane more than a quarter bit (0.52 ns) from the others. For the eye below that quarter bit must
also hold the device's own lane-to-lane skew (input buffers, DELAYG and the edge clock across the bank), which
the routed image cannot show. The taps are taken to place the sampling edge in the middle of the common eye of
the 13 lanes.

.. list-table:: Eye of one arm at the IDDRX2F
   :header-rows: 1

   * - Item
     - Closes (ns)
     - Eye left (ns)
   * - one bit at 480.96 Mb/s
     -
     - 2.079
   * - data edges ±100 ps (the specification, assumed)
     - 0.200
     - 1.879
   * - lanes within a quarter bit after the taps (the specification, assumed)
     - 0.520
     - 1.359
   * - PLL jitter, t_pll_jitter (assumed)
     - 0.150
     - 1.209
   * - falling edge of the edge clock, t_edge_duty on both sides (assumed)
     - 0.100
     - 1.109
   * - drift of the clock path against the data path after the taps were set, ±150 ps over voltage and
       temperature (assumed)
     - 0.300
     - 0.809
   * - tap step, ±12.5 ps
     - 0.025
     - 0.784
   * - IDDRX2F setup and hold at its D input, 0.25 ns each (assumed, nextpnr gives 0.100 and 0)
     - 0.500
     - 0.284

The sampling window fits with 0.284 ns to spare, 0.14 ns on each side of a centred edge. The margin stays
positive while the lanes of one arm lie within 0.80 ns of each other after the taps, so the specification's
quarter bit leaves room for 0.28 ns of error in the measured skew.

The right arm clocks its IDDRX2F from one edge-clock gate and its word clock from a divider behind a second gate
on the same PLL output (the clock and reset plan, section Edge clocks and dividers). The primitive model of the
testbenches takes SCLK from a divider on the same edge clock, and the skew between the two gates is neither
modelled by nextpnr nor assumed here. It is unchecked.

Vertex bus
----------

The tracker drives 44 LVCMOS33 pins at 80.16 MHz, frame A in the first half of the crossing and frame B in the
second. Each frame is launched from its half-crossing edge and may change up to 3 ns after it (the
specification, section Vertex bus). We take that window at the image's pins and against the crossing clock at
the xing_clk pin, so the board delays of the bus and of the crossing clock lie inside the 3 ns. Frame A is then
stable from 3.000 to 12.475 ns after the crossing edge, and frame B from 15.475 to 24.950 ns.

Every pin is captured in its own input register on vtx80, which is CLKOS2 of PLL C three VCO periods (6.238 ns)
after the crossing edge at the PLL. The first vtx80 edge of the crossing takes frame A and the second frame B.
The setup column takes the earliest capture edge and the latest data, the hold column the reverse.

.. list-table:: Vertex capture, frame A (frame B is the same 12.475 ns later)
   :header-rows: 1

   * - Path
     - For setup (ns)
     - For hold (ns)
   * - crossing clock, t_ibuf_lvds (assumed)
     - 0.800
     - 1.500
   * - pad to PLL C CLKI (routed)
     - 0.250
     - 0.250
   * - t_spo (assumed)
     - -0.300
     - 0.300
   * - CLKOS2 phase, three VCO periods
     - 6.238
     - 6.238
   * - CLKOS2 to the clock buffer (routed)
     - 0.150
     - 0.150
   * - t_global (assumed)
     - 0.500
     - 2.000
   * - half of t_pll_jitter (assumed)
     - -0.075
     - 0.075
   * - capture edge at the input register
     - 7.563
     - 10.513
   * - data stable at the pin
     - 3.000
     - 12.475
   * - t_ibuf_cmos (assumed)
     - 1.500
     - 0.800
   * - pad to input register (routed)
     - 0.050
     - 0.050
   * - data stable at the input register
     - 4.550
     - 13.325

.. list-table:: Vertex capture margins
   :header-rows: 1

   * - Relation
     - Requirement
     - Available
     - Margin
   * - setup
     - 0.3 ns (assumed, nextpnr gives no check on the pad input)
     - 7.563 - 4.550 = 3.013 ns
     - 2.713 ns
   * - hold
     - 0.3 ns (assumed)
     - 13.325 - 10.513 = 2.812 ns
     - 2.512 ns

Both sides keep more than 2.5 ns. CLKOS2 one VCO period later (VERTEX_PHASE_COARSE = 4) still leaves 0.43 ns of
hold, and one period earlier leaves 0.63 ns of setup. Two periods later the hold misses by 1.65 ns, although the
reads of the holding registers in core120 would allow it, and two periods earlier those reads fail. The
setting can therefore move by one period either way, and no further. From the input registers on, the paths are
inside the image and are bounded by the post-route crossing report, not here.

Output link
-----------

Ten lanes leave bank 3 from ODDRX2F on tx_eclk (PLL C CLKOP through tx_sync) and tx_sclk (tx_divider). All ten
share one edge clock and one bank. The first bit of every lane word leaves at the start of the crossing, and
no clock is sent with the lanes. The receiver samples them with its own copy of the crossing clock, so this
budget gives what the receiver must take rather than a margin of our own.

The divider is started from a stopped edge clock on the same edge every time (the clock and reset plan,
section Edge clocks and dividers), so the word boundary has the same place against the crossing clock after
every start, clock loss and divider restart. A receiver can therefore fix its word boundary once per
installation. The place assumes that ODDRX2F sends D0 from the word clock edge that takes it, as the primitive
model of the testbenches does. A different fixed latency in the device moves every word by whole bits, the same
on every start. It also assumes that PLL C brings CLKOP up in the same phase against CLKOS3 after every lock,
which has not been checked on a device.

.. list-table:: First bit of a lane word at the pin, from the crossing clock edge at the xing_clk pin
   :header-rows: 1

   * - Path
     - Earliest (ns)
     - Latest (ns)
   * - crossing clock, t_ibuf_lvds (assumed)
     - 0.800
     - 1.500
   * - pad to PLL C CLKI (routed)
     - 0.250
     - 0.250
   * - t_spo (assumed)
     - -0.300
     - 0.300
   * - CLKOP to tx_sync (routed)
     - 0.250
     - 0.250
   * - t_edge (assumed)
     - 0.300
     - 1.200
   * - t_oddr_lvds (assumed)
     - 1.500
     - 3.000
   * - I/O logic to pad (routed)
     - 0.100
     - 0.100
   * - half of t_pll_jitter (assumed)
     - -0.075
     - 0.075
   * - first bit at the pin
     - 2.825
     - 6.675

.. list-table:: What the receiver must take
   :header-rows: 1

   * - Figure
     - Value
   * - bit period
     - 2.079 ns, 12 bits per lane per crossing, bit 12l first on lane l
   * - first bit of each word after the crossing clock edge at the image's pin
     - 2.8 to 6.7 ns (1.4 to 3.2 bits), fixed for one board and temperature, from the assumed figures
   * - skew between lanes at the image's pins
     - 0.3 ns (t_io_skew, assumed)
   * - skew between lanes at the receiver's pins
     - 0.5 ns, with 0.2 ns of mismatch in the board traces and the cable (assumed)
   * - eye at the image's pins, one sampling phase for all lanes
     - 2.079 - 0.3 - 0.150 - 0.100 = 1.529 ns
   * - eye at the receiver's pins, one sampling phase for all lanes
     - 2.079 - 0.5 - 0.150 - 0.100 = 1.329 ns, before the cable's own loss of eye
   * - eye at the image's pins, a sampling phase per lane
     - 2.079 - 0.150 - 0.100 = 1.829 ns
   * - word boundary
     - fixed against the crossing clock, the same after every start
   * - while not running, held or restarting
     - zero on every lane (the idle frame)

The 0.150 ns and 0.100 ns are t_pll_jitter and both sides of t_edge_duty. The cable's loss and the receiver's
own clock and sampling window are the receiver's part and are not in this budget. Because the offset from the
crossing clock spans more than a bit, a receiver with one fixed phase for all installations cannot be assumed to
work, and it must find its sampling phase on the installation.

A divider upset moves tx_sclk by one edge-clock period, so the words shift by two bits on every lane until the
divider monitor sees it in its next sample. The image then sends the idle frame, restarts the divider and counts
the restart (the specification, section Output divider). The few frames sent between the upset and the idle
frame carry no check of their own, so the receiver cannot tell them from good frames.

RGMII transmit
--------------

The MAC sends one byte per host125 cycle. Bits 3:0 of each byte leave in the high half of host125 and bits 7:4 in
the low half, each from an ODDRX1F of its own pin, and TX_CTL carries the transmit enable on both halves. TXC
leaves an ODDRX1F with 1 and 0 on its inputs, so before any delay it rises and falls with the data. rtl/rgmii_tx.v
then delays TXC by 72 DELAYG taps in its output path, about 1.8 ns, so the image is a transmitter with the clock
delay built in. The routed image of 9cb936a shows the delay in place: its TXC I/O logic has the 80 taps of that
commit with the output delay on, and the data and control pins have none (Routed figures). The tap count was
lowered to 72 afterwards, for the reason given below the margins.

The delay is therefore added in the FPGA, and in neither of the other places:

- the PHY's own transmit clock delay must be off, because with it TXC would reach the PHY about 4 ns after the
  data changed, on the next transition,
- the board must not add a clock delay either, and TXC, TX_CTL and TXD[3:0] must be routed as one matched
  group.

The RGMII figures below are those of RGMII v2.0 for a transmitter with the delay built in (at its pins) and for
the receiver that takes it.

.. list-table:: RGMII v2.0 figures at 1000 Mb/s
   :header-rows: 1

   * - Name
     - Figure
     - Meaning
   * - Tcyc
     - 7.2 to 8.8 ns
     - TXC period
   * - Duty_G
     - 45 to 55%
     - TXC duty cycle
   * - TsetupT, TholdT
     - 1.2 ns min each
     - data before and after each TXC edge at the transmitter's pins
   * - TsetupR, TholdR
     - 1.0 ns min each
     - data before and after each TXC edge at the receiver's pins

.. list-table:: Assumed RGMII figures
   :header-rows: 1

   * - Name
     - Figure (assumed)
     - Meaning
   * - t_osc_duty
     - 45 to 55%
     - duty cycle of the 125 MHz oscillator, which TXC and both halves of every byte inherit (3.6 to 4.4 ns)
   * - t_txc_delay
     - 1.5 to 2.1 ns
     - 72 taps with the fixed part of DELAYG, over voltage and temperature, against a pin without the delay
   * - t_rgmii_skew
     - 0.3 ns
     - any data or control pin against TXC, either way, without the delay, as t_io_skew (the routed image gives
       each pin the same 0.100 ns and the same host125 clock)
   * - t_board
     - 0.1 ns
     - trace mismatch of any data or control line against TXC on the board, either way

Both TXC edges see the same relation, because each half of the byte starts at a host125 edge and TXC follows
that edge by t_txc_delay. The shorter half, 3.6 ns at 45% duty, sets the hold side.

.. list-table:: RGMII margins, each TXC edge
   :header-rows: 1

   * - Relation
     - Available (worst case of the assumed figures)
     - Requirement
     - Margin
   * - setup at the image's pins
     - t_txc_delay - t_rgmii_skew = 1.5 - 0.3 = 1.2 ns
     - TsetupT, 1.2 ns
     - 0 ns
   * - hold at the image's pins
     - half period - t_txc_delay - t_rgmii_skew = 3.6 - 2.1 - 0.3 = 1.2 ns
     - TholdT, 1.2 ns
     - 0 ns
   * - setup at the PHY
     - 1.2 - t_board = 1.1 ns
     - TsetupR, 1.0 ns
     - +0.1 ns
   * - hold at the PHY
     - 1.2 - t_board = 1.1 ns
     - TholdR, 1.0 ns
     - +0.1 ns

With the 80 taps of 9cb936a (1.7 to 2.3 ns) the hold side missed by 0.2 ns at the image's pins and by 0.1 ns at
the PHY, because 2 ns sits in the middle of a 4 ns half while the shortest half is 3.6 ns. 72 taps centre TXC
in that shortest half, which leaves the margins above: none to spare at the image's pins and 0.1 ns on each
side at the PHY. An oscillator held to 47.5 to 52.5% duty would add 0.2 ns to the hold side.

RGMII v2.0 defines 2.5 V and 1.5 V signalling, and these pins are LVCMOS33 on bank 4, because the requirements
put every single-ended pin at 3.3 V. The PHY's RGMII supply must therefore be 3.3 V, and its own input figures
at 3.3 V stand in for TsetupR and TholdR.

VME
---

The VME64x slave has a budget of its own, the VME timing budget. Its response times and board relations follow
the host clock of the slave and are derived there for the 62.5 MHz host clock, so none of its figures is given
here.

Routed figures
--------------

The tables below are written by scripts/io_timing.py from the routed netlist and the SDF of each seed. With the
release build folder of 9cb936a in build/, they are written again with::

    python3 scripts/io_timing.py --doc doc/io_timing.rst \
        --image "seed 2" build/routed_s2.json build/ppt_top_s2.sdf \
        --image "seed 3" build/routed_s3.json build/ppt_top_s3.sdf

and ``--check`` with the same images fails when a table differs from them. The script fails rather than writes
a table when a port of a group is missing, when its I/O logic does not carry the gearing the group needs, or
when a route it reads is not in the SDF. The check needs a routed image, so it runs beside make release and not
in CI, where tests/test_io_timing.py routes a small pin ring of the same primitives and checks the script on it.
"No delay given for" lists the cells on a clock path that nextpnr gives no delay.

.. BEGIN GENERATED arm

.. Generated by scripts/io_timing.py from the routed images named in the document. Do not edit.

===============================================  ===================================================================
Figure (ns)                                      seed 2, seed 3
===============================================  ===================================================================
left lanes, I/O logic                            13 IDDRX2F (IOLOGIC)
left lanes, DELAYG taps                          42 on every pin
left lanes, pad to I/O logic                     0.050
left lanes, delay to IDDRX2F                     0.100
left lanes, register setup, hold                 0.100, 0.000
left lanes, register clock to output             0.500
left lanes, register to its loads                0.583 to 1.903 (seed 2); 0.324 to 1.852 (seed 3)
left lanes, ECLK from                            clocks.pll_l.CLKOP, clocks.left_sync
left lanes, ECLK insertion, routed               0.250
left lanes, ECLK insertion, no delay given for   ECLKSYNCB, EHXPLLL, TRELLIS_ECLKBUF, global network
left lanes, CLK from                             clocks.pll_l.CLKOP, clocks.left_sync, clocks.left_divider
left lanes, CLK insertion, routed                0.400
left lanes, CLK insertion, no delay given for    CLKDIVF, ECLKSYNCB, EHXPLLL, TRELLIS_ECLKBUF, global network
right lanes, I/O logic                           13 IDDRX2F (IOLOGIC)
right lanes, DELAYG taps                         42 on every pin
right lanes, pad to I/O logic                    0.050
right lanes, delay to IDDRX2F                    0.100
right lanes, register setup, hold                0.100, 0.000
right lanes, register clock to output            0.500
right lanes, register to its loads               0.299 to 1.764 (seed 2); 0.336 to 1.799 (seed 3)
right lanes, ECLK from                           clocks.pll_r.CLKOP, clocks.right_sync
right lanes, ECLK insertion, routed              0.250
right lanes, ECLK insertion, no delay given for  ECLKSYNCB, EHXPLLL, TRELLIS_ECLKBUF, global network
right lanes, CLK from                            clocks.pll_r.CLKOP, clocks.right_divider_sync, clocks.right_divider
right lanes, CLK insertion, routed               0.550
right lanes, CLK insertion, no delay given for   CLKDIVF, ECLKSYNCB, EHXPLLL, global network
===============================================  ===================================================================

.. END GENERATED

.. BEGIN GENERATED vertex

.. Generated by scripts/io_timing.py from the routed images named in the document. Do not edit.

=============================================  ================================================
Figure (ns)                                    seed 2, seed 3
=============================================  ================================================
vertex bus, I/O logic                          44 input register (SIOLOGIC)
vertex bus, DELAYG taps                        0 on every pin
vertex bus, pad to I/O logic                   0.050
vertex bus, register setup, hold               none in the SDF
vertex bus, register clock to output           0.500
vertex bus, register to its loads              0.428 to 2.502 (seed 2); 0.418 to 2.351 (seed 3)
vertex bus, CLK from                           clocks.pll_c.CLKOS2
vertex bus, CLK insertion, routed              0.150
vertex bus, CLK insertion, no delay given for  EHXPLLL, global network
=============================================  ================================================

.. END GENERATED

.. BEGIN GENERATED output

.. Generated by scripts/io_timing.py from the routed images named in the document. Do not edit.

================================================  ============================================================
Figure (ns)                                       seed 2, seed 3
================================================  ============================================================
output lanes, I/O logic                           10 ODDRX2F (IOLOGIC)
output lanes, DELAYG taps                         0 on every pin
output lanes, drivers to register                 0.278 to 1.503 (seed 2); 0.278 to 1.127 (seed 3)
output lanes, register setup, hold                0.100, 0.000
output lanes, register clock to pad               none in the SDF
output lanes, I/O logic to pad                    0.100
output lanes, ECLK from                           clocks.pll_c.CLKOP, clocks.tx_sync
output lanes, ECLK insertion, routed              0.250
output lanes, ECLK insertion, no delay given for  ECLKSYNCB, EHXPLLL, TRELLIS_ECLKBUF, global network
output lanes, CLK from                            clocks.pll_c.CLKOP, clocks.tx_sync, clocks.tx_divider
output lanes, CLK insertion, routed               0.400
output lanes, CLK insertion, no delay given for   CLKDIVF, ECLKSYNCB, EHXPLLL, TRELLIS_ECLKBUF, global network
================================================  ============================================================

.. END GENERATED

.. BEGIN GENERATED rgmii

.. Generated by scripts/io_timing.py from the routed images named in the document. Do not edit.

=================================================  ================================================
Figure (ns)                                        seed 2, seed 3
=================================================  ================================================
TXD and TX_CTL, I/O logic                          5 ODDRX1F (SIOLOGIC)
TXD and TX_CTL, DELAYG taps                        0 on every pin
TXD and TX_CTL, drivers to register                0.584 to 1.593 (seed 2); 0.528 to 1.350 (seed 3)
TXD and TX_CTL, register setup, hold               0.100, 0.000
TXD and TX_CTL, register clock to pad              none in the SDF
TXD and TX_CTL, I/O logic to pad                   0.100
TXD and TX_CTL, CLK from                           osc125$tr_io.O
TXD and TX_CTL, CLK insertion, routed              0.250
TXD and TX_CTL, CLK insertion, no delay given for  global network
TXC, I/O logic                                     1 ODDRX1F (SIOLOGIC)
TXC, DELAYG taps                                   80
TXC, drivers to register                           constant on TXDATA0, TXDATA1
TXC, register setup, hold                          0.100, 0.000
TXC, register clock to pad                         none in the SDF
TXC, I/O logic to pad                              0.100
TXC, CLK from                                      osc125$tr_io.O
TXC, CLK insertion, routed                         0.250
TXC, CLK insertion, no delay given for             global network
=================================================  ================================================

.. END GENERATED

.. BEGIN GENERATED clocks

.. Generated by scripts/io_timing.py from the routed images named in the document. Do not edit.

=============================================  ==============
Figure (ns)                                    seed 2, seed 3
=============================================  ==============
xing_clk pad to clocks.pll_c.CLKI              0.250
left_clk pad to clocks.pll_l.CLKI              0.250
right_clk pad to clocks.pll_r.CLKI             0.250
osc125 pad to $gbuf$osc125$TRELLIS_IO_IN.CLKI  0.250
=============================================  ==============

.. END GENERATED

What was run
------------

- scripts/io_timing.py on seeds 2 and 3 of the release run of 9cb936a wrote the tables above, and ``--check``
  passed on them.
- tests/test_io_timing.py passed on the worktree: the script on a routed pin ring, alone and beside a copy with
  other taps, and ten bad inputs that each make it fail with their own message.
- The paths of the budgets were read from rtl/arm_rx.v, rtl/vertex_rx.v, rtl/output_tx.v, rtl/rgmii_tx.v and
  rtl/clocking.v. The margins are arithmetic on the figures above and were not simulated.
- Nothing has been measured on a board or a device. Every assumed figure, and the RGMII v2.0 figures, must be
  checked against the device data sheet and the standard before the budgets are relied on.
