#!/usr/bin/env bash
# Own sign-off checks

set -uo pipefail

cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/cre}
export BUILD
logs=$BUILD/checks
mkdir -p "$logs"

checks=(
  "scan_flush:bash scripts/scan_flush.sh"
  "xcheck:bash scripts/xcheck.sh"
  "xcheck_netlist:bash scripts/xcheck_netlist.sh"
  "check_vt:python3 scripts/check_vt.py"
  "check_loads:python3 scripts/check_loads.py"
  "check_slices:python3 scripts/check_slices.py"
  "check_clocks:python3 scripts/check_clocks.py $BUILD/final/cre_top.odb"
)

# Run every check, even after one fails
failed=()
for entry in "${checks[@]}"; do
  name=${entry%%:*}
  command=${entry#*:}
  echo "own_checks: $name ($command), log in $logs/$name.log"
  if ! $command > "$logs/$name.log" 2>&1; then
    failed+=("$name")
  fi
  tail -n 1 "$logs/$name.log"
done

# Report
if (( ${#failed[@]} )); then
  echo "own_checks: FAIL, ${#failed[@]} of ${#checks[@]} failed: ${failed[*]}"
  exit 1
fi
echo "own_checks: PASS, ${#checks[@]} of ${#checks[@]} passed"
