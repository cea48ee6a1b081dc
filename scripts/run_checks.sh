#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_checks.sh
# Runs the landing checks and counts them
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/checks
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# One named check; its output goes to a log, its tail to the console on failure
check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -n 25 "$LOGS/$name.log" | sed 's/^/      /'
    fi
}

# ----------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------

check unit-tests        python3 -m pytest -q tests
check bank-bench        make --no-print-directory bank-bench
check signoff-bench     signoff run signoff/xeng_top.toml --only lock,design,bench,coverage,mutants -j 12 \
                            --out build/checks/signoff_top

# ----------------------------------------------------------------------
# Layout through global placement
# ----------------------------------------------------------------------

check part-flow         make --no-print-directory ci-flow
check part-floorplan    make --no-print-directory part-floorplan-check
check part-early        signoff run signoff/xeng_part.toml --early build/xeng_part/global_place.def \
                            --out build/checks/early_part
check top-early         make --no-print-directory top-early
check constraint-pairs  python3 scripts/pair_constraints.py
check antenna-negative  make --no-print-directory antenna-negative

# ----------------------------------------------------------------------
# Eight-cell derivative: bench, lock and partition through global placement
# ----------------------------------------------------------------------

check signoff-bench8    signoff run signoff/xeng_top8.toml --only lock,design,bench,coverage,mutants -j 12 \
                            --out build/checks/signoff_top8
check part8-flow        make --no-print-directory ci-flow CELLS=8
check part8-floorplan   make --no-print-directory part-floorplan-check CELLS=8
check part8-early       signoff run signoff/xeng_part8.toml --early build/xeng_part8/global_place.def \
                            --out build/checks/early_part8

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
