#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_signoff.sh
# Rebuild of both levels, their sign-off and own checks
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

CORES=${SIGNOFF_CORES:-10}

# CELLS=8 runs the derivative's levels, xeng_part8 and xeng_top8
export CELLS=${CELLS:-6}
case $CELLS in
    6) PART=xeng_part;  TOP=xeng_top;  LOGS=build/signoff_steps ;;
    8) PART=xeng_part8; TOP=xeng_top8; LOGS=build/signoff_steps_cells8 ;;
    *) echo "CELLS is 6 or 8, not $CELLS"; exit 2 ;;
esac
FLAGS=${SIGNOFF_FLAGS:-}
mkdir -p "$LOGS"
passed=0
failed=0
failures=()
begin=$(date -u +%s)

# One named step; its output goes to a log, its tail to the console on failure
step() {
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

# A step started in the background; finish NAME reports it like step
declare -A started
begin() {
    local name=$1
    shift
    rm -f "$LOGS/$name.status"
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

# The verdict line of a sign-off run
verdict() {
    grep -h "^SIGNOFF" "$LOGS/$1.log" || echo "no verdict line in $LOGS/$1.log"
}

echo "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ', with uncommitted changes'), CELLS $CELLS"
echo "started $(date -u '+%Y-%m-%d %H:%M:%S') UTC"

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------

step part-layout        make --no-print-directory part-final part-abstract part-final-picture
step part-signoff       signoff run signoff/$PART.toml -j "$CORES" $FLAGS --out build/signoff/$PART
verdict part-signoff

# ----------------------------------------------------------------------
# Kit comparison and the long bench runs, beside the rest
# ----------------------------------------------------------------------

# These read the RTL and flat netlists of their own, not the layouts, so
# they run in the background from here on. The kit comparison simulates
# 44 runs: eight at a time, on cores of its own for each cell count, so
# that both release runs can go side by side.
case $CELLS in
    6) STREAM_CPUS=0-7;  BENCH_CPUS=12-13; ANTENNA_CPUS=8-11 ;;
    8) STREAM_CPUS=7-14; BENCH_CPUS=10-11; ANTENNA_CPUS=3-6 ;;
esac
begin stream-compare    make --no-print-directory stream-compare TOOL_THREADS=8 TOOL_CPUS=$STREAM_CPUS
begin seq-wrap          make --no-print-directory seq-wrap-bench TOOL_CPUS=$BENCH_CPUS
begin seq-wrap-mutant   make --no-print-directory seq-wrap-mutant TOOL_CPUS=$BENCH_CPUS

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

step top-layout         make --no-print-directory top-final top-final-picture

# The strict antenna deck reads the merged GDS alone and takes longest
begin top-antenna       make --no-print-directory top-antenna TOOL_CPUS=$ANTENNA_CPUS
step top-signoff        signoff run signoff/$TOP.toml -j "$CORES" $FLAGS --out build/signoff/$TOP
verdict top-signoff

# ----------------------------------------------------------------------
# Own checks on the signed-off databases
# ----------------------------------------------------------------------

step flat-timing        make --no-print-directory flat-timing
step part-equivalence   make --no-print-directory part-final-equivalence
step part-scan          make --no-print-directory part-scan-sim
step top-scan           make --no-print-directory top-scan-sim
step part-floorplan     make --no-print-directory part-floorplan-check
step top-floorplan      make --no-print-directory top-floorplan-check
step constraint-pairs   python3 scripts/pair_constraints.py
step part-current       make --no-print-directory current-density LEVEL=xeng_part
step top-current        make --no-print-directory current-density LEVEL=xeng_top
step part-hold          make --no-print-directory hold-buffers LEVEL=xeng_part
step top-hold           make --no-print-directory hold-buffers LEVEL=xeng_top
step top-hold-negative  make --no-print-directory hold-buffers-negative LEVEL=xeng_top
step antenna-negative   make --no-print-directory antenna-negative
step part-spares        make --no-print-directory spare-cells LEVEL=xeng_part
step top-spares         make --no-print-directory spare-cells LEVEL=xeng_top
step spares-negative    make --no-print-directory spare-cells-negative LEVEL=xeng_top
step four-state         make --no-print-directory four-state

# ----------------------------------------------------------------------
# Hand-off views from the signed-off databases, read back
# ----------------------------------------------------------------------

step handoff            make --no-print-directory handoff
step handoff-check      make --no-print-directory handoff-check
step handoff-negative   make --no-print-directory handoff-check-negative
step clock-window       make --no-print-directory handoff-clock-paths
step window-negative    make --no-print-directory handoff-clock-paths-negative

# ----------------------------------------------------------------------
# Steps of the background
# ----------------------------------------------------------------------

finish top-antenna
finish stream-compare
finish seq-wrap
finish seq-wrap-mutant

echo
echo "ended $(date -u '+%Y-%m-%d %H:%M:%S') UTC, $(( ($(date -u +%s) - begin) / 60 )) minutes"
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "signoff steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
