#!/bin/bash
# Protocol model checks

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../build/murphi}
threads=${MURPHI_THREADS:-2}
limit=${MURPHI_TIMEOUT:-300}
models="messages pipeline"

# check the tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "run.sh: $tool not found (apt-get install rumur gcc coreutils)" >&2
        exit 2
    fi
done

mkdir -p "$out" || exit 2
out=$(cd "$out" && pwd)
status=0
summary=()

for model in $models; do
    source_file=$here/$model.m
    work=$out/$model
    log=$work/$model.log

    # start from a clean folder
    rm -rf "$work"
    mkdir -p "$work"
    if [ ! -f "$source_file" ]; then
        echo "$model: $source_file missing" >&2
        summary+=("$model: FAIL, model source missing")
        status=1
        continue
    fi

    # generate and compile the verifier
    echo "$model: generating the verifier ($threads threads)"
    if ! rumur --threads "$threads" --pack-state off --output "$work/$model.c" "$source_file" > "$work/rumur.log" 2>&1; then
        cat "$work/rumur.log" >&2
        summary+=("$model: FAIL, rumur could not generate the verifier")
        status=1
        continue
    fi
    echo "$model: compiling"
    if ! cc -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread > "$work/cc.log" 2>&1; then
        cat "$work/cc.log" >&2
        summary+=("$model: FAIL, verifier does not compile")
        status=1
        continue
    fi

    # run the verifier and report its progress every 20 seconds
    echo "$model: checking, time limit $limit s"
    start=$(date +%s)
    timeout "$limit" "$work/$model" > "$log" 2>&1 &
    pid=$!
    ticks=0
    while kill -0 "$pid" 2> /dev/null; do
        sleep 1
        ticks=$(( ticks + 1 ))
        if [ $(( ticks % 20 )) -eq 0 ] && kill -0 "$pid" 2> /dev/null; then
            last=$(head -n -1 "$log" | grep -E 'states explored|liveness constraints' | tail -n 1 | sed 's/^[[:space:]]*//')
            echo "$model: $ticks s, ${last:-starting}"
        fi
    done
    wait "$pid"
    code=$?
    seconds=$(( $(date +%s) - start ))

    # read the verdict
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, \([0-9][0-9]*\) rules fired.*/\1/p' "$log" | tail -n 1)
    grep -E 'cover ".*" (hit|not hit)' "$log" | sed "s/^[[:space:]]*/$model: /"
    if [ "$code" -eq 124 ]; then
        summary+=("$model: FAIL, time-out after $limit s")
        status=1
    elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$states" ]; then
        grep -E 'Assertion failed|invariant .* failed|liveness property .* violated|deadlock|not hit|error' "$log" | head -n 5 | sed "s/^[[:space:]]*/$model: /"
        summary+=("$model: FAIL, exit code $code, ${states:-unknown} states, see $log")
        status=1
    else
        summary+=("$model: PASS, $states states, $seconds s")
    fi
done

for line in "${summary[@]}"; do
    echo "$line"
done
exit $status
