#!/bin/bash
# Whole sign-off of both levels
set -o pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build}
logs=$build/signoff_all
rm -rf "$logs"
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"

# Run one step, keep its log and note its verdict
step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local start=$SECONDS
    echo "signoff: $name started at $(date +%H:%M:%S)"
    "$@" > "$log" 2>&1
    local status=$?
    local verdict=PASS
    if [ $status -ne 0 ]; then
        verdict=FAIL
    fi
    printf '%-16s %-5s %5d s  %s\n' "$name" "$verdict" $((SECONDS - start)) "$log" >> "$summary"
    echo "signoff: $name $verdict in $((SECONDS - start)) s (log $log)"
    tail -3 "$log" | sed 's/^/    /'
    return $status
}

# Judge with the release bars too when SIGNOFF_RELEASE is 1
release=()
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    release=(--release)
fi

# Pass a sign-off run only on its PASS verdict, since OPEN and PARTIAL exit 0
signoff_level() {
    signoff run "signoff/$1.toml" --out "$build/signoff/$1" "${release[@]}"
    local status=$?
    [ $status -eq 0 ] && grep -q "^SIGNOFF PASS $1" "$logs/$1.log"
}

# Rebuild both levels to GDS
step layout make tile top || { echo "signoff: layout failed, nothing else runs"; exit 1; }

# Judge the tile first, since the top reads its views
step ecr_tile signoff_level ecr_tile

# Run the checks that need no sign-off report while the top is judged. They
# run one make at a time, and none of them starts a layout stage.
(
    step scan-tile make scan-check-tile
    step scan-top make scan-check-top
    step four-state make four-state
    step power make power-table
    step gated-flops make gated-flops
    step threshold make threshold-share
    step floorplan make floorplan-check
    step floorplan-top make floorplan-check-top
    step views make views
    step views-check make views-check
    step equivalence-tile make equivalence-tile
    step equivalence-top make equivalence-top
    step repair-buffers make repair-buffers
    step hold-on-setup make hold-on-setup
    step snapshot-bench make snapshot-bench
    step register-bench make register-bench
    step rate-bench make rate-bench
    step faults make faults
) > "$logs/checks.out" 2>&1 &
checks=$!
step ecr_top signoff_level ecr_top
wait $checks
cat "$logs/checks.out"

# Run the checks that read the sign-off runs' netlists, parasitics and reports
step flat-timing make flat-timing
step ir-summed make ir-summed
step record-bus make record-bus
step tile-budgets make tile-budgets

# Report every step
echo "signoff: summary"
sed 's/^/  /' "$summary"
if grep -q ' FAIL ' "$summary" || [ "$(wc -l < "$summary")" -ne 25 ]; then
    echo "signoff: FAIL"
    exit 1
fi
echo "signoff: PASS"
