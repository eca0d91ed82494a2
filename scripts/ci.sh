#!/usr/bin/env bash
# CI checks
set -uo pipefail
cd "$(dirname "$0")/.."

# Split the cores between the function checks and the flow, which run side by side
THREADS="${THREADS:-8}"
SIGNOFF_JOBS="${SIGNOFF_JOBS:-6}"
LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status

# Check that every tool is installed before spending time
for tool in signoff openroad yosys verilator iverilog sta make python3 tclsh patch; do
    if ! command -v "$tool" >/dev/null; then
        echo "ci: missing tool $tool"
        exit 1
    fi
done

# Run one named step, logging its output and recording its status
step() {
    local name="$1"
    shift
    local start=$SECONDS
    echo "ci: $name started"
    if "$@" >"$LOGS/$name.log" 2>&1; then
        echo pass >"$LOGS/$name.status"
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        echo fail >"$LOGS/$name.status"
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -n 30 "$LOGS/$name.log"
    fi
}

# Run a step only when the steps it needs have passed
after() {
    local needs="$1"
    shift
    local name="$1"
    for need in $needs; do
        if [ "$(cat "$LOGS/$need.status" 2>/dev/null)" != pass ]; then
            echo fail >"$LOGS/$name.status"
            echo "ci: $name FAILED, not run because $need did not pass"
            return
        fi
    done
    step "$@"
}

# Function checks: the top's mutants are drawn over all of the RTL, the
# partition's included, so the partition runs its bench without them
function_checks() {
    step top_function signoff run signoff/hiz.toml -j "$SIGNOFF_JOBS" --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function
    step partition_function signoff run signoff/hiz_partition.toml -j "$SIGNOFF_JOBS" --only lock,design,bench --out build/signoff/ci_partition_function
    step vt_share_bad make vt-share-bad
}

# Partition through global placement and the top through its floorplan, with
# their constraint and floorplan checks
flow_checks() {
    step partition_place make partition-place THREADS="$THREADS"
    after partition_place partition_check make partition-check THREADS="$THREADS"
    after partition_place partition_check_bad make partition-check-bad THREADS="$THREADS"
    after partition_place partition_early signoff run signoff/hiz_partition.toml --early build/hiz_partition/3_place.odb --out build/signoff/ci_partition_early
    after partition_place top_synth make top-synth THREADS="$THREADS" VIEWS_FROM=3_place
    after top_synth top_early signoff run signoff/hiz.toml --early build/hiz/1_synth.v --out build/signoff/ci_top_early
    after top_synth top_floorplan make top-floorplan THREADS="$THREADS" VIEWS_FROM=3_place
    after top_floorplan top_check_floorplan make top-check-floorplan-early THREADS="$THREADS" VIEWS_FROM=3_place
    after top_floorplan top_check_bad make top-check-bad THREADS="$THREADS" VIEWS_FROM=3_place
}

# Partition bank rate with returns, on the RTL and on the engine before its
# write-backs came first
rate_checks() {
    step bank_rate make bank-rate-sim
    step bank_rate_bad make bank-rate-sim-bad
    step bank_rate_reserve_bad make bank-rate-sim-reserve-bad
}

function_checks &
function_pid=$!
flow_checks &
flow_pid=$!
rate_checks &
rate_pid=$!
wait "$function_pid" "$flow_pid" "$rate_pid"

# Count the steps
passed=$(grep -l '^pass$' "$LOGS"/*.status | wc -l)
failed=$(grep -l '^fail$' "$LOGS"/*.status | wc -l)
for status in "$LOGS"/*.status; do
    if [ "$(cat "$status")" = fail ]; then
        echo "ci: failed step $(basename "$status" .status)"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
