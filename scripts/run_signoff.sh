#!/bin/bash
# Whole sign-off of both levels
set -o pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build}
logs=$build/signoff_all
mkdir -p "$logs"
results=()
failed=0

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
    results+=("$(printf '%-16s %-5s %5d s  %s' "$name" "$verdict" $((SECONDS - start)) "$log")")
    echo "signoff: $name $verdict in $((SECONDS - start)) s (log $log)"
    tail -3 "$log" | sed 's/^/    /'
    [ $verdict = PASS ] || failed=1
    return $status
}

# Pass a sign-off run only on its PASS verdict, since OPEN and PARTIAL exit 0
signoff_level() {
    signoff run "signoff/$1.toml" --out "$build/signoff/$1"
    local status=$?
    [ $status -eq 0 ] && grep -q "^SIGNOFF PASS $1" "$logs/$1.log"
}

# Rebuild both levels to GDS, the top's ECO included
step layout make tile top || { echo "signoff: layout failed, nothing else runs"; exit 1; }

# Judge each level, the tile first, since the top reads its views
step ecr_tile signoff_level ecr_tile
step ecr_top signoff_level ecr_top

# Run the project's own checks
step scan-tile make scan-check-tile
step scan-top make scan-check-top
step four-state make four-state
step flat-timing make flat-timing
step power make power-table
step gated-flops make gated-flops
step threshold make threshold-share
step ir-summed make ir-summed
step floorplan make floorplan-check
step floorplan-top make floorplan-check-top

# Build the hand-off views and read each back
step views make views
step views-check make views-check

# Report every step
echo "signoff: summary"
printf '  %s\n' "${results[@]}"
if [ $failed -ne 0 ]; then
    echo "signoff: FAIL"
    exit 1
fi
echo "signoff: PASS"
