#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=${OUT:-build/ooc_crossing}
seeds=${SEEDS:-1 2}
variants=${VARIANTS:-split shared}
mkdir -p "$out"
rm -f "$out"/*.json "$out"/*.log

lib="rtl/lib/tmr_vote.v rtl/lib/tmr_reg.v"

# HARNESS
# The crossing sync with registers standing for the vertex status and the far units. Each stand-in is held
# in a region of its own, spread as the units are in the image, so that the counter is pulled as it is there.
# The shared variant is the counter of commit 9882f22, whose far units all read its one output vote.

git show 9882f22:rtl/crossing_sync.v > "$out/crossing_sync_shared.v" || { echo "FAIL no shared crossing_sync"; exit 1; }

cat > "$out/crossing_harness.v" <<'VERILOG'
module crossing_harness (
    input             clk,
    input      [2:0]  align_reset,
    input      [2:0]  reset,
    input      [2:0]  xing_toggle,
    input      [11:0] orbit_length,
    input      [2:0]  counter_clear,
    input      [5:0]  status_next,
    input      [11:0] start,
    input             accept,
    output     [11:0] crossing,
    output            synced,
    output            bc0_error,
    output            orbit_start,
    output     [15:0] bc0_errors,
    output     [5:0]  phase,
    output     [2:0]  aligned,
    output     [3:0]  far
);

    wire vertex_good, vertex_bc0;
    wire [11:0] playback_crossing, left_crossing, right_crossing;
    wire playback_synced, builder_synced;

    (* keep_hierarchy *) stand_vertex vertex (
        .clk(clk), .reset(reset), .next(status_next), .good(vertex_good), .bc0(vertex_bc0));

    crossing_sync counter (
        .clk(clk), .align_reset(align_reset), .reset(reset), .xing_toggle(xing_toggle),
        .orbit_length(orbit_length), .counter_clear(counter_clear), .vertex_good(vertex_good),
        .vertex_bc0(vertex_bc0), .aligned(aligned), .phase(phase), .crossing(crossing), .synced(synced),
        .bc0_error(bc0_error), .orbit_start(orbit_start), .bc0_errors(bc0_errors)
`ifndef SHARED
        , .playback_crossing(playback_crossing), .playback_synced(playback_synced),
        .left_crossing(left_crossing), .right_crossing(right_crossing), .builder_synced(builder_synced)
`endif
    );

`ifdef SHARED
    assign {playback_synced, playback_crossing} = {synced, crossing};
    assign left_crossing = crossing;
    assign right_crossing = crossing;
    assign builder_synced = synced;
`endif

    (* keep_hierarchy *) stand_playback playback (
        .clk(clk), .crossing(playback_crossing), .synced(playback_synced), .start(start), .step(far[0]));
    (* keep_hierarchy *) stand_arm left_arm (
        .clk(clk), .crossing(left_crossing), .orbit_length(orbit_length), .slot(far[1]));
    (* keep_hierarchy *) stand_arm right_arm (
        .clk(clk), .crossing(right_crossing), .orbit_length(orbit_length), .slot(far[2]));
    (* keep_hierarchy *) stand_builder builder (
        .clk(clk), .synced(builder_synced), .accept(accept), .offered(far[3]));

endmodule

module stand_vertex (
    input        clk,
    input  [2:0] reset,
    input  [5:0] next,
    output       good,
    output       bc0
);

    wire [5:0] voted;

    tmr_reg #(.WIDTH(2), .RESET_VALUE(0)) status (
        .clk(clk), .reset(reset), .next(next), .voted(voted));

    assign {bc0, good} = voted[1:0];

endmodule

module stand_playback (
    input         clk,
    input  [11:0] crossing,
    input         synced,
    input  [11:0] start,
    output reg    step = 1'b0
);

    always @(posedge clk)
        step <= synced && crossing == start;

endmodule

module stand_arm (
    input         clk,
    input  [11:0] crossing,
    input  [11:0] orbit_length,
    output        slot
);

    reg [11:0] orbit_last = 12'd0;
    reg [11:0] crossing_next = 12'd0;

    always @(posedge clk) begin
        orbit_last <= orbit_length - 12'd1;
        crossing_next <= (crossing == orbit_last) ? 12'd0 : crossing + 12'd1;
    end

    assign slot = ^crossing_next;

endmodule

module stand_builder (
    input      clk,
    input      synced,
    input      accept,
    output reg offered = 1'b0
);

    always @(posedge clk)
        offered <= synced && accept;

endmodule
VERILOG

# Regions of the stand-ins, in tiles of the 85k grid
cat > "$out/crossing_regions.py" <<'PYTHON'
regions = {
    "vertex": (40, 60, 50, 70),
    "playback": (80, 15, 90, 25),
    "left_arm": (8, 40, 18, 50),
    "right_arm": (106, 40, 116, 50),
    "builder": (80, 72, 90, 82),
}
for name, (x0, y0, x1, y1) in regions.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
placed = {name: 0 for name in regions}
for item in ctx.cells:
    cell = item.first
    for name in regions:
        if cell.startswith(name + "."):
            ctx.constrainCellToRegion(cell, name)
            placed[name] += 1
for name, count in placed.items():
    print(f"region {name}: {count} cells")
    if count == 0:
        raise SystemExit(f"region {name} holds no cell")
PYTHON

# SYNTHESIS

for variant in $variants; do
    case $variant in
        split) sources="rtl/crossing_sync.v"; defines="" ;;
        shared) sources="$out/crossing_sync_shared.v"; defines="-DSHARED" ;;
        *) echo "FAIL unknown variant $variant"; exit 1 ;;
    esac
    yosys -q -l "$out/${variant}_synth.log" \
        -p "read_verilog $defines $lib $sources $out/crossing_harness.v; synth_ecp5 -top crossing_harness -json $out/$variant.json" \
        >/dev/null
    if [ ! -s "$out/$variant.json" ]; then
        echo "FAIL $variant synthesis, see $out/${variant}_synth.log"
        exit 1
    fi
    if ! python3 scripts/tmr_check.py "$out/$variant.json" >"$out/${variant}_tmr_check.log" 2>&1; then
        echo "FAIL $variant TMR check, see $out/${variant}_tmr_check.log"
        exit 1
    fi
done

# PLACE AND ROUTE, ONE SEED PER PROCESS, AIMED A THIRD ABOVE CORE120

for variant in $variants; do
    for seed in $seeds; do
        nice -n 5 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 160 \
            --seed "$seed" --json "$out/$variant.json" --pre-place "$out/crossing_regions.py" \
            --log "$out/${variant}_$seed.log" --report "$out/${variant}_$seed.json" >/dev/null 2>&1 &
    done
done
wait

# RESULTS
# Every seed is judged from its report, because a missed frequency also ends nextpnr with an error.

python3 - "$out" "$variants" "$seeds" <<'EOF'
import json, os, sys
out, variants, seeds = sys.argv[1], sys.argv[2].split(), sys.argv[3].split()
failed = 0
for variant in variants:
    for seed in seeds:
        path = os.path.join(out, f"{variant}_{seed}.json")
        try:
            with open(path) as handle:
                fmax = json.load(handle)["fmax"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {variant} seed {seed}: no timing report ({error})")
            failed = 1
            continue
        if not fmax:
            print(f"FAIL {variant} seed {seed}: no clock in the timing report")
            failed = 1
            continue
        for clock, figures in sorted(fmax.items()):
            achieved = figures["achieved"]
            verdict = "PASS" if achieved >= 160.0 else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {variant} seed {seed} {clock}: {achieved:.2f} MHz against 160 MHz")
sys.exit(failed)
EOF
