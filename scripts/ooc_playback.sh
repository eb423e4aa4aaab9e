#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=${OUT:-build/ooc_playback}
seeds=${SEEDS:-1 2}
mkdir -p "$out"
rm -f "$out"/*.json "$out"/*.log

lib="rtl/lib/tmr_vote.v rtl/lib/tmr_reg.v rtl/lib/tmr_sync.v rtl/lib/tmr_counter.v rtl/lib/secded_enc.v"
lib="$lib rtl/lib/secded_dec.v rtl/lib/parity_tree.v"

# SYNTHESIS

yosys -q -l "$out/playback_spy_synth.log" \
    -p "read_verilog $lib rtl/playback_spy.v; synth_ecp5 -top playback_spy -json $out/playback_spy.json; stat" \
    >/dev/null
if [ ! -s "$out/playback_spy.json" ]; then
    echo "FAIL playback_spy synthesis, see $out/playback_spy_synth.log"
    exit 1
fi

# The run and capture state must keep its three copies and voters through synthesis.
if ! python3 scripts/tmr_check.py "$out/playback_spy.json" >"$out/tmr_check.log" 2>&1; then
    echo "FAIL playback_spy TMR check, see $out/tmr_check.log"
    exit 1
fi

# CLOCKS, EACH AIMED A THIRD ABOVE ITS FREQUENCY

cat > "$out/playback_spy.sdc" <<SDC
create_clock -period 12.000 -name host62 [get_ports host_clk]
create_clock -period 6.237 -name core120 [get_ports clk]
SDC

# PLACE AND ROUTE, ONE SEED PER PROCESS

for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" \
        --json "$out/playback_spy.json" --sdc "$out/playback_spy.sdc" --report "$out/playback_spy_$seed.json" \
        >"$out/playback_spy_$seed.log" 2>&1 &
done
wait

# RESULTS

failed=0
tail -n 1 "$out/tmr_check.log"
tac "$out/playback_spy_synth.log" | awk '/=== design hierarchy ===/ { exit } { print }' | tac |
    grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C|PFUMX|L6MUX21)$' | sed "s/^ */playback_spy synthesis: /"
for seed in $seeds; do
    log="$out/playback_spy_$seed.log"
    lines=$(grep -E "Max frequency for clock" "$log" | tail -n 2)
    if [ -z "$lines" ]; then
        echo "FAIL playback_spy seed $seed: no timing result, see $log"
        failed=1
        continue
    fi
    while read -r line; do
        clock=$(echo "$line" | sed -E "s/.*clock +'([^']+)'.*/\1/")
        figure=$(echo "$line" | sed -E 's/.*: ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\).*/\1 MHz, target \3 MHz, \2/')
        case "$line" in
            *PASS*) echo "PASS playback_spy seed $seed $clock: $figure" ;;
            *) echo "FAIL playback_spy seed $seed $clock: $figure"; failed=1 ;;
        esac
    done <<<"$lines"
done
exit $failed
