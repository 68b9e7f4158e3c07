#!/usr/bin/env bash
# Spare placement and tie routing

set -euo pipefail

start=$1
slices=$2
plan=$BUILD/plan
reports=$BUILD/reports
mkdir -p "$plan" "$DB" "$reports"
rm -f "$plan/avoid.tsv" "$plan/blocks.tsv"
touch "$plan/avoid.tsv" "$plan/blocks.tsv"

# Plan, place, route and check until the check finds no new marker around the groups
# The start wires stay fixed, so a spare whose own shapes clash with them takes another site
# in the next round, and a tie wire that breaks a rule beside them is kept off that spot.
for round in 1 2 3 4 5 6 7 8; do
  echo "route: round $round"
  python3 spare/plan.py "$start" --groups spare/groups.tsv --slices "$slices" --plan "$plan/plan.tsv" \
    --report "$reports/spare_plan.rpt" --avoid "$plan/avoid.tsv"
  python3 spare/place.py "$start" "$plan/plan.tsv" "$DB/1_place.odb"
  python3 spare/scratch.py "$DB/1_place.odb" "$DB/2_scratch_in.odb" --blocks "$plan/blocks.tsv"
  openroad -no_init -threads "$THREADS" -exit spare/route.tcl
  python3 spare/splice.py "$DB/1_place.odb" "$DB/2_scratch.odb" "$DB/5_route.odb" --start "$start"

  # Check the same windows of the spares' database and of the start
  rm -f "$plan/boxes.tcl"
  CHECK_DB=$DB/5_route.odb CHECK_BOXES=$plan/boxes.tcl CHECK_REPORT=$reports/spare_check.rpt \
    openroad -no_init -threads "$THREADS" -exit spare/check_route.tcl
  CHECK_DB=$start CHECK_BOXES=$plan/boxes.tcl CHECK_REPORT=$reports/spare_check_start.rpt \
    openroad -no_init -threads "$THREADS" -exit spare/check_route.tcl
  cp "$reports/spare_check.rpt" "$reports/spare_check_round$round.rpt"
  status=0
  python3 spare/markers.py "$DB/1_place.odb" --report "$reports/spare_check.rpt" \
    --baseline "$reports/spare_check_start.rpt" --avoid "$plan/avoid.tsv" --blocks "$plan/blocks.tsv" || status=$?
  if (( status == 0 )); then
    openroad -no_init -threads "$THREADS" -exit spare/verify.tcl
    echo "route: PASS in round $round, $(wc -l < "$plan/avoid.tsv") sites avoided"
    exit 0
  fi
  if (( status != 3 )); then
    echo "route: FAIL, the marker comparison stopped"
    exit 1
  fi
done
echo "route: FAIL, new markers remain after round $round"
exit 1
