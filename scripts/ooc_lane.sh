#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
[ -n "${TERM:-}" ] && [ "$TERM" != dumb ] || export TERM=xterm

out=${OOC_LANE_DIR:-build/ooc/lane}
mkdir -p "$out"

# SYNTHESIS
yosys -q -l "$out/synth.log" -p "
    read_verilog rtl/lib/secded_enc.v rtl/lib/secded_dec.v rtl/lib/tmr_vote.v rtl/lib/tmr_reg.v
    read_verilog rtl/lib/table_ram.v rtl/pair_lane.v
    synth_ecp5 -nowidelut -top pair_lane -json $out/pair_lane.json
    tee -o $out/utilization.txt stat" || { echo "FAIL ooc_lane synthesis, see $out/synth.log"; exit 1; }
python3 scripts/tmr_check.py "$out/pair_lane.json" > "$out/tmr_check.log" 2>&1 ||
    { echo "FAIL ooc_lane TMR netlist check, see $out/tmr_check.log"; exit 1; }

# PLACE AND ROUTE, OOC_LANE_JOBS SEEDS SIDE BY SIDE
# The static placer is the one the image uses, and the router aims at the 160 MHz target.
seeds=${OOC_LANE_SEEDS:-"1 2 3 4"}
jobs_max=${OOC_LANE_JOBS:-3}
for seed in $seeds; do
    rm -f "$out/report_$seed.json"
    while [ "$(jobs -pr | wc -l)" -ge "$jobs_max" ]; do
        wait -n
    done
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 160 --seed $seed \
        --json "$out/pair_lane.json" --report "$out/report_$seed.json" -l "$out/pnr_$seed.log" \
        > /dev/null 2>&1 &
done
wait

# TARGET
# 160 MHz is a third above the 120.24 MHz core clock, the margin kept for the full image.
python3 - "$out" "$seeds" <<'EOF'
import json, sys
out, failed = sys.argv[1], 0
for seed in sys.argv[2].split():
    try:
        fmax = json.load(open(f"{out}/report_{seed}.json"))["fmax"]["clk"]["achieved"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL ooc_lane seed {seed}: no timing report ({error})")
        failed = 1
        continue
    verdict = "PASS" if fmax >= 160.0 else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} ooc_lane seed {seed}: {fmax:.2f} MHz (target 160.00)")
sys.exit(failed)
EOF
