#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
source scripts/sat_verdict.sh

source=${1:-rtl/crossing_sync.v}
out=${OUT:-build/crossing_copies_proof}
mkdir -p "$out"
rm -f "$out"/proof.log

if [ ! -s "$source" ]; then
    echo "FAIL crossing copies proof: no source $source"
    exit 1
fi

# The far units read copies of the crossing number and the sync flag, which must hold the shared outputs in
# every cycle from power-up under any input, so that none of them sees the counter a cycle late.
cat > "$out/copies_wrapper.v" <<'VERILOG'
module copies_wrapper (
    input         clk,
    input  [2:0]  align_reset,
    input  [2:0]  reset,
    input  [2:0]  xing_toggle,
    input  [2:0]  counter_clear,
    input  [11:0] orbit_length,
    input         vertex_good,
    input         vertex_bc0,
    output        mismatch
);

    wire [11:0] crossing, playback_crossing, left_crossing, right_crossing;
    wire synced, playback_synced, builder_synced;

    crossing_sync counter (
        .clk(clk), .align_reset(align_reset), .reset(reset), .xing_toggle(xing_toggle),
        .orbit_length(orbit_length), .counter_clear(counter_clear), .vertex_good(vertex_good),
        .vertex_bc0(vertex_bc0), .aligned(), .phase(), .crossing(crossing), .synced(synced), .bc0_error(),
        .orbit_start(), .bc0_errors(), .playback_crossing(playback_crossing), .playback_synced(playback_synced),
        .left_crossing(left_crossing), .right_crossing(right_crossing), .builder_synced(builder_synced));

    assign mismatch = {playback_synced, playback_crossing} != {synced, crossing} || left_crossing != crossing ||
                      right_crossing != crossing || builder_synced != synced;

endmodule
VERILOG

# Every register of the counter starts at 0, so the base case starts from the all-zero state.
yosys -l "$out/proof.log" -p "read_verilog rtl/lib/tmr_vote.v rtl/lib/tmr_reg.v $source $out/copies_wrapper.v; \
    hierarchy -check -top copies_wrapper; proc; setattr -mod -unset keep_hierarchy *; flatten; opt_clean; \
    sat -tempinduct -prove mismatch 0 -set-init-zero -maxsteps 20 -verify copies_wrapper" >/dev/null 2>&1
sat_verdict "crossing copies proof" "$out/proof.log" $? "far copies equal crossing and synced" \
    "a far copy differs from the shared output" 20
