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

# A check started in the background; finish NAME reports it like check
declare -A started
begin() {
    local name=$1
    shift
    (
        start=$SECONDS
        "$@" > "$LOGS/$name.log" 2>&1
        echo "$? $((SECONDS - start))" > "$LOGS/$name.status"
    ) &
    started[$name]=$!
}

finish() {
    local name=$1 status seconds
    wait "${started[$name]}"
    if [ -r "$LOGS/$name.status" ]; then
        read -r status seconds < "$LOGS/$name.status"
    else
        status=1
        seconds=-
    fi
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($seconds s), last lines of $LOGS/$name.log:"
        tail -n 25 "$LOGS/$name.log" | sed 's/^/      /'
    fi
}

# The two benches take most of the time and run beside the layout checks,
# seven jobs each; the layout tools keep their own four processors. The
# derivative's mutant check, on the same RTL built with eight cells, runs
# in its sign-off (make signoff8) and not here.
rm -f "$LOGS"/*.status
begin signoff-bench     signoff run signoff/xeng_top.toml --only lock,design,bench,coverage,mutants -j 7 \
                            --out build/checks/signoff_top
begin signoff-bench8    signoff run signoff/xeng_top8.toml --only lock,design,bench,coverage -j 7 \
                            --out build/checks/signoff_top8

# ----------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------

check unit-tests        python3 -m pytest -q tests
check bank-bench        make --no-print-directory bank-bench
check read-flag         make --no-print-directory read-flag-negative
check module-equiv      make --no-print-directory module-equivalence
check level-bench       make --no-print-directory level-bench
check level-mutant      make --no-print-directory level-mutant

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

check part8-flow        make --no-print-directory ci-flow CELLS=8
check part8-floorplan   make --no-print-directory part-floorplan-check CELLS=8
check part8-early       signoff run signoff/xeng_part8.toml --early build/xeng_part8/global_place.def \
                            --out build/checks/early_part8
check level-bench8      make --no-print-directory level-bench CELLS=8

finish signoff-bench
finish signoff-bench8

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
