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
jobs_max=${OOC_LANE_JOBS:-3}
started=()
for seed in 1 2 3; do
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120.24 --seed $seed \
        --json "$out/pair_lane.json" --report "$out/report_$seed.json" -l "$out/pnr_$seed.log" \
        > /dev/null 2>&1 &
    pids[$seed]=$!
    started+=($seed)
    if [ ${#started[@]} -ge "$jobs_max" ] || [ $seed -eq 3 ]; then
        for done_seed in "${started[@]}"; do
            wait ${pids[$done_seed]}
            echo "seed $done_seed nextpnr exit status $?"
        done
        started=()
    fi
done

# TARGET
# 160 MHz is a third above the 120.24 MHz core clock, the margin kept for the full image.
python3 - "$out" <<'EOF'
import json, sys
out, failed = sys.argv[1], 0
for seed in (1, 2, 3):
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
