#!/usr/bin/env bash
# CI steps, each counted; a step that can't run counts as failed.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=0
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        tail -n 30 "build/ci/$name.log"
        echo "FAIL $name (log in build/ci/$name.log)"
        failed=$((failed + 1))
    fi
}

# Bench, coverage and mutants run beside the flow, on 6 of the 15 cores
signoff run signoff/updraft_bgs.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff_function \
    > build/ci/signoff_function.log 2>&1 &
function_job=$!

step model python3 model/test_model.py

# Flow through placement on 8 threads, then constraints and taps against the limits
step flow make place
step signoff_early signoff run signoff/updraft_bgs.toml --early build/flow/results/3_place.odb --out build/ci/signoff_early

# Own checks and their bad cases
step floorplan make check_floorplan
step floorplan_bad make check_floorplan_bad
step four_state make check_four_state
step four_state_bad make check_four_state_bad
step clock_report_bad make check_clock_report_bad
step scan_shift_bad make check_scan_shift_bad
step eco_bad make check_eco_bad
step rtl_equiv_bad make check_rtl_equiv_bad

# A check that fails on a miss listed in signoff/pending is reported as that miss. Once it
# passes, the row must go.
listed_miss() {
    local name=$1 row=$2
    shift 2
    echo "== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        if grep -q "^$row " signoff/pending; then
            echo "FAIL $name passes, so its row $row in signoff/pending must be removed"
            failed=$((failed + 1))
        else
            echo "PASS $name"
            passed=$((passed + 1))
        fi
    elif grep -q "^$row " signoff/pending; then
        grep -E '^(PASS|FAIL)' "build/ci/$name.log" | grep '^FAIL' | head -n 5
        echo "MISS $name, listed in signoff/pending as $row (log in build/ci/$name.log)"
        missed=$((missed + 1))
    else
        tail -n 30 "build/ci/$name.log"
        echo "FAIL $name (log in build/ci/$name.log)"
        failed=$((failed + 1))
    fi
}
listed_miss rtl_equiv rtl_equiv_dem_sweep make check_rtl_equiv

echo "== signoff_function"
if wait "$function_job"; then
    echo "PASS signoff_function"
    passed=$((passed + 1))
else
    tail -n 30 build/ci/signoff_function.log
    echo "FAIL signoff_function (log in build/ci/signoff_function.log)"
    failed=$((failed + 1))
fi
tail -n 3 build/ci/signoff_function.log

echo "ci: $passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
