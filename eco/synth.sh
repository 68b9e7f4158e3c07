#!/usr/bin/env bash
# ECO synthesis

set -euo pipefail

cd "$(dirname "$0")/.."
ECO_BUILD=${ECO_BUILD:-build/eco}
src=$ECO_BUILD/src

fail() {
  echo "eco-synth: FAIL, $*"
  exit 1
}

[[ -f $src/flow/synth/run.sh ]] || fail "no source copy in $src, run make eco-src"

# Run the release's synthesis script from the copy, which works in the copy's own build folder
echo "eco-synth: synthesizing the patched RTL in $src"
bash "$src/flow/synth/run.sh"
netlist=$src/build/cre/synth/cre_top.v
[[ -s $netlist ]] || fail "no netlist at $netlist"

# Copy the netlist and the cell count
mkdir -p "$ECO_BUILD/synth"
cp "$netlist" "$ECO_BUILD/synth/cre_top.v"
cp "$src/build/cre/synth/cell_count.txt" "$ECO_BUILD/synth/cell_count.txt"
echo "eco-synth: netlist at $ECO_BUILD/synth/cre_top.v"
tail -n 1 "$ECO_BUILD/synth/cell_count.txt"
