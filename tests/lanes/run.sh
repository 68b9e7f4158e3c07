#!/usr/bin/env bash
# Lane unit test

set -euo pipefail

repo=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$repo/tests/lanes
work=${LANES_WORK:-$repo/build/lanes/test}
seed=${LANES_SEED:-1}
count=${LANES_COUNT:-240000}
threads=2

fail() {
    echo "lanes: FAIL $*" >&2
    exit 1
}

# check the tools and sources
[[ -d ${1:-$repo/rtl} ]] || fail "RTL folder ${1:-$repo/rtl} is missing"
rtl=$(cd "${1:-$repo/rtl}" && pwd)
for tool in python3 verilator make g++; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
sources=("$rtl/cre_scale_lane.sv" "$rtl/cre_accum_lane.sv" "$rtl/cre_clock_gate.sv"
         "$repo/sim/ICGx1_ASAP7_75t_L.sv" "$here/lanes_top.sv")
for source in "${sources[@]}" "$here/harness.cpp" "$here/generate.py"; do
    [[ -f $source ]] || fail "$source is missing"
done
mkdir -p "$work"
echo "lanes: RTL from $rtl, work in $work"

# lint both lanes
for unit in cre_scale_lane cre_accum_lane; do
    echo "lanes: lint $unit"
    verilator --lint-only -Wall --top-module "$unit" "$rtl/$unit.sv" "$rtl/cre_clock_gate.sv" \
        "$repo/sim/ICGx1_ASAP7_75t_L.sv" || fail "lint of $unit"
done

# generate the vectors
echo "lanes: generate $count random lines, seed $seed"
python3 "$here/generate.py" --seed "$seed" --count "$count" --out "$work/vectors.txt" || fail "vector generation"

# build the harness
echo "lanes: build with Verilator"
rm -rf "$work/obj"
verilator --cc --exe --build -j "$threads" -Wall --x-assign unique --x-initial unique \
    --top-module lanes_top -Mdir "$work/obj" -o lanes_harness \
    "${sources[@]}" "$here/harness.cpp" > "$work/build.log" 2>&1 || { tail -n 30 "$work/build.log"; fail "Verilator build"; }
[[ -x $work/obj/lanes_harness ]] || fail "harness binary was not built"

# run and check
echo "lanes: run"
status=0
timeout 1200 "$work/obj/lanes_harness" +verilator+seed+"$seed" +verilator+rand+reset+2 "$work/vectors.txt" \
    | tee "$work/run.log" || status=$?
[[ $status -eq 0 ]] || fail "harness exit status $status"
grep -q '^lanes: [0-9]* passed, 0 failed$' "$work/run.log" || fail "harness printed no clean result line"
echo "lanes: PASS"
