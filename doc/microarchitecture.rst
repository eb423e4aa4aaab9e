Microarchitecture
=================

The core120 part of the trigger path is a fixed pipeline on the crossing phase grid. Cycle 0 of crossing N is
the first core cycle of local crossing N (crossing phase 0). Every bus below carries one crossing and is held
for three cycles starting at the cycle given, so a unit that needs a value in any of its three phases can take
it from the bus without a strobe. Each unit keeps its own triplicated crossing phase counter. All phase counters
leave the core reset together, and the reset is released so that the first cycle after it is phase 0. No
unit uses a shared phase or strobe signal from another unit.

Units
-----

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Function
   * - ppt_top
     - pins, PLLs, edge clocks and dividers, reset sequencer, clock monitor, and the units below
   * - arm_rx
     - one per arm: IDDRX2F lanes, bit slip, word boundary hunt and lock, arm crossing counter, deskew buffer
       with SECDED, frame check and unpacking
   * - vertex_rx
     - vtx80 capture into two holding registers, frame check, vertex calibration, accept and BC0 to the
       crossing sync
   * - crossing_sync
     - triplicated crossing phase aligned once to xing40, local crossing counter set from the vertex BC0
   * - calibration
     - one per arm: candidate gain, offsets, logarithm tables (two copies), quality cut
   * - pair_lane
     - one per lane: mass, rapidity and timing scores of three pairs, weighted sum
   * - best_sorter
     - best NSURV of the 36 pair records
   * - output_stage
     - output tables, frame assembly, alignment delay
   * - output_tx
     - core120 to tx_sclk holding register, ODDRX2F gearing, divider monitor
   * - host_if
     - VME slave, registers, staging and master copies (host62), table request and reply FIFOs, readout
       settings offer
   * - config_shadow
     - triplicated core120 shadows of every parameter, capture and refresh
   * - table_manager
     - port B of every table: host requests, scrubbing, correction counters
   * - playback_spy
     - playback and spy buffers (20 DP16KD), their host registers and windows behind the host_if auxiliary
       port, the run and capture control, and the replacement frames for arm_rx and vertex_rx

Buses
-----

.. list-table:: Core buses
   :header-rows: 1

   * - Bus
     - From, to
     - Held from cycle
     - Content
   * - early arm candidates
     - arm_rx to calibration
     - 9
     - cand_early[143:0], the same bits before the frame check completes, so that the logarithm reads can
       start in time
   * - arm candidates
     - arm_rx to calibration
     - 11
     - cand[143:0] (frame bits 0 to 143), frame_good, bc0
   * - calibrated candidates
     - calibration to pair_lane
     - 16
     - for slot c (0..5) at bits 33c .. 33c+32: valid (bit 32), t[9:0] (bits 31:22), log[11:0] (bits 21:10),
       xi[9:0] (bits 9:0)
   * - calibrated vertices
     - vertex_rx to pair_lane
     - 16
     - for slot k at bits 14k .. 14k+13: valid (bit 13), v[12:0]
   * - vertex status
     - vertex_rx to crossing_sync, arm_rx and status pipeline
     - 4
     - frame_good, bc0, accept
   * - pair records
     - pair_lane k to best_sorter
     - 33 + j for pair j, registered in the sorter for 34 + j
     - one record per cycle: score[11:0] (bits 37:26), pair index[5:0] (bits 25:20), mass_addr[9:0] (bits
       19:10), rap_addr[9:0] (bits 9:0)
   * - survivors
     - best_sorter to output_stage
     - 39
     - NSURV records of 38 bits, slot 0 first, and NSURV valid bits
   * - output frame
     - output_stage to output_tx
     - 45
     - the 120-bit frame of the specification
   * - played vertex frames
     - playback_spy to vertex_rx
     - 3
     - {parity, B, parity, A}, 90 bits, and the replace flag
   * - played arm frames
     - playback_spy to arm_rx
     - 6
     - 156-bit frame and the replace flag, per arm
   * - checked arm frames
     - arm_rx to playback_spy
     - 9
     - the 156-bit frame that the check saw

The status of crossing N (running, sync_ok, BC0 and the crossing number bits) is formed in the core at cycle 16
and delayed as pipeline data to the frame assembly. Units that finish early delay their outputs so that the
buses keep the cycles above.

Table port B
------------

Each unit that holds tables brings their second ports out: one address (b_addr[9:0]) and codeword
(b_wcode[17:0]) for all its tables, one write enable per physical table (b_we) and every raw codeword
concatenated (b_rcode). The table manager drives every unit from a bus register of its own (lane k from bus k,
the left and right calibration from buses 12 and 13, the output stage from bus 14), so that the placer can put
each register next to the tables it serves. Each bus register holds the address and the unit's write enables
in three copies and the codeword once, since SECDED covers it. The bus register adds one core cycle to every
table request.

The table manager opens its request port (req_ready) from a register, only in an idle cycle that starts no scrub
step. A taken request is decoded into a triplicated request register and starts one edge later, so no host
input reaches the control register through logic. This adds one more core cycle to every table request. With
scrubbing on, the port opens after every scrub step, and a scrub step follows every host request and every open
cycle that takes none, as before. With scrubbing off, an idle manager opens the port every second cycle.

The table manager numbers the physical tables as follows.

.. list-table:: Physical tables
   :header-rows: 1

   * - Index
     - Table
   * - 3k, 3k+1, 3k+2
     - lane k mass, rapidity, timing
   * - 36, 37
     - left logarithm copies 0, 1
   * - 38, 39
     - right logarithm copies 0, 1
   * - 40 .. 43
     - output tables 0 .. 3

Host side
---------

The host side runs on host62. host_if holds the VME slave, the register file, the staging RAM with its
scrubber, the master copies of the parameters and of the readout settings, the host ends of the table FIFOs and
of the counter snapshots, and it drives the host port of playback_spy. Its power-on counter stays on host125,
because the readout hold and the PHY reset take the same copies.

The host62 reset copy n is registered from three sources:

- a reset chain in host62 whose asynchronous input is copy n of the host power-on or a lost PLL H lock,
- VME SYSRESET through its synchronizer,
- the power-on pass over the staging RAM, which writes every word with its own number and zero data and ends
  with word 127, once the chain has released.

The pass makes the staging RAM valid without counting on the power-on reset being long enough in host62
cycles, and it is never repeated, because the flag that runs it is kept over every later host62 reset.

Table requests carry a 4-bit tag. host62 counts it up at the decision of every table access that is not
refused at once, and the request word takes the new tag in that same cycle, since the word is registered
before it enters the FIFO. The core keeps the tag of the request that the table manager took and sends it with
the reply. host62 drops a reply with another tag and keeps waiting, and a reply with a double error ends the
access with BERR, because its tag can't be trusted.

.. list-table:: Table FIFO words
   :header-rows: 1

   * - Word
     - Bits (before SECDED)
     - Codeword bits
   * - request
     - {tag[3:0], write, inject, table[6:0], lane[3:0], addr[9:0], wdata[17:0]}, 45
     - 52
   * - reply
     - {tag[3:0], error, code[17:0], data[11:0]}, 35
     - 42

The commit number counts the run commands that committed a new set, modulo 16. It sits with the mode in the
kept registers of host_if, so only the configuration of the device clears it. It goes to config_shadow with
the master set and is captured with it (commit_number), for the event builder.

A run command that commits a set, and a READOUT register write in configure mode, start an offer of the
readout settings. Two host62 cycles after the start, when the address word and the commit number have been
written, each copy loads the offer register from its own copies, and four cycles after that it flips its own
toggle. The offer is voted, so one upset in the offer register never reaches host125. host125 synchronizes
the toggles, so it can load the offer no earlier than 8 host125 cycles after it became stable.

.. list-table:: Readout settings offer
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - destination MAC address
   * - 63:48
     - source MAC address bits 15:0
   * - 95:64
     - destination IP address
   * - 111:96
     - source IP address bits 15:0
   * - 127:112
     - UDP port
   * - 131:128
     - commit number

The fixed parts are added in host125: source MAC bits 47:16 are 0x0250_5054, and source IP bits 31:16 equal
destination IP bits 31:16.

.. list-table:: Host62 ports of host_if towards host125
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - readout_offer
     - 132
     - the offer above, voted
   * - readout_offer_toggle
     - 3
     - one per copy, each from its own flop
   * - host_reset
     - 3
     - the host62 reset, one per copy, each from its own flop
   * - readout_reset_toggle
     - 3
     - toggles at every COMMAND readout reset, one per copy
   * - clear_counters
     - 3
     - the counter clear, held for three host62 cycles, one per copy

The readout settings receiver in host125 (readout_settings) takes offer, offer_toggle and host_reset, the three
copies of its request and event commit number from udp_tx (take_request[2:0], take_number[11:0]), and gives
mac_destination, mac_source, ip_destination, ip_source and udp_port to udp_tx. Its pending and active copies
have no reset and hold their power-on values from configuration, while the power-on reset holds the control
state, and with it every load, at zero.

udp_tx loads its 336-bit header register in six slices, each under a load and a shift flag pair. Two bits of
its triplicated state equal, in every state, the position compares that the flags take (sending at position 3,
position 8 or later), made from the state before, so each flag pair loads a voted state bit through no logic
(scripts/header_flags_proof.sh proves the equality).
