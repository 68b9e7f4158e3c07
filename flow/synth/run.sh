#!/usr/bin/env bash
# Synthesis run

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

threads=${THREADS:-4}
work=$root/build/cre/synth
results=$work/results/asap7/cre/base
start=$SECONDS

# Start from empty work folders
echo "synth: clearing $work"
rm -rf "$work/logs" "$work/objects" "$work/reports" "$work/results" "$work/cre_top.v" "$work/cell_count.txt"
mkdir -p "$work"

# Run Yosys through ORFS
# DONT_USE_CELLS must be given here because the platform overwrites it. DFFHQx4 is added
# so that every flop maps to DFFHQN, which has a scan twin.
echo "synth: running Yosys on $(ls rtl/*.sv | wc -l) RTL files with $threads threads"
make --no-print-directory -C "$FLOW_HOME" \
  DESIGN_CONFIG="$root/flow/synth/config.mk" \
  WORK_HOME="$work" \
  NUM_CORES="$threads" \
  SYNTH_SLANG_ARGS="--threads $threads" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L" \
  "$results/1_2_yosys.v"

# Copy the netlist
test -s "$results/1_2_yosys.v"
cp "$results/1_2_yosys.v" "$work/cre_top.v"
echo "synth: netlist at build/cre/synth/cre_top.v"

# Count cells and time the netlist at the slow corner
echo "synth: counting cells and timing at WC"
openroad -no_init -threads "$threads" -exit flow/synth/report.tcl 2>&1 | tee "$work/report.log"
test -s "$work/cell_count.txt"

echo "synth: done in $((SECONDS - start)) s"
