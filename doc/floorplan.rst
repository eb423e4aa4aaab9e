Floorplan
=========

The image is placed by nextpnr's static placer. The pin plan fixes the I/O logic and the PLLs, and
constraints/dsp_sites.py binds the twelve calibration multipliers before placement. constraints/place.py, run
between placement and routing, moves the cells that must sit apart or next to a source. No logic cell is
confined. A core120 floorplan that binds the block RAMs and multipliers of the arms, the lanes and the output
tables (constraints/floorplan.py) was routed and is left out of make pnr, because it lowered core120 on every
seed routed with it. Below are those constraints and the measurements behind that choice, from the run record
Place and route of the whole image.

Device
------

Tile coordinates of the LFE5U-85F run from X0 to X126 and Y0 to Y95. Block RAMs (DP16KD) and multipliers
(MULT18X18D) sit in rows that run across the whole width of the device, not in columns:

.. list-table:: Block rows of the device
   :header-rows: 1

   * - Resource
     - Rows (Y)
     - Sites per row
     - Image uses
   * - MULT18X18D
     - 10, 34, 58
     - 52
     - 78 of 156
   * - DP16KD
     - 22, 46, 70, 82
     - 52
     - 100 of 208
   * - EHXPLLL
     - 4, 94 (two per row, at the left and right edges)
     - 2
     - 3 of 4
   * - ECLKSYNCB
     - 46 and 47, at the left and right edges
     - 6 and 4
     - 4 of 10
   * - CLKDIVF
     - 46, at the left and right edges
     - 4
     - 3 of 4

Logic bound to the I/O
----------------------

These placements follow from the pin plan and need no constraint of their own:

- Each arm lane has its DELAYG and IDDRX2F, and each output lane its ODDRX2F, in the I/O logic of its own pin
  (banks 7, 2 and 3).
- The vertex bus capture register is packed into the I/O logic of its 44 pins on bank 1 (checked on seed 1 of
  3fb27cd), and the RGMII ODDRX1F registers into those of bank 4.
- PLL L, PLL R and PLL C sit at the upper left (X1/Y4), upper right (X125/Y4) and lower right (X124/Y94), next to
  the dedicated input pairs of left_clk, right_clk and xing_clk.
- The edge clock gates and dividers are the ones of their banks: ECLKSYNC0_BK7 and CLKDIV0 at X0/Y46 for the
  left arm, ECLKSYNC0_BK2 with CLKDIV1 at X126/Y46 for the right arm, ECLKSYNC0_BK3 at X126/Y47 with CLKDIV0 at
  X126/Y46 for the output. The second gate of the right arm is fixed at X126/Y46/ECLKSYNC1_BK2 by a BEL
  attribute in rtl/clocking.v, because the packer would otherwise give the transmitter and the right arm the same
  divider.
- The VME, vertex holding and core logic are free. The VME slave has no I/O registers, so its outputs to bank 4
  cross the die (see the VME timing budget).

STOP and the divider monitor
----------------------------

STOP of the output gate ECLKSYNC0_BK3 (X126/Y47) comes from a voter of three flops on the falling edge of the
edge clock (tx_stop_stage, clocked from CLKOP through a DCCA), each fed by its own core120 flop
(tx_stop_launch). The core120 hop has half an edge period (2.079 ns) and the hop to the gate a whole one (4.158
ns), both bounded in the crossing report. The divider monitor samples each copy of the tx phase register in
core120 within half a core period, of which the assumed tx_sclk insertion takes 1.5 ns.

.. list-table:: Placement constraints
   :header-rows: 1

   * - Constraint
     - Cells
     - Where
     - Source
   * - pre-place binding
     - the six multipliers of each calibration
     - row 34, X4 to X14 (left) and X109 to X119 (right)
     - constraints/dsp_sites.py
   * - pre-place binding, only with make pnr FLOORPLAN=constraints/floorplan.py
     - block RAMs of each arm and its calibration, the output tables, and the block RAMs and multipliers of the
       lanes
     - see Core120 floorplan
     - constraints/floorplan.py
   * - pre-route move
     - every copy of a protected bit, hand-made copies included
     - a tile that holds no other copy of its bit
     - constraints/place.py
   * - pre-route move
     - STOP voter and its edge-clock copies
     - X119 to X124, Y44 to Y50 next to the gate, or within 8 tiles of it when those tiles are full
     - constraints/place.py
   * - pre-route move
     - each core120 STOP copy
     - within 3 tiles of the edge-clock copy it feeds
     - constraints/place.py
   * - pre-route move
     - each first-stage flop of the divider monitor
     - within 2 tiles of the tx_sclk flop it samples, and the other copies of its bit make way
     - constraints/place.py
   * - BEL
     - clocks.right_divider_sync
     - X126/Y46/ECLKSYNC1_BK2
     - rtl/clocking.v

A BEL constraint or a region on a flop made the static placer fail or legalise without end, so flops are only
moved after placement, where an error stops the run before routing when no legal site is found.

Core120 floorplan
-----------------

The architecture keeps each arm's core120 logic beside its banks, the lanes in the middle with their block RAMs
and multipliers, and the output side toward bank 3. Unconstrained, the static placer spreads the left arm's
logic over most of the die width and mixes the lanes (seed 2, table below). A region on logic cells does not
legalise, so constraints/floorplan.py binds the blocks of each unit instead, before placement, and the placer's
wirelength pull then gathers the unit's logic around them. Block RAMs and multipliers have sites of their own
type, so binding them never stalls the legaliser. make pnr FLOORPLAN=constraints/floorplan.py runs it.

.. list-table:: Blocks bound before placement
   :header-rows: 1

   * - Unit
     - Blocks
     - Sites
   * - left arm deskew buffer and left calibration tables
     - 4 DP16KD
     - row 22, X13 to X19 (box X2 to X30, rows 22 and 46)
   * - right arm deskew buffer and right calibration tables
     - 4 DP16KD
     - row 22, X107 to X114 (box X96 to X124, rows 22 and 46)
   * - left and right calibration multipliers
     - 6 + 6 MULT18X18D
     - row 34, X4 to X14 and X109 to X119 (constraints/dsp_sites.py)
   * - lanes 0 to 11, from left to right
     - 3 DP16KD and 5 MULT18X18D each
     - the sites nearest column 64, row 46 (X24 to X105) and rows 34 and 58 (X31 to X97)
   * - output tables
     - 4 DP16KD
     - row 82, X109 to X116 (box X100 to X124, rows 82 and 70)

A box that is full spills to the nearest free site, and the script stops the run when a unit has no block under
its name. The ring buffer (14 DP16KD), the event builder (16), the playback and spy memories (20), the host
staging RAM (2) and the vertex multipliers (6) stay free. The ring buffer holds the frames of both arms and the
vertex bus in one word, so it cannot sit beside both arms.

We routed seeds 1 to 3 of 539a25e with and without the floorplan, up to four seeds side by side on a shared
machine. Clock figures are nextpnr's routed Fmax in MHz, the failing endpoints come from
scripts/endpoint_report.py, and the placed wirelength is the half-perimeter sum after the separation pass. Every
finished run passed the placement check and the crossing report.

.. list-table:: Routes with and without the floorplan
   :header-rows: 1

   * - Seed
     - Floorplan
     - core120
     - core120 failing endpoints (worst slack, ns)
     - host125
     - Placed wirelength
     - Routed pips
     - Router time (s)
   * - 1
     - no
     - 111.07
     - 82 (-0.686)
     - 101.82
     - 500,543
     - 1,044,756
     - 1,347
   * - 1
     - yes
     - 75.42
     - 882 (-4.942)
     - 93.62
     - 493,076
     - 1,052,319
     - 4,070
   * - 2
     - no
     - 110.18
     - 78 (-0.759)
     - 105.16
     - 490,112
     - 1,042,730
     - 983
   * - 2
     - yes
     - 87.53
     - 638 (-3.108)
     - 101.46
     - 484,753
     - 1,047,590
     - 2,368
   * - 3
     - no
     - 107.94
     - 228 (-0.947)
     - 111.82
     - 482,394
     - 1,038,569
     - 1,701
   * - 3
     - yes
     - stopped before routing finished
     -
     -
     - 494,299
     -
     -

Where the logic went on seed 2 (median tile of each unit's logic cells, and the columns that hold the middle 80%
of them):

.. list-table:: Unit logic on seed 2
   :header-rows: 1

   * - Unit
     - Without the floorplan
     - With the floorplan
   * - left arm
     - X51/Y13, X6 to X93
     - X18/Y17, X4 to X86
   * - left calibration
     - X18/Y47, X9 to X80
     - X23/Y30, X10 to X77
   * - right calibration
     - X74/Y47, X43 to X119
     - X108/Y32, X71 to X117
   * - lanes 0 to 3
     - X59/Y78, X34 to X93
     - X34/Y51, X5 to X49
   * - lanes 8 to 11
     - X53/Y65, X16 to X106
     - X91/Y55, X80 to X118
   * - output tables
     - X87/Y72, X78 to X116
     - X114/Y78, X105 to X120
   * - crossing counter
     - X60/Y29, X53 to X73
     - X41/Y83, X33 to X54

The floorplan puts the arms, the lanes and the output tables where the architecture asks, and it changes the placed
wirelength by less than 2.5% either way, but core120 loses more than it gains. The worst core120 paths move to
units the floorplan leaves free. The crossing counter reads the vertex status and the length register and drives
every unit, and with the lanes laid across the full width it settles in the bottom half (X41/Y83), 70 rows from the
vertex receiver at the top. On seed 2 its count state misses by 3.1 ns from the vertex status and 2.8 ns from the
length register, and the event builder's state register misses by 2.0 ns into the derandomizer. The routes are also
harder: on seed 2, where both runs routed at the same time, the router took 2,368 s against 983 s.

On seed 1 the loss is larger (75.42 against 111.07 MHz), with the same groups at the top and the left arm's
own deskew read and word registers behind them (-2.18 ns), although that arm now sits beside its banks. make pnr
therefore leaves the floorplan out. A floorplan for these units must place the crossing counter and the event
builder as well, which a block binding cannot do, because neither holds a block of its own. The lighter
variant of binding only the arm and output blocks and leaving the lanes free was placed on seed 2 but not routed
in time.

TMR separation
--------------

The requirements allow no placement site to hold two copies of one triplicated register. We apply the rule per
bit and per logic tile. The three copies of a bit are found by name or by attribute:

- Library copies are the flops under copy_a, copy_b and copy_c (sync_a, sync_b and sync_c for reset chains) of
  one instance path. A cell has the same name inside each copy of its bit.
- Hand-made copies are the flops of a register with the attribute tmr_hand in the synthesized netlist, grouped
  as the TMR netlist check groups them: by the copy mark of the register name (_a, _b and _c, or index 0, 1
  and 2) for vote and stage registers, and by thirds of the register for vote_bits and stage_bits. The routed
  design keeps one merged set of attributes per net, so the pass and the check read the attribute from the
  synthesized netlist (PLACE_NETLIST for the pass, --netlist for the check).

Three interleaved tile sets confined during placement never legalised on the complete image, because the static
placer's strict legaliser retries a confined flop without limit. constraints/place.py therefore separates the
copies after placement: where a tile holds two copies of one bit, the copy with most cells there stays and the
others move to the nearest tile that holds no other copy of that bit. The divider monitor's first stages are
hand-made copies with a site next to their source, so they take their tiles first and the other copies of
their bits move out of the way. scripts/tmr_placecheck.py then reads the routed design in a fresh process and
fails when a tile holds two copies of one bit, when a bit lacks a copy, or when a hand-made flop of the netlist
is missing from the design.

.. list-table:: Separation on seeds 1 to 3 of 539a25e, with and without the floorplan
   :header-rows: 1

   * - Figure
     - Value
   * - protected bits
     - 4,825, of which 691 hand-made (2,073 flops)
   * - bits with two copies in one tile after placement
     - 1,666 to 1,759, of which 302 to 329 hand-made where counted
   * - cells moved by the pass
     - 3,463 to 3,707 (mean distance 2.1 to 2.3 tiles, largest 24)
   * - placed wirelength added by the pass
     - +1.9 to +2.1%
   * - tiles holding two copies after routing
     - 0 on every seed

What one upset can reach, and why separate tiles are enough:

- A single event upset flips one storage cell. In a flop it corrupts one copy, which the voters outvote, and in
  a block RAM one bit, which SECDED corrects.
- An upset in configuration memory can change the clock, reset or enable selection of a slice, and so every flop
  of that slice. These selections are configured in the slice's own tile, so separate tiles keep such an upset
  to one copy of each bit. An upset in a shared resource, such as the global clock network, reaches many tiles
  at once, and no distance between copies changes that.
- A multiple-cell upset flips several neighbouring cells along one particle track. Within a tile it reaches at
  most one copy of each bit. Only a track that crosses the edge between two tiles can reach copies in both.

We tried the stricter rule of no other copy in the eight tiles around a copy on one placement. It found 4,020
bits too close instead of 1,699, moved 10,207 cells instead of 3,528, added 8.1% placed wirelength instead of
2.0%, and still left 133 tiles too close, because the flops of a counter bit fed by its own carry chain can't be
moved and the placer lays the three chains of a counter side by side (run record Separation of the triplicated
copies). The pass therefore keeps separate tiles. The rule does not cover a multiple-cell upset across a tile
edge that hits two copies of one bit. The check takes --separation 2 to count such pairs on a route.
