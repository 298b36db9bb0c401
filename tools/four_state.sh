#!/bin/bash
# Four-state reset simulation of the RTL: RTL folder, work folder
set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(realpath "${1:-$root/rtl}")
work=${2:-$root/build/four_state}
mkdir -p "$work"

# List the RTL, the macro and cell models and the bench
file_list=$work/reset_x.f
{
    ls "$rtl"/*.sv
    ls "$root"/sim/*.sv
    echo "$root/tests/reset_x_tb.sv"
} > "$file_list"
echo "four state: $(wc -l < "$file_list") files from $rtl"

# Run the bench in four states, registers starting unknown
log=$work/reset_x.log
poppy sim -f "$file_list" --top reset_x_tb --seed 1 > "$log" 2>&1
status=$?
grep -E 'four state:|[Ee]rror' "$log" | head -40
if [ $status -ne 0 ] || ! grep -q 'four state: PASS' "$log"; then
    echo "four state: FAIL (simulator exit $status, log $log)"
    exit 1
fi
echo "four state: PASS"
