#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD_DIR:-build}/playback_cells
mkdir -p "$build"

# TOOLS
for tool in yosys-config iverilog vvp; do
    command -v $tool > /dev/null || { echo "FAIL playback_cells: $tool not found"; exit 1; }
done
cells=$(yosys-config --datdir)/ecp5
[ -f "$cells/common_sim.vh" ] || { echo "FAIL playback_cells: no $cells/common_sim.vh"; exit 1; }

# TESTBENCH
# The unit testbench flips stored bits in the behavioural memories, which hold one 18-bit word per address.
# The DP16KD model holds 9-bit bytes, and an 18-bit word w (also the 18-bit half read of a 36-bit spy write)
# is bytes 2w and 2w+1, so every such reference is moved to its byte. A reference left unmoved fails the build.
python3 - tb/unit/tb_playback_spy.v "$build/tb_playback_spy.v" <<'PY' || { echo "FAIL playback_cells: the testbench could not be adapted"; exit 1; }
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"\.ram\.memory\[([^\]]+)\]\[(\d+)\]")
text, count = pattern.subn(lambda m: ".ram.ram.memory[2 * (%s) + %d][%d]" % (m.group(1), int(m.group(2)) // 9,
                                                                         int(m.group(2)) % 9), text)
if count == 0:
    sys.exit("no stored bit reference found")
open(sys.argv[2], "w").write(text)
print("testbench: %d stored bit references moved to the DP16KD bytes" % count)
PY

# BUILD
# The unit is compiled as synthesis reads it, so its block RAMs are the DP16KD instances and its check bit
# trees the LUT4 instances. The block RAM is the project's model, because the library one reads nothing back.
iverilog -g2012 -Wno-timescale -DSYNTHESIS -DNO_INCLUDES -I "$cells" -s tb_playback_spy -o "$build/tb.vvp" \
    "$build/tb_playback_spy.v" rtl/playback_spy.v rtl/lib/secded_enc.v rtl/lib/secded_dec.v rtl/lib/parity_tree.v rtl/lib/tmr_reg.v \
    rtl/lib/tmr_vote.v rtl/lib/tmr_sync.v rtl/lib/tmr_counter.v tb/netlist/ecp5_dp16kd.v "$cells/common_sim.vh" \
    > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
    head -20 "$build/build.log"
    echo "FAIL playback_cells: the unit does not build with SYNTHESIS defined, see $build/build.log"
    exit 1
fi

# A build that fell back to the behavioural branches would check nothing new
rams=$(grep -c '"DP16KD"' "$build/tb.vvp")
luts=$(grep -c '"LUT4"' "$build/tb.vvp")
if [ "$rams" -eq 0 ] || [ "$luts" -eq 0 ]; then
    echo "FAIL playback_cells: the build holds $rams DP16KD and $luts LUT4 scopes, so it is not the synthesis branch"
    exit 1
fi
echo "build with $rams DP16KD and $luts LUT4 scopes"

# SIMULATION
# Once with each reading of what RST clears behind a DP16KD output register, side by side. vvp buffers its
# output into a pipe, so it is run line-buffered and the first failures show as they come.
simulate() {
    local reading=$1
    shift
    stdbuf -oL vvp -n "$build/tb.vvp" "$@" 2>&1 | tee "$build/$reading.log" |
        grep --line-buffered -E "^(FAIL|ERROR)" | sed -u -n '1,5p'
    echo "${PIPESTATUS[0]}" > "$build/$reading.status"
}
rm -f "$build"/*.status
simulate clear_latch &
simulate keep_latch +dp16kd_keep_latch &
wait

status=0
for reading in clear_latch keep_latch; do
    log=$build/$reading.log
    result=$(cat "$build/$reading.status" 2>/dev/null || echo none)
    if [ "$result" = 0 ] && grep -q "^PASS tb_playback_spy" "$log" && ! grep -qE "^(FAIL|ERROR)|fatal" "$log"; then
        echo "PASS playback_cells $reading: $(grep '^PASS tb_playback_spy' "$log")"
    else
        echo "FAIL playback_cells $reading (status $result, see $log)"
        status=1
    fi
done
exit $status
