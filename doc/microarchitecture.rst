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
     - VME slave, registers, staging and master copies (host125), table request and reply FIFOs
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
     - 34 + j for pair j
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
