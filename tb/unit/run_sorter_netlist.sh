#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build}/unit/best_sorter_netlist
mkdir -p "$build"
plant=
[ "${1:-}" = "--plant" ] && plant=1

# TOOLS
for tool in yosys yosys-config iverilog vvp python3; do
    command -v $tool > /dev/null || { echo "FAIL best_sorter_netlist: $tool not found"; exit 1; }
done
cells=$(yosys-config --datdir)/ecp5
[ -f "$cells/cells_sim.v" ] || { echo "FAIL best_sorter_netlist: no $cells/cells_sim.v"; exit 1; }

# The netlist runs about four times slower than the RTL in Icarus, so the unit vectors are generated with
# 400 random crossings instead of 2000. CROSSINGS=2000 gives the unit vectors themselves.
crossings=${CROSSINGS:-400}

status=0
for n in 4 5; do
    netlist=$build/netlist$n.v
    vectors=$build/v$n.txt
    log=$build/sim$n.log

    # SYNTHESIS
    # The RTL is read as the image synthesis reads it, so SYNTHESIS is defined and the hand-made cells are
    # kept. Flattening and single-bit nets only speed up the simulation.
    rm -f "$netlist"
    yosys -q -l "$build/synth$n.log" -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
        read_verilog -defer rtl/lib/tmr_vote.v rtl/lib/tmr_reg.v rtl/best_sorter.v; \
        hierarchy -check -top best_sorter -chparam NSURV $n; \
        synth_ecp5 -top best_sorter; \
        setattr -mod -unset keep_hierarchy; flatten; splitnets; opt_clean; \
        rename best_sorter best_sorter_netlist; \
        write_verilog -noattr $netlist" > "$build/synth$n.out" 2>&1
    if [ $? -ne 0 ] || [ ! -s "$netlist" ]; then
        echo "FAIL best_sorter_netlist NSURV $n: synthesis failed, see $build/synth$n.log"
        status=1; continue
    fi
    if ! grep -q "part\[0\]\.sum" "$netlist"; then
        echo "FAIL best_sorter_netlist NSURV $n: the netlist holds no hand-made select LUT"
        status=1; continue
    fi

    # PLANTED FAULT
    # Bit 0 of the first slot 0 select of record 0 is cleared, so record 0 is never picked there when no record
    # ranks ahead of it.
    if [ -n "$plant" ]; then
        python3 - "$netlist" <<'PY' || { echo "FAIL best_sorter_netlist: the fault could not be planted"; exit 1; }
import re, sys
path = sys.argv[1]
text = open(path).read()
found = re.search(r"\.INIT\(16'h([0-9a-f]{4})\)\n  \) \\\S*slot\[0\]\.record\[0\]\.part\[0\]\.sum ", text)
if not found:
    sys.exit(1)
value = int(found.group(1), 16) ^ 1
text = text[:found.start(1)] + f"{value:04x}" + text[found.end(1):]
open(path, "w").write(text)
print(f"planted: INIT {found.group(1)} -> {value:04x} in {found.group(0).split()[-1]}")
PY
    fi

    # SIMULATION
    rm -f "$vectors"
    python3 tb/unit/gen_best_sorter.py "$vectors" --nsurv $n --seed $((n-3)) --crossings $crossings &&
        [ -s "$vectors" ] || { echo "FAIL best_sorter_netlist NSURV $n: no vectors"; status=1; continue; }
    iverilog -g2012 -Wno-timescale -DNO_INCLUDES -I "$cells" -s tb_best_sorter -P tb_best_sorter.NSURV=$n \
        -o "$build/tb$n.vvp" tb/unit/tb_best_sorter.v tb/unit/best_sorter_netlist_wrapper.v "$netlist" \
        "$cells/cells_sim.v" > "$log" 2>&1 &&
        vvp -n "$build/tb$n.vvp" +vectors="$vectors" >> "$log" 2>&1
    result=$?
    grep "^ERROR" "$log" | head -3
    grep -E "^(PASS|FAIL)" "$log"
    if [ $result -eq 0 ] && grep -q "^PASS tb_best_sorter NSURV $n" "$log" && ! grep -q "^FAIL" "$log"; then
        echo "PASS best_sorter_netlist NSURV $n"
    else
        echo "FAIL best_sorter_netlist NSURV $n: see $log"
        status=1
    fi
done
exit $status
