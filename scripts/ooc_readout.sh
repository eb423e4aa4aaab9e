#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
[ -n "${TERM:-}" ] && [ "$TERM" != dumb ] || export TERM=xterm

out=${OOC_READOUT_DIR:-build/ooc/readout}
mkdir -p "$out"
lib="rtl/lib/secded_enc.v rtl/lib/secded_dec.v rtl/lib/tmr_vote.v rtl/lib/tmr_reg.v rtl/lib/tmr_sync.v rtl/lib/tmr_counter.v"

# MAC WITH ITS SETTINGS
# The settings copy feeds the header of the MAC, so the two are also placed together.
cat > "$out/readout_mac.v" <<'EOF'
module readout_mac (
    input          clk,
    input  [2:0]   reset,
    input  [2:0]   power_on_reset,
    input  [131:0] offer,
    input  [2:0]   offer_toggle,
    input  [2:0]   host_reset,
    input  [2:0]   counter_clear,
    output [15:0]  events_sent,
    output         not_empty,
    input  [23:0]  written_gray,
    output [23:0]  read_gray,
    output [11:0]  read_address,
    input  [63:0]  read_data,
    output [7:0]   tx_data,
    output         tx_enable
);

    wire [2:0]  take_request;
    wire [11:0] take_number;
    wire [47:0] mac_destination, mac_source;
    wire [31:0] ip_destination, ip_source;
    wire [15:0] udp_port;

    readout_settings settings (
        .clk(clk), .reset(power_on_reset), .offer(offer), .offer_toggle(offer_toggle), .host_reset(host_reset),
        .take_request(take_request), .take_number(take_number), .mac_destination(mac_destination),
        .mac_source(mac_source), .ip_destination(ip_destination), .ip_source(ip_source), .udp_port(udp_port));

    udp_tx mac (
        .clk(clk), .reset(reset), .mac_destination(mac_destination), .mac_source(mac_source),
        .ip_destination(ip_destination), .ip_source(ip_source), .port_destination(udp_port),
        .port_source(udp_port), .take_request(take_request), .take_number(take_number),
        .counter_clear(counter_clear), .events_sent(events_sent), .not_empty(not_empty),
        .written_gray(written_gray), .read_gray(read_gray), .read_address(read_address), .read_data(read_data),
        .tx_data(tx_data), .tx_enable(tx_enable));

endmodule
EOF

# SYNTHESIS
tops=${OOC_READOUT_UNITS:-ring_buffer event_builder udp_tx readout_settings readout_mac}
for top in $tops; do
    sources="rtl/$top.v"
    [ "$top" = readout_mac ] && sources="rtl/readout_settings.v rtl/udp_tx.v $out/readout_mac.v"
    yosys -q -l "$out/synth_$top.log" -p "
        read_verilog $lib $sources
        synth_ecp5 -top $top -json $out/$top.json
        tee -o $out/utilization_$top.txt stat" || { echo "FAIL ooc_readout $top synthesis, see $out/synth_$top.log"; exit 1; }
    python3 scripts/tmr_check.py "$out/$top.json" > "$out/tmr_check_$top.log" 2>&1 ||
        { echo "FAIL ooc_readout $top TMR netlist check, see $out/tmr_check_$top.log"; exit 1; }
done

# CLOCKS
# core120 for the ring and the write side of the derandomizer, host125 for its read side and the MAC.
echo 'ctx.addClock("clk", 120.24)' > "$out/clocks_ring_buffer.py"
printf 'ctx.addClock("clk", 120.24)\nctx.addClock("host_clk", 125.0)\n' > "$out/clocks_event_builder.py"
for top in udp_tx readout_settings readout_mac; do
    echo 'ctx.addClock("clk", 125.0)' > "$out/clocks_$top.py"
done

# PLACE AND ROUTE, OOC_READOUT_JOBS AT A TIME
jobs_max=${OOC_READOUT_JOBS:-3}
for top in $tops; do
    for seed in 1 2 3; do
        rm -f "$out/report_${top}_$seed.json"
        while [ "$(jobs -pr | wc -l)" -ge "$jobs_max" ]; do
            wait -n
        done
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --pre-pack "$out/clocks_$top.py" \
            --seed $seed --json "$out/$top.json" --report "$out/report_${top}_$seed.json" \
            -l "$out/pnr_${top}_$seed.log" > /dev/null 2>&1 &
    done
done
wait

# TARGETS
# A third above each clock: 160 MHz for core120, 166.67 MHz for host125.
python3 - "$out" $tops <<'EOF'
import json, sys
out, failed = sys.argv[1], 0
targets = {"ring_buffer": {"clk": 160.0},
           "event_builder": {"clk": 160.0, "host_clk": 166.67},
           "udp_tx": {"clk": 166.67},
           "readout_settings": {"clk": 166.67},
           "readout_mac": {"clk": 166.67}}
for top in sys.argv[2:]:
    if top not in targets:
        print(f"FAIL ooc_readout {top}: no target for this unit")
        failed = 1
        continue
    clocks = targets[top]
    for seed in (1, 2, 3):
        try:
            fmax = json.load(open(f"{out}/report_{top}_{seed}.json"))["fmax"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL ooc_readout {top} seed {seed}: no timing report ({error})")
            failed = 1
            continue
        for clock, target in clocks.items():
            achieved = fmax.get(clock, {}).get("achieved")
            if achieved is None:
                print(f"FAIL ooc_readout {top} seed {seed}: clock {clock} not in the report")
                failed = 1
                continue
            verdict = "PASS" if achieved >= target else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} ooc_readout {top} {clock} seed {seed}: {achieved:.2f} MHz (target {target:.2f})")
sys.exit(failed)
EOF
