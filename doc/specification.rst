Forward proton-pair trigger specification
==========================================

The image receives up to six proton candidates from each forward arm and six vertex times from the central
tracker in every bunch crossing, scores all 36 left-right pairs, and sends the best four pairs to the global
trigger exactly 16 crossings after the inputs of that crossing were due at the pins. It runs on an LFE5U-85F
(speed grade 8, CABGA756). Twelve scorer lanes run at three times the crossing rate and take three pairs each,
so every stage accepts a new crossing every 24.95 ns and the trigger path never stalls.

This document fixes every field, width, rounding and timing rule that the RTL, the reference model and the
testbenches share. The ports and host-visible registers are listed in the interface document, and the review
findings are kept in the design review table.

Conventions
-----------

- A crossing is one period of the 40.08 MHz crossing clock (24.95 ns). A core cycle is one period of core120
  (120.24 MHz, 8.317 ns). A crossing holds exactly three core cycles, numbered by the crossing phase 0, 1, 2.
- Local crossing N is the crossing-clock period whose crossing number is N. The crossing number counts
  0 to ORBIT_LENGTH-1 and returns to 0 on bunch-zero (BC0). ORBIT_LENGTH is a host parameter (3564 in operation,
  shorter in tests). It must be at least 32, because the output frame of crossing N leaves 16 crossings later
  and the four-slot deskew buffer needs at least 16 crossings between orbit wraps.
- Bit 0 of every field is its least significant bit. Signed fields are two's complement.
- ``sat_u(x, n)`` clamps x to 0 .. 2^n-1. ``sat_s(x, n)`` clamps x to -2^(n-1) .. 2^(n-1)-1.
- ``>>`` on a signed value is an arithmetic shift, which rounds towards minus infinity. Every rounding below is
  written out as an added constant followed by such a shift.

Arm link
--------

Each arm sends one 156-bit frame per crossing on 13 LVDS lanes at 480.96 Mb/s, 12 bits per lane per crossing,
with a forwarded clock pair at the crossing rate. Lane l carries frame bits 12l to 12l+11, bit 12l first. The
rising edge of the forwarded clock marks the first bit of every lane word.

.. list-table:: Arm frame
   :header-rows: 1

   * - Frame bits
     - Field
   * - 24c+0 .. 24c+11
     - candidate c (0..5), raw fractional momentum loss ``xi_raw`` (unsigned 12 bits)
   * - 24c+12 .. 24c+19
     - candidate c, raw arrival time ``t_raw`` (unsigned 8 bits)
   * - 24c+20 .. 24c+23
     - candidate c, quality ``q`` (unsigned 4 bits, 0 means no candidate)
   * - 144
     - BC0 of the arm
   * - 145
     - sync-error of the arm (1 means the arm's own data are not trustworthy)
   * - 146 .. 155
     - CRC-10, frame bit 146+i holds bit i of the check value

Frame check
~~~~~~~~~~~

The check value is a CRC-10 with generator x^10 + x^9 + x^5 + x^4 + x + 1 (0x233), register seed 0x3FF,
computed over frame bits 0 to 145 in that order, and inverted at the end::

    crc = 0x3FF
    for b in frame bits 0 .. 145:
        feedback = b xor crc[9]
        crc = (crc << 1) and 0x3FF
        if feedback: crc = crc xor 0x233
    check = crc xor 0x3FF

A frame passes when its bits 146 to 155 equal the check value. Because the seed is not zero and the result is
inverted, an all-zero frame, an all-one frame and the empty frame (all candidate, BC0 and sync-error bits zero
with a correct check) fail at every one of the eleven wrong word offsets. The model tests keep this property.

Word boundary and lock
~~~~~~~~~~~~~~~~~~~~~~

All 13 lanes of an arm share one word offset (0 to 11 bits). Each lane also has a host-set bit slip of 0 to 3
whole bits (LEFT_BIT_SLIP, RIGHT_BIT_SLIP), which delays that lane's bits before the word is formed, to remove
whole-bit skew between lanes. Sub-bit skew is removed by a fixed input delay per lane (DELAYG), whose tap value
is a build parameter set per installation from the measured skew. The delay range exceeds one bit, so a lane
that arrives a fraction of a bit late is moved back to the centre of its eye by the build, not by bit slip. The
arm input budget assumes, as figures still to be measured on the installation, that every data edge moves by at
most 100 ps around its nominal time and that the fixed delays leave no lane more than a quarter bit (0.52 ns)
from the others.

- Hunting. The receiver checks one frame at the current offset. A failing frame moves the offset by one bit.
  A passing frame counts, and 8 consecutive passing frames at one offset declare lock.
- Locked. Every frame is checked. Lock is dropped on the frame that makes the fourth failure within the last
  64 frames (that frame included), and hunting restarts at the next offset. A good frame received before
  that one is used as usual, even when an early arm has dropped lock before the core reads it.
- A failing frame while locked is treated as missing for its crossing.

Arm alignment and arrival window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each arm keeps its own crossing counter in its receive domain. It is set to 0 by every frame that has its BC0
bit set and passes its check while the arm is locked, and it counts modulo ORBIT_LENGTH. A counter left above
ORBIT_LENGTH-1 by a lowered ORBIT_LENGTH counts on to 4095 and then to 0. A failing frame never sets the counter
to 0, whatever its BC0 bit says, and the counter steps every crossing. The arm's sync-error bit does not stop a
BC0 from counting. A frame is written into the deskew buffer under its arm crossing number, and core120 reads
the entry for local crossing N at a fixed cycle. The entry is used when its stored crossing number equals N and
the local counter has not jumped in crossing N or N-1 (Vertex bus). Otherwise the frame is missing.

A passing BC0 frame that finds the arm counter numbered since the arm reset and not counting to 0 is an arm
jump. The frame of the jump and the next frame of that arm are missing whatever the local counter says. This
rule and the one on local jumps are needed because a frame is stored up to two crossings before it is read,
and after a jump crossing numbers recur within those two crossings, so the buffer cannot tell a frame of the
new numbering from one of the old.

- A frame whose first bit arrives between the start of local crossing N-2 and the start of local crossing N is
  on time and gives exactly the same outputs.
- A frame whose first bit arrives later than the end of local crossing N, or earlier than the start of local
  crossing N-3, is missing for crossing N.
- Between those limits the outcome depends on the phase of the arm clock and is not specified. Tests keep the
  arm clock phase inside the on-time window.

An arm frame is good for crossing N when the arm is locked, the frame for N is present and passes its check,
the arm has seen a BC0 since its last reset, and its sync-error bit is clear. Otherwise every pair of that arm
in crossing N scores zero and the output frame of N carries sync-error. A lock loss is not a reset, so after a
relock the frames are good at once. The first BC0 frame after a reset is itself good.

The two cases that move the numbering in running traffic then give these outcomes:

- Every source (vertex bus and both arms) moves its BC0 from crossing B to crossing w, later (w = B+d) or
  earlier (w = B+ORBIT_LENGTH-d), for d from 1 to ORBIT_LENGTH-1. The local counter and both arm counters
  jump in w. The arm frames of w and w+1 are missing, so both crossings leave with sync_ok clear and no pair
  scored, and w carries the BC0 error. Every crossing before w and from w+2 on is scored from its own frames.
- A run command lowers ORBIT_LENGTH below the running count. The local counter returns to 0 at its first count
  with the new length, which is a local jump, while each arm counter counts on. Until each arm's next BC0 its
  numbers differ from the local ones and its frames are missing. That BC0 is an arm jump, so its frame and the
  next are missing too. A vertex BC0 that then finds the local counter not at 0 is a BC0 error and a second
  local jump.

Vertex bus
----------

The central tracker drives a 44-pin single-ended bus at 80.16 MHz with two frames per crossing: frame A in the
first half of the crossing and frame B in the second. Each frame is launched from its half-crossing edge and
may change up to 3 ns after it. Frame A of crossing N is captured on the first vtx80 rising edge of local
crossing N and frame B on the second. CLKOS2 is delayed by three VCO periods (6.24 ns, a quarter crossing), so
each capture edge sits in the middle of its frame.

.. list-table:: Vertex bus frames
   :header-rows: 1

   * - Pins
     - Frame A
     - Frame B
   * - 0
     - marker, 1
     - marker, 0
   * - 1
     - BC0
     - reserved, 0
   * - 2
     - trigger accept
     - reserved, 0
   * - 3+13k .. 3+13k+11
     - vertex k (k = 0, 1, 2) time ``v_raw`` (signed 12 bits)
     - vertex k+3 time
   * - 3+13k+12
     - vertex k valid
     - vertex k+3 valid
   * - 42
     - reserved, 0
     - reserved, 0
   * - 43
     - odd parity (the XOR of all 44 pins is 1)
     - odd parity

The vertex frame of a crossing is good when frame A has marker 1, frame B has marker 0 and both have odd parity.
A bad vertex frame makes all six vertices invalid for that crossing, ignores its accept and BC0, counts a vertex
error and sets sync-error in the output frame of that crossing. The reserved pins are not checked.

Each captured frame moves into one of two holding registers one vtx80 period after its capture, named by a
select that toggles on every vtx80 edge. core120 also checks frame B for its marker and parity straight from
the capture register, on the falling core120 edge in the middle of cycle 3, and the status takes that check
half a core period later. core120 reads every register at a fixed point of the crossing, so that every read
sits well inside the time its register is stable. The select has the same value at the same point of
every crossing, and core120 samples it at each crossing edge and in every cycle of a core reset, so the first
read after a reset already knows which register holds frame A. The vtx80 registers are never reset.

.. list-table:: Vertex reads in core120 (times from the start of local crossing N, CLKOS2 three VCO periods late)
   :header-rows: 1

   * - Register
     - Written (ns)
     - Read (ns)
     - Next write (ns)
     - Stable before, after the read (ns)
   * - select
     - 18.71
     - 24.95, crossing edge
     - 31.19
     - 6.24, 6.24
   * - frame A holding register, BC0 and accept copies
     - 18.71
     - 33.27, start of cycle 4
     - 43.66
     - 14.55, 10.40
   * - frame B capture register, checked by falling core120 flops
     - 18.71
     - 29.11, middle of cycle 3
     - 31.19
     - 10.40, 2.08
   * - frame B holding register
     - 31.19
     - 41.58, start of cycle 5
     - 56.14
     - 10.40, 14.55

The status (good, BC0, accept) of crossing N is therefore held from cycle 4, frame A of vertex_frames from
cycle 4 and frame B from cycle 5. Every read must keep 3 ns after the routed delays, including the insertion
of both clocks, and the post-route crossing report checks the windows above. The holding registers reached
the status through 5.2 to 6.0 ns of routing, which leaves at least 4.4 ns against 10.40 ns. The frame B check
has 10.40 ns for the parity tree and its routes, and its shortest path must take at least 0.92 ns to keep 3 ns
against the next capture. Status copy n takes copy n of the check without a voter, so the half core period
from the check to the status holds little logic. With CLKOS2 one or two VCO periods later every window is
still 2.08 ns or more, one period earlier the next capture meets the check, and the unit testbench runs at
three, four and five VCO periods.

The local crossing counter is set from the vertex bus. After a core reset it waits for the first good frame
with BC0 set, which defines local crossing 0. From then on a good BC0 frame that arrives when the counter is not
at 0 counts a BC0 error, sets sync-error for that crossing and resets the counter to 0 (the counter follows the
bus). That crossing is crossing 0, so its output frame carries BC0 with sync_ok clear. A counter above
ORBIT_LENGTH-1, after a run command has lowered ORBIT_LENGTH, returns to 0 at its next count without an error.

Once the counter has its first BC0, every setting to 0 from a number other than ORBIT_LENGTH-1 is a jump of the
local counter: a BC0 error and a return from above ORBIT_LENGTH-1. In the crossing of a jump and the next one,
the arm frames of both arms are missing (Arm alignment and arrival window), so the output frames of both
crossings carry sync-error and no pair with a non-zero score.

Calibration
-----------

Each arm is calibrated with one gain and two offsets per candidate slot c (host parameters of that arm), and a
logarithm table of 1024 entries shared by the six slots.

::

    valid_c  = frame_good and q_c != 0 and q_c >= Q_MIN
    xi_c     = sat_u(((xi_raw_c * XI_GAIN_c + 2048) >> 12) + XI_OFFSET_c, 10)      # 10 bits
    log_c    = LOG_TABLE[xi_c]                                                       # 12 bits
    t_c      = t_raw_c + T_OFFSET_c                                                   # signed 10 bits, exact

Vertices are calibrated with one gain and one offset per vertex slot k::

    v_k = sat_s(((v_raw_k * VERTEX_GAIN_k + 512) >> 10) + VERTEX_OFFSET_k, 13)      # signed 13 bits

.. list-table:: Calibration parameters
   :header-rows: 1

   * - Parameter
     - Width
     - Meaning
   * - XI_GAIN_c
     - unsigned 12
     - 1024 gives xi = xi_raw / 4
   * - XI_OFFSET_c
     - signed 8
     - added after the gain
   * - T_OFFSET_c
     - signed 9
     - added to t_raw
   * - Q_MIN
     - unsigned 4
     - lowest accepted quality, one per arm
   * - VERTEX_GAIN_k
     - unsigned 12
     - 1024 is unity
   * - VERTEX_OFFSET_k
     - signed 12
     - added after the gain

Pair scoring
------------

Lane k (0 to 11) scores left candidate floor(k/2) against right candidates 3(k mod 2), 3(k mod 2)+1 and
3(k mod 2)+2, in that order, one per core cycle. The pair index is 6 x left + right (0 to 35). For left
candidate i and right candidate j::

    mass      = xi_i(left) * xi_j(right)                                  # unsigned 20 bits
    mass_addr = mass >> 10                                                # 10 bits
    dy        = log_i(left) - log_j(right)                                # signed 13 bits
    rap_addr  = (dy + 4096) >> 3                                          # 10 bits, 0 .. 1023
    dt        = t_j(right) - t_i(left)                                    # signed 11 bits
    dts       = (dt * TIME_SCALE + 128) >> 8                              # signed 13 bits
    d_k       = sat_u(|dts - v_k|, 10) for every valid vertex k
    time_addr = min over valid k of d_k
    S_mass    = MASS_TABLE[mass_addr]                                     # 12 bits
    S_rap     = RAPIDITY_TABLE[rap_addr]                                  # 12 bits
    S_time    = TIMING_TABLE[time_addr], or 0 when no vertex is valid    # 12 bits
    sum       = W_MASS * S_mass + W_RAPIDITY * S_rap + W_TIME * S_time    # 22 bits
    score     = sat_u(sum >> 8, 12)

The score is forced to 0 when either candidate is invalid, when mass lies outside MASS_MIN to MASS_MAX
(inclusive, unsigned 20 bits) or when dy lies outside RAPIDITY_MIN to RAPIDITY_MAX (inclusive, signed 13 bits).
TIME_SCALE is unsigned 10 bits (256 is unity) and the three weights are unsigned 8 bits. A pair that leaves
the lane carries its score, its pair index, mass_addr and rap_addr. The table words are the 12 data bits of the
table entry after SECDED correction.

Sorter
------

The sorter orders the 36 pairs of a crossing by the 18-bit key {score, pair index}, largest first, so equal
scores go to the higher pair index. A pair of score 0 never survives. The number of survivors NSURV is a
parameter of the sorter (4 in this image). Slots that are not filled are empty. The reference model also reports
the fifth-best key, which a later output format carries.

Output tables
-------------

Survivor slot j (0 to 3) has its own output table of 1024 entries (OUTPUT_TABLE_j). Each survivor is converted
by three reads of its slot's table, and the low bits of each 12-bit entry are used::

    mass_code  = OUTPUT_TABLE_j[mass_addr >> 1][7:0]              # entries 0 .. 511
    rap_code   = OUTPUT_TABLE_j[512 + (rap_addr >> 2)][5:0]       # entries 512 .. 767
    score_code = OUTPUT_TABLE_j[768 + (score >> 4)][7:0]          # entries 768 .. 1023
    survivor   = {score_code, rap_code, mass_code, pair_index}    # 28 bits, pair_index in bits 5:0

An empty slot sends 28 zero bits with its valid bit clear.

Output link
-----------

The result frame of crossing N leaves on 10 LVDS lanes at 480.96 Mb/s, 12 bits per lane, during local crossing
N+16. Lane l carries frame bits 12l to 12l+11, bit 12l first, and the first bit of every lane leaves at the
start of the crossing.

.. list-table:: Output frame
   :header-rows: 1

   * - Frame bits
     - Field
   * - 0
     - BC0 (crossing number of N is 0)
   * - 1
     - sync_ok, the inverse of sync-error (1 means no error)
   * - 2 .. 5
     - valid bit of slot 0 .. 3
   * - 6 .. 7
     - bits 1:0 of the crossing number of N
   * - 8+28j .. 8+28j+27
     - survivor of slot j

Sync-error is carried inverted so that a link held at zero on every lane reads as invalid with sync-error. The
image sends that all-zero frame (the idle frame) whenever it is not running: in configure mode, before the
shadows hold a committed set, before the first BC0 after a core reset, during clock loss, and while the output
divider is being restarted. While running, the frame of crossing N carries its BC0 and crossing bits, and
sync_ok is 0 when either arm frame of N is not good or the vertex frame of N is bad or carries a BC0 error.
Survivors are then sent as scored (an arm frame that is not good leaves no pair of that crossing with a non-zero
score).

Latency
-------

The inputs of crossing N are due at the pins in local crossing N, and the first bit of output frame N leaves at
the start of local crossing N+16. That is 48 core cycles for every crossing, with no stall anywhere in the path.
The stage budget in core cycles is below. A unit may use fewer cycles than its budget, and the fixed alignment
delay (a shift register before the output gearing) is set so that the total is exactly 48.

.. list-table:: Latency budget
   :header-rows: 1

   * - Stage
     - Cycles
     - Output of crossing N first valid at cycle
   * - Frame arrival, last bit of crossing N at the pins
     - 3
     - 3
   * - IDDRX2F, gearing, SECDED, deskew buffer write and read
     - 6
     - 9
   * - Frame check and unpacking
     - 2
     - 11
   * - Calibration (multiplier, rounding, logarithm table, SECDED decode), started from the unchecked
       candidates at cycle 9 so that it overlaps the frame check
     - 5
     - 16
   * - Scorer lanes, three pairs each
     - 18
     - 34
   * - Sorter
     - 5
     - 39
   * - Output tables (three reads of three cycles each, one per cycle) and framing
     - 6
     - 45
   * - Fixed alignment delay (the frame register alone with three-cycle table reads)
     - 0
     - 45
   * - Output gearing to the first bit at the pins
     - 3
     - 48

Cycle 0 is the first core cycle of local crossing N (crossing phase 0). The vertex status of crossing N is held
in core120 from cycle 4 and its frame B from cycle 5, and its calibrated vertices are presented with the
calibrated candidates at cycle 16.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - MHz
     - Source
   * - xing40
     - 40.08
     - PLL C CLKOS3, the PLL feedback, locked to the crossing clock pair on the bank 3 PLL input
   * - core120
     - 120.24
     - PLL C CLKOS
   * - vtx80
     - 80.16
     - PLL C CLKOS2
   * - tx_eclk, tx_sclk
     - 240.48, 120.24
     - PLL C CLKOP through ECLKSYNCB and CLKDIVF (divide by 2)
   * - left_eclk, left_sclk
     - 240.48, 120.24
     - PLL L from the left forwarded clock, ECLKSYNCB and CLKDIVF
   * - right_eclk, right_sclk
     - 240.48, 120.24
     - PLL R from the right forwarded clock, ECLKSYNCB and CLKDIVF
   * - host62
     - 62.50
     - PLL H (LLC site) from the local oscillator
   * - host125
     - 125.00
     - local oscillator on a PCLK pin, no PLL

All three PLLs use the same settings: CLKI_DIV 1, feedback from CLKOS3 inside the PLL with CLKFB_DIV 1,
CLKOS3_DIV 12, so the VCO runs at 480.96 MHz, with CLKOP_DIV 2, CLKOS_DIV 4 and CLKOS2_DIV 6, every output at
zero phase except CLKOS2, which is three VCO periods late (CLKOS2_CPHASE 8). The arm PLLs use CLKOP only.
Only the three crossing toggles run on xing40. PLL H takes the oscillator through the general routing,
divides it by 2 at its input (CLKI_DIV 2) and runs its VCO at 625 MHz with CLKOP_DIV 10 and feedback from
CLKOP (CLKFB_DIV 1), so host62 is exactly half of host125 and has no fixed phase to it.

Host clocks
~~~~~~~~~~~

host62 carries the VME slave, the register file, the staging RAM and its scrubber, the master copies of the
parameters and of the readout settings, the host side of the table request and reply FIFOs, the playback and
spy host port, the counter snapshots, the start and restart sequencers of both arm dividers, and every host
consumer of the clock-lost flag. host125 keeps the power-on counter, the clock monitor, the readout hold
counter, the read side of the derandomizer, UDP framing, the MAC, the RGMII transmitter and the PHY reset. The
host side needs no more than 62.5 MHz, because a VME cycle takes hundreds of nanoseconds.

The host62 reset is asserted by the power-on reset of host125, by VME SYSRESET and whenever PLL H is not
locked, and it is released through a reset synchronizer in host62 once all three have ended. It resets host62
alone. The clock monitor, the power-on counter, the readout path and the PHY reset never see it, so accepts
are taken, events keep their numbers and datagrams leave through a SYSRESET or a loss of PLL H lock. The arm
divider sequencers keep their state through it as well (they are reset by the monitor power-on reset only),
so the arms stay locked.

core120 takes the host62 reset per copy through its own synchronizer chains, and while it is asserted, and for
8 core cycles after it is seen released, the core pauses the shadow refresh and takes no capture, so a set
that host62 left half offered is never captured. The shadows keep the last committed set in the meantime.

host125 keeps its own triplicated copy of the readout settings (the READOUT registers), which the MAC uses.
host62 offers its master copy of them with a commit number: a 4-bit count of run commands that committed a
new set, kept in host62 and cleared only at power-on. A run command offers the settings with the new number,
and a write of a READOUT register in configure mode offers them with the current number. The offer is held
stable in host62 and announced by a toggle, per copy, that host125 synchronizes, and host125 then loads the
offer into a pending copy. The commit number also travels with the committed set into the core shadows, and
the event builder stores with every event, in its derandomizer slot after the event bytes, the number of the
set current when the event is built (the number is never sent). Before it starts a datagram the MAC reads that
number, and when it equals the pending copy's number the pending copy becomes the active one. Every datagram
is therefore sent under one set, and the first event that carries the new commit crossing in its header (an
event at or after C) is the first one sent under the new settings. While host62 is in reset, host125 ignores
the offer toggle and keeps both of its copies.

nextpnr treats every PLL output as an unrelated clock and checks no path between two of them, so every
crossing between clocks is built to need at most one destination period, or a stated edge budget, and a
post-route report bounds each one from the routed delays, including the insertion delay of both clock paths and
both the earliest and the latest arrival.

Where a row says per copy, each of the three copies leaves its own register and crosses on its own two-stage
chain with no logic ahead of the first stage, and the destination votes the three chains. The copies can
resolve a cycle apart, and the vote then gives the old or the new value.

.. list-table:: Clock crossings
   :header-rows: 1

   * - From, to
     - Signals and method
     - Bound
   * - xing40 to core120
     - the crossing phase counter (triplicated) is aligned once to a sample of the crossing toggles after lock
       and runs free
     - one core120 period
   * - xing40 to host125
     - the crossing toggle, per copy, for the clock monitor
     - two host125 periods
   * - vtx80 to core120
     - the select, the frame B check and the two holding registers, read at fixed points of the crossing
     - the windows of the vertex read table
   * - core120 to tx_sclk
     - the whole 120-bit frame is passed in a holding register stable for a crossing, and tx_sclk selects the
       4-bit word of each lane with its own triplicated phase, started by the divider restart sequence
     - half a crossing, earliest and latest arrival both checked
   * - tx_sclk to core120
     - the tx phase copies on the rising and falling tx_sclk edges, two core120 flops per copy in the divider
       monitor
     - half a core120 period from the launching edge
   * - core120 to the tx_eclk gate
     - STOP through a triplicated core120 stage and a triplicated stage on the falling edge of the edge clock,
       both next to the gate, and the divider reset, released while the edge clock is stopped
     - one VCO period into the edge-clock stage, one edge period from it to the gate, 16 core120 periods
       for the divider reset
   * - left_sclk, right_sclk to core120, frames
     - deskew buffer in EBR with the fresh flag of each slot, addressed by the arm crossing number, read at a
       fixed cycle
     - one crossing between write and read, and the fresh flags within one core120 period of their write,
       either way
   * - left_sclk, right_sclk to core120, link status
     - locked, heartbeat, CRC error and lock loss toggles, synchronized and voted in core120
     - one core120 period per bit
   * - core120 to left_sclk, right_sclk
     - bit-slip settings from the core120 shadows by handshake: the request is synchronized and the settings
       are held until it is acknowledged
     - one destination period
   * - core120 to left_sclk, right_sclk
     - ORBIT_LENGTH, static while running (it changes only in configure mode, when the arm frames are not used)
     - none needed
   * - host62 to core120, parameters
     - the committed set and its commit number are held stable in host62, a toggle request is synchronized, and
       core120 captures them into its triplicated shadows
     - the set is stable for at least 8 core cycles before and after capture
   * - host62 to and from core120, tables
     - request and reply FIFOs with Gray pointers (4 words each way), per copy, each request and its reply
       carrying the request tag
     - one destination period per pointer bit
   * - core120 to host62, counters
     - a snapshot by four-phase handshake for the core counters and for each arm's counters, request and
       acknowledge per copy, the words held in the source until the acknowledge is seen
     - one host62 period
   * - core120 to host62, status flags
     - table path state, core alive, capture acknowledge (the commit crossing held while it is high), crossing
       synchronized, configuration loaded and both arm locks, registered in core120 and sent per copy
     - one host62 period
   * - host62 to core120, commands
     - table path request, scrub enable and counter clear (registered in host62), the core reset command
       toggle and the host62 reset, per copy
     - one core120 period
   * - host125 to core120, clock loss
     - the clock loss flag and the gearing hold, per copy
     - one core120 period
   * - host125 to host62
     - the power-on reset per copy, as the asynchronous reset of the host62 reset chains, the clock loss flag
       and the derandomizer not-empty flag, per copy, voted in host62, and EVENTS_SENT by a snapshot handshake
     - one host62 period
   * - host62 to host125
     - the readout settings offer (held stable, toggle per copy), the host62 reset, the readout reset command
       toggle and the counter clear (held for three host62 cycles), per copy, and the EVENTS_SENT snapshot
       request
     - one host125 period, the offer stable for 8 host125 cycles before it is taken
   * - core120 to host125, gearing hold request
     - the hold request of the core reset sequencer, per copy
     - one host125 period
   * - host125 to the output gearing
     - the gearing hold, from the monitor voter to the asynchronous reset of every ODDRX2F
     - none needed
   * - core120 to host125, readout
     - derandomizer in dual-clock EBR and the completed-event Gray counter, per copy
     - one host125 period per bit
   * - host125 to core120, readout
     - the released-event Gray counter, per copy
     - one core120 period per bit
   * - host125 to and from core120, readout reset
     - request and release flags (see Reset copies)
     - one destination period
   * - host62 to left_sclk, right_sclk
     - STOP and divider reset of each arm gate, timed while its edge clock is stopped, and the arm reset through
       reset chains
     - none needed
   * - VME strobes to host62
     - two-stage synchronizers, address and data sampled after the strobe is seen
     - two host62 periods
   * - PLL lock to every domain
     - reset synchronizers
     - none needed
   * - host62 to core120, playback and spy commands
     - one toggle per command, synchronized, and the register values it takes, held in host62 since their
       last write
     - two core120 periods
   * - core120 to host62, playback and spy status
     - a status word loaded every fourth crossing, flagged by a toggle that host62 synchronizes before it takes
       the word
     - the word is stable for twelve core120 periods
   * - host62 and core120, playback and spy memories
     - dual-clock block RAM, host writes to the playback memory refused while the core reads it (host reads
       served), host reads of the spy memory refused while the core writes it
     - none needed

Output divider
~~~~~~~~~~~~~~

After PLL C locks, the core reset sequencer stops ECLKSYNCB, releases CLKDIVF from reset while the edge clock is
stopped, and then releases STOP through a core120 stage and an edge-clock stage. The divider therefore starts on the same edge every time
and the output word boundary never moves. The start edge is chosen so that tx_sclk sits half a core period from
core120. A triplicated core120 monitor samples a tx_sclk toggle every crossing. When the sampled phase differs
from the phase set at the start (a divider upset moves tx_sclk by one edge-clock period, which is two bits on
every lane), the image sends the idle frame, reruns the stop and reset sequence and counts a divider restart.
During clock loss and while ECLKSYNCB is stopped, host125 holds every output ODDRX2F in reset, so the pins sit
at zero, which is the idle frame.

Arm dividers
~~~~~~~~~~~~

Each arm divider is started from host62 once its PLL has held lock for 255 host62 cycles (4.1 us): the divider reset
is released while STOP holds the edge clock, STOP follows 16 cycles later and the arm reset 16 cycles after
that. The start edge is not tied to the arm data, so the arm word boundary may sit at either phase of the
divider. The receiver hunts the word boundary after every start, which absorbs either phase.

Modes and configuration
-----------------------

The image has two modes. In configure mode the output link sends the idle frame and the host writes parameters
and tables. Parameter writes go to a staging RAM in host62, one 16-bit word per parameter word, so a parameter
wider than 16 bits is never seen half written. The run command drops master_stable, copies the staging words
into the triplicated master copy and raises master_stable again, and core120 captures the master into its
triplicated shadows only while master_stable is high. The commit crossing C is the first crossing whose inputs
reach the first pipeline stage after the capture is complete. C is reported in COMMIT_CROSSING, and as 0 when
the crossing counter is not synchronized at the capture (a run command before the first BC0). Output frames
of crossings before C are idle, and frames from C onwards are scored with the new set. In run mode, host writes
to parameters and tables end with BERR, while commands, counters, spy buffers and error-injection writes are
accepted. The shadows are recaptured from the unchanged master every 64 crossings, so an upset shadow is
restored without the host. The configure command returns to configure mode at the next crossing boundary after
it reaches core120. Crossings already in the pipeline are sent scored or as idle frames.

Staging RAM
~~~~~~~~~~~

The staging words sit in a block RAM of 128 words (two DP16KD of 18 bits). Word c, the c-th parameter word of
the interface document in offset order (0 to 87), stores the SECDED codeword of the 23 bits {c, data}, which is
29 bits wide.
Carrying c lets a reader tell a word that was read from or written to another address from a good one. The RAM
has two ports:

- Port A is read by the host read path every cycle at the addressed word, and the word is corrected and
  sign-extended on its way to the read data.
- Port B serves, in this order, a host write, the copy of the run command and the scrubber.

.. list-table:: Staging RAM sequence (host62 cycles)
   :header-rows: 1

   * - Step
     - Cycles
     - Action
   * - power-on pass
     - one word per cycle, inside the host62 reset, until word 127 is written after the power-on reset and
       PLL H lock have ended
     - every word is written with {c, 0}
   * - host write
     - 1, one cycle after the decision
     - the word is written with {c, data}
   * - scrub step
     - 4, or 5 with a write-back, which waits while the VME slave is in a bus cycle
     - read, decode, and write back the corrected word when it has a single error and its own c
   * - drop
     - 15
     - master_stable is low, the scrubber waits
   * - copy
     - 92
     - words 0 to 87 are presented one per cycle, and each master copy loads word c three cycles later
   * - settle
     - 12
     - master_stable rises at the end, with the capture request

A host write stops the scrub step in progress, which starts again on the same word, so a write-back never
overwrites a newer host write. Every host write starts a quiet count of 7 cycles, and no access is decided
while it runs, because a word read on port A takes 5 cycles to reach the read data. A scrub write-back never
holds an access. It waits while the slave is away from IDLE, because a port B write can spoil a port A read of
the same word, and the read that an access is decided on is made after the slave has left IDLE. The scrubber
counts the words it corrects in STAGING_CORRECTED and the words it finds with a double error or another word's c
in STAGING_DOUBLE. A host read of such a word ends with BERR. When the copy meets such a word, the run command ends
with BERR, the mode stays configure and master_stable stays low, so the core never captures the set. The host
then rewrites the word and repeats the run command.

The decoder sits between the port B output register and the three load registers of the master copies, and
each copy has its own load strobe. An upset in the RAM or its output register is corrected before the copies
load, and an upset in one copy's load path is outvoted and repaired from the voter of that copy.

Clock loss
~~~~~~~~~~

The clock monitor in host125 declares the crossing clock lost when PLL C loses lock or the crossing toggle has
not changed for 7 host125 cycles (56 ns, a little over two crossing periods). A running clock changes the
toggle every 24.95 ns, so that count never passes 4 cycles, even when a first stage resolves late. While it is lost, the output pins are held at zero, the table manager and event builder stop,
and host accesses to core resources end with BERR. When the clock returns and PLL C relocks, the core reset is
released, the divider is restarted, the shadows are recaptured from the master, the crossing counter waits for
the next BC0 on the vertex bus and the arms realign on their own BC0. Output frames are normal again from the
first crossing whose inputs were all aligned, with the same latency, without host action or table reload.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Source
     - Effect
     - Refused while held
   * - host (host62)
     - power-on counter, VME SYSRESET, PLL H not locked
     - VME slave, status and the host side of the table request and reply FIFOs restart, and the core side of
       both FIFOs is reset with them. Parameters, tables, the mode, the commit number, the request tag, the
       arm divider sequencers and the whole readout path are kept, so accepts are taken, events keep their
       numbers and datagrams leave through it, and the core pauses its shadow refresh. A run command cut by a
       host reset is either completed after the reset or not done. The core never captures a mixed set. At
       power-on the mode is configure, the parameters are zero and the readout reset and the PHY reset run as
       well.
     - every VME access (no DTACK or BERR is given)
   * - core
     - PLL C lock, clock monitor, COMMAND core reset
     - crossing sync, pipelines, table manager and the core side of every two-clock FIFO restart, the shadows
       are recaptured, the output is idle until the capture completes and the next BC0 is seen. Table contents
       and the commit crossing C are kept. The derandomizer is not reset: its completed events and pointers are kept, the event being
       written is discarded and counted.
     - host accesses to tables and core counters (every counter except STAGING_CORRECTED, STAGING_DOUBLE,
       CLOCK_LOSSES and EVENTS_SENT) end with BERR until core-ready returns
   * - left arm, right arm
     - arm PLL lock, COMMAND arm reset
     - that arm's frames are missing, its pairs score zero and sync-error is set until it relocks and sees BC0.
       A COMMAND arm reset finds the arm PLL locked, so the arm leaves reset 48 host62 cycles (0.8 us) after
       the command and hunts its word boundary again. MODE bit 5 or 6 is clear from 0.8 us after a COMMAND
       arm reset until the arm has locked again. After a loss of arm PLL lock the lock must first hold for 255
       host62 cycles.
     - bit-slip writes to that arm end with BERR
   * - readout
     - COMMAND readout reset
     - event builder and MAC restart, the derandomizer is emptied, accepts are refused and counted. The event
       number starts again at 0. A datagram on the wire is cut and not counted in EVENTS_SENT. Events in the
       derandomizer are dropped uncounted, while accepts waiting or being copied are counted in
       EVENTS_DROPPED. Flag bit 1 of the next event is free.
     - accepts

Every two-clock FIFO is reset as a whole when either of its domains is reset. The reset is asserted in both
domains and the core side is released first. The derandomizer is the exception, because it holds accepted
events. Only the readout reset and the power-on reset empty it. The first access after any reset is served
normally.

A COMMAND core reset never cuts a frame on the output link. The core and the holding register of the
transmitter are reset first, and the gearing is held and the divider restarted only 4 crossings after the
holding register is cleared. The crossings still in the pipeline are therefore sent whole or as idle frames,
and the idle frame is sent until the first crossing that runs after the next BC0. A clock loss or a loss of
PLL C lock holds the gearing at once, and the frame on the pins is cut.

The PHY reset (phy_reset_n low) is asserted by the power-on reset of the host side only, for its 255 host125
cycles. Neither SYSRESET nor any command resets the PHY, because a PHY reset takes the link down and the
datagrams in flight would be lost.

Reset copies
~~~~~~~~~~~~

Every reset reaches its domain as three copies, each from its own two-stage synchronizer chain or register,
and we keep the copies apart up to the state they clear.

.. list-table:: Reset copies
   :header-rows: 1

   * - Reset
     - Copy n is started from
   * - host power-on (host125)
     - copy n of the 8-bit triplicated power-on counter of the host interface (255 host125 cycles)
   * - monitor power-on (host125), for the clock monitor, the core reset command and both arm divider starts
     - copy n of the 10-bit triplicated power-on counter of the clock unit (1023 host125 cycles), which VME
       SYSRESET does not restart
   * - align (core120)
     - PLL C lock, one chain per copy
   * - core of each unit, core side of the transmitter (core120)
     - copy n of the reset sequencer and copy n of the align reset, registered once for each unit
   * - tx_sclk
     - copy n of the reset sequencer and copy n of the align reset, as the asynchronous reset of chain n
   * - left arm, right arm
     - copy n of that arm's divider start sequencer
   * - readout (host125, core120)
     - copy n of the readout hold counter. Every synchronizer chain carries the flags of all three copies,
       and copy n in the destination takes the two-of-three vote of the three flags at voter n

vtx80 has no reset. Its registers are reloaded every vtx80 period, and core120 samples the select instead of
relying on its value (Vertex bus).

Two rules hold for every register:

- Copy n of a reset clears only copy n of triplicated state. The copy reloads from its own voter in the cycle
  after its reset falls, so an upset in one chain or one reset register, which holds that copy asserted for
  at most two cycles, leaves every voted value unchanged.
- A register that is not triplicated is cleared by the two-of-three vote of the three copies, or not at all.
  No register is cleared by a single copy.

SECDED
------

Every RAM stores an extended Hamming code. For DATA_W data bits, r is the smallest integer with
2^r >= DATA_W + r + 1. Codeword positions run from 1 to DATA_W + r. Check bit i (0 to r-1) sits at position 2^i
and the data bits d0, d1, ... fill the other positions in increasing order. Check bit i is the XOR of the bits
at all data positions whose position number has bit i set. The overall parity bit p is the XOR of every data
bit and every check bit. The stored word is {p, c[r-1:0], d[DATA_W-1:0]}, so 12 data bits give an 18-bit word,
29 give 36 and 52 give 59.

On a read the syndrome s is the recomputed check bits XOR the stored ones, and e is the XOR of the whole stored
word. With s = 0 and e = 0 the word is clean. With e = 1 a single error is corrected: s = 0 points at p,
s a power of two points at a check bit, and any other s flips back the data bit at position s (an s beyond the
last position is reported as a double error). With s != 0 and e = 0 a double error is reported and the data
pass uncorrected.

The table manager in core120 owns the second port of every table. It serves host requests one at a time and
scrubs every table word in the background, writing the corrected word back when a single error is found, and
counts corrections and double errors per table group. A scrub step and a host request never overlap, so a
scrub write-back never overwrites a newer host write. Every scrub step passes the write phases, with the write
enable only for a corrected word, so the wait of a host request never depends on the data. When a lane reads a
word in the same cycle as the manager writes it, the lane sees the written word. An error-injection write reads
a word, XORs an 18-bit pattern into the stored codeword and writes it back, so the corrected value is unchanged
for a pattern of one bit.

Tables
------

.. list-table:: Host-loaded tables
   :header-rows: 1

   * - Id
     - Table
     - Copies
   * - 0
     - MASS_TABLE
     - 12, one per lane
   * - 1
     - RAPIDITY_TABLE
     - 12
   * - 2
     - TIMING_TABLE
     - 12
   * - 4
     - LEFT_LOG_TABLE
     - 2
   * - 5
     - RIGHT_LOG_TABLE
     - 2
   * - 6 .. 9
     - OUTPUT_TABLE_0 .. OUTPUT_TABLE_3
     - 1

Every table holds 1024 words of 12 data bits. A host write goes to every copy, and a host read returns the copy
chosen by TABLE_READ_LANE (lane tables) or copy 0.

Every table request carries a 4-bit tag, which host62 counts up with each request and clears only at power-on,
and the core returns the tag with the reply. host62 takes a reply only when its tag equals that of the access
waiting for it and drops any other, so a reply to a request made before a host reset can never answer a later
access. An access that is waiting for its reply when the table FIFOs are reset or core-ready falls ends with
BERR. A table write that is in flight at a host reset is either done whole or not at all.

Readout
-------

On an accept for crossing N the event builder copies crossings N-1, N and N+1 of both arms and the vertex bus
from 512-crossing ring buffers into a derandomizer of 128 slots of 256 bytes and sends each event as one UDP
datagram over RGMII. An accept is carried in the vertex frame of crossing N + ACCEPT_LATENCY. The image delays
TXC by about 1.8 ns (72 DELAYG taps), which centres each TXC edge in the shortest half of a 45% duty
oscillator (the RGMII budget of the external interface timing budgets), and the PHY's own transmit clock
delay must be off. The IPv4 header carries identifier 0,
DF set and TTL 64, the UDP checksum is 0, and the addresses and port come from the READOUT registers.

.. list-table:: Event
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 .. 1
     - format word 0x5050
   * - 2
     - format version 1
   * - 3
     - flags: bit 0 a crossing was overwritten, bit 1 an earlier event was dropped, bit 2 sync-error in one of
       the three crossings
   * - 4 .. 7
     - event number
   * - 8 .. 9
     - accepted crossing number
   * - 10 .. 11
     - commit crossing C of the last run command, as COMMIT_CROSSING reads it when the event is built
   * - 12 .. 15
     - orbit count
   * - 16 + 54m .. 16 + 54m + 53
     - crossing N-1+m (m = 0, 1, 2): crossing number (2 bytes), left frame (20 bytes, 156 bits from bit 0
       upwards, padded with zeros), right frame (20 bytes), vertex frames A and B (12 bytes, 88 bits, padded)

All multi-byte fields are big-endian. An event is 178 bytes. With the UDP (8), IPv4 (20), Ethernet header (14),
frame check (4), preamble (8) and inter-frame gap (12) that is 244 bytes on the wire, so 100 kHz of accepts uses
195 Mb/s of the 1 Gb/s link and one event leaves in 1.95 us. The 128 slots drain in 250 us.

We assume the trigger rules of the experiment: at most one accept in any 3 consecutive crossings and at most 4
in any 240. The copy of one event takes at most 8 crossings, so the fourth of four accepts at the closest
spacing (crossings 0, 3, 6, 9) finishes its copy 23 crossings after it arrives, and one more crossing is allowed
for the copy to start. With an accept latency L, the
oldest crossing of the event (N-1) must not be overwritten before the copy ends, which needs
N + L + 24 < N - 1 + 512, so L <= 486. ACCEPT_LATENCY is accepted from 2 to 480 and any other value is refused
with BERR, leaving the previous value in place. Every candidate is therefore held for readout for at least 480
crossings, above the 256 required. An accept carried in crossing C-1 or later is taken with the new
ACCEPT_LATENCY. Each ring entry keeps its crossing number, so an overwritten crossing is flagged in the event
header rather than sent as if it were the right one. An event that does not fit in the derandomizer is dropped,
counted and flagged in the next event header.

- An accept is taken only from a good vertex frame while the crossing counter is synchronized. Accepts are
  taken in either mode.
- The ring keeps, for every crossing, the arm frame that was used for it, or 156 zero bits when it was missing
  or failed its check. Vertex frames are kept as received.
- Each frame field of an event is a big-endian integer: an arm frame is 160 bits with frame bit 0 as its least
  significant bit, and the vertex field is {B, A} with frame A in the low 44 bits.
- The event number counts every accept taken from 0, dropped events included. Flag bit 2 is the output
  sync-error of any of the three crossings. The orbit count is 0 in the orbit of the first BC0 after a core
  reset and steps at every crossing 0, and the header carries that of crossing N. In an event, the crossing
  number, orbit count and frames of a crossing before the first BC0 after a core reset are free.
- Every counter of the image is 16 bits wide and saturates at 0xFFFF.

Readout settings in host125
~~~~~~~~~~~~~~~~~~~~~~~~~~~

host125 holds two triplicated copies of the readout settings. The pending copy takes every offer of host62
together with its commit number, and the active copy feeds the MAC. The fixed bits of the source MAC address
(0x0250_5054) and the upper half of the source IPv4 address (that of the destination) are added in host125.

The event builder writes the commit number into bits 3:0 of word 25 of the event's slot, at the edge at which the
header takes COMMIT_CROSSING, so the two always belong to one commit. It counts the event a core cycle after that
write. Between frames the MAC reads word 25 of the next slot, and before a frame it holds three reads of it, one
for each copy of the number. Cycles below are host125 cycles of a frame, with cycle 0 the first preamble byte.

.. list-table:: Settings take in a frame
   :header-rows: 1

   * - Cycle
     - Step
   * - -3, -2, -1
     - word 25 of the slot read at the edge that starts the cycle, one read per copy of the number
   * - 2
     - take request with the three numbers, each compared with the number of the pending copy at the end of
       the cycle
   * - 3
     - the active copy loads the pending copy at the end of the cycle when the voted compare matched
   * - 4
     - header loaded at the end of the cycle
   * - 5 .. 9
     - IPv4 header checksum formed from the loaded header

The active settings therefore change only at the end of cycle 3 of a frame, and every datagram is sent under
one set. A READOUT write in configure mode starts its offer at its decision, and a run command at the end of
its copy, both before DTACK. A change of the voted offer toggle loads the offer into the pending copy at the
sixth host125 edge after host62 changes the toggle, or the seventh when a synchronizer resolves late. The toggle
passes two stages more than the host62 reset, so a toggle that host62 drops at its reset is never seen ahead of
the reset.

host62 must keep these rules:

- the offer is unchanged from the host62 cycle before its toggle until four host62 cycles after it, so two
  toggles are at least four host62 cycles apart,
- no toggle changes in the first four host62 cycles after the host62 reset ends.

.. list-table:: Power-on values
   :header-rows: 1

   * - Output
     - Value
   * - destination MAC, destination IPv4 address, source IPv4 address, UDP port
     - 0
   * - source MAC
     - 0x0250_5054_0000
   * - commit number of the pending copy
     - 0

Special cases:

- A compare made at the edge that loads the pending copy does not match, so that datagram is sent under the
  active settings.
- While the synchronized host62 reset is asserted, and for three host125 cycles after it is seen released, the
  toggle is ignored and both copies are kept. The readout reset does not change either copy. Both copies
  hold the values above from configuration, and the host125 power-on reset, which runs only after
  configuration, holds their loads off until it ends.
- A write of a READOUT register in configure mode is offered with the current number, so it becomes active at
  the next frame whose event carries that number.
- The pending copy holds one set. When a second run command commits before any event of the first has started
  a frame, its offer replaces the first, and the events of the first commit are sent under the set before it.
- The number is 4 bits wide, so an event that waits through 16 further commits matches the pending copy again.
- Each copy of the take request and of the number reaches one copy of the compare, and the compares are voted,
  so an upset in the derandomizer read pipeline or in one copy of the MAC state is outvoted.

Playback and spy
----------------

The playback buffer holds 128 entries of frames that the host loads. When a run is armed, the frames of the
selected sources (left arm, right arm, vertex bus) are replaced by entry k in crossing k of the run, so that the
whole trigger path can be exercised in the crate without the links. The spy buffer captures, for each of 128
consecutive crossings, the frames that the checks saw, the output frame and a status word, and the host reads
them over VME while the image runs. The registers, windows and word layout are in the interface document.

Every word is 12 data bits stored with the SECDED code above (18 bits). The host reads the corrected word and
counts corrected single errors in PLAYBACK_SPY_CORRECTED. Words never written read 0. A double error is not
reported, and the host read returns the uncorrected word and counts nothing. The played words are corrected on
their way to the receivers but not counted, because a run passes the same word once per 128 crossings. Neither
buffer is scrubbed.

Playback
~~~~~~~~

A playback arm command sets the run armed. The run starts in the first crossing M after the command for which
the local crossing number of M-1, plus one modulo ORBIT_LENGTH, equals PLAYBACK_START. That is the number of M
unless M itself carries a BC0 that moves the counter (the first BC0 after a core reset, or a BC0 error). The
start cannot wait for that BC0, because the vertex frames of M are replaced before it is known. The run lasts
PLAYBACK_LENGTH crossings, and crossing k of the run uses entry k mod 128.

- A replaced arm frame takes the place of the three deskew words at the frame check. The frame is taken as
  present, numbered and free of deskew errors, and the arm as locked and past its BC0, so it is good exactly
  when its own CRC passes and its sync-error bit is clear. The arm link itself keeps following the received
  frames, so its lock, CRC and lock-loss counters count received frames only.
- Replaced vertex frames take the place of the two holding registers at the vertex frame check, so their
  marker, parity, BC0 and accept act as on the bus.
- Everything after the checks (calibration, scoring, output, readout rings, vertex and BC0 counters) sees the
  played frames.

The run settings (PLAYBACK_CONTROL, PLAYBACK_START and PLAYBACK_LENGTH) are taken at the arm command, and
PLAYBACK_START is turned into the number of the crossing before it with the ORBIT_LENGTH of that moment. A
PLAYBACK_START at or above ORBIT_LENGTH never starts. A stop command ends the run, or an armed run,
from the crossing in which it reaches the core. An arm command while playing ends the run the same way and
arms again. PLAYBACK_STATUS keeps the number of crossings played in the last run until the next run starts.

The local crossing counter counts modulo ORBIT_LENGTH from the core reset, before its first BC0 too, so a run
also starts without the vertex bus.

Spy
~~~

A spy arm command starts the capture at entry 0. One entry is written per crossing in a circular buffer of 128
entries. The trigger is the first crossing captured when SPY_CONTROL bit 1 is set, or else the next crossing
with an accept taken (a good vertex frame with its accept bit set while the counter is synchronized) when bit
0 is set. SPY_POST more crossings are captured after the trigger crossing, and the spy stops. With neither bit
set it captures until a stop command. The oldest entry is then the next one to be written once the buffer has
wrapped, and entry 0 before.

Entry N holds what was present in local crossing N:

- both arm frames exactly as the frame check of N saw them, whether received or played (for a missing frame
  that is the stale content of its deskew slot),
- vertex frames A and B of N as the vertex check saw them,
- the output frame that leaves the pins during N, which is the result of crossing N-16,
- the crossing number of N, and the good flags of both arms and the vertex frame, the accept taken and the
  playback flag of N.

The output frame is taken from the frame register in front of the transmitter, so a frame that the transmitter
replaces by the idle frame during a divider restart or a clock loss is captured as formed.

Memory organisation
~~~~~~~~~~~~~~~~~~~

The core side must deliver or take all the words of one crossing in three core cycles. A block RAM port gives
one 18-bit word per cycle, or two words on the 36-bit write port of the pseudo dual-port mode.

- Playback: 34 words per crossing at three per memory need 12 memories. Each holds 128 entries of four slots
  (512 by 18 bits), with host62 reading and writing port A and core120 reading port B.
- Spy: 46 words per crossing at six per memory need 8 memories. Each holds 128 entries of four slots of two
  words (512 by 36 bits), written by core120 and read by host62, which takes the half it needs.

That is 20 DP16KD. Slot 3 of every entry is not used, so the address of a word is {entry, slot}.

.. list-table:: Playback words in the memories
   :header-rows: 1

   * - Words
     - Memory
     - Slot
   * - 0 .. 11
     - w
     - 1
   * - 12 .. 21
     - w - 12
     - 2
   * - 22 .. 25
     - w - 14
     - 0
   * - 26 .. 33
     - w - 26
     - 0

Spy word w sits in memory (w / 2) mod 8, slot w / 16, in the low half for even w.

Core timing
~~~~~~~~~~~

Cycles are counted from the start of crossing M, as in the latency budget. The run step of crossing M is taken in
cycle 2, when the crossing number of M-1 is held. It decides whether M is played and which entry M+1 would
play. The address of slot 0 of the entry of M is therefore registered at the end of cycle -1 and read at the end
of cycle 0, and slots 1 and 2 follow one and two cycles later. Every word is registered after the block RAM and
corrected on its way to the frame registers.

.. list-table:: Playback timing
   :header-rows: 1

   * - Signal
     - Held from cycle
   * - vertex frames and their replace flag, to the vertex check (read at the end of cycle 3)
     - 3
   * - arm frames and their replace flags, to the frame check (words 0, 1 and 2 taken in cycles 6, 7, 8)
     - 6

The spy brings every field of crossing N to cycles 9 to 11, where the checked arm frames are held, and samples
slot s of the entry in cycle 9 + s. The output frame of the pins during N is held in cycles -3 to -1 and waits
four crossings, the vertex frames and crossing number two. The arm good flags are held from cycle 11, so the
status word is in slot 2. Each slot is written one cycle after it is sampled. The step that counts the entry
and applies a trigger or stop is taken at the end of cycle 11.

Commands and status
~~~~~~~~~~~~~~~~~~~

The host side keeps the registers, one toggle per command and the memory access state in host62. The core
takes a command at its next step, with the register values of that moment, which the host last wrote at
least one bus cycle earlier. The core status (run state, crossings played, spy state, oldest entry and the last
toggle of each command taken) is loaded at phase 1 of every fourth crossing and taken by host62 behind its
synchronized flag, so the word is held 99.8 ns, longer than the 64 ns that host62 can take to see the flag
move. A PLAYBACK_STATUS read waits in its second access cycle, for at most 31 host62 cycles, while a command is
on its way to the core, so a read after a stop returns the final count. When the wait runs out (during a core
reset) the command is shown as taken. A command that the core has not yet taken keeps the memory busy for host
accesses. During clock loss the status shows nothing armed, playing or capturing, and the
memories are free.

- The core reset ends a run and a capture. A stopped spy stays stopped with its oldest entry, and the number of
  crossings played is kept. A command sent while the core reset is held is dropped.
- The host reset restarts the access state and PLAYBACK_SPY_CORRECTED. The registers and the command toggles
  are kept, so that a host reset cannot look like a command to the core.

Protection of the unit
~~~~~~~~~~~~~~~~~~~~~~

The registers, command toggles, access state, playback write enables, correction counter, run and capture
state, crossing phase and the spy write address are triplicated, each copy loading from its own voter. The core
reset enters copy n of the run and capture state through copy n of the unit's reset. Not protected, because
they are rewritten every cycle, every crossing or every fourth crossing: the playback read address, the played
words and frames, the phase strobes of the frame registers, the spy field delays and samples, the core status
word and its host copy, and the read data. An upset there spoils one played crossing, one spy entry or one
status read.

Protection
----------

Every single upset in control and host-loaded state is masked. That covers every state machine, configuration
register, shadow, counter, buffer pointer, crossing phase and the table loading and scrubbing logic. Each is
held in three copies, and each copy loads its next state from its own voter, so an upset is repaired on the
next clock. The copies and voters survive synthesis in kept hierarchy and are counted in the netlist. No logic
tile holds two copies of one bit: placement is not confined, and a pass between placement and routing moves
every copy that shares a tile with another copy of the same bit to the nearest tile that holds none. A check of
the routed netlist of every seed confirms it. A copy is a cell below copy_a, copy_b and copy_c, or sync_a,
sync_b and sync_c, of one instance, or a copy made by hand as described below. Every crossing phase used by a
scorer lane is triplicated inside that lane. Every RAM carries SECDED. Resets are copied and voted as described
under Resets.

A register that is reloaded every crossing still counts as control state when it feeds triplicated state,
because one upset there would reach all three copies and outlast its crossing. These registers are
triplicated for that reason:

- the framing, alignment, frame slot and frame check registers of the arm link, and its copy of ORBIT_LENGTH
  at which the arm crossing counter wraps,
- the vertex status (good, BC0 and accept), which sets the crossing counter and pushes accepts, and the BC0
  and accept bits of the two vertex holding registers, because the parity is taken at capture and does not
  cover them, and the vertex select, its sample in core120 and the frame B check, which decide the status,
- the error pulses of the arm and vertex counters and the counter clear, one per counter copy, so that each
  copy counts and clears on its own,
- the STOP register of the output edge clock gate, both power-on counters and the PHY reset.

Copies made by hand
~~~~~~~~~~~~~~~~~~~

Some registers are triplicated in the RTL without the library cells, because each copy takes a source of its
own or must sit in a cell of its own. Each carries the attribute tmr_hand on its declaration, and the netlist
checks count its copies from that attribute. The checks pass a register only when every bit has exactly three
copies, no copy has a clock enable, and the rule of its kind holds:

.. list-table:: Copies made by hand
   :header-rows: 1

   * - tmr_hand
     - Copies
     - Rule
   * - vote
     - three registers whose names differ only in a copy mark
     - every copy loads through logic that reads all three copies of its bit, and no two copies load from one
       net
   * - stage
     - three registers whose names differ only in a copy mark
     - no copy loads from any copy of the register
   * - vote_bits, stage_bits
     - one register of 3W bits, copy n in bits nW to nW+W-1
     - as for vote or stage

The copy mark is the last part of the name that ends in _a, _b or _c or carries the index 0, 1 or 2
(tx_fall_a, decode_copy[1].decode_stage.state). A register held in a kept module of its own, whose flip-flop
takes an input port and drives an output port, is judged in the module that instantiates it, so its copies are
the three instances.

A stage copy is loaded every cycle from copy n of the state ahead of it and feeds copy n of the state behind
it. An upset therefore lasts one cycle and reaches one copy, which the voters behind mask. Reset copies are
stages of this kind and need no voter, because copy n of a reset clears only copy n. The checks do not prove
that the logic ahead of a voted copy is a majority, only that it reads all three copies, and they do not
check that the state behind a stage copy is triplicated.

.. list-table:: Registers copied by hand
   :header-rows: 1

   * - Unit
     - Registers
     - tmr_hand
   * - clocking
     - power-on reset, the unit core reset copies and the transmit core reset copy (core_reset_stage)
     - stage_bits
   * - crossing sync
     - first sample of the crossing clock toggles (toggle_sample)
     - stage_bits
   * - crossing sync
     - the per-copy count enable and next number and error count of the crossing counter (copies[n]:
       count_now, number_up, number_last, errors_up), each formed from its own copy's voted state
     - stage
   * - readout reset
     - readout request, core and host readout resets
     - stage_bits
   * - transmitter
     - divider monitor samples (tx_fall, sample_first, sample)
     - stage
   * - host interface, VME slave
     - every host_if_stage and vme_slave_stage (host reset, clock loss, power-on, FIFO resets, request
       arrival, decode, staging sequencer and bus cycle stages)
     - stage
   * - playback and spy
     - the per-copy prepared run and capture state (copies[n]: step, take_arm, arm_only, quiet_armed, go_on,
       seen_next, arm_settings, start_held, prepared), each loaded from its own copy's voter
     - stage

The placement pass and the placement check find these registers by their tmr_hand attribute and keep their
copies in separate tiles, as they do for the library copies.

Unprotected registers
~~~~~~~~~~~~~~~~~~~~~

We leave the registers below unprotected. Each is rewritten every crossing (every core cycle, frame or byte
where stated) from voted state or input data, none feeds its own next value across crossings, and none
reaches triplicated state except as the data of its own crossing. An upset therefore spoils the data of the
crossings in flight at most, as noted per group, and is gone after them. A register that holds SECDED
codewords is corrected by the decoder behind it instead.

.. list-table:: Unprotected pipeline registers
   :header-rows: 1

   * - Unit
     - Registers
     - Effect of an upset
   * - arm link (arm clock)
     - gearing words, aligned word, lane shifts, frame check syndrome, frame tag
     - the frame of one crossing fails its check, which counts as a CRC error, or carries a wrong tag and is
       missing
   * - arm link deskew write
     - tag field and check bits of the word being written, encoded one edge ahead of the block RAM
     - a single-bit error in one stored word, corrected when the core side reads it
   * - arm link numbering
     - the crossing number pipeline and slot predictions, rewritten every cycle
     - one frame is written to a wrong slot, so at most three crossings in the deskew buffer are missing
   * - arm core side
     - ORBIT_LENGTH copy, read slot prediction, read slot, fresh flags of the read, playback replace flags,
       decoded words, checks, candidate buses, stored frame, frame_good and BC0
     - the arm frame of one crossing is missing or, for a candidate bit, wrong
   * - vertex bus
     - capture, holding registers apart from their BC0 and accept bits, vertex data pipeline, calibration and
       parameter copies
     - the vertex frame of one crossing is bad, which counts as a vertex error, or one vertex time is wrong
   * - calibration
     - parameter copies (rewritten every cycle from the shadows), multiplier, rounding, logarithm reads, time
       and quality, calibrated bus
     - one candidate of one crossing is wrong
   * - scorer lanes, sorter
     - lane and sorter pipelines
     - one pair or survivor of one crossing is wrong
   * - status and output
     - status pipeline, table codes, frame assembly, alignment delay, core and tx_sclk frame registers
     - one output frame is wrong
   * - ring buffer
     - stage enable (rewritten every cycle from the voted phase), vertex, crossing and orbit stages, entry,
       write codeword, read registers
     - the ring entries of at most three crossings are wrong, or one read word
   * - event builder
     - accept latency copy, pair select, decode and header registers, write codeword, host read registers
     - one word of the event being copied, before its SECDED code is formed, or one host read
   * - MAC and RGMII
     - byte pipeline, header and payload shifters, checksum, frame check sequence, output registers
       (rewritten every byte)
     - one datagram is wrong and the receiver drops it on its frame check sequence
   * - table manager
     - write codeword, injection pattern, response, read-back pipeline (loaded for every operation)
     - one word written with one more bit error, which reads correct and the scrubber repairs, or one wrong
       host reply
   * - host interface
     - FIFO codewords on both sides, staging RAM output and write codewords, counter snapshot codewords
       (reloaded at every handshake), read pipeline (rewritten every host62 cycle)
     - a single bit error that the decoder behind corrects, or one wrong host read
   * - playback and spy
     - played words held for the arm and vertex replacement, copy A run flags that steer the read address
       (go_on_a, quiet_armed_a), the spy accept delays of each copy, host clear pulses of the output registers
     - one crossing replaced with wrong data, one spy entry wrong, or one host read of zero

The following are not protected either:

- the device's configuration memory, including the fixed input delays and the PLL settings,
- the output clock divider (CLKDIVF), whose upset is detected and repaired by the divider monitor above,
- the arm clock dividers (CLKDIVF of each arm). An upset moves that arm's sclk by one edge-clock period, which
  is two bits on every lane, so the arm's frames fail their check at the locked word offset. The receiver
  drops lock at the fourth failure and hunts to the new offset as after any link fault, and the CRC error and
  lock loss counters record it. Until the arm has relocked, and its crossing number is right again at the
  latest after its next BC0, its frames are missing, its pairs score zero and sync-error is set. No host
  action is needed. No injection run covers this case,
- the free-running crossing clock toggles (one per copy), whose value is never used, only their edges, so an
  upset adds one edge to one copy.
