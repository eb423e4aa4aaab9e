#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
[ -n "${TERM:-}" ] && [ "$TERM" != dumb ] || export TERM=xterm

out=${OOC_BACK_DIR:-build/ooc/back}
seeds=${OOC_BACK_SEEDS:-"1 2 3"}
units=${OOC_BACK_UNITS:-"best_sorter best_sorter_nsurv5 output_stage"}
mkdir -p "$out"

# HARNESS
# In the image the inputs of both units come straight from registers (lane records, sorter survivors,
# table manager, reset synchronizers), so the harness registers them here and the first stage is timed from
# a flop as well.
cat > "$out/ooc_back_harness.v" <<'EOF'
module best_sorter_ooc #(parameter NSURV = 4) (
    input clk, input [2:0] reset_in, input [12*38-1:0] records_in,
    output [NSURV*38-1:0] survivors, output [NSURV-1:0] survivor_valid);
    reg [2:0] reset;
    reg [12*38-1:0] records;
    always @(posedge clk) begin
        reset <= reset_in; records <= records_in;
    end
    best_sorter #(.NSURV(NSURV)) unit (.clk(clk), .reset(reset), .records(records),
        .survivors(survivors), .survivor_valid(survivor_valid));
endmodule

module output_stage_ooc (
    input clk, input [2:0] reset_in, input [4*38-1:0] survivors_in, input [3:0] valid_in, input [4:0] status_in,
    input [9:0] b_addr_in, input [17:0] b_wcode_in, input [3:0] b_we_in,
    output [4*18-1:0] tbl_b_rcode, output [119:0] frame);
    reg [2:0] reset;
    reg [4*38-1:0] survivors;
    reg [3:0] valid;
    reg [4:0] status;
    reg [9:0] b_addr;
    reg [17:0] b_wcode;
    reg [3:0] b_we;
    always @(posedge clk) begin
        reset <= reset_in; survivors <= survivors_in; valid <= valid_in; status <= status_in;
        b_addr <= b_addr_in; b_wcode <= b_wcode_in; b_we <= b_we_in;
    end
    output_stage unit (.clk(clk), .reset(reset), .survivors(survivors), .survivor_valid(valid),
        .status_running(status[0]), .status_sync_ok(status[1]), .status_bc0(status[2]),
        .status_crossing(status[4:3]), .tbl_b_addr(b_addr), .tbl_b_wcode(b_wcode), .tbl_b_we(b_we),
        .tbl_b_rcode(tbl_b_rcode), .frame(frame));
endmodule
EOF

# LANE RECORD SITES
# In the image the twelve lanes are spread over the die and their record registers drive the sorter, so
# best_sorter_lanes binds the harness record register of lane k near column 8+10k, row 50, before
# placement. The sorter is left free, as in the image.
cat > "$out/lane_record_sites.py" <<'EOF'
import re

RECORD = re.compile(r"^(unit\.)?records\[(\d+)\]$")
ROW = 50                                # row the record registers gather around

sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_FF":
        where = ctx.getBelLocation(bel)
        sites.setdefault((where.x, where.y), []).append(bel)

lanes = {}
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF" or "Q" not in cell.ports or cell.ports["Q"].net is None:
        continue
    found = RECORD.match(str(cell.ports["Q"].net.name))
    if found:
        bit = int(found.group(2))
        lanes.setdefault(bit // 38, []).append((bit, cell))

if sorted(lanes) != list(range(12)) or any(len(cells) != 38 for cells in lanes.values()):
    raise RuntimeError("lane_record_sites: expected 12 lanes of 38 record flip-flops, found %s"
                       % {lane: len(cells) for lane, cells in lanes.items()})

# Block RAM and multiplier rows have no flip-flops, so each lane takes the logic tiles nearest its own spot.
used = []
for lane in range(12):
    column = 8 + 10 * lane
    tiles = sorted(sites, key=lambda tile: (abs(tile[0] - column), abs(tile[1] - ROW), tile))
    free = [bel for tile in tiles[:5] for bel in sorted(sites[tile], key=str)]
    for (bit, cell), bel in zip(sorted(lanes[lane], key=lambda item: item[0]), free):
        ctx.bindBel(bel, cell, STRENGTH_USER)
    used.extend(tiles[:5])
print("lane_record_sites: 12 lanes of 38 record flip-flops at X%d to X%d, Y%d to Y%d"
      % (min(x for x, _ in used), max(x for x, _ in used), min(y for _, y in used), max(y for _, y in used)))
EOF

# SYNTHESIS
libs="rtl/lib/secded_enc.v rtl/lib/secded_dec.v rtl/lib/tmr_vote.v rtl/lib/tmr_reg.v rtl/lib/table_ram.v"
failed=0

synthesize() {
    local name=$1 top=$2 params=$3
    rm -f "$out/$name.json"
    yosys -q -l "$out/$name.synth.log" -p "
        read_verilog $libs rtl/best_sorter.v rtl/output_stage.v $out/ooc_back_harness.v
        $params
        synth_ecp5 -top $top -json $out/$name.json
        tee -o $out/$name.utilization.txt stat" || { echo "FAIL ooc_back $name synthesis, see $out/$name.synth.log"; failed=1; return; }
    python3 scripts/tmr_check.py "$out/$name.json" > "$out/$name.tmr_check.log" 2>&1 ||
        { echo "FAIL ooc_back $name TMR netlist check, see $out/$name.tmr_check.log"; failed=1; }
}

for name in $units; do
    case $name in
        best_sorter) synthesize best_sorter best_sorter_ooc "" ;;
        best_sorter_nsurv5) synthesize best_sorter_nsurv5 best_sorter_ooc "chparam -set NSURV 5 best_sorter_ooc" ;;
        best_sorter_lanes) synthesize best_sorter_lanes best_sorter_ooc "" ;;
        output_stage) synthesize output_stage output_stage_ooc "" ;;
        *) echo "FAIL ooc_back: unknown unit $name"; failed=1 ;;
    esac
done

# PLACE AND ROUTE, OOC_BACK_JOBS AT A TIME
# The static placer is the one the image uses, and the router aims at the 160 MHz target.
jobs_max=${OOC_BACK_JOBS:-3}
for name in $units; do
    for seed in $seeds; do
        [ -f "$out/$name.json" ] || continue
        rm -f "$out/$name.report_$seed.json"
        while [ "$(jobs -pr | wc -l)" -ge "$jobs_max" ]; do
            wait -n
        done
        pre_place=
        [ "$name" = best_sorter_lanes ] && pre_place="--pre-place $out/lane_record_sites.py"
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 160 --seed $seed \
            --json "$out/$name.json" --report "$out/$name.report_$seed.json" -l "$out/$name.pnr_$seed.log" \
            $pre_place > "$out/$name.pnr_$seed.out" 2>&1 &
    done
done
wait

# TARGET
# 160 MHz is a third above the 120.24 MHz core clock, the margin kept for the full image.
python3 - "$out" "$seeds" "$failed" "$units" <<'EOF'
import json, sys
out, seeds, failed = sys.argv[1], sys.argv[2].split(), int(sys.argv[3])
for name in sys.argv[4].split():
    figures = []
    for seed in seeds:
        try:
            report = json.load(open(f"{out}/{name}.report_{seed}.json"))
            fmax = report["fmax"]["clk"]["achieved"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL ooc_back {name} seed {seed}: no timing report ({error})")
            failed = 1
            continue
        verdict = "PASS" if fmax >= 160.0 else "FAIL"
        failed |= verdict == "FAIL"
        figures.append(f"{fmax:.2f}")
        print(f"{verdict} ooc_back {name} seed {seed}: {fmax:.2f} MHz (target 160.00)")
    print(f"ooc_back {name}: " + " / ".join(figures) + " MHz")
sys.exit(failed)
EOF
