#!/usr/bin/env bash
# Register port and crossing test

set -euo pipefail

cd "$(dirname "$0")/../.."
# Take the three units from RTL_DIR, so that a modified copy can be tested
RTL_DIR=${RTL_DIR:-rtl}
OUT=${OUT:-build/fabric/test}
RUN_SECONDS=${RUN_SECONDS:-300}

# Check the tools and sources
for tool in verilator timeout; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
UNITS=("$RTL_DIR/cre_ahb_regs.sv" "$RTL_DIR/cre_cdc.sv" "$RTL_DIR/cre_stats.sv")
SHARED=(rtl/cre_clock_gate.sv sim/ICGx1_ASAP7_75t_L.sv)
for file in "${UNITS[@]}" "${SHARED[@]}" rtl/cre_sync.sv tests/fabric/cre_sync_late.sv tests/fabric/fabric_tb.sv; do
  [[ -f $file ]] || { echo "FAIL: missing $file"; exit 1; }
done
mkdir -p "$OUT"

# Build with the plain synchronizer and with the late-resolving model
build() {
  local name=$1
  shift
  echo "building $name"
  if ! verilator --binary --timing -j 2 --build-jobs 2 --timescale 1ps/1ps \
      -Wno-fatal -Wno-WIDTH -Wno-ZERODLY -Wno-BLKSEQ --x-assign unique --x-initial unique \
      --top-module fabric_tb -Mdir "$OUT/obj_$name" "$@" \
      "${UNITS[@]}" "${SHARED[@]}" tests/fabric/fabric_tb.sv >"$OUT/build_$name.log" 2>&1; then
    tail -20 "$OUT/build_$name.log"
    echo "FAIL: build $name"
    exit 1
  fi
}

build plain rtl/cre_sync.sv
build late +define+LATE_SYNC tests/fabric/cre_sync_late.sv

# Run one configuration and judge its log
failures=0
runs=0

run() {
  local name=$1
  local binary=$2
  shift 2
  local log="$OUT/$name.log"
  runs=$((runs + 1))
  printf 'run %-28s ' "$name"
  local status=0
  timeout "$RUN_SECONDS" "$OUT/obj_$binary/Vfabric_tb" +verilator+rand+reset+2 "$@" >"$log" 2>&1 || status=$?
  local verdict
  verdict=$(grep -E '^FABRIC (PASS|FAIL)' "$log" | tail -1 || true)
  local latency age
  latency=$(awk '/^FIGURE config_latency_hclk/ {print $5}' "$log")
  age=$(awk '/^FIGURE snapshot_age_hclk/ {print $5}' "$log")
  if [[ $status -ne 0 || $verdict != "FABRIC PASS" || -z $latency || -z $age ]] || grep -q '^FAIL' "$log"; then
    failures=$((failures + 1))
    echo "FAIL (exit $status, ${verdict:-no verdict})"
    { grep -E '^FAIL' "$log" || true; } | head -5 | sed 's/^/    /'
    if [[ $status -eq 124 ]]; then
      echo "    timed out after $RUN_SECONDS s"
    fi
    return 0
  fi
  echo "pass  configuration latency $latency, snapshot age $age hclk cycles (worst case seen)"
}

# Nominal clocks, 900 and 500 MHz
for seed in 1 2; do
  run "nominal-plain-seed$seed" plain +seed=$seed +verilator+seed+$seed
done
for seed in 3 4 5 6; do
  run "nominal-late-seed$seed" late +seed=$seed +verilator+seed+$seed
done

# Widen the resolution window, so that most crossings resolve late and the
# figures come closer to their bounds
run "nominal-late-window1000" late +seed=21 +verilator+seed+21 +window_ps=1000

# Other ratios, detuned so that the edges sweep through each other
# and every phase of both handshakes can be reached from either clock
for pair in 3001:2000 1111:1109 1000:601 5003:4999 1111:2003; do
  clk=${pair%%:*}
  hclk=${pair##*:}
  run "ratio-${clk}-${hclk}" late +clk_ps=$clk +hclk_ps=$hclk +seed=11 +verilator+seed+11
done

# Ratios of about six, where the slow side never sees the short phases
for pair in 1111:7000 7000:1111; do
  clk=${pair%%:*}
  hclk=${pair##*:}
  run "ratio-${clk}-${hclk}" late +clk_ps=$clk +hclk_ps=$hclk +seed=12 +verilator+seed+12 +require_phases=0
done

echo "$((runs - failures)) of $runs runs passed"
if [[ $failures -ne 0 ]]; then
  echo "FABRIC TEST FAIL"
  exit 1
fi
echo "FABRIC TEST PASS"
