#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build}/model_checks
mkdir -p "$build"
cells=$(yosys-config --datdir)/ecp5
image=
[ "${1:-}" = "--image" ] && image=$2

# MULTIPLIER SYNTHESIS
yosys -q -l "$build/synth.log" -p "read_verilog tb/netlist/mult_products.v; synth_ecp5 -top mult_products; \
    rename mult_products mult_products_netlist; write_json $build/mult_netlist.json; \
    write_verilog -noattr $build/mult_netlist.v" || { echo "FAIL mult_model wrapper does not synthesize"; exit 1; }
python3 tb/netlist/cell_configs.py "$build/mult_netlist.json" || exit 1

# MULTIPLIER NETLIST AGAINST RTL
simulate() {
    iverilog -g2012 -s tb_mult -DNO_INCLUDES -I "$cells" -o "$build/$1.vvp" tb/netlist/tb_mult.v \
        tb/netlist/mult_products.v "$2" tb/prims/ecp5_mult.v "$cells/cells_sim.v" > "$build/$1.log" 2>&1 &&
    vvp -n "$build/$1.vvp" +vectors=${VECTORS:-200000} >> "$build/$1.log" 2>&1
}
simulate tb_mult "$build/mult_netlist.v"
grep -E "^(PASS|FAIL|MISMATCH)" "$build/tb_mult.log" | head -12
grep -q "^PASS mult_model" "$build/tb_mult.log" || { echo "FAIL mult_model see $build/tb_mult.log"; exit 1; }

# MULTIPLIER PLANTED FAULTS
# The signed lane product read as unsigned must give mismatches, and a registered output must stop the model.
sed "0,/\.SIGNEDA(1'h1)/s//.SIGNEDA(1'h0)/" "$build/mult_netlist.v" > "$build/planted_sign.v"
sed "0,/^ *MULT18X18D /s//  MULT18X18D #(.REG_OUTPUT_CLK(\"CLK0\")) /" "$build/mult_netlist.v" > "$build/planted_register.v"
status=0
if cmp -s "$build/mult_netlist.v" "$build/planted_sign.v" || cmp -s "$build/mult_netlist.v" "$build/planted_register.v"; then
    echo "FAIL mult_model a planted fault could not be placed"
    exit 1
fi
simulate planted_sign "$build/planted_sign.v"
if grep -q "^FAIL mult_model" "$build/planted_sign.log"; then
    echo "PASS mult_model catches a signed operand read as unsigned: $(grep '^FAIL' "$build/planted_sign.log")"
else
    echo "FAIL mult_model misses a signed operand read as unsigned"; status=1
fi
simulate planted_register "$build/planted_register.v"
if grep -q "registered operation is not modelled" "$build/planted_register.log" &&
   ! grep -q "^PASS" "$build/planted_register.log"; then
    echo "PASS mult_model refuses a registered output"
else
    echo "FAIL mult_model accepts a registered output"; status=1
fi

# BLOCK RAM
# The playback, spy and staging memories are the RTL modules themselves, so the reference is their own
# behavioural branch and the netlist takes the DP16KD branch that synthesis sees.
ram_rtl="rtl/playback_spy.v rtl/host_if.v rtl/lib/*.v"
yosys -q -l "$build/ram_synth.log" -p "read_verilog tb/netlist/ram_shapes.v $ram_rtl; synth_ecp5 -top ram_shapes; \
    rename ram_shapes ram_shapes_netlist; write_json $build/ram_netlist.json; \
    write_verilog -noattr $build/ram_netlist.v" || { echo "FAIL ram_model shapes do not synthesize"; exit 1; }
python3 tb/netlist/cell_configs.py "$build/ram_netlist.json" > "$build/ram_configs.txt" || status=1
sed -n '2,$p' "$build/ram_configs.txt" | grep -v '^PASS'

# Every block RAM and multiplier configuration of the image must be one that is checked here
if [ -n "$image" ]; then
    python3 tb/netlist/cell_configs.py "$image" --same-as "$build/mult_netlist.json" "$build/ram_netlist.json" ||
        status=1
fi
# simulate_ram TAG NETLIST "MODEL FILES" [PLUSARG]
simulate_ram() {
    iverilog -g2012 -s tb_ram -DNO_INCLUDES -I "$cells" -I rtl/lib -o "$build/$1.vvp" tb/netlist/tb_ram.v \
        tb/netlist/ram_shapes.v $ram_rtl "$2" $3 > "$build/$1.log" 2>&1 &&
    vvp -n "$build/$1.vvp" ${4:-} >> "$build/$1.log" 2>&1
}
model="tb/netlist/ecp5_dp16kd.v $cells/common_sim.vh $cells/ccu2c_sim.vh"
simulate_ram tb_ram "$build/ram_netlist.v" "$model"
grep -E "^(PASS|FAIL|MISMATCH|  )" "$build/tb_ram.log" | head -24
grep -q "^PASS ram_model" "$build/tb_ram.log" || { echo "FAIL ram_model see $build/tb_ram.log"; status=1; }

# BLOCK RAM PLANTED FAULTS
# The library DP16KD reads nothing back. Each model fault below must give mismatches, in a shorter run.
expect_mismatch() {
    if grep -q "^FAIL ram_model [1-9][0-9]* of" "$build/$1.log" && ! grep -q "^PASS" "$build/$1.log"; then
        echo "PASS ram_model catches $2: $(grep '^FAIL' "$build/$1.log")"
    else
        echo "FAIL ram_model misses $2, see $build/$1.log"; status=1
    fi
}

short=+cycles=10000
simulate_ram planted_ram "$build/ram_netlist.v" "$cells/cells_sim.v" $short
expect_mismatch planted_ram "the library DP16KD"

plant() {
    sed "$2" tb/netlist/ecp5_dp16kd.v > "$build/$1.v"
    if cmp -s tb/netlist/ecp5_dp16kd.v "$build/$1.v"; then
        echo "FAIL ram_model the planted fault $1 could not be placed"; status=1
        return 1
    fi
    simulate_ram "$1" "$build/ram_netlist.v" "$build/$1.v $cells/common_sim.vh $cells/ccu2c_sim.vh" $short
}

plant planted_outreg 's/^\( *wire \[35:0\] read_b = \)REGISTER_B ? output_b : latch_b;/\1latch_b;/' &&
    expect_mismatch planted_outreg "port B output registers bypassed"
plant planted_reset 's/output_\([ab]\) <= RST[AB] ? 36.d0 : latch_[ab];/output_\1 <= latch_\1;/' &&
    expect_mismatch planted_reset "an RST that leaves the output registers"
plant planted_halves 's/WIDE_WRITE ? {data_b, data_a}/WIDE_WRITE ? {data_a, data_b}/' &&
    expect_mismatch planted_halves "the halves of a 36-bit write swapped"
plant planted_normal 's/(!WEA || WRITEMODE_A == "READBEFOREWRITE")/1/' &&
    expect_mismatch planted_normal "NORMAL write mode read as READBEFOREWRITE"

# The RTL models clear the read latch on RST as well, so the other reading must differ from them.
simulate_ram keep_latch "$build/ram_netlist.v" "$model" "$short +dp16kd_keep_latch"
expect_mismatch keep_latch "an RST that leaves the read latches (+dp16kd_keep_latch)"

# The model must stop on a reset at a write edge and on an output register it does not model.
simulate_ram planted_overlap "$build/ram_netlist.v" "$model" "$short +reset_during_write"
if grep -q "reset and written at the same edge" "$build/planted_overlap.log" &&
   ! grep -q "^PASS" "$build/planted_overlap.log"; then
    echo "PASS ram_model stops on a reset and a write at one edge"
else
    echo "FAIL ram_model accepts a reset and a write at one edge"; status=1
fi
sed '0,/\.REGMODE_A("NOREG")/s//.REGMODE_A("OUTREG")/' "$build/ram_netlist.v" > "$build/planted_regmode.v"
if cmp -s "$build/ram_netlist.v" "$build/planted_regmode.v"; then
    echo "FAIL ram_model the planted output register could not be placed"; status=1
else
    simulate_ram planted_regmode "$build/planted_regmode.v" "$model" $short
    if grep -q "with REGMODE OUTREG/NOREG .* are not modelled" "$build/planted_regmode.log" && ! grep -q "^PASS" "$build/planted_regmode.log"; then
        echo "PASS ram_model refuses an output register on a port it models without one"
    else
        echo "FAIL ram_model accepts an output register it does not model"; status=1
    fi
fi
exit $status
