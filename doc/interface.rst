Interface
=========

Ports
-----

.. list-table:: Top-level ports
   :header-rows: 1

   * - Port
     - Dir
     - I/O type, bank
     - Function
   * - left_data[12:0], left_clk
     - in
     - LVDS, bank 7
     - left arm lanes and forwarded clock (P pin of each pair)
   * - right_data[12:0], right_clk
     - in
     - LVDS, bank 2
     - right arm lanes and forwarded clock
   * - xing_clk
     - in
     - LVDS, bank 3
     - 40.08 MHz crossing clock
   * - out_data[9:0]
     - out
     - LVDS, bank 3
     - output link lanes
   * - vtx_bus[43:0]
     - in
     - LVCMOS33, bank 1
     - vertex bus, two frames per crossing
   * - osc125
     - in
     - LVCMOS33, bank 0
     - 125 MHz local oscillator
   * - vme_a[23:1], vme_am[5:0]
     - in
     - LVCMOS33, bank 0
     - VME address and address modifier
   * - vme_d[15:0]
     - inout
     - LVCMOS33, bank 0
     - VME data
   * - vme_as_n, vme_ds0_n, vme_ds1_n, vme_write_n, vme_lword_n
     - in
     - LVCMOS33, bank 0
     - VME strobes
   * - vme_dtack_n, vme_berr_n
     - out
     - LVCMOS33, bank 0
     - VME responses, active low, driven through the open-collector transceivers
   * - vme_ga_n[4:0], vme_gap_n
     - in
     - LVCMOS33, bank 4
     - geographic address and its parity
   * - vme_sysreset_n, vme_iack_n, vme_iackin_n
     - in
     - LVCMOS33, bank 4
     - VME system reset and interrupt daisy chain
   * - vme_iackout_n
     - out
     - LVCMOS33, bank 4
     - daisy chain, passes vme_iackin_n on (no interrupter)
   * - vme_data_dir, vme_data_oe_n, vme_ctrl_oe_n
     - out
     - LVCMOS33, bank 4
     - VME transceiver direction and enables
   * - rgmii_txc, rgmii_tx_ctl, rgmii_txd[3:0]
     - out
     - LVCMOS33, bank 4
     - RGMII transmit to the PHY
   * - phy_reset_n
     - out
     - LVCMOS33, bank 4
     - PHY reset, low only during the power-on reset

VME slave
---------

The slave decodes A24 addresses with geographic addressing. The slot number is the inverse of vme_ga_n[4:0],
and vme_gap_n makes the six pins odd parity. The slave answers an address whose bits 23:19 equal the slot number
when the parity is correct and the address modifier is 0x39, 0x3A, 0x3D or 0x3E. With wrong parity it answers
nothing and reports the fault in STATUS. Only D16 transfers are served (both data strobes asserted,
vme_lword_n high). A single-byte access ends with BERR. Addresses below are the byte offsets A[18:0] inside the
slot's 512 KB window.

.. list-table:: Responses
   :header-rows: 1

   * - Case
     - Response
   * - read or write of a mapped register, table word read in either mode, table word write in configure
       mode, injection in either mode
     - DTACK
   * - access to 0x060 to 0x07E or 0x08000 to 0x1FFFF, in either mode
     - passed to the playback and spy unit, which answers DTACK or BERR
   * - playback and spy unit silent for 64 host62 cycles after the access was passed on
     - BERR
   * - write to a parameter or table in run mode
     - BERR, nothing written
   * - read of a staging word whose codeword has a double error or belongs to another word
     - BERR
   * - run command while a staging word has a double error or belongs to another word
     - BERR, mode stays configure, no new set is offered to the core
   * - access to a table, an injection or a core counter while core-ready is low
     - BERR
   * - table access waiting for its reply when the table FIFOs are reset or core-ready falls
     - BERR
   * - write to a read-only register, read of COMMAND
     - BERR
   * - unmapped offset, byte access, ACCEPT_LATENCY outside 2 to 480, bits above its 9 bits included
     - BERR
   * - host reset held
     - no response

Registers
---------

Every register is 16 bits. Bits above a field's width read as zero and are ignored on writes. Signed fields are
sign-extended from their width when read.

.. list-table:: Control and status
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - R
     - 0x5054
   * - 0x002
     - VERSION
     - R
     - format version of this map, 1
   * - 0x004
     - MODE
     - R
     - bit 0 run, bit 1 configuration loaded, bit 2 crossing clock present, bit 3 core ready, bit 4 crossing
       counter synchronized, bit 5 left locked, bit 6 right locked, bit 7 derandomizer not empty. While an
       arm's clock is stopped and its PLL still reports lock, its bit (5 or 6) keeps its last value and the
       arm's frames are missing.
   * - 0x006
     - COMMAND
     - W
     - bit 0 configure, bit 1 run, bit 2 core reset, bit 3 left arm reset, bit 4 right arm reset, bit 5 readout
       reset, bit 6 clear counters, bit 7 playback arm, bit 8 playback stop, bit 9 spy arm, bit 10 spy stop
   * - 0x008
     - COMMIT_CROSSING
     - R
     - crossing number C of the last run command
   * - 0x00A
     - STATUS
     - R, write 1 to clear
     - bit 0 geographic parity fault seen since cleared (while the fault stands no access is answered), bit 1
       clock lost since cleared, bit 2 BC0 error since cleared, bit 3 divider restarted since cleared
   * - 0x010
     - TABLE_READ_LANE
     - RW
     - lane (0 to 11) whose copy a lane-table read returns, 4 bits. A lane-table read with 12 to 15 ends with
       BERR.
   * - 0x012
     - SCRUB_ENABLE
     - RW
     - bit 0 background scrubbing on (1 after power-on)
   * - 0x014
     - INJECT_HIGH
     - RW
     - bits 17:16 of the next injection pattern
   * - 0x016
     - RAW_HIGH
     - R
     - bits 17:16 of the codeword of the last raw table read
   * - 0x020
     - LANE_TABLE_CORRECTED
     - R
     - single errors corrected by the scrubber in lane tables, one count for each corrected physical copy
       (saturating, host reads are not counted)
   * - 0x022
     - LANE_TABLE_DOUBLE
     - R
     - double errors in lane tables
   * - 0x024
     - CAL_TABLE_CORRECTED
     - R
     - single errors corrected by the scrubber in logarithm tables, one count for each corrected physical
       copy (host reads are not counted)
   * - 0x026
     - CAL_TABLE_DOUBLE
     - R
     - double errors in logarithm tables
   * - 0x028
     - OUTPUT_TABLE_CORRECTED
     - R
     - single errors corrected by the scrubber in output tables, one count for each corrected physical copy
       (host reads are not counted)
   * - 0x02A
     - OUTPUT_TABLE_DOUBLE
     - R
     - double errors in output tables
   * - 0x02C
     - STAGING_CORRECTED
     - R
     - single errors corrected by the scrubber in the staging RAM (saturating, kept over SYSRESET)
   * - 0x02E
     - STAGING_DOUBLE
     - R
     - staging words found by the scrubber with a double error or another word's number (saturating)
   * - 0x030
     - LEFT_CRC_ERRORS
     - R
     - failed left frames while locked
   * - 0x032
     - RIGHT_CRC_ERRORS
     - R
     - failed right frames while locked
   * - 0x034
     - VERTEX_ERRORS
     - R
     - bad vertex frames
   * - 0x036
     - BC0_ERRORS
     - R
     - BC0 errors
   * - 0x038
     - LOCK_LOSSES
     - R
     - bits 7:0 left, bits 15:8 right
   * - 0x03A
     - CLOCK_LOSSES
     - R
     - crossing clock losses. The monitor's power-on period counts as one loss, in this counter and in
       STATUS bit 1.
   * - 0x03C
     - DIVIDER_RESTARTS
     - R
     - output divider restarts. Only restarts after a divider slip count, in this counter and in
       STATUS bit 3.
   * - 0x040
     - EVENTS_SENT
     - R
     - readout events sent (low 16 bits)
   * - 0x042
     - EVENTS_DROPPED
     - R
     - events dropped and accepts refused
   * - 0x050, 0x052, 0x054
     - READOUT_DESTINATION_MAC_HIGH, _MIDDLE, _LOW
     - RW
     - bits 47:32, 31:16 and 15:0 of the destination MAC address of the readout datagrams
   * - 0x056
     - READOUT_SOURCE_MAC_LOW
     - RW
     - bits 15:0 of the source MAC address, whose bits 47:16 are 0x0250_5054
   * - 0x058, 0x05A
     - READOUT_DESTINATION_IP_HIGH, _LOW
     - RW
     - bits 31:16 and 15:0 of the destination IPv4 address
   * - 0x05C
     - READOUT_SOURCE_IP_LOW
     - RW
     - bits 15:0 of the source IPv4 address, whose bits 31:16 are those of the destination
   * - 0x05E
     - READOUT_UDP_PORT
     - RW
     - source and destination UDP port
   * - 0x060
     - PLAYBACK_CONTROL
     - RW
     - bit 0 replace left arm, bit 1 replace right arm, bit 2 replace vertex frames
   * - 0x062
     - PLAYBACK_START
     - RW
     - local crossing number (12 bits) at which playback starts
   * - 0x064
     - PLAYBACK_LENGTH
     - RW
     - crossings to replace, 1 to 4095 (1 after power-on). Crossing k of a run (k = 0 .. PLAYBACK_LENGTH-1)
       uses entry k mod 128.
   * - 0x066
     - PLAYBACK_STATUS
     - R
     - bit 0 armed (waiting for PLAYBACK_START), bit 1 playing, bits 15:4 crossings played in the last run.
       A read made while a playback command is on its way to the core is answered once the core has taken
       it, at most 31 host62 cycles later, so bits 15:4 are final right after a stop. During a core reset
       the read ends after those 31 cycles and shows the command as taken.
   * - 0x068
     - SPY_CONTROL
     - RW
     - bit 0 trigger on the next accept taken, bit 1 trigger on the arm command alone
   * - 0x06A
     - SPY_POST
     - RW
     - crossings captured after the trigger crossing, 0 to 127
   * - 0x06C
     - SPY_STATUS
     - R
     - bit 0 armed (capturing, not yet triggered), bit 1 triggered and still capturing, bit 2 stopped (content
       valid), bits 14:8 entry index of the oldest captured crossing (0 unless stopped). A capture ended by a
       core reset or a clock loss reads 0 once the core reset has ended.
   * - 0x06E
     - PLAYBACK_SPY_CORRECTED
     - R
     - corrected single errors in playback and spy words read by the host (saturating, cleared by COMMAND bit
       6)

.. list-table:: Parameters (staging RAM, written in configure mode)
   :header-rows: 1

   * - Offset
     - Name
     - Width
   * - 0x100
     - ORBIT_LENGTH
     - unsigned 12
   * - 0x102
     - ACCEPT_LATENCY
     - unsigned 9
   * - 0x104
     - LEFT_Q_MIN
     - unsigned 4
   * - 0x106
     - RIGHT_Q_MIN
     - unsigned 4
   * - 0x110 + 2c
     - LEFT_XI_GAIN_c (c = 0..5)
     - unsigned 12
   * - 0x120 + 2c
     - LEFT_XI_OFFSET_c
     - signed 8
   * - 0x130 + 2c
     - LEFT_T_OFFSET_c
     - signed 9
   * - 0x140 + 2c
     - RIGHT_XI_GAIN_c
     - unsigned 12
   * - 0x150 + 2c
     - RIGHT_XI_OFFSET_c
     - signed 8
   * - 0x160 + 2c
     - RIGHT_T_OFFSET_c
     - signed 9
   * - 0x170 + 2k
     - VERTEX_GAIN_k (k = 0..5)
     - unsigned 12
   * - 0x180 + 2k
     - VERTEX_OFFSET_k
     - signed 12
   * - 0x190, 0x192
     - MASS_MIN bits 15:0, bits 19:16
     - unsigned 20
   * - 0x194, 0x196
     - MASS_MAX bits 15:0, bits 19:16
     - unsigned 20
   * - 0x198
     - RAPIDITY_MIN
     - signed 13
   * - 0x19A
     - RAPIDITY_MAX
     - signed 13
   * - 0x19C
     - TIME_SCALE
     - unsigned 10
   * - 0x1A0
     - W_MASS
     - unsigned 8
   * - 0x1A2
     - W_RAPIDITY
     - unsigned 8
   * - 0x1A4
     - W_TIME
     - unsigned 8
   * - 0x1B0 + 2l
     - LEFT_BIT_SLIP_l (l = 0..12)
     - unsigned 2
   * - 0x1D0 + 2l
     - RIGHT_BIT_SLIP_l
     - unsigned 2

Tables
------

Table t (id as in the specification) word w sits at 0x40000 + 0x800 t + 2w. A read returns the corrected 12
data bits. A write stores the 12 bits with their check bits in every copy.

.. list-table:: Table windows
   :header-rows: 1

   * - Offset
     - Access
     - Content
   * - 0x40000 + 0x800 t + 2w
     - RW
     - corrected data of word w of table t
   * - 0x20000 + 0x800 t + 2w
     - W
     - error injection: the written value (bits 15:0) and INJECT_HIGH (bits 17:16) are XORed into the stored
       codeword of every copy
   * - 0x60000 + 0x800 t + 2w
     - R
     - raw codeword bits 15:0 of the copy a read returns, bits 17:16 go to RAW_HIGH

Playback and spy buffers
------------------------

Each buffer has 128 entries of 64 word addresses. Entry n, word w sits at 0x08000 + 0x80 n + 2w in the playback
window and at 0x10000 + 0x80 n + 2w in the spy window. A word holds 12 data bits stored with their check bits,
a read returns the corrected 12 bits with bits 15:12 zero, and a write takes bits 11:0.

.. list-table:: Buffer windows
   :header-rows: 1

   * - Offset
     - Access
     - Content
   * - 0x08000 + 0x80 n + 2w
     - RW
     - playback entry n, words 0 to 33. Words 34 to 63 read 0 and ignore writes.
   * - 0x10000 + 0x80 n + 2w
     - R
     - spy entry n, words 0 to 45. Words 46 to 63 read 0.
   * - 0x0C000 to 0x0FFFF, 0x14000 to 0x1FFFF, 0x070 to 0x07E
     - none
     - BERR

.. list-table:: Words of an entry
   :header-rows: 1

   * - Word w
     - Content
   * - 0 .. 12
     - left arm frame bits 12w to 12w+11 (the word of lane w, frame bit 12w in bit 0)
   * - 13 .. 25
     - right arm frame, lane w-13, in the same layout
   * - 26 .. 29
     - vertex frame A, pins 12(w-26) to 12(w-26)+11 (word 29 holds pins 36 to 43 in bits 7:0)
   * - 30 .. 33
     - vertex frame B, in the same layout
   * - 34 .. 43
     - spy only: the output frame on the pins during the crossing, bits 12(w-34) to 12(w-34)+11
   * - 44
     - spy only: local crossing number of the entry
   * - 45
     - spy only: bit 0 left frame good, bit 1 right frame good, bit 2 vertex frame good, bit 3 accept taken,
       bit 4 playback active in this crossing

A spy entry holds everything present in one local crossing N: the arm frames exactly as the frame check saw them
for N (received or played back), the vertex frames A and B of N, and the output frame that leaves the pins
during N (the result of crossing N-16). The specification's playback and spy section gives the start rule, the
trigger and the oldest entry.

Requests on one resource
------------------------

.. list-table:: Outcomes when two requests meet
   :header-rows: 1

   * - Requests
     - Outcome
   * - lane (or calibration, output stage) read and table manager write of one table word in the same cycle
     - the read returns the newly written word
   * - host table access and a scrub step
     - served one at a time, alternating while scrubbing is on. Which goes first is free, and a scrub write-back
       never overwrites a host write made after its read.
   * - two host requests
     - the VME slave serves one cycle at a time, in bus order
   * - a cycle ended by its master before the answer, then the next cycle
     - no answer to the first. A write not yet started is not done and one started is done whole. The next
       cycle is decoded from IDLE once the first access has finished and is answered after its own access
   * - two accepts whose crossings overlap (accepts three crossings apart)
     - two events, each with its own three crossings, so a shared crossing is sent twice
   * - accept while the accept queue (4 entries) is full
     - refused, counted in EVENTS_DROPPED and flagged in the next event header
   * - accept while the derandomizer is full
     - the event is dropped, counted in EVENTS_DROPPED and flagged in the next event header
   * - accept during the readout reset
     - refused and counted
   * - host access to tables or core counters during a core reset or clock loss
     - BERR until core-ready returns
   * - run command in run mode
     - DTACK, ignored, no new commit crossing
   * - accept and a run command
     - an event whose accept arrives in crossing C or later carries the new C. One whose copy ends before C
       carries the previous value. A copy ends at most 24 crossings after its accept, and in between either
       value may be carried, but never the previous one after an event that carried the new C
   * - configure and run set in one COMMAND write
     - configure wins
   * - host write to a playback word while playback is armed or playing
     - BERR, nothing written
   * - host read of a spy word while the spy is armed or capturing
     - BERR
   * - host write to a spy word
     - BERR
   * - playback arm while playing
     - the run ends at the next crossing and playback is armed again, waiting for PLAYBACK_START
   * - playback stop while armed or playing
     - the run ends at the next crossing
   * - playback arm and stop in one COMMAND write, or spy arm and stop
     - the stop wins, after the arm (a spy stopped this way has no entry and its oldest entry is 0)
   * - write of PLAYBACK_LENGTH 0 or above 4095, or SPY_POST above 127
     - BERR, nothing written
   * - write of PLAYBACK_STATUS, SPY_STATUS or PLAYBACK_SPY_CORRECTED
     - BERR
   * - spy arm while capturing
     - capture restarts from entry 0
   * - core reset or clock loss during a run or a capture
     - the run and the capture end. A stopped spy keeps its content, status and oldest entry.
   * - playback and spy registers and words in configure or run mode
     - served the same in both modes
   * - playback or spy command during a core reset
     - dropped
   * - status read right after a command
     - shows the command as taken (an arm as armed, a stop as not armed and not capturing)
   * - table reply to a request made before a host reset, and a later table access
     - the reply carries the tag of its own request and is dropped, so the later access is answered with its
       own word
   * - READOUT register write in configure mode, or a run command, while datagrams are queued
     - the settings are offered to the MAC with the current commit number (a new number after a run command
       that commits), and the MAC takes them before the first datagram whose event was built under that
       number. A READOUT write in run mode is kept in host62 and offered with the next run command.
   * - host write to a staging word and a scrub step on the same word
     - the write stands. The scrub step stops and starts again on that word after the write.
   * - host read of a staging word and a scrub write-back of it
     - the read returns the corrected word, and its response time is unchanged, because the write-back waits
       until the slave is back in IDLE
   * - run command and a scrub step
     - the scrub step stops and the scrubber waits until the copy into the master has ended
   * - answer of the playback and spy unit after the 64-cycle time-out
     - dropped, the access has already ended with BERR
