Floorplan
=========

The image is placed by nextpnr's static placer with few constraints. The pin plan fixes the I/O logic and the
PLLs, constraints/dsp_sites.py binds the twelve calibration multipliers before placement, and
constraints/place.py, run between placement and routing, moves the cells that must sit apart or next to a
source. Everything else is left to the placer. Below are those constraints and where the placer put the large
blocks in the routed seed 1 of commit 3fb27cd (the run record Place and route of the whole image, which also has
the placement picture).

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
     - 78 of 208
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
     - within 2 tiles of the tx_sclk flop it samples
     - constraints/place.py
   * - BEL
     - clocks.right_divider_sync
     - X126/Y46/ECLKSYNC1_BK2
     - rtl/clocking.v

A BEL constraint or a region on a flop made the static placer fail or legalise without end, so flops are only
moved after placement, where an error stops the run before routing when no legal site is found.

Block RAMs and multipliers
--------------------------

No constraint places a block RAM or a multiplier. Where the placer put them on seed 1 of 3fb27cd:

.. list-table:: Blocks by unit, seed 1 of 3fb27cd
   :header-rows: 1

   * - Unit
     - DP16KD
     - MULT18X18D
   * - left arm (deskew buffer)
     - 2 in row 22, X17 to X19
     - none
   * - right arm (deskew buffer)
     - 2 in row 22, X111 to X114
     - none
   * - left calibration (logarithm copies)
     - 2 in row 70
     - 6 in row 34, X35 to X45
   * - right calibration
     - 2 in row 70
     - 6 in row 34, X59 to X83
   * - vertex_rx (vertex gains)
     - none
     - 6 in row 10, X74 to X97
   * - pair lanes (mass, rapidity, timing tables)
     - 3 per lane, 36 in rows 70 and 82, X37 to X89
     - 5 per lane, 60 in rows 34 and 58, X4 to X119
   * - output_stage (output tables)
     - 4 in row 82, X69 to X87
     - none
   * - ring_buffer
     - 14 in row 22, X80 to X109
     - none
   * - event_builder (derandomizer)
     - 16 in rows 22 and 46, X93 to X120
     - none

The lane multipliers spread over nearly the full width of rows 34 and 58, while the lane tables stay in the
middle of rows 70 and 82. Every lane multiplier now has its own operand and product registers, so a long route
and a multiply never share a cycle. The calibration multipliers are bound next to their arms, because on seed 4
of 51db24d the placer put the right calibration's multipliers at X9, 100 columns from the arm core that feeds
them (5.6 ns of route).

TMR separation
--------------

The rule comes from the requirements: no placement site may hold two copies of one triplicated register. We check
it more strictly, per logic tile. scripts/tmr_placecheck.py reads the routed design, groups the cells under
copy_a, copy_b and copy_c (sync_a, sync_b and sync_c for reset chains) of each instance path, and fails when one
tile holds cells of two copies of the same register. It passes on a small design. On seed 1 of 3fb27cd, routed
without separation, it fails with 1203 shared tiles.

Three interleaved tile sets confined during placement never legalised on the complete image, because the static
placer's strict legaliser retries a confined flop without limit. constraints/place.py therefore separates the
copies after placement: where a tile holds two copies of one bit, the copy with most cells there stays and the
others move to the nearest tile that holds no other copy of that bit. On the seeds of 0586a98 it moved 2,326 to
2,484 cells for 1.3% more placed wirelength, and the placement check found no shared tile
(runs/tmr-separation.md, runs/full-route.md). Hand-made copies (tmr_hand) are not seen by the pass or the check.
