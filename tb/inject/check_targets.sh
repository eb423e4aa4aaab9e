#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/inject_targets}
netlist=${NETLIST:-$root/build/ppt_top.json}
mkdir -p "$work"
status=0

# ELABORATE AND GENERATE
prims=$(ls "$root"/tb/prims/*.v | grep -v '/tb_')
iverilog -g2012 -s tb_ppt_top -o "$work/design.vvp" -I "$root/rtl" -I "$root/rtl/lib" "$root/tb/top/tb_ppt_top.v" \
    "$root/tb/top/ppt_bench.v" "$root/tb/unit/vme_master_bfm.v" "$root"/rtl/*.v "$root"/rtl/lib/*.v $prims \
    > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "FAIL inject_targets: design does not compile"; exit 1; }
python3 "$root/tb/inject/gen_targets.py" "$work/design.vvp" --include "$work/inject_targets.vh" \
    --inventory "$work/inventory.txt" --rtl "$root"/rtl/*.v "$root"/rtl/lib/*.v $prims \
    || { echo "FAIL inject_targets: target list not generated"; exit 1; }

# JUDGE THE LIST AGAINST THE NETLIST
check() {
    python3 "$root/tb/inject/check_targets.py" --netlist "$netlist" --vvp "$work/design.vvp" --include "$1"
}
check "$work/inject_targets.vh" || status=1

# PLANTS
# Each plant is a bad input that must be refused: a list without the stage copies of the crossing counter,
# playback and spy (the list before the targets were read from the attribute), a list that flips one reset
# copy in the task of another, and a tmr_hand register that the elaborated design does not hold.
grep -v 'crossing_counter\.copies\[\|playback\.playback\.copies\[\|playback\.spy\.copies\[' \
    "$work/inject_targets.vh" > "$work/plant_left_out.vh"
sed 's/\(readout_request\)\[1\]/\1[0]/g' "$work/inject_targets.vh" > "$work/plant_wrong_copy.vh"
for plant in left_out:not.flipped wrong_copy:wrong.copy.or.twice; do
    name=${plant%%:*}
    check "$work/plant_$name.vh" > "$work/plant_$name.log" 2>&1
    result=$?
    if [ $result -eq 1 ] && grep -q "^  ${plant#*:}: " "$work/plant_$name.log" && grep -q "^FAIL" "$work/plant_$name.log"; then
        echo "PASS plant $name refused: $(tail -n 1 "$work/plant_$name.log")"
    else
        echo "FAIL plant $name not refused, status $result"
        status=1
    fi
done

mkdir -p "$work/plant_rtl"
sed 's/^\( *\)(\* tmr_hand = "stage" \*) reg        count_now = 1.b0;/&\n\1(* tmr_hand = "stage" *) reg count_spare = 1'"'"'b0;/' \
    "$root/rtl/crossing_sync.v" > "$work/plant_rtl/crossing_sync.v"
if ! grep -q count_spare "$work/plant_rtl/crossing_sync.v"; then
    echo "FAIL plant unknown_register not placed, the count_now declaration has changed"
    status=1
else
    rtl=$(ls "$root"/rtl/*.v "$root"/rtl/lib/*.v | grep -v '/rtl/crossing_sync\.v$')
    python3 "$root/tb/inject/gen_targets.py" "$work/design.vvp" --include "$work/plant_rtl/targets.vh" \
        --inventory "$work/plant_rtl/inventory.txt" --rtl $rtl $prims "$work/plant_rtl/crossing_sync.v" \
        > "$work/plant_rtl/gen.log" 2>&1
    result=$?
    if [ $result -ne 0 ] && grep -q "count_spare of crossing_sync matches no register" "$work/plant_rtl/gen.log"; then
        echo "PASS plant unknown_register refused: $(grep -m1 count_spare "$work/plant_rtl/gen.log")"
    else
        echo "FAIL plant unknown_register not refused, status $result"
        status=1
    fi
fi
exit $status
