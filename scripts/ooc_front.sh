#!/usr/bin/env bash
set -eu

out=${1:-build/ooc_front}
mkdir -p "$out"
export TMPDIR=/tmp
lib="rtl/lib/secded_enc.v rtl/lib/secded_dec.v rtl/lib/tmr_reg.v rtl/lib/tmr_vote.v rtl/lib/tmr_sync.v"

units=${OOC_FRONT_UNITS:-"calibration arm_rx_core arm_rx_link vertex_rx front_end"}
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
    # The core side of one arm with its calibration, wired as in ppt_core, to time the paths between them.
    front_end)
        cat > "$out/front_end_top.v" <<'VERILOG'
module front_end_top (
    input          sclk,
    input  [4:0]   write_address,
    input  [71:0]  write_code,
    input  [4:0]   fresh,
    input  [3:0]   link_status,
    input          clk,
    input  [2:0]   arm_reset,
    input  [2:0]   calibration_reset,
    input  [11:0]  orbit_length,
    input  [11:0]  crossing,
    input          settling,
    input          vertex_good,
    input          vertex_bc0,
    input  [155:0] play_frame,
    input          play_valid,
    input  [71:0]  xi_gain,
    input  [47:0]  xi_offset,
    input  [53:0]  t_offset,
    input  [3:0]   q_min,
    input  [9:0]   tbl_b_addr,
    input  [17:0]  tbl_b_wcode,
    input  [1:0]   tbl_b_we,
    output [35:0]  tbl_b_rcode,
    output         bc0,
    output [155:0] frame,
    output         present,
    output [155:0] checked_frame,
    output         locked,
    output [2:0]   crc_error,
    output [2:0]   lock_loss,
    output [197:0] calibrated
);

    wire [143:0] cand_early, cand;
    wire         frame_good;

    arm_rx_core left_arm (
        .sclk(sclk), .write_address(write_address), .write_code(write_code), .fresh(fresh),
        .link_status(link_status), .clk(clk), .reset(arm_reset), .orbit_length(orbit_length),
        .crossing(crossing), .settling(settling), .vertex_good(vertex_good), .vertex_bc0(vertex_bc0), .play_frame(play_frame),
        .play_valid(play_valid), .cand_early(cand_early), .cand(cand), .frame_good(frame_good), .bc0(bc0),
        .stored_frame(frame), .present(present), .checked_frame(checked_frame), .locked(locked),
        .crc_error(crc_error), .lock_loss(lock_loss));

    calibration left_calibration (
        .clk(clk), .reset(calibration_reset), .cand_early(cand_early), .cand(cand), .frame_good(frame_good),
        .xi_gain(xi_gain), .xi_offset(xi_offset), .t_offset(t_offset), .q_min(q_min),
        .tbl_b_addr(tbl_b_addr), .tbl_b_wcode(tbl_b_wcode), .tbl_b_we(tbl_b_we), .tbl_b_rcode(tbl_b_rcode),
        .calibrated(calibrated));

endmodule
VERILOG
        yosys -q -l "$out/front_end_synth.log" \
            -p "read_verilog rtl/arm_rx.v rtl/calibration.v rtl/lib/table_ram.v $lib $out/front_end_top.v; synth_ecp5 -top front_end_top -json $out/front_end.json" ;;
    # Out of context there is no I/O cell to take the capture register, so its placement attribute is dropped.
    vertex_rx)
        yosys -q -l "$out/vertex_rx_synth.log" \
            -p "read_verilog rtl/vertex_rx.v $lib; synth_ecp5 -top vertex_rx; setattr -unset syn_useioff; write_json $out/vertex_rx.json" ;;
    esac
}

for unit in $units; do
    synthesize "$unit"
done

# The front end's multipliers go to the sites that the image binds them to, on the left arm's side.
pre_place() {
    if [ "$1" = front_end ]; then
        sed -e '/core.right_calibration/d' -e 's/"core\.left_calibration\./"left_calibration./' \
            constraints/dsp_sites.py > "$out/front_end_sites.py"
        echo --pre-place "$out/front_end_sites.py"
    fi
}

# PLACE AND ROUTE, OOC_FRONT_JOBS AT A TIME
# A unit that misses the frequency makes nextpnr exit non-zero after writing its report, so the summary
# below judges every seed from the reports and not from the exit codes.
jobs_max=${OOC_FRONT_JOBS:-2}
freq=${OOC_FRONT_FREQ:-160}
placer=${OOC_FRONT_PLACER:-static}
for unit in $units; do
    for seed in $seeds; do
        rm -f "$out/${unit}_$seed.json"
        while [ "$(jobs -pr | wc -l)" -ge "$jobs_max" ]; do
            wait -n || true
        done
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer "$placer" --freq "$freq" \
            --seed "$seed" --json "$out/$unit.json" --log "$out/${unit}_$seed.log" \
            --report "$out/${unit}_$seed.json" $(pre_place "$unit") > /dev/null 2>&1 &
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
