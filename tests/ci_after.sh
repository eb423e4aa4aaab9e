#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
if [ $# -eq 0 ]; then
    echo "FAIL ci_after.sh: no check named"
    exit 2
fi

# tests/run_ci.sh lists the checks of the run in order and gives each its own name in CI_CHECK
selected=build/ci/selected
for name in "$@"; do
    if [ ! -f $selected ] || ! grep -qx "$name" $selected; then
        echo "FAIL cannot read the output of $name, because this CI run does not run it"
        exit 1
    fi
    if [ -n "${CI_CHECK:-}" ]; then
        own=$(grep -nx "$CI_CHECK" $selected | cut -d: -f1)
        other=$(grep -nx "$name" $selected | cut -d: -f1)
        if [ -z "$own" ] || [ "$other" -ge "$own" ]; then
            echo "FAIL cannot read the output of $name, because it is not listed ahead of $CI_CHECK"
            exit 1
        fi
    fi
done

# A check that is still running has no status file, and the caller's own time limit ends the wait
for name in "$@"; do
    while [ ! -f build/ci/$name.status ]; do sleep 2; done
    read -r status seconds < build/ci/$name.status
    if [ "${status:-}" != 0 ]; then
        echo "FAIL cannot read the output of $name, which ended with status ${status:-unknown}"
        exit 1
    fi
    echo "$name passed in $seconds s"
done
