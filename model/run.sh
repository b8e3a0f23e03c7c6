#!/usr/bin/env bash
# ---------------------------------------------------------------------
# run.sh  Model-check the protocol models with rumur
# ---------------------------------------------------------------------

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_WORK:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}     # seconds per model
threads=${MODEL_THREADS:-2}

if [ $# -gt 0 ]; then
    models=("$@")
else
    models=("$root/model/pge_messages.m" "$root/model/pge_coalescer.m")
fi

# tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found (apt-get install rumur gcc coreutils)"
        exit 1
    fi
done
mkdir -p "$work" || exit 1

passed=0
failed=0
for model in "${models[@]}"; do
    name=$(basename "$model" .m)

    if [ ! -f "$model" ]; then
        echo "FAIL $name: no file $model"
        failed=$((failed + 1))
        continue
    fi

    # translate and compile
    if ! rumur --quiet --threads "$threads" --deadlock-detection stuck \
            --output "$work/$name.c" "$model" > "$work/$name.rumur.log" 2>&1; then
        echo "FAIL $name: rumur rejected the model (see $work/$name.rumur.log)"
        failed=$((failed + 1))
        continue
    fi
    if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread \
            > "$work/$name.cc.log" 2>&1; then
        echo "FAIL $name: compile failed (see $work/$name.cc.log)"
        failed=$((failed + 1))
        continue
    fi

    # check
    timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
    status=$?
    summary=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' \
              "$work/$name.log" | tr -s ' \t' ' ' | sed 's/^ //')
    if [ $status -eq 124 ]; then
        echo "FAIL $name: no result within $limit s"
        failed=$((failed + 1))
    elif [ $status -ne 0 ] || ! grep -q 'No error found\.' "$work/$name.log"; then
        reason=$(grep -m1 -A2 'The following is the error trace' "$work/$name.log" \
                 | tail -n 1 | sed 's/^[[:space:]]*//')
        echo "FAIL $name: ${reason:-verifier exit status $status} (see $work/$name.log)"
        failed=$((failed + 1))
    elif [ -z "$summary" ]; then
        echo "FAIL $name: no state count in $work/$name.log"
        failed=$((failed + 1))
    else
        echo "PASS $name: $summary"
        passed=$((passed + 1))
    fi
done

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
