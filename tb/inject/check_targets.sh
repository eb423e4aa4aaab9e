#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
inject=${1:-$root/build/tb_inject}
netlist=${NETLIST:-$root/build/ppt_top.json}
prims=$(ls "$root"/tb/prims/*.v | grep -v '/tb_')
status=0

# The design and its target list are those that tb/inject/run_inject.sh elaborated and generated in its build
# folder.
for file in design.vvp inject_targets.vh; do
    [ -s "$inject/$file" ] || { echo "FAIL inject_targets: no $inject/$file, run tb/inject/run_inject.sh first"; exit 1; }
done
work=$inject/target_check
mkdir -p "$work"

# JUDGE THE LIST AGAINST THE NETLIST
check() {
    python3 "$root/tb/inject/check_targets.py" --netlist "$netlist" --vvp "$inject/design.vvp" --include "$1"
}
check "$inject/inject_targets.vh" || status=1

# PLANTS
# Each plant is a bad input that must be refused: a list without the stage copies of the crossing counter,
# playback and spy (the list before the targets were read from the attribute), a list that flips one reset
# copy in the task of another, and a tmr_hand register that the elaborated design does not hold.
grep -v 'crossing_counter\.copies\[\|playback\.playback\.copies\[\|playback\.spy\.copies\[' \
    "$inject/inject_targets.vh" > "$work/plant_left_out.vh"
sed 's/\(readout_request\)\[1\]/\1[0]/g' "$inject/inject_targets.vh" > "$work/plant_wrong_copy.vh"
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
    python3 "$root/tb/inject/gen_targets.py" "$inject/design.vvp" --include "$work/plant_rtl/targets.vh" \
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
