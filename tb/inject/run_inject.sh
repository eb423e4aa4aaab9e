#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 1 ]; then
    echo "usage: $0 CASE [all|reduced|copies|MOMENT|RUN-PATTERN ...] [-- +plusarg ...]" >&2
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

# RUN SELECTION
selection=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    selection="$selection $1"
    shift
done
[ $# -gt 0 ] && shift
[ -n "$selection" ] || selection=all

build=${BUILD_DIR:-$root/build}/tb_inject
mkdir -p "$build"
prims=$(ls "$root"/tb/prims/*.v | grep -v '/tb_')
sources="$root/tb/top/tb_ppt_top.v $root/tb/top/ppt_bench.v $root/tb/unit/vme_master_bfm.v $root/rtl/*.v $root/rtl/lib/*.v $prims"

# ELABORATE AND LIST THE TARGETS
iverilog -g2012 -s tb_ppt_top -o "$build/design.vvp" -I "$root/rtl" -I "$root/rtl/lib" $sources \
    > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "FAIL inject design does not compile"; exit 1; }
python3 "$root/tb/inject/gen_targets.py" "$build/design.vvp" --include "$build/inject_targets.vh" \
    --inventory "$build/inventory.txt" --rtl "$root"/rtl/*.v "$root"/rtl/lib/*.v $prims \
    || { echo "FAIL inject target list not generated"; exit 1; }

# BUILD THE INJECTION TESTBENCH
# Verilator runs the bench about eight times faster than Icarus. SIM=icarus keeps the Icarus build, and each
# simulator has its own run folder, because traces are only compared within one simulator.
sim=${SIM:-verilator}
runs_dir=$build/$sim
mkdir -p "$runs_dir"
case "$sim" in
    icarus)
        iverilog -g2012 -s tb_ppt_top -s tb_inject -o "$build/tb_inject.vvp" -I "$root/rtl" -I "$root/rtl/lib" \
            -I "$build" "$root/tb/inject/tb_inject.v" $sources > "$build/compile_inject.log" 2>&1 \
            || { cat "$build/compile_inject.log"; echo "FAIL inject testbench does not compile"; exit 1; }
        simulate="vvp -n $build/tb_inject.vvp"
        ;;
    verilator)
        verilator --cc --exe --build --timing -j "${VERILATOR_JOBS:-2}" --top-module tb_inject_top --timescale 1ns/1ps \
            -Wno-fatal -Wno-lint -Wno-style -I"$root/rtl" -I"$root/rtl/lib" -I"$build" --Mdir "$runs_dir/obj" \
            -o tb_inject "$root/tb/inject/inject_main.cpp" "$root/tb/inject/tb_inject_top.v" \
            "$root/tb/inject/tb_inject.v" $sources > "$build/compile_verilator.log" 2>&1 \
            || { grep -E "%Error" "$build/compile_verilator.log" | head -40; echo "FAIL inject testbench does not build"; exit 1; }
        simulate=$runs_dir/obj/tb_inject
        ;;
    *)
        echo "FAIL inject unknown simulator SIM=$sim"
        exit 1
        ;;
esac

widest=$(sed -n 's/^localparam integer RAM_WIDEST = \([0-9]*\);/\1/p' "$build/inject_targets.vh")
kinds=$(sed -n 's|^// RAM kinds present: ||p' "$build/inject_targets.vh")
[ -n "$widest" ] && [ -n "$kinds" ] || { echo "FAIL inject no RAM width or kind in the target list"; exit 1; }

# The relock moment needs a stream long enough for a clock loss, a relock and a BC0 after it.
relock_case=$build/relock_case
python3 "$root/tb/top/gen_relock_case.py" "$relock_case" --crossings 560 --losses 1 > "$build/relock_case.log" 2>&1 \
    || { cat "$build/relock_case.log"; echo "FAIL inject relock case not generated"; exit 1; }

# RUN LIST
# Each line holds the name, the expectation (baseline, masked or caught) and the plusargs of a run. Every
# moment has its own undisturbed run, because the scrub and relock moments change the stream themselves.
moments="stream table_load scrub commit rgmii relock"
{
    for moment in $moments; do
        args="+inject_moment=$moment"
        echo "$moment.none baseline $args"
        for copy in a b c; do
            echo "$moment.copy_$copy masked $args +inject_copies=$copy"
        done
        position=0
        while [ $position -lt "$widest" ]; do
            echo "$moment.ram_bit$position masked $args +inject_ram_bit=$position"
            position=$((position + 1))
        done
    done
    echo "stream.copy_ab caught +inject_moment=stream +inject_copies=ab"
    for kind in $kinds; do
        echo "stream.ram_${kind#*=}_double caught +inject_moment=stream +inject_ram_bit=0 +inject_ram_second_bit=1 +inject_ram_kinds=$((1 << ${kind%=*}))"
    done
} > "$build/runs.all"

# A word of the selection is all, reduced, copies, a moment, or a shell pattern of run names. Globbing is off
# while the patterns are expanded, or "*" would turn into the file names of the current folder.
: > "$build/runs"
set -f
for wanted in $selection; do
    case "$wanted" in
        all) patterns="*" ;;
        reduced) patterns="stream.none stream.copy_a stream.copy_b stream.copy_c stream.ram_bit0" ;;
        copies) patterns="*.none *.copy_a *.copy_b *.copy_c" ;;
        stream|table_load|scrub|commit|rgmii|relock) patterns="$wanted.*" ;;
        *) patterns=$wanted ;;
    esac
    found=0
    while read -r run expect args; do
        for pattern in $patterns; do
            case "$run" in
                $pattern) grep -q "^$run " "$build/runs" || echo "$run $expect $args" >> "$build/runs"; found=1 ;;
            esac
        done
    done < "$build/runs.all"
    [ $found -eq 1 ] || { echo "FAIL inject no run matches $wanted"; exit 1; }
done
set +f
for moment in $(cut -d' ' -f1 "$build/runs" | sed 's/\..*//' | sort -u); do
    grep -q "^$moment.none " "$build/runs" || grep "^$moment.none " "$build/runs.all" >> "$build/runs"
done

# RUNS
# Every run is independent, so they go side by side, JOBS at a time. REUSE=1 keeps the finished runs of an
# earlier call on the same design and runs only the rest.
if [ "${REUSE:-0}" != 1 ]; then
    rm -f "$runs_dir"/*.result "$runs_dir"/*.report "$runs_dir"/*.trace "$runs_dir"/*.wall
fi
cut -d' ' -f1 "$build/runs" | xargs -P "${JOBS:-4}" -I RUN sh -c '
    build=$1; runs_dir=$2; simulate=$3; case_dir=$4; run=$5; shift 5
    [ -s "$runs_dir/$run.wall" ] && [ -s "$runs_dir/$run.report" ] && exit 0
    [ "${run%%.*}" = relock ] && case_dir=$build/relock_case
    args=$(grep "^$run " "$build/runs" | cut -d" " -f3-)
    start=$(date +%s.%N)
    $simulate +case="$case_dir" +name="$run" +result="$runs_dir/$run.result" +inject_report="$runs_dir/$run.report" \
        +trace="$runs_dir/$run.trace" +diagnose $args "$@" > "$runs_dir/$run.log" 2>&1
    end=$(date +%s.%N)
    awk -v a="$start" -v b="$end" "BEGIN { printf \"%.1f\n\", b - a }" > "$runs_dir/$run.wall"
' sh "$build" "$runs_dir" "$simulate" "$case_dir" RUN "$@"

# VERDICTS
failed=0
verdict() {
    printf '%s %s (%s s wall in %s, log %s)\n' "$1" "$2" "$(cat "$runs_dir/$run.wall" 2>/dev/null || echo ?)" "$sim" "$runs_dir/$run.log"
    printf '%s %s %s\n' "$run" "$1" "$(cat "$runs_dir/$run.wall" 2>/dev/null || echo ?)" >> "$runs_dir/summary.txt"
    [ "$1" = PASS ] || failed=1
}
bench_line() {
    sed "s/^\(PASS\|FAIL\) $1 /\1 /" "$runs_dir/$1.result" 2>/dev/null || echo "no result"
}
counters() {
    grep "^COUNTERS" "$runs_dir/$1.report" 2>/dev/null || echo "COUNTERS missing"
}
point() {
    sed -n 's/^INJECT at \(stream crossing -\{0,1\}[0-9]*, [0-9.]* us\).*/\1/p' "$runs_dir/$1.report" 2>/dev/null
}
: > "$runs_dir/summary.txt"
while read -r run expect args; do
    base=${run%%.*}.none
    bench=$(bench_line "$run")
    base_bench=$(bench_line "$base")
    base_counters=$(counters "$base")
    base_point=$(point "$base")
    if ! grep -q "^COUNTERS" "$runs_dir/$run.report" 2>/dev/null || [ ! -s "$runs_dir/$run.trace" ]; then
        verdict FAIL "$run: no report or trace, bench: $bench"
        continue
    fi
    # A stream run that flips only FIFO words does so before the stream, so its flip point may move.
    stream_bits=$(sed -n 's/^INJECT at .*, \([0-9]*\) bits flipped$/\1/p' "$runs_dir/$run.report" 2>/dev/null)
    if grep -q "^INJECT \(clash\|not done\|missed\)" "$runs_dir/$run.report" || [ -z "$(point "$run")" ] \
            || { [ "$(point "$run")" != "$base_point" ] && [ "$stream_bits" != 0 ]; }; then
        verdict FAIL "$run: injection point not usable: $(grep '^INJECT' "$runs_dir/$run.report" | tr '\n' ' ')"
        continue
    fi
    if [ "$expect" = baseline ]; then
        case "$bench" in
            PASS*) verdict PASS "$run: undisturbed run, injection point $base_point clear, bench: $bench" ;;
            *) verdict FAIL "$run: undisturbed run, injection point $base_point clear, bench: $bench" ;;
        esac
        continue
    fi
    flip=$(grep "^INJECT" "$runs_dir/$run.report" | sed 's/^INJECT //' | tr '\n' ';' | sed 's/;$//')
    if cmp -s "$runs_dir/$base.trace" "$runs_dir/$run.trace"; then
        same=1
        difference="outputs unchanged"
    else
        same=0
        first=$(cmp "$runs_dir/$base.trace" "$runs_dir/$run.trace" 2>&1 | sed -n 's/.* line \([0-9]*\).*/\1/p')
        if [ -n "$first" ]; then
            difference="outputs differ from $(sed -n "${first}p" "$runs_dir/$run.trace" | cut -d' ' -f1) ns"
        else
            difference="outputs differ, one trace ends early"
        fi
    fi
    moved=""
    [ "$(counters "$run" | cut -d' ' -f7-9)" = "$(echo "$base_counters" | cut -d' ' -f7-9)" ] \
        || moved=", double-error counters moved"
    detail="$run: $flip: $difference$moved; $(counters "$run"); bench: $bench"
    if [ "$expect" = masked ]; then
        if [ $same -eq 1 ] && [ "$bench" = "$base_bench" ]; then
            verdict PASS "$detail"
        else
            verdict FAIL "$detail"
        fi
    else
        if [ $same -eq 0 ] || [ -n "$moved" ]; then
            verdict PASS "$detail (caught, as expected)"
        else
            verdict FAIL "$detail (not caught)"
        fi
    fi
done < "$build/runs"
echo "runs $(wc -l < "$runs_dir/summary.txt"), failed $(grep -c ' FAIL ' "$runs_dir/summary.txt"), wall times in $runs_dir/summary.txt"
exit $failed
