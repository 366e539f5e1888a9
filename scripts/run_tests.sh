#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/tests
mkdir -p "$logs"
passed=0
failed=0
failures=""

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name (log: $logs/$name.log)"
        tail -n 20 "$logs/$name.log" | sed 's/^/      /'
    fi
}

step() {
    local name=$1
    shift
    "$@" > "$logs/$name.log" 2>&1
    record "$name" $?
}

# MODEL AND CASES
step model python3 model/test_model.py
# The model's self-test must catch a wrong rounder.
step model-fault python3 model/test_model.py --fault round_half_up
step cases python3 tests/cases/gen_cases.py --check

# FUNCTION
# The bench, its mutants and the lock run beside the layout flow.
signoff run signoff/trogon_psw.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff/ci_function > "$logs/function.log" 2>&1 &
function_job=$!

# LAYOUT THROUGH GLOBAL PLACEMENT
step flow make ci-flow
step equivalence make equivalence
step early signoff run signoff/trogon_psw.toml --early build/trogon_psw/4_gpl.def \
    --out build/signoff/ci_early

wait $function_job
record function $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
