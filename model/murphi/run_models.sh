#!/bin/sh
# Build and check the bin list models
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$root/build/murphi}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

failures=0
summary="$build/summary.txt"
printf '%-34s %-6s %-8s %12s %8s  %s\n' case expect result states seconds message > "$summary"

# Print the cycles of a pipeline trace as stage L entries and walk reads
print_cycles() {
    awk '
        /^Rule "cycle"/ { cycle++; next }
        /^-+$/ && cycle > 0 {
            line = sprintf("    cycle %2d:", cycle)
            for (k = 0; k < 2; k++) {
                op = v["stage_l[" k "].op"]
                if (op != "" && op != "Undefined") {
                    text = tolower(op) " bin " v["stage_l[" k "].bin"]
                    if (op == "APPEND") text = text " #" v["stage_l[" k "].seq"]
                    line = line sprintf(" L%d %s,", k, text)
                }
            }
            if (v["walk.bin"] != "Undefined" && v["walk.bin"] != "")
                line = line sprintf(" walk reads slot %s of bin %s,", v["walk.slot"], v["walk.bin"])
            print line
            next
        }
        /^[a-z_]+(\[[0-9]+\])?(\.[a-z_]+)*:/ {
            split($0, part, ":")
            v[part[1]] = part[2]
        }
    ' "$1"
}

# Build one case and check it against its expected result
run_case() {
    name=$1
    model=$2
    expect=$3
    settings=$4
    source="$build/$name.m"
    cp "$here/$model" "$source"
    for setting in $settings; do
        key=${setting%%=*}
        value=${setting#*=}
        sed -i "s/^  $key : [0-9]*;/  $key : $value;/" "$source"
        grep -q "^  $key : $value;" "$source" || { echo "$name: no constant $key in $model"; exit 2; }
    done

    # Search faults on one thread, breadth first, for the shortest trace
    use=$threads
    [ "$expect" = fail ] && use=1

    echo "== $name ($settings), expect $expect"
    if ! rumur --quiet --pack-state off --threads "$use" --counterexample-trace full \
            --output "$build/$name.c" "$source"; then
        echo "$name: model does not translate"
        failures=$((failures + 1))
        return
    fi
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
        echo "$name: verifier does not compile"
        failures=$((failures + 1))
        return
    fi

    start=$(date +%s)
    timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
    message=$(grep -A 2 'error trace for the error' "$build/$name.log" | sed -n '3p' | sed 's/^[[:space:]]*//')
    [ -n "$message" ] || message=$(grep -m 1 'read of undefined\|failed' "$build/$name.log" | sed 's/^[[:space:]]*//')

    if [ $code -eq 124 ]; then
        result=timeout
    elif grep -q 'No error found' "$build/$name.log"; then
        result=pass
    elif grep -q 'error(s) found' "$build/$name.log"; then
        result=fail
    else
        result=broken
    fi

    if [ "$result" = "$expect" ]; then
        verdict=ok
    else
        verdict=WRONG
        failures=$((failures + 1))
    fi
    echo "   $result in ${seconds} s, ${states:-?} states: $verdict"
    if [ "$result" = fail ]; then
        echo "   counterexample: $message"
        if [ "$model" = ecr_table_pipeline.m ]; then
            print_cycles "$build/$name.log"
        else
            grep '^Rule' "$build/$name.log" | sed 's/^Rule /    /; s/ fired\.$//'
        fi
    fi
    printf '%-34s %-6s %-8s %12s %8s  %s\n' "$name" "$expect" "$result" "${states:-?}" "$seconds" "$message" >> "$summary"
}

# Check the message model
run_case messages_plan ecr_list_messages.m pass "VARIANT=0"
run_case messages_r3_empty_take ecr_list_messages.m fail "VARIANT=3"

# Check the pipeline model, then its drain with record identities removed
run_case pipeline_plan ecr_table_pipeline.m pass "VARIANT=0"
run_case pipeline_plan_drain ecr_table_pipeline.m pass "VARIANT=0 SEQS=1 CHECK_DRAIN=1"

# Check that every fault of the review gives a counterexample
run_case pipeline_r1_late_check ecr_table_pipeline.m fail "VARIANT=1"
run_case pipeline_r2_lost_bypass ecr_table_pipeline.m fail "VARIANT=2"
run_case pipeline_r3_empty_take ecr_table_pipeline.m fail "VARIANT=3"
run_case pipeline_bank_hold ecr_table_pipeline.m fail "VARIANT=4"

echo
echo "Summary"
cat "$summary"
if [ $failures -ne 0 ]; then
    echo "MODEL FAIL: $failures case(s) not as expected"
    exit 1
fi
echo "MODEL PASS"
