#!/usr/bin/env bash
# Four-state reset check

set -uo pipefail

cd "$(dirname "$0")/.."
RTL_DIR=${1:-rtl}
OUT=${OUT:-build/checks/xcheck}
BENCH=tests/xcheck/xcheck_tb.sv
MODELS=(sim/ICGx1_ASAP7_75t_L.sv sim/fakeregfile_128x64.sv)

fail() {
  echo "xcheck: FAIL, $*"
  exit 1
}

# Check the tools and sources
for tool in iverilog vvp timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
shopt -s nullglob
SOURCES=("$RTL_DIR"/*.sv)
shopt -u nullglob
[[ ${#SOURCES[@]} -gt 0 ]] || fail "no RTL in $RTL_DIR"
for file in "$BENCH" "${MODELS[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$OUT"
echo "xcheck: RTL from $RTL_DIR (${#SOURCES[@]} files), Icarus $(iverilog -V 2>&1 | head -1 | awk '{print $4}')"

# Compile the bench first, so that its time scale covers the RTL
echo "compiling"
if ! timeout 300 iverilog -g2012 -s xcheck_tb -o "$OUT/xcheck.vvp" "$BENCH" "${SOURCES[@]}" "${MODELS[@]}" \
    >"$OUT/compile.log" 2>&1; then
  tail -20 "$OUT/compile.log"
  fail "compilation, see $OUT/compile.log"
fi

# Run and keep the log
echo "running"
status=0
timeout 300 vvp -n "$OUT/xcheck.vvp" >"$OUT/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$OUT/run.log" | sed 's/^/  /'
[[ $status -eq 0 ]] || fail "simulator exit $status, see $OUT/run.log"

# Judge the log
verdict=$(grep -E '^XCHECK (PASS|FAIL)$' "$OUT/run.log" | tail -1)
after=$(awk '/^FIGURE unknown_after_reset / {print $3}' "$OUT/run.log")
during=$(awk '/^FIGURE unknown_in_reset / {print $3}' "$OUT/run.log")
samples=$(awk '/^FIGURE control_bit_samples / {print $3}' "$OUT/run.log")
cycles=$(awk '/^FIGURE core_cycles_after_reset / {print $3}' "$OUT/run.log")
[[ -n $verdict ]] || fail "no verdict in $OUT/run.log"
[[ -n $after && -n $during && -n $samples && -n $cycles ]] || fail "figures missing from $OUT/run.log"
if [[ $verdict != "XCHECK PASS" ]] || grep -q '^FAIL' "$OUT/run.log"; then
  fail "$after unknown control bits after reset and $during in reset, of $samples samples"
fi
echo "xcheck: PASS, no unknown control output bit in $samples samples over $cycles core cycles after reset"
