#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/tests
mkdir -p "$logs"
passed=0
failed=0
failures=""

record() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name ($seconds s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name after $seconds s (log: $logs/$name.log)"
        tail -n 20 "$logs/$name.log" | sed 's/^/      /'
    fi
}

step() {
    local name=$1 start=$SECONDS
    shift
    "$@" > "$logs/$name.log" 2>&1
    record "$name" $? $((SECONDS - start))
}

# A job in the background writes its own time beside its log, and is recorded once collected.
declare -A background_jobs
background() {
    local name=$1
    shift
    (
        start=$SECONDS
        "$@" > "$logs/$name.log" 2>&1
        status=$?
        echo $((SECONDS - start)) > "$logs/$name.seconds"
        exit $status
    ) &
    background_jobs[$name]=$!
}

collect() {
    local name=$1 status
    wait "${background_jobs[$name]}"
    status=$?
    record "$name" $status "$(cat "$logs/$name.seconds" 2>/dev/null || echo '?')"
}

# BUILD FOLDER GUARD
# A second make of the layout or sign-off rules must be refused while one holds the build folder.
step build-guard-fails make build-guard-fails

# MODEL AND CASES
step model python3 model/test_model.py
# The model's self-test must catch a wrong rounder.
step model-fault python3 model/test_model.py --fault round_half_up
step cases python3 tests/cases/gen_cases.py --check

# FUNCTION AND PROOF OF STEP 2
# The 1.0 bench, its mutants and the lock run beside the layout flow, and so does the proof of the recovered 2.0
# RTL against the baseline RTL at every output, with its failing copies.
background function signoff run signoff/trogon_psw.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff/ci_function
background step2-proof make release-2.0-step2-proof release-2.0-step2-proof-fails

# RELEASE 1.1 SOURCES AND MODEL
# The 2.0 and 2.1 benches read their case data from the 1.1 sources.
step release-1.1-source make release-1.1-source
step model-1.1 python3 build/release_1_1/model/test_model.py
step model-1.1-fault python3 build/release_1_1/model/test_model.py --fault round_half_up

# LAYOUT THROUGH GLOBAL PLACEMENT
step flow make ci-flow

# RELEASE 2.1 THROUGH GLOBAL PLACEMENT
# Synthesis, the spare netlist, the floorplan, the placed and fixed spare islands, the first placement, scan
# stitching and global placement, whose stages stop on their constraint, macro and supply checks.
step spares-2.1 make build/trogon_psw_2_1/4_gpl.def R20_TAG=2_1
step spare-netlist-2.1 make release-2.0-spare-netlist release-2.0-spare-netlist-fails R20_TAG=2_1
step flow-2.1 make release-2.1-ci-flow
step flow-2.1-fails make release-2.1-flow-fails

# The 2.0 and 2.1 benches, their coverage and mutants start once the 1.0 ones are done, beside the early runs of
# 2.1. These four jobs take ten cores, and the steps in the foreground four at a time.
collect function
background function-2.0 signoff run signoff/trogon_psw_2_0.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/ci_function_2_0
background function-2.1 signoff run signoff/trogon_psw_2_1.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/ci_function_2_1

# EARLY SIGN-OFF OF 2.1
background early-2.1 signoff run signoff/trogon_psw_2_1.toml --early build/trogon_psw_2_1/4_gpl.def -j 2 \
    --out build/signoff/ci_early_2_1
background early-2.1-fails make release-2.1-early-fails EARLY_CORES=2

# EQUIVALENCE AND EARLY SIGN-OFF OF 1.0
step equivalence make equivalence
step early signoff run signoff/trogon_psw.toml --early build/trogon_psw/4_gpl.def -j 4 \
    --out build/signoff/ci_early

# RELEASE 2.1 NETLIST EQUIVALENCE
step equivalence-2.1 make release-2.1-netlist-equivalence
step equivalence-2.1-fails make release-2.1-netlist-equivalence-fails

# RELEASE 2.1 BENCH
# The 2.1 bench against the 2.0 bench, and its short core reset run on the 2.1 reset and on the 2.0 one.
step bench-2.1 make release-2.1-bench-compare release-2.1-bench-compare-fails release-2.1-short-reset

# RELEASE 2.0 MUTANT 93 WITH A SCAN_EN CYCLE
step release-2.0-mutant-93-kill make release-2.0-mutant-93-kill release-2.0-mutant-93-kill-fails

for name in early-2.1 early-2.1-fails function-2.0 function-2.1 step2-proof; do
    collect "$name"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
