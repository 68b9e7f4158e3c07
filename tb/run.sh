#!/usr/bin/env bash
# Top-level testbench runs

set -euo pipefail

repo=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
work=${BENCH_WORK:-$repo/build/tb}
design=${BENCH_DESIGN:-design.json}
threads=2
run_timeout=120

fail() {
    echo "bench: FAIL $*" >&2
    exit 1
}

cd "$repo"

# check the tools and the project description
for tool in verilator python3 make g++ timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[[ -f $design ]] || fail "$design is missing"

# read sources, runs, clock period and time limit from design.json
settings=$(python3 - "$design" <<'EOF'
import json
import shlex
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
files = list(design.get("files") or [])
if not files:
    import glob
    files = sorted(glob.glob("rtl/*.sv"))
for model in ("sim/fakeregfile_128x64.sv", "sim/ICGx1_ASAP7_75t_L.sv"):
    if model not in files:
        files.append(model)
files += bench["files"]
options = ["+incdir+" + path for path in (design.get("inc") or []) + (bench.get("inc") or [])]
options += ["+define+" + name for name in (design.get("defines") or []) + (bench.get("defines") or [])]
runs = bench.get("plusargs") or []
if not runs:
    sys.exit("design.json lists no bench runs")
print("files=(%s)" % " ".join(shlex.quote(path) for path in files))
print("options=(%s)" % " ".join(shlex.quote(option) for option in options))
print("runs=(%s)" % " ".join(shlex.quote(run) for run in runs))
print("top=%s" % shlex.quote(bench["top"]))
print("timescale=%s" % shlex.quote(bench.get("timescale") or "1ns/1ps"))
print("period=%s" % design["clocks"][0]["period_ns"])
print("seconds=%s" % bench.get("seconds", 40))
EOF
) || fail "$design could not be read"
eval "$settings"
echo "bench: settings from $design"
for path in "${files[@]}"; do
    [[ -f $path ]] || fail "$path is missing"
done
mkdir -p "$work"
echo "bench: ${#files[@]} source files, ${#runs[@]} runs, clk period $period ns, work in $work"

# build the bench
echo "bench: build $top with Verilator"
rm -rf "$work/obj"
verilator --binary --timing -j "$threads" --threads 1 -Wno-fatal --timescale "$timescale" \
    --top-module "$top" -Mdir "$work/obj" -o "$top" "${options[@]}" "${files[@]}" \
    > "$work/build.log" 2>&1 || { tail -n 30 "$work/build.log"; fail "Verilator build, see $work/build.log"; }
[[ -x $work/obj/$top ]] || fail "bench binary was not built"

# run each entry and judge it by its last line
failures=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$work/run.$name.log"
    start=$(date +%s.%N)
    status=0
    # shellcheck disable=SC2086
    timeout "$run_timeout" "$work/obj/$top" $run "+period_ns=$period" > "$log" 2>&1 || status=$?
    elapsed=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v -E '^(FIGURE |- )' "$log" | sed '/^[[:space:]]*$/d' | tail -n 1 || true)
    problem=""
    if [[ $status -eq 124 ]]; then
        problem="timed out after $run_timeout s"
    elif grep -q "BENCH FAIL" "$log"; then
        problem=$(grep -m 1 "BENCH FAIL" "$log")
    elif grep -q -E '%(Error|Fatal)|\$readmem file not found' "$log"; then
        problem=$(grep -m 1 -E '%(Error|Fatal)|\$readmem file not found' "$log")
    elif [[ $status -ne 0 ]]; then
        problem="exit status $status"
    elif [[ $verdict != "BENCH PASS" ]]; then
        problem="last line is '$verdict'"
    fi
    if [[ -z $problem ]]; then
        printf 'bench: %-28s PASS %6.2f s\n' "$name" "$elapsed"
    else
        printf 'bench: %-28s FAIL %6.2f s  %s\n' "$name" "$elapsed" "$problem"
        failures=$((failures + 1))
    fi
    grep '^FIGURE ' "$log" | sed 's/^/bench:   /' || true
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'bench: all runs took %.1f s, limit %s s\n' "$total" "$seconds"

[[ $failures -eq 0 ]] || fail "$failures of ${#runs[@]} runs failed"
if (( $(echo "$total > $seconds" | bc) )); then
    fail "runs took longer than $seconds s together"
fi
echo "bench: PASS"
