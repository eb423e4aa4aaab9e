#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 1 ]; then
    echo "usage: $0 CASE [+plusarg ...]" >&2
    exit 2
fi
case "$1" in
    */*) case_dir=$(cd "$1" 2>/dev/null && pwd) || { echo "FAIL $1 no such case folder"; exit 1; } ;;
    *) case_dir=$root/tests/cases/$1 ;;
esac
shift
name=$(basename "$case_dir")
if [ ! -d "$case_dir" ]; then
    echo "FAIL $name no such case folder"
    exit 1
fi
build=${BUILD_DIR:-$root/build}/tb_top/verilator

# Every run of the RTL with the same flags uses one model in build/models, so checks side by side build it
# once. The lock holds each later build until the first has finished, and Verilator then finds it up to date.
model=$root/build/models/tb_top_verilator

# COVERAGE=1 builds with line coverage in a folder of its own and writes one data file per run
coverage_flags=
if [ "${COVERAGE:-0}" = 1 ]; then
    build=${build}_coverage
    model=${model}_coverage
    coverage_flags=--coverage-line
fi

# Bench defines give a model of their own
if [ -n "${BENCH_DEFINES:-}" ]; then
    model=${model}_$(echo "$BENCH_DEFINES" | cksum | cut -d' ' -f1)
fi

# NETLIST=file.v runs the synthesized netlist in place of the RTL, with the logic cells of the Yosys library.
# Its cells_sim.v is left out because its DP16KD has no behaviour.
design="$root/rtl/*.v $root/rtl/lib/*.v"
if [ -n "${NETLIST:-}" ]; then
    build=${build}_netlist
    model=$build
    cells=$(yosys-config --datdir)/ecp5
    design="$NETLIST $cells/common_sim.vh $cells/ccu2c_sim.vh $root/tb/netlist/ecp5_dp16kd.v"
    design="$design $root/tb/netlist/netlist_cells.v -DNO_INCLUDES"
fi
mkdir -p "$build" "$model"

# build
command -v flock > /dev/null || { echo "FAIL $name: flock not found"; exit 1; }
prims=$(ls "$root"/tb/prims/*.v | grep -v '/tb_')
flock "$model/lock" verilator --binary --timing -j "${VERILATOR_JOBS:-0}" $coverage_flags ${BENCH_DEFINES:-} --top-module tb_ppt_top --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -I"$root/rtl" -I"$root/rtl/lib" --Mdir "$model/obj" -o tb_ppt_top \
    "$root/tb/top/tb_ppt_top.v" "$root/tb/top/ppt_bench.v" "$root/tb/unit/vme_master_bfm.v" \
    $design $prims > "$build/$name.build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -E "%Error" "$build/$name.build.log" | head -40
    echo "FAIL $name does not build"
    exit 1
fi

# one run per entry of the word offset lists
runs=$(awk -F= '/^(left|right)_word_offsets[ \t]*=/ { n = split($2, v, " "); if (n > m) m = n } END { print m ? m : 1 }' \
       "$case_dir/case.txt" 2>/dev/null || echo 1)
failed=0
index=0
while [ $index -lt "$runs" ]; do
    tag=$name
    [ "$runs" -gt 1 ] && tag=$name.$index
    result=$build/$tag.result
    log=$build/$tag.log
    rm -f "$result" "$build/$tag.dat"
    coverage_file=
    [ -n "$coverage_flags" ] && coverage_file=+verilator+coverage+file+$build/$tag.dat
    start=$(date +%s.%N)
    "$model/obj/tb_ppt_top" +case="$case_dir" +name="$tag" +offset_index=$index +result="$result" $coverage_file "$@" \
        > "$log" 2>&1
    status=$?
    end=$(date +%s.%N)
    line=$(cat "$result" 2>/dev/null || echo "FAIL $tag no result")
    case "$line" in
        PASS*) [ $status -eq 0 ] || { line="FAIL $tag simulator exit $status after: $line"; } ;;
    esac
    case "$line" in
        PASS*) ;;
        *) failed=1; grep -E "^(ERROR|MISMATCH|  )" "$log" | head -40 ;;
    esac
    printf '%s (verilator, %s s wall, log %s)\n' "$line" "$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')" "$log"
    index=$((index + 1))
done
exit $failed
