#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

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
        if [ $? -eq 1 ] && grep -q "^FAIL header flags proof: a header flag differs" "$out/$1.out"; then
            echo "PASS header flags proof fails on plant $1"
        else
            echo "FAIL header flags proof: plant $1 not caught: $(head -1 "$out/$1.out")"
            status=1
        fi
    }
    plant load_late "s/next\[47\] = sending \&\& !at_end \&\& position == 8'd1;/next[47] = sending \&\& position == 8'd2;/"
    plant shift_start_ignored "s/: !start \&\& written == read_gray_own \&\& position/: !start \&\& position/"
    plant early_not_reset "s/{state_voted\[47\], state_voted\[48\]} \& {2{!reset_voted}}/{state_voted[47], state_voted[48]}/"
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

# The six header load and shift flag pairs of udp_tx come through two registers from state bits that
# foretell the state, so they must equal in every cycle from power-up, under any input and any reset, the
# compares of the voted position one cycle before (sending at position 3, position 8 or later), as a flag
# register loaded straight from the compares would. expose turns the voted state and the flags of udp_tx
# into ports, and the wrapper registers the compares of voted copy a and compares every flag with them.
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
    wire [5:0] header_load, header_shift;

    udp_tx mac (
        .clk(clk), .reset(reset), .mac_destination(mac_destination), .mac_source(mac_source),
        .ip_destination(ip_destination), .ip_source(ip_source), .port_destination(port_destination),
        .port_source(port_source), .take_request(), .take_number(), .counter_clear(counter_clear),
        .events_sent(), .not_empty(), .written_gray(written_gray), .read_gray(), .read_address(),
        .read_data(read_data), .tx_data(), .tx_enable(), .state_voted(state_voted),
        .header_load(header_load), .header_shift(header_shift));

    wire       sending = state_voted[0];
    wire [7:0] position = state_voted[8:1];
    reg        load_q = 1'b0, shift_q = 1'b0;

    always @(posedge clk) begin
        load_q <= sending && position == 8'd3;
        shift_q <= position >= 8'd8;
    end

    assign mismatch = header_load != {6{load_q}} || header_shift != {6{shift_q}};

endmodule
VERILOG

# The base case starts from the configured state (the init values), and the step from any state.
yosys -l "$out/proof.log" -p "read_verilog rtl/lib/tmr_vote.v rtl/lib/tmr_reg.v rtl/lib/tmr_sync.v \
        rtl/lib/tmr_counter.v $source; \
    hierarchy -check -top udp_tx; proc; setattr -mod -unset keep_hierarchy *; flatten; opt_clean; \
    expose w:state_voted w:header_load w:header_shift; \
    read_verilog $out/flags_wrapper.v; hierarchy -check -top flags_wrapper; proc; flatten; opt_clean; \
    sat -tempinduct -prove mismatch 0 -maxsteps 8 -verify flags_wrapper" >/dev/null 2>&1
status=$?

if [ $status -eq 0 ] && grep -q "Induction step proven: SUCCESS!" "$out/proof.log"; then
    depth=$(grep -c "Trying induction with length" "$out/proof.log")
    echo "PASS header flags proof: every header load and shift flag equals the position compare of the cycle before, induction length $depth"
    exit 0
fi
if grep -q "proof did fail" "$out/proof.log"; then
    echo "FAIL header flags proof: a header flag differs from the position compare of the cycle before, see $out/proof.log"
else
    echo "FAIL header flags proof: no proof result (status $status), see $out/proof.log"
fi
exit 1
