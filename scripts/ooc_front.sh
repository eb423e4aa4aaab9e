#!/usr/bin/env bash
set -eu

out=${1:-build/ooc_front}
mkdir -p "$out"
export TMPDIR=/tmp
lib="rtl/lib/secded_enc.v rtl/lib/secded_dec.v rtl/lib/tmr_reg.v rtl/lib/tmr_vote.v rtl/lib/tmr_sync.v"

units=${OOC_FRONT_UNITS:-"calibration arm_rx_core arm_rx_link vertex_rx"}
seeds=${OOC_FRONT_SEEDS:-"1 2 3 4"}

# SYNTHESIS
synthesize() {
    case $1 in
    calibration)
        yosys -q -l "$out/calibration_synth.log" \
            -p "read_verilog rtl/calibration.v rtl/lib/table_ram.v $lib; synth_ecp5 -top calibration -json $out/calibration.json" ;;
    arm_rx_core | arm_rx_link)
        yosys -q -l "$out/$1_synth.log" \
            -p "read_verilog rtl/arm_rx.v $lib; synth_ecp5 -top $1 -json $out/$1.json" ;;
    # Out of context there is no I/O cell to take the capture register, so its placement attribute is dropped.
    vertex_rx)
        yosys -q -l "$out/vertex_rx_synth.log" \
            -p "read_verilog rtl/vertex_rx.v $lib; synth_ecp5 -top vertex_rx; setattr -unset syn_useioff; write_json $out/vertex_rx.json" ;;
    esac
}

for unit in $units; do
    synthesize "$unit"
done

# PLACE AND ROUTE, OOC_FRONT_JOBS AT A TIME
# A unit that misses the frequency makes nextpnr exit non-zero after writing its report, so the summary
# below judges every seed from the reports and not from the exit codes.
jobs_max=${OOC_FRONT_JOBS:-2}
freq=${OOC_FRONT_FREQ:-160}
for unit in $units; do
    for seed in $seeds; do
        rm -f "$out/${unit}_$seed.json"
        while [ "$(jobs -pr | wc -l)" -ge "$jobs_max" ]; do
            wait -n || true
        done
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq "$freq" --seed "$seed" \
            --json "$out/$unit.json" --log "$out/${unit}_$seed.log" --report "$out/${unit}_$seed.json" \
            > /dev/null 2>&1 &
    done
done
wait

# SUMMARY
# Every clock of every unit must reach 160 MHz, a third above 120.24 MHz, on every seed.
python3 - "$out" "$units" "$seeds" <<'EOF'
import json, os, sys
out = sys.argv[1]
status = 0
for unit in sys.argv[2].split():
    for seed in sys.argv[3].split():
        path = os.path.join(out, f"{unit}_{seed}.json")
        try:
            fmax = json.load(open(path))["fmax"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {unit} seed {seed}: no timing report ({error})")
            status = max(status, 2)
            continue
        if not fmax:
            print(f"FAIL {unit} seed {seed}: no clock in the timing report")
            status = max(status, 2)
        for clock, figures in sorted(fmax.items()):
            achieved = figures["achieved"]
            verdict = "PASS" if achieved >= 160.0 else "FAIL"
            if verdict == "FAIL":
                status = max(status, 1)
            print(f"{verdict} {unit} seed {seed} {clock}: {achieved:.2f} MHz against 160 MHz")
sys.exit(status)
EOF
