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

# BUILD FOLDER GUARD
# A second make of the layout or sign-off rules must be refused while one holds the build folder.
step build-guard-fails make build-guard-fails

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

# RELEASE 1.1 SOURCES AND MODEL
step release-1.1-source make release-1.1-source
step model-1.1 python3 build/release_1_1/model/test_model.py
step model-1.1-fault python3 build/release_1_1/model/test_model.py --fault round_half_up

# RELEASE 1.2 SOURCES AND STROBE PHASE
step release-1.2-source make release-1.2-source
step strobe-phase-1.2 make release-1.2-strobe-phase

# RELEASE 1.3 SOURCES
step release-1.3-source make release-1.3-source

# RELEASE 2.0 BENCH AGAINST 1.3
step release-2.0-bench-compare make release-2.0-bench-compare
step release-2.0-bench-compare-fails make release-2.0-bench-compare-fails

# LAYOUT THROUGH GLOBAL PLACEMENT
step flow make ci-flow

# RELEASE 2.0 SPARE STAGES
# Synthesis, the spare netlist and the floorplan of 2.0, up to the placed and fixed spare islands.
step spares-2.0 make build/trogon_psw_2_0/3_pdn.odb
step spare-netlist-2.0 make release-2.0-spare-netlist release-2.0-spare-netlist-fails

# The 1.1 bench, its coverage and mutants start once the 1.0 ones are done, beside the last layout steps.
# The four function runs below share 11 cores, and the steps in the foreground take four at a time.
wait $function_job
record function $?
signoff run signoff/trogon_psw_1_1.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/ci_function_1_1 > "$logs/function-1.1.log" 2>&1 &
function_1_1_job=$!

# The 1.2 bench runs on the RTL beside them. Its RTL is that of 1.1, whose coverage and mutants run above.
signoff run signoff/trogon_psw_1_2.toml --only lock,design,bench -j 2 \
    --out build/signoff/ci_function_1_2 > "$logs/function-1.2.log" 2>&1 &
function_1_2_job=$!

# The 1.3 bench, its coverage and mutants run on the 1.3 RTL.
signoff run signoff/trogon_psw_1_3.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/ci_function_1_3 > "$logs/function-1.3.log" 2>&1 &
function_1_3_job=$!

# The 2.0 bench, its coverage and mutants run on the 2.0 RTL.
signoff run signoff/trogon_psw_2_0.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/ci_function_2_0 > "$logs/function-2.0.log" 2>&1 &
function_2_0_job=$!

# The recovered 2.0 RTL against the baseline RTL at every output, and the failing copies.
make release-2.0-step2-proof release-2.0-step2-proof-fails > "$logs/step2-proof.log" 2>&1 &
step2_proof_job=$!

step equivalence make equivalence
step early signoff run signoff/trogon_psw.toml --early build/trogon_psw/4_gpl.def -j 4 \
    --out build/signoff/ci_early

# RELEASE 2.0 AGAINST THE 1.3 RTL
step release-2.0-bench-fails-1.3 make release-2.0-bench-fails-1.3
step release-2.0-rtl-equivalence make release-2.0-rtl-equivalence
step release-2.0-rtl-equivalence-fails make release-2.0-rtl-equivalence-fails

# RELEASE 2.0 MUTANT 93 WITH A SCAN_EN CYCLE
step release-2.0-mutant-93-kill make release-2.0-mutant-93-kill release-2.0-mutant-93-kill-fails

wait $function_1_1_job
record function-1.1 $?
wait $function_1_2_job
record function-1.2 $?
wait $function_1_3_job
record function-1.3 $?
wait $function_2_0_job
record function-2.0 $?
wait $step2_proof_job
record step2-proof $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
