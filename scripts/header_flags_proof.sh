#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
source scripts/sat_verdict.sh

# With --planted the proof runs on two copies of udp_tx whose header state bits are wrong, and passes only
# when both copies fail it.
if [ "${1:-}" = --planted ]; then
    out=${OUT:-build/header_flags_proof}/planted
    mkdir -p "$out"
    status=0
    plant() {   # name, sed expression
        sed "$2" rtl/udp_tx.v > "$out/$1.v"
        if cmp -s rtl/udp_tx.v "$out/$1.v"; then
            echo "FAIL header flags proof: plant $1 changed nothing in rtl/udp_tx.v"
            status=1
            return
        fi
        OUT="$out/$1" bash "$0" "$out/$1.v" > "$out/$1.out" 2>&1
        if [ $? -eq 1 ] && grep -q "^FAIL header flags proof: a header state bit differs" "$out/$1.out" &&
           grep -q "model found for base case: FAIL" "$out/$1/proof.log"; then
            echo "PASS header flags proof fails on plant $1"
        else
            echo "FAIL header flags proof: plant $1 not caught: $(head -1 "$out/$1.out")"
            status=1
        fi
    }
    plant load_late "s/next\[47\] = sending && !at_end && position == 8'd2;/next[47] = sending \&\& position == 8'd3;/"
    plant shift_early "s/position >= HEADER_START - 8'd1 \&\& position != 8'd255/position >= HEADER_START - 8'd2 \&\& position != 8'd255/"
    exit $status
fi

source=${1:-rtl/udp_tx.v}
out=${OUT:-build/header_flags_proof}
mkdir -p "$out"
rm -f "$out"/proof.log

if [ ! -s "$source" ]; then
    echo "FAIL header flags proof: no source $source"
    exit 1
fi

# The header load and shift flags of udp_tx load two bits of the voted control state, which must equal in
# every cycle from power-up, under any input, the compares of the voted position that they stand for.
# expose turns the voted state of udp_tx into a port, and the wrapper compares each copy's bits.
cat > "$out/flags_wrapper.v" <<'VERILOG'
module flags_wrapper (
    input          clk,
    input  [2:0]   reset,
    input  [47:0]  mac_destination,
    input  [47:0]  mac_source,
    input  [31:0]  ip_destination,
    input  [31:0]  ip_source,
    input  [15:0]  port_destination,
    input  [15:0]  port_source,
    input  [2:0]   counter_clear,
    input  [23:0]  written_gray,
    input  [63:0]  read_data,
    output         mismatch
);

    localparam STATE_W = 49;
    wire [3*STATE_W-1:0] state_voted;

    udp_tx mac (
        .clk(clk), .reset(reset), .mac_destination(mac_destination), .mac_source(mac_source),
        .ip_destination(ip_destination), .ip_source(ip_source), .port_destination(port_destination),
        .port_source(port_source), .take_request(), .take_number(), .counter_clear(counter_clear),
        .events_sent(), .not_empty(), .written_gray(written_gray), .read_gray(), .read_address(),
        .read_data(read_data), .tx_data(), .tx_enable(), .state_voted(state_voted));

    reg bad;
    integer copy;
    always @* begin
        bad = 1'b0;
        for (copy = 0; copy < 3; copy = copy + 1)
            bad = bad
                || state_voted[copy*STATE_W + 47] != (state_voted[copy*STATE_W] && state_voted[copy*STATE_W+1 +: 8] == 8'd3)
                || state_voted[copy*STATE_W + 48] != (state_voted[copy*STATE_W+1 +: 8] >= 8'd8);
    end
    assign mismatch = bad;

endmodule
VERILOG

# Every register of udp_tx starts at 0 but the Gray read counts, so the base case starts from the
# configured state; the step holds from any state.
yosys -l "$out/proof.log" -p "read_verilog rtl/lib/tmr_vote.v rtl/lib/tmr_reg.v rtl/lib/tmr_sync.v \
        rtl/lib/tmr_counter.v $source; \
    hierarchy -check -top udp_tx; proc; setattr -mod -unset keep_hierarchy *; flatten; opt_clean; \
    expose w:state_voted; \
    read_verilog $out/flags_wrapper.v; hierarchy -check -top flags_wrapper; proc; flatten; opt_clean; \
    sat -tempinduct -prove mismatch 0 -maxsteps 20 -verify flags_wrapper" >/dev/null 2>&1
sat_verdict "header flags proof" "$out/proof.log" $? "the header load and shift state bits equal their position compares" \
    "a header state bit differs from its position compare" 20
