#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=${OUT:-build/ooc_host}
seeds=${SEEDS:-1 2 3 4}
jobs=${JOBS:-3}
units=${UNITS:-host_if config_shadow handshake}
mkdir -p "$out"
rm -f "$out"/*.json "$out"/*.log

lib="rtl/lib/tmr_vote.v rtl/lib/tmr_reg.v rtl/lib/tmr_sync.v rtl/lib/secded_enc.v rtl/lib/secded_dec.v"
lib="$lib rtl/lib/async_fifo.v rtl/lib/tmr_counter.v rtl/lib/tmr_reset_sync.v"

# nextpnr and yosys use one core each
wait_for_slot() {
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
}

# SYNTHESIS

synthesize() {
    case " $units " in *" $1 "*) ;; *) return ;; esac
    wait_for_slot
    yosys -q -l "$out/$1_synth.log" -p "read_verilog $lib $3; synth_ecp5 -top $2 -json $out/$1.json; stat" >/dev/null &
}

synthesize host_if host_if "rtl/vme_slave.v rtl/host_if.v"
synthesize config_shadow config_shadow rtl/config_shadow.v
synthesize handshake config_shadow_handshake rtl/config_shadow.v
wait

for unit in $units; do
    if [ ! -s "$out/$unit.json" ]; then
        echo "FAIL $unit synthesis, see $out/${unit}_synth.log"
        exit 1
    fi
done

# CLOCKS, EACH AIMED A THIRD ABOVE ITS FREQUENCY

cat > "$out/host_if.sdc" <<EOF
create_clock -period 12.000 -name host62 [get_ports clk]
create_clock -period 6.000 -name host125 [get_ports power_on_clk]
create_clock -period 6.237 -name core120 [get_ports core_clk]
create_clock -period 6.237 -name left_sclk [get_ports left_clk]
create_clock -period 6.237 -name right_sclk [get_ports right_clk]
EOF

cat > "$out/config_shadow.sdc" <<EOF
create_clock -period 6.237 -name core120 [get_ports clk]
EOF

cat > "$out/handshake.sdc" <<EOF
create_clock -period 6.000 -name host125 [get_ports source_clk]
create_clock -period 6.237 -name arm_sclk [get_ports clk]
EOF

# PLACE AND ROUTE, ONE SEED PER PROCESS

for seed in $seeds; do
    for unit in $units; do
        wait_for_slot
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" \
            --json "$out/$unit.json" --sdc "$out/$unit.sdc" --report "$out/${unit}_$seed.json" \
            >"$out/${unit}_$seed.log" 2>&1 &
    done
done
wait

# RESULTS

failed=0
for unit in $units; do
    tac "$out/${unit}_synth.log" | awk '/=== design hierarchy ===/ { exit } { print }' | tac |
        grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|TRELLIS_DPR16X4|CCU2C|PFUMX|L6MUX21|DP16KD|MULT18X18D)$' | sed "s/^ */$unit synthesis: /"
    for seed in $seeds; do
        log="$out/${unit}_$seed.log"
        lines=$(grep -E "Max frequency for clock" "$log" | tail -n "$(grep -c create_clock "$out/$unit.sdc")")
        if [ -z "$lines" ]; then
            echo "FAIL $unit seed $seed: no timing result, see $log"
            failed=1
            continue
        fi
        while read -r line; do
            clock=$(echo "$line" | sed -E "s/.*clock +'([^']+)'.*/\1/")
            figure=$(echo "$line" | sed -E 's/.*: ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\).*/\1 MHz, target \3 MHz, \2/')
            case "$line" in
                *PASS*) echo "PASS $unit seed $seed $clock: $figure" ;;
                *) echo "FAIL $unit seed $seed $clock: $figure"; failed=1 ;;
            esac
        done <<<"$lines"
    done
done
exit $failed
