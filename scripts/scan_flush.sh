#!/usr/bin/env bash
# Scan chain flush on the netlist

set -uo pipefail

cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/cre}
OUT=${OUT:-build/checks/scan}

# Take the final database and its netlist once routing has written them, else the placed database
if [[ $# -eq 0 && -f $BUILD/final/cre_top.odb ]]; then
  DATABASE=$BUILD/final/cre_top.odb
  NETLIST=
  [[ -f $BUILD/final/cre_top.v ]] && NETLIST=$BUILD/final/cre_top.v
else
  DATABASE=${1:-$BUILD/db/3_place.odb}
  NETLIST=${2:-}
fi
BENCH=tests/scan/scan_flush_tb.sv
LIBERTY_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "scan_flush: FAIL, $*"
  exit 1
}

# Check the tools and inputs
for tool in openroad yosys iverilog vvp timeout python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -f $DATABASE ]] || fail "missing database $DATABASE"
[[ -z $NETLIST || -f $NETLIST ]] || fail "missing netlist $NETLIST"
[[ -f $BENCH ]] || fail "missing $BENCH"
shopt -s nullglob
LIBERTY=("$LIBERTY_DIR"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_2*.lib*)
shopt -u nullglob
[[ ${#LIBERTY[@]} -eq 15 ]] || fail "expected 15 typical Liberty files in $LIBERTY_DIR, found ${#LIBERTY[@]}"
mkdir -p "$OUT"

# Trace the chains in the database, and write its netlist unless one is given
# Spare scan flops are on no chain, so the trace reads a copy without those that are tied and idle.
echo "scan_flush: database $DATABASE"
traced=$DATABASE
if timeout 300 python3 scripts/scan_spares.py "$DATABASE" "$OUT/traced.odb" >"$OUT/spares.log" 2>&1; then
  grep "scan_spares:" "$OUT/spares.log"
  grep -q " 0 tied spare" "$OUT/spares.log" || traced=$OUT/traced.odb
else
  tail -3 "$OUT/spares.log"
  fail "spare scan flops, see $OUT/spares.log"
fi
trace_args=("$traced" "$OUT")
if [[ -z $NETLIST ]]; then
  NETLIST=$OUT/cre_top.v
  trace_args+=(--netlist "$NETLIST")
fi
if ! timeout 600 python3 tests/scan/chains.py "${trace_args[@]}" >"$OUT/chains.log" 2>&1; then
  grep -v '^\[INFO' "$OUT/chains.log" | tail -8
  fail "chain trace, see $OUT/chains.log"
fi
grep -E '^  ' "$OUT/chains.log"
echo "scan_flush: netlist $NETLIST"

# Write functional models of the Liberty cells in use
# The clock gates have no function in Liberty and are skipped here, so their models come from sim/ or the tracer.
echo "writing cell models from Liberty"
mapfile -t cells <"$OUT/liberty_cells.txt"
[[ ${#cells[@]} -gt 0 ]] || fail "no Liberty cells listed"
script=""
for file in "${LIBERTY[@]}"; do
  script+="read_liberty -ignore_miss_func $file; "
done
script+="select ${cells[*]}; write_verilog -noattr -selected $OUT/cells.v"
if ! timeout 300 yosys -q -l "$OUT/yosys.log" -p "$script" >/dev/null 2>&1; then
  tail -5 "$OUT/yosys.log"
  fail "cell models, see $OUT/yosys.log"
fi
for cell in "${cells[@]}"; do
  grep -q "^module $cell(" "$OUT/cells.v" || fail "no Liberty model for $cell"
done
mapfile -t models <"$OUT/models.txt"
echo "  ${#cells[@]} cells from Liberty, project models ${models[*]}"

# Compile with Icarus
echo "compiling"
start=$SECONDS
if ! timeout 600 iverilog -g2012 -s scan_flush_tb -o "$OUT/scan_flush.vvp" "$BENCH" "$NETLIST" "$OUT/cells.v" \
    "$OUT/generated_models.v" "${models[@]}" >"$OUT/compile.log" 2>&1; then
  tail -20 "$OUT/compile.log"
  fail "compilation, see $OUT/compile.log"
fi
echo "  compiled in $((SECONDS - start)) s"

# Shift the pattern through every chain
echo "shifting"
start=$SECONDS
status=0
timeout 600 vvp -n "$OUT/scan_flush.vvp" +chains="$OUT/chains.hex" >"$OUT/run.log" 2>&1 || status=$?
grep -v '\$finish called' "$OUT/run.log" | sed 's/^/  /'
echo "  simulated in $((SECONDS - start)) s"
[[ $status -eq 0 ]] || fail "simulator exit $status, see $OUT/run.log"

# Judge the log
verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$OUT/run.log" | tail -1)
flushed=$(awk '/^FIGURE chains_flushed / {print $3}' "$OUT/run.log")
[[ -n $verdict && -n $flushed ]] || fail "no verdict in $OUT/run.log"
if [[ $verdict != "SCAN PASS" ]] || grep -q '^FAIL' "$OUT/run.log"; then
  fail "$flushed of 8 chains flushed"
fi
echo "scan_flush: PASS, $flushed of 8 chains flushed with their traced length and inversion"
