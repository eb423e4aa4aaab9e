#!/usr/bin/env bash
# Runs every CI check listed in tests/ci_checks.txt side by side and ends with the pass/fail count.
set -u
cd "$(dirname "$0")/.."
if [ -L build ] && [ ! -d build ]; then mkdir -p "$(readlink build)"; fi
mkdir -p build/ci
export TMPDIR=/tmp
list=${CI_CHECKS:-tests/ci_checks.txt}
jobs=${CI_JOBS:-8}
start=$SECONDS

if [ ! -f "$list" ]; then
    echo "FAIL missing $list"
    echo "0 passed, 1 failed"
    exit 1
fi

# Selection in list order. A check that reads another's output names it with tests/ci_after.sh, and the
# checks it names are selected with it.
all=()
declare -A limit_of command_of after position selected
while IFS='|' read -r name limit command; do
    name=$(echo $name)
    case "$name" in ''|\#*) continue ;; esac
    position[$name]=${#all[@]}
    all+=("$name")
    limit_of[$name]=$(echo $limit)
    command_of[$name]=$command
    after[$name]=$(echo "$command" | grep -oE 'tests/ci_after\.sh( +[A-Za-z0-9_]+)+' | cut -d' ' -f2- | tr '\n' ' ')
    if [ -z "${CI_ONLY:-}" ] || echo " $CI_ONLY " | grep -q " $name "; then selected[$name]=1; fi
done <"$list"
added=1
while [ $added -eq 1 ]; do
    added=0
    for name in "${!selected[@]}"; do
        for other in ${after[$name]}; do
            if [ -n "${position[$other]:-}" ] && [ -z "${selected[$other]:-}" ]; then
                selected[$other]=1
                added=1
            fi
        done
    done
done
names=()
for name in "${all[@]}"; do
    [ -n "${selected[$name]:-}" ] && names+=("$name")
done
if [ ${#names[@]} -eq 0 ]; then
    echo "FAIL no check selected from $list${CI_ONLY:+ by CI_ONLY=$CI_ONLY}"
    echo "0 passed, 1 failed"
    exit 1
fi
for name in "${names[@]}"; do
    rm -f "build/ci/$name.status"
done
printf '%s\n' "${names[@]}" >build/ci/selected

# Each check runs in the background with its own log and status file. A check waits for a free job and
# for the end of every earlier check that it reads from, so that it does not hold a job while it waits.
ready() {
    local other
    for other in ${after[$1]}; do
        if [ -n "${selected[$other]:-}" ] && [ "${position[$other]}" -lt "${position[$1]}" ] &&
            [ ! -f "build/ci/$other.status" ]; then
            return 1
        fi
    done
}
pending=("${names[@]}")
while [ ${#pending[@]} -gt 0 ]; do
    waiting=()
    for name in "${pending[@]}"; do
        if [ "$(jobs -rp | wc -l)" -ge "$jobs" ] || ! ready "$name"; then
            waiting+=("$name")
            continue
        fi
        (
            begin=$SECONDS
            CI_CHECK=$name timeout --kill-after=30 ${limit_of[$name]} bash -c "${command_of[$name]}" \
                >"build/ci/$name.log" 2>&1 </dev/null
            echo "$? $((SECONDS - begin))" >"build/ci/$name.status"
        ) &
    done
    pending=("${waiting[@]}")
    [ ${#pending[@]} -gt 0 ] && sleep 1
done
wait

# Checks that fail for a reason given in tests/known_misses.txt and the README's known issues
declare -A known
if [ -f tests/known_misses.txt ]; then
    while IFS='|' read -r name reason; do
        name=$(echo $name)
        case "$name" in ''|\#*) continue ;; esac
        known[$name]=$(echo $reason)
    done <tests/known_misses.txt
fi

# Results in list order
passed=0
failed=0
misses=0
for name in "${names[@]}"; do
    log=build/ci/$name.log
    read -r status seconds <"build/ci/$name.status" 2>/dev/null || { status=255; seconds=0; }
    npass=$(grep -c '^PASS' "$log" 2>/dev/null)
    nfail=$(grep -c '^FAIL' "$log" 2>/dev/null)
    grep -E '^(PASS|FAIL)' "$log" | sed "s/^/[$name] /"

    # A check that exits badly, times out or reports nothing has failed
    if [ "$status" -ne 0 ] && [ "$nfail" -eq 0 ]; then
        echo "[$name] FAIL exit status $status (124 is a time-out), see $log"
        tail -n 20 "$log" | sed "s/^/[$name]   /"
        nfail=1
    elif [ "$status" -ne 0 ]; then
        tail -n 10 "$log" | sed "s/^/[$name]   /"
    fi
    if [ "$npass" -eq 0 ] && [ "$nfail" -eq 0 ]; then
        echo "[$name] FAIL reported no result"
        nfail=1
    fi
    echo "[$name] ${seconds} s"
    if [ -n "${known[$name]:-}" ]; then
        if [ "$nfail" -gt 0 ]; then
            echo "[$name] KNOWN MISS, not counted as passed: ${known[$name]}"
            misses=$((misses + 1))
            nfail=0
            npass=0
        else
            echo "[$name] FAIL listed as a known miss but passed, so the list and the README are out of date"
            nfail=1
        fi
    fi
    passed=$((passed + npass))
    failed=$((failed + nfail))
done

echo "wall time $((SECONDS - start)) s"
echo "known misses: $misses (tests/known_misses.txt)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
