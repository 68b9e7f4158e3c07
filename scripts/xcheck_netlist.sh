#!/usr/bin/env bash
# Four-state reset check on the final netlist

set -uo pipefail

cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/cre}
NETLIST=${1:-$BUILD/final/cre_top.v}
OUT=${OUT:-build/checks/xcheck_netlist}
BENCH=tests/xcheck/xcheck_tb.sv
KIT_MODELS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
MACRO_MODEL=sim/fakeregfile_128x64.sv

fail() {
  echo "xcheck_netlist: FAIL, $*"
  exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -f $NETLIST ]] || fail "missing netlist $NETLIST"
[[ -d $KIT_MODELS ]] || fail "missing kit models $KIT_MODELS"
for file in "$BENCH" "$MACRO_MODEL" tests/xcheck/cell_models.py; do
  [[ -f $file ]] || fail "missing $file"
done
mkdir -p "$OUT"
echo "xcheck_netlist: netlist $NETLIST, Icarus $(iverilog -V 2>&1 | head -1 | awk '{print $4}')"

# Write the cell models from the kit, renamed to the netlist's threshold suffixes
echo "writing cell models from $KIT_MODELS"
if ! python3 tests/xcheck/cell_models.py "$NETLIST" --kit "$KIT_MODELS" --project sim --out "$OUT" \
    >"$OUT/models.log" 2>&1; then
  tail -5 "$OUT/models.log"
  fail "cell models, see $OUT/models.log"
fi
cat "$OUT/models.log"
mapfile -t models <"$OUT/project_models.txt"
[[ " ${models[*]} " == *" $MACRO_MODEL "* ]] || fail "the netlist does not use $MACRO_MODEL"

# Compile the bench first, so that its time scale covers the netlist
# Icarus ignores the models' specify blocks without -gspecify, so the run is zero-delay.
echo "compiling"
start=$SECONDS
if ! timeout 600 iverilog -g2012 -s xcheck_tb -o "$OUT/xcheck.vvp" "$BENCH" "$NETLIST" "$OUT/cells.v" "${models[@]}" \
    >"$OUT/compile.log" 2>&1; then
  tail -20 "$OUT/compile.log"
  fail "compilation, see $OUT/compile.log"
fi
echo "  compiled in $((SECONDS - start)) s"

# Run and keep the log
echo "running"
start=$SECONDS
status=0
timeout 600 vvp -n "$OUT/xcheck.vvp" +stitched >"$OUT/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$OUT/run.log" | sed 's/^/  /'
echo "  simulated in $((SECONDS - start)) s"
[[ $status -eq 0 ]] || fail "simulator exit $status, see $OUT/run.log"

# Judge the log as the RTL check does, with scan_out left out
verdict=$(grep -E '^XCHECK (PASS|FAIL)$' "$OUT/run.log" | tail -1)
after=$(awk '/^FIGURE unknown_after_reset / {print $3}' "$OUT/run.log")
during=$(awk '/^FIGURE unknown_in_reset / {print $3}' "$OUT/run.log")
samples=$(awk '/^FIGURE control_bit_samples / {print $3}' "$OUT/run.log")
cycles=$(awk '/^FIGURE core_cycles_after_reset / {print $3}' "$OUT/run.log")
scan=$(awk '/^FIGURE scan_out_unknown / {sub(",", "", $5); print $3 " of " $5}' "$OUT/run.log")
[[ -n $verdict ]] || fail "no verdict in $OUT/run.log"
[[ -n $after && -n $during && -n $samples && -n $cycles && -n $scan ]] || fail "figures missing from $OUT/run.log"
if [[ $verdict != "XCHECK PASS" ]] || grep -q '^FAIL' "$OUT/run.log"; then
  fail "$after unknown control bits after reset and $during in reset, of $samples samples"
fi
echo "  scan_out unknown in $scan samples, not judged"
echo "xcheck_netlist: PASS, no unknown control output bit in $samples samples over $cycles core cycles after reset"
