#!/usr/bin/env bash
# Hand-off constraints against the project's own
set -euo pipefail
cd "$(dirname "$0")/../.."

export BUILD=${BUILD:-build/cre}
export DB=$BUILD/db
threads=${THREADS:-4}
sdc_dir=${HANDOFF_SDC_DIR:-$BUILD/views}
work=$BUILD/handoff
mkdir -p "$work"
empty=$(mktemp -d)
trap 'rmdir "$empty"' EXIT

for tool in openroad unshare mount python3; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
for file in "$BUILD/final/cre_top.odb" "$BUILD/views/cre_top.v" "$BUILD/views/cre_top_ss.spef" "$BUILD/views/cre_top_ff.spef"; do
  [ -f "$file" ] || { echo "FAIL: $file not found: run make views first"; exit 1; }
done

# Time each mode and corner twice: the project's constraints with the sign-off tool at hand, then
# the hand-off constraints on the hand-off netlist, in a mount namespace where /opt/signoff is empty
for mode in func shift; do
  for corner in ss ff; do
    sdc=$sdc_dir/cre_top_${mode}_$corner.sdc
    [ -f "$sdc" ] || { echo "FAIL: $sdc not found"; exit 1; }
    echo "== $mode $corner: project constraints"
    HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SOURCE=project HANDOFF_SDC=constraints/cre_$mode.sdc \
      HANDOFF_OUT=$work/project_${mode}_$corner.tsv \
      openroad -no_init -threads "$threads" -exit tests/handoff/time_ports.tcl > "$work/project_${mode}_$corner.log" 2>&1 \
      || { tail -5 "$work/project_${mode}_$corner.log"; echo "FAIL: the project's $mode constraints did not time at $corner"; exit 1; }
    echo "== $mode $corner: hand-off constraints $sdc, /opt/signoff hidden"
    HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SOURCE=views HANDOFF_SDC=$sdc \
      HANDOFF_OUT=$work/views_${mode}_$corner.tsv \
      unshare --mount sh -c "mount --bind '$empty' /opt/signoff && exec openroad -no_init -threads $threads -exit tests/handoff/time_ports.tcl" \
      > "$work/views_${mode}_$corner.log" 2>&1 \
      || { grep -h "FAIL\|Error" "$work/views_${mode}_$corner.log" | head -5; echo "FAIL: $sdc did not time with the views alone"; exit 1; }
  done
done

# Compare the slack of every port, side, mode and corner
python3 - "$work" <<'PYTHON'
import sys

work = sys.argv[1]
failed = 0
compared = 0
print("%-6s %-6s %-16s %-4s %12s %12s" % ("Mode", "Corner", "Port", "Side", "Project", "Hand-off"))
for mode in ("func", "shift"):
    for corner in ("ss", "ff"):
        tables = []
        for source in ("project", "views"):
            with open("%s/%s_%s_%s.tsv" % (work, source, mode, corner)) as handle:
                tables.append({tuple(line.split("\t")[:2]): line.split("\t")[2].strip() for line in handle if line.strip()})
        project, views = tables
        if not project or set(project) != set(views):
            print("FAIL: %s %s: the two runs timed different ports" % (mode, corner))
            failed += 1
            continue
        for key in project:
            first, second = project[key], views[key]
            same = first == second if "none" in (first, second) else abs(float(first) - float(second)) <= 0.1
            compared += 1
            print("%-6s %-6s %-16s %-4s %12s %12s%s" % (mode, corner, key[0], key[1], first, second, "" if same else "  DIFFERS"))
            if not same:
                failed += 1
print("%d passed, %d failed" % (compared - failed, failed))
sys.exit(1 if failed else 0)
PYTHON
