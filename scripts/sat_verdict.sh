# Verdict of a `yosys sat -tempinduct -verify` run, sourced by the proof scripts. A counterexample of the base
# case, an induction that did not close and a run without a result fail with their own messages.
sat_verdict() {   # name, log, yosys status, pass text, counterexample text, step limit
    if [ "$3" -eq 0 ] && grep -q "Induction step proven: SUCCESS!" "$2"; then
        echo "PASS $1: $4, induction length $(grep -c "Trying induction with length" "$2")"
        exit 0
    fi
    if grep -q "model found for base case: FAIL" "$2"; then
        echo "FAIL $1: $5, see $2"
    elif grep -q "Reached maximum number of time steps" "$2"; then
        echo "FAIL $1: the induction did not close in $6 steps, see $2"
    else
        echo "FAIL $1: no proof result (status $3), see $2"
    fi
    exit 1
}
