#!/usr/bin/env bash
# Library unit tests. Prints PASS or FAIL per test and exits non-zero on any failure.
# With --timing it also places the library timing harnesses out of context. With --only, followed by test
# names or shell patterns, it runs those tests alone, and with --except it runs all others.
set -u
timing=0
only=()
except=()
list=
for argument in "$@"; do
    case "$argument" in
        --timing) timing=1 ;;
        --only|--except) list=${argument#--} ;;
        -*) echo "FAIL run_lib_tests: unknown option $argument"; exit 2 ;;
        *) if [ "$list" = except ]; then except+=("$argument"); else only+=("$argument"); fi ;;
    esac
done
if [ -n "$list" ] && [ ${#only[@]} -eq 0 ] && [ ${#except[@]} -eq 0 ]; then
    echo "FAIL run_lib_tests: --$list without test names"
    exit 2
fi
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp
out=build/lib_tests
mkdir -p "$out"
lib=rtl/lib
tmr="$lib/tmr_vote.v $lib/tmr_reg.v $lib/tmr_reg_load.v $lib/tmr_counter.v $lib/tmr_sync.v $lib/tmr_reset_sync.v"
# Several runs of this script may share the folder, so the marks carry the process number
failed_mark=$out/failed.$$
selected_mark=$out/selected.$$
rm -f $failed_mark $selected_mark

selected() {
    local pattern
    for pattern in "${except[@]}"; do
        case "$1" in $pattern) return 1 ;; esac
    done
    [ ${#only[@]} -eq 0 ] && return 0
    for pattern in "${only[@]}"; do
        case "$1" in $pattern) return 0 ;; esac
    done
    return 1
}

any_selected() {
    local name
    for name in "$@"; do
        selected "$name" && return 0
    done
    return 1
}

# Runs a command with its output in a log. The test passes when the command succeeds, its log has a PASS
# or DONE line and no FAIL line. A failure leaves a mark file, so tests can run in the background.
# The first five FAIL and ERROR lines are shown as they come, so a test that hangs after a failed check
# has still shown it when it is stopped.
run() {
    local name=$1
    shift
    selected "$name" || return 0
    touch $selected_mark
    local log=$out/$name.log
    "$@" 2>&1 | tee "$log" | grep --line-buffered -E '(^|: )(FAIL|ERROR)' | sed -u -n '1,5s/^/    /p'
    local status=${PIPESTATUS[0]}
    if [ $status -eq 0 ] && grep -qE '(^|: )(PASS|DONE)' "$log" && ! grep -qE '(^|: )FAIL' "$log"; then
        echo "PASS $name"
    else
        echo "FAIL $name (status $status, see $log)"
        touch $failed_mark
    fi
}

# Runs a command that must fail for the reason given
run_bad() {
    local name=$1 reason=$2
    shift 2
    selected "$name" || return 0
    touch $selected_mark
    local log=$out/$name.log
    "$@" >"$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q 'FAIL' "$log" && grep -q "$reason" "$log"; then
        echo "PASS $name (rejected with status $status)"
    else
        echo "FAIL $name (accepted, see $log)"
        touch $failed_mark
    fi
}

# vvp buffers its output when it writes to a pipe, so a hung run would show nothing. vvp also exits with
# status 0 when it is stopped by a signal, so a run counts only when its testbench reached $finish.
simulate() {
    local name=$1
    shift
    iverilog -g2012 -Wall -Wno-timescale -I rtl/lib -o "$out/$name.vvp" "$@" || return 1
    stdbuf -oL vvp -n "$out/$name.vvp" | tee "$out/$name.vvp.log"
    grep -q '\$finish called' "$out/$name.vvp.log" || { echo "FAIL $name: the simulation stopped before \$finish"; return 1; }
}

# PRIMITIVE MODELS
run ecp5_prims simulate ecp5_prims tb/prims/ecp5_prims.v tb/prims/tb_ecp5_prims.v

# SECDED
run secded_12 simulate secded_12 -Ptb_secded.DATA_W=12 -Ptb_secded.WORDS=0 \
    $lib/secded_enc.v $lib/secded_dec.v tb/unit/tb_secded.v
run secded_29 simulate secded_29 -Ptb_secded.DATA_W=29 -Ptb_secded.WORDS=200 \
    $lib/secded_enc.v $lib/secded_dec.v tb/unit/tb_secded.v
run secded_52 simulate secded_52 -Ptb_secded.DATA_W=52 -Ptb_secded.WORDS=100 \
    $lib/secded_enc.v $lib/secded_dec.v tb/unit/tb_secded.v

# TRIPLICATION
run tmr simulate tmr $tmr tb/unit/tmr_demo.v tb/unit/tb_tmr.v

if any_selected tmr_check tmr_check_missing_copy; then
    yosys -q -l $out/tmr_demo_synth.log -p "read_verilog $tmr tb/unit/tmr_demo.v; synth_ecp5 -top tmr_demo -json $out/tmr_demo.json" \
        >/dev/null 2>&1
fi
run tmr_check python3 scripts/tmr_check.py $out/tmr_demo.json

if selected tmr_check_missing_copy; then
    yosys -q -p "read_json $out/tmr_demo.json; delete tmr_demo/held_register.register.copy_b; write_json $out/tmr_demo_no_copy.json" \
        >/dev/null 2>&1
fi
run_bad tmr_check_missing_copy "missing copy_b" python3 scripts/tmr_check.py $out/tmr_demo_no_copy.json

if selected tmr_check_flattened; then
    yosys -q -p "read_verilog $tmr tb/unit/tmr_demo.v; hierarchy -top tmr_demo; setattr -mod -unset keep_hierarchy *; synth_ecp5 -top tmr_demo -json $out/tmr_demo_flat.json" \
        >/dev/null 2>&1
fi
run_bad tmr_check_flattened "no triplicated cell found" python3 scripts/tmr_check.py $out/tmr_demo_flat.json

# TABLE RAM
for latency in 2 3; do
    for registered in 0 1; do
        run table_ram_latency_${latency}_port_b_$registered simulate table_ram_${latency}_$registered \
            -Ptb_table_ram.LATENCY=$latency -Ptb_table_ram.B_REGISTERED=$registered \
            $lib/secded_enc.v $lib/secded_dec.v $lib/tmr_vote.v $lib/tmr_reg.v $lib/table_ram.v tb/unit/tb_table_ram.v
    done
done

# One DP16KD per table, counted in the totals of the hierarchy
one_block_ram() {
    local totals
    totals=$(awk '/=== design hierarchy ===/ { found = 1 } found' "$1")
    [ -n "$totals" ] || totals=$(cat "$1")
    echo "$totals" | grep -E 'DP16KD'
    echo "$totals" | grep -qE '^ +1 +DP16KD$' && [ "$(echo "$totals" | grep -cE 'DP16KD|TRELLIS_DPR16X4')" -eq 1 ] &&
        ! grep -q TRELLIS_DPR16X4 "$1" && echo PASS
}
for latency in 2 3; do
    selected table_ram_block_ram_$latency || continue
    yosys -q -p "read_verilog $lib/secded_dec.v $lib/tmr_vote.v $lib/tmr_reg.v $lib/table_ram.v; chparam -set A_LATENCY $latency table_ram; synth_ecp5 -top table_ram; tee -q -o $out/table_ram_$latency.stat stat" \
        >/dev/null 2>&1
    run table_ram_block_ram_$latency one_block_ram $out/table_ram_$latency.stat
done

# TABLE MANAGER
# The four runs take minutes each and go side by side: port B direct, registered in every table, registered
# once per group of tables in the manager, and once per unit as the image wires it
for registered in 0 1; do
    run table_manager_port_b_$registered simulate table_manager_$registered -Ptb_table_manager.B_REGISTERED=$registered \
        $lib/secded_enc.v $lib/secded_dec.v $tmr $lib/table_ram.v $lib/codeword_register.v $lib/table_manager.v tb/unit/tb_table_manager.v &
done
run table_manager_port_b_groups simulate table_manager_groups -Ptb_table_manager.B_GROUPS=6 \
    $lib/secded_enc.v $lib/secded_dec.v $tmr $lib/table_ram.v $lib/codeword_register.v $lib/table_manager.v tb/unit/tb_table_manager.v &
run table_manager_port_b_units simulate table_manager_units -Ptb_table_manager.B_UNIT_BUSES=1 \
    $lib/secded_enc.v $lib/secded_dec.v $tmr $lib/table_ram.v $lib/codeword_register.v $lib/table_manager.v tb/unit/tb_table_manager.v &
wait

# TWO-CLOCK FIFO
fifo="$lib/tmr_vote.v $lib/tmr_reg.v $lib/tmr_sync.v $lib/async_fifo.v tb/unit/tb_async_fifo.v"
run async_fifo_16_read_first simulate fifo_a -Ptb_async_fifo.DEPTH_LOG2=4 -Ptb_async_fifo.FIRST_RELEASE=\"READ\" \
    -Ptb_async_fifo.WR_PERIOD=8000 -Ptb_async_fifo.RD_PERIOD=8317 $fifo
run async_fifo_512_write_first simulate fifo_b -Ptb_async_fifo.DEPTH_LOG2=9 -Ptb_async_fifo.FIRST_RELEASE=\"WRITE\" \
    -Ptb_async_fifo.WR_PERIOD=8317 -Ptb_async_fifo.RD_PERIOD=8000 $fifo
run async_fifo_4_slow_reader simulate fifo_c -Ptb_async_fifo.DEPTH_LOG2=2 -Ptb_async_fifo.FIRST_RELEASE=\"READ\" \
    -Ptb_async_fifo.WR_PERIOD=8000 -Ptb_async_fifo.RD_PERIOD=24950 $fifo
run async_fifo_16_slow_writer simulate fifo_d -Ptb_async_fifo.DEPTH_LOG2=4 -Ptb_async_fifo.FIRST_RELEASE=\"WRITE\" \
    -Ptb_async_fifo.WR_PERIOD=24950 -Ptb_async_fifo.RD_PERIOD=8317 $fifo

# TIMING
# Out-of-context placement at a 160 MHz aim for the 120.24 MHz core clock. A run below the aim fails.
if [ $timing -eq 1 ]; then
    place() {
        local name=$1 json=$2 seed=$3
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json "$json" --freq 160 --seed "$seed" \
            --report "$out/${name}_seed$seed.json" >"$out/${name}_seed$seed.log" 2>&1
        # The last figure is the routed one
        local final
        final=$(grep -E 'Max frequency' "$out/${name}_seed$seed.log" | tail -n 1)
        echo "$final"
        echo "$final" | grep -q 'PASS at' && echo PASS
    }

    yosys -q -p "read_verilog $lib/secded_dec.v $lib/table_ram.v $tmr tb/unit/lib_timing_top.v; synth_ecp5 -top lib_timing_top -json $out/lib_timing.json" \
        >/dev/null 2>&1
    # nextpnr uses one core, so the seeds run side by side
    for seed in 1 2 3 4; do
        run timing_lib_seed$seed place lib_timing $out/lib_timing.json $seed &
    done
    wait

    yosys -q -p "read_verilog -I rtl/lib $lib/secded_enc.v $lib/secded_dec.v $tmr $lib/table_ram.v $lib/codeword_register.v $lib/table_manager.v tb/unit/table_manager_timing_top.v; chparam -set B_UNIT_BUSES 1 table_manager_timing_top; synth_ecp5 -top table_manager_timing_top -json $out/table_manager_timing.json" \
        >/dev/null 2>&1
    run table_manager_tmr_check python3 scripts/tmr_check.py $out/table_manager_timing.json
    for seed in 1 2 3 4; do
        run timing_table_manager_seed$seed place table_manager $out/table_manager_timing.json $seed &
    done
    wait
fi

if [ ! -e $selected_mark ]; then
    echo "FAIL run_lib_tests: no test is selected"
    exit 2
fi
rm -f $selected_mark
if [ -e $failed_mark ]; then
    rm -f $failed_mark
    exit 1
fi
