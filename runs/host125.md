# host125 after the release of f6fddc5

Every route below is `make synth` and `make pnr SEED=n` (seeds 1 to 4 side by side) on the named tree, read with
scripts/timing_summary.py and `scripts/endpoint_report.py --margin 1.5 --clock host125`. The cell positions are
the median tile of the named cells in the routed netlist. nextpnr gave the same figures for the same netlist
every time it was run again, so a reroute of f6fddc5 (on a01415a) and of 41cd94d reproduced the earlier runs.

## Cause

The readout settings copies and the MAC header register sit in the corner of host_if, which drives the
132-bit settings offer, and the MAC state sits by the derandomizer and the RGMII bank, about 90 columns away.
The offer is a host62 to host125 crossing, so only wire length places it, and the 132 offer nets outweigh the
8 byte and 12 flag nets that leave the header for the MAC. Every host125 path between the two groups crosses
the die in one cycle.

| Tree, seed | settings copy a | header | MAC state | power-on stages |
|---|---|---|---|---|
| 41cd94d, 1 | (12,12) | (16,38) | (97,64) | (71,92) |
| 41cd94d, 2 | (11,11) | (18,27) | (122,53) | (63,93) |
| f6fddc5, 1 | (11,12) | (16,28) | (109,61) | (82,92) |
| f6fddc5, 2 | (10,12) | (18,27) | (121,51) | (67,92) |

The split was already there on 41cd94d. Its seed 1 passed with the header flag path at 7.74 ns (6.30 ns of
route), and its seed 2 failed in the MAC state into the derandomizer read address. No host125 RTL changed
between 41cd94d and f6fddc5, so the lower figures of f6fddc5 come from the placement of the same structure
moving with the rest of the netlist. Two paths failed on f6fddc5:

    seed 1  -0.229  core.host.power_on_stage_b.state -> core.settings.active_reg.copy_b   (7.55 ns of route, LSR)
    seed 2  -1.084  core.mac.state_reg.copy_a -> core.mac.header_control.flags          (3 LUT levels and a carry
                                                                                         chain, 4.08 ns of route)

## Mend

7ee30ec takes the reset off the pending and active settings copies (260 flip-flops per copy), which keep
their configuration values while the power-on reset holds the control state at zero, and gives udp_tx two
state bits equal to the two position compares, so each header flag loads a voted state bit through the voter
alone. scripts/header_flags_proof.sh proves the equality by induction and is in CI.

| Tree | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 41cd94d | 129.25 | 120.08 | 133.16 | 144.82 |
| f6fddc5 (release) | 121.52 | 110.08 | 121.45 | 122.87 |
| 7ee30ec | 139.49 | 137.36 | 120.90 | 125.60 |
| b97f7a8 | 116.39 | 114.86 | 126.63 | 133.39 |
| 6db352d | 122.99 | 128.92 | 116.93 | 96.66 |

host125 in MHz against 125.00. Hold is met in every run.

On 7ee30ec the flag pairs moved next to the MAC state, and the route from a pair to its header slice became the
longest (seed 3, -0.27 ns, 6.79 ns of route; seed 4, +0.04 ns). Two further steps were routed and then
taken out again (73c9bfe), because neither held the gain:

- b97f7a8 fed each flag pair from an early pair of its own and registered the frame counter enable. A
  56-bit slice runs from the settings copies, which load it, to the byte output by the MAC, so both pairs of
  a slice sat by one end, and slice 5's route to its far bytes stayed 5.9 to 6.3 ns long. The not-empty flag
  into its host62 stage failed as well on seed 2 (-0.71 ns, 5.16 ns of route).
- 6db352d gave each settings copy load and take enables of its own flip-flops, which ended the control
  voter's 2.81 + 3.07 ns round trip of 7ee30ec seed 3. On its seed 4 a wide multiplexer of the derandomizer
  decoder was placed 60 columns from the rest of the decoder (-2.35 ns).

A third form, one early and one late flag pair per header byte with the not-empty flag taken from the MAC
state, was written and passed its proof and the readout tests but was not routed,
so it is not in the tree.

## Release of 73c9bfe

`make release` in a clean clone of 73c9bfe, whose RTL is that of 7ee30ec, gave the same routes as 7ee30ec, seed
for seed:

| Seed | core120 | host62 | host125 | left_sclk | right_sclk | tx_sclk | vtx80 | Hold | Placement check | Crossing report |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 96.13 | 100.78 | 139.49 | 123.26 | 145.37 | 150.40 | 200.84 | met | PASS | PASS, 12,563 in 74 rows |
| 2 | 77.55 | 103.06 | 137.36 | 130.41 | 140.49 | 157.75 | 238.44 | met | PASS | PASS, 12,563 in 74 rows |
| 3 | 103.49 | 108.50 | 120.90 | 124.64 | 140.67 | 230.63 | 224.77 | met | PASS | PASS, 12,563 in 74 rows |
| 4 | 99.30 | 105.94 | 125.60 | 127.23 | 141.42 | 231.86 | 192.64 | met | PASS | PASS, 12,563 in 74 rows |

    seed 3  host125  -0.271  core.mac.header_control[5].flags -> core.mac.header   (6.79 ns of route, (102,91) -> (29,8))
    seed 4  host125  +0.038  core.mac.header_control.flags -> core.mac.header

Against 41cd94d, seeds 1 and 2 are higher (139.49 against 129.25, 137.36 against 120.08) and seeds 3 and 4
lower (120.90 against 133.16, 125.60 against 144.82). The header flag pairs into their slices are now the
longest host125 paths on seeds 3 and 4, and they are the same split between the two groups.

## Not checked

- The long simulations of the release run of 6db352d were stopped once 73c9bfe was chosen, and only its
  four routes finished.
- The cause is read from four placements per tree. Where the placer puts the settings group is not
  constrained, so another netlist change can move it again.
