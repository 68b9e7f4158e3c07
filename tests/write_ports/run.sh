#!/usr/bin/env bash
# Window write port test

set -euo pipefail

repo=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$repo/tests/write_ports
work=${WRITE_PORTS_WORK:-$repo/build/write_ports}
config=signoff/cre.toml
threads=4
run_timeout=60

fail() {
    echo "write_ports: FAIL, $*"
    exit 1
}

cd "$repo"

# check the tools and the configuration
for tool in verilator python3 make g++ timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[[ -f $config ]] || fail "$config is missing"
[[ -f $here/write_port_check.sv ]] || fail "$here/write_port_check.sv is missing"

# read the bench's sources and runs as sign-off defines them
settings=$(python3 - "$config" <<'EOF'
import json
import shlex
import sys
import tomllib

config = tomllib.load(open(sys.argv[1], "rb"))
if config.get("extra_bench"):
    sys.exit("the configuration has extra benches, which this test does not run")
design = json.load(open(config["design"]))
bench = design["bench"]
files = list(design["files"])
for macro in config.get("macro", []):
    files += [path for path in macro.get("model", []) if path not in files]
if "sim/ICGx1_ASAP7_75t_L.sv" not in files:
    files.append("sim/ICGx1_ASAP7_75t_L.sv")
files += bench["files"]
options = ["+incdir+" + path for path in (design.get("inc") or []) + (bench.get("inc") or [])]
options += ["+define+" + name for name in (design.get("defines") or []) + (bench.get("defines") or [])]
runs = bench.get("plusargs") or []
if not runs:
    sys.exit("the design lists no bench runs")
print("design=%s" % shlex.quote(config["design"]))
print("files=(%s)" % " ".join(shlex.quote(path) for path in files))
print("options=(%s)" % " ".join(shlex.quote(option) for option in options))
print("runs=(%s)" % " ".join(shlex.quote(run) for run in runs))
print("top=%s" % shlex.quote(bench["top"]))
print("timescale=%s" % shlex.quote(bench.get("timescale") or "1ns/1ps"))
print("period=%s" % design["clocks"][0]["period_ns"])
EOF
) || fail "$config could not be read"
eval "$settings"
for path in "${files[@]}"; do
    [[ -f $path ]] || fail "$path is missing"
done
mkdir -p "$work"
echo "write_ports: bench $top from $design, ${#files[@]} source files and the checker, ${#runs[@]} runs, work in $work"

# build the unchanged bench with the checker bound into the design
echo "write_ports: build with Verilator"
rm -rf "$work/obj"
start=$(date +%s)
verilator --binary --timing -j "$threads" --threads 1 -Wno-fatal --timescale "$timescale" \
    --top-module "$top" -Mdir "$work/obj" -o "$top" "${options[@]}" "${files[@]}" "$here/write_port_check.sv" \
    > "$work/build.log" 2>&1 || { tail -n 30 "$work/build.log"; fail "Verilator build, see $work/build.log"; }
[[ -x $work/obj/$top ]] || fail "bench binary was not built"
echo "write_ports: built in $(( $(date +%s) - start )) s"

# run each entry and judge the bench's verdict and the checker's summary
failures=0
total=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$work/run.$name.log"
    status=0
    # shellcheck disable=SC2086
    timeout "$run_timeout" "$work/obj/$top" $run "+period_ns=$period" > "$log" 2>&1 || status=$?
    verdict=$(grep -v -E '^(FIGURE |- |write_ports: )' "$log" | sed '/^[[:space:]]*$/d' | tail -n 1 || true)
    summary=$(grep -E '^write_ports: [0-9]+ writes checked' "$log" | tail -n 1 || true)
    counts=$(echo "$summary" | sed -n -E 's/.*bank 0 macros ([0-9 ]+), bank 1 macros ([0-9 ]+), .*/\1 \2/p')
    errors=$(echo "$summary" | sed -n -E 's/.*, ([0-9]+) errors$/\1/p')
    problem=""
    if [[ $status -eq 124 ]]; then
        problem="timed out after $run_timeout s"
    elif grep -q "BENCH FAIL" "$log"; then
        problem=$(grep -m 1 "BENCH FAIL" "$log")
    elif grep -q -E '%(Error|Fatal)' "$log"; then
        problem=$(grep -m 1 -E '%(Error|Fatal)' "$log")
    elif [[ $status -ne 0 ]]; then
        problem="exit status $status"
    elif [[ $verdict != "BENCH PASS" ]]; then
        problem="bench's last line is '$verdict'"
    elif [[ -z $summary || -z $errors ]]; then
        problem="no checker summary"
    elif [[ $errors -ne 0 ]]; then
        problem="$errors checker errors"
    elif [[ $(echo "$counts" | wc -w) -ne 8 ]]; then
        problem="checker summary has no count for each of the 8 macros"
    elif echo "$counts" | grep -q -w 0; then
        problem="a macro has no checked write ($counts)"
    fi
    if [[ -z $problem ]]; then
        writes=$(echo "$summary" | awk '{print $2}')
        total=$((total + writes))
        printf 'write_ports: %-28s PASS  %s\n' "$name" "${summary#write_ports: }"
    else
        printf 'write_ports: %-28s FAIL  %s\n' "$name" "$problem"
        grep '^write_ports: ERROR' "$log" | head -n 3 | sed 's/^/    /' || true
        failures=$((failures + 1))
    fi
done

[[ $failures -eq 0 ]] || fail "$failures of ${#runs[@]} runs failed"
echo "write_ports: PASS, ${#runs[@]} runs, $total writes checked, every one owed by an accepted beat"
