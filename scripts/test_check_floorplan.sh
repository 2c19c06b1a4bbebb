#!/bin/sh
# Runs the floorplan check on deliberately wrong inputs made from the placed levels. Each case
# must fail with the fault it was made for; a case that passes, or whose check cannot run, is a miss.
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
ENGINE_LAYOUT=$BUILD/road_engine/layout
TOP_LAYOUT=$BUILD/roif_top/layout
ENGINE_LEF=$BUILD/road_engine/abstract/road_engine.lef
CASES=tests/cases/check_floorplan
WORK=$BUILD/check_floorplan_cases
mkdir -p "$WORK"
passed=0
failed=0

# expect NAME PATTERN ARGS...: the check must exit 1 and print a fault that matches PATTERN
expect() {
  name=$1
  pattern=$2
  shift 2
  python3 scripts/check_floorplan.py "$@" > "$WORK/$name.log" 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL $pattern" "$WORK/$name.log"; then
    echo "pass: $name"
    passed=$((passed + 1))
  else
    echo "miss: $name (exit $status)"
    tail -5 "$WORK/$name.log"
    failed=$((failed + 1))
  fi
}

sed -f $CASES/flipped_table.sed $ENGINE_LAYOUT/6_detail_place.def > $WORK/flipped_table.def
expect flipped_table "macros: .*pins north" --level road_engine --layout $ENGINE_LAYOUT \
  --placed $WORK/flipped_table.def

sed -f $CASES/turned_engine.sed $TOP_LAYOUT/6_detail_place.def > $WORK/turned_engine.def
expect turned_engine "macros: u_engine1 at the north-east corner is N" --level roif_top \
  --layout $TOP_LAYOUT --engine-lef $ENGINE_LEF --placed $WORK/turned_engine.def

cat flow/roif_top/settings.tcl $CASES/wide_channel.tcl > $WORK/wide_channel.tcl
expect wide_channel "channels: setting north_gap" --level roif_top --layout $TOP_LAYOUT \
  --engine-lef $ENGINE_LEF --settings $WORK/wide_channel.tcl

last=$(sed -n 's/^chain 20 .* last \([^ ]*\)$/\1/p' $TOP_LAYOUT/reports/scan_chains.rpt)
if [ -z "$last" ]; then
  echo "miss: first_stage_end (no chain 20 in the stitch report)"
  failed=$((failed + 1))
else
  python3 -c 'import sys; print(open(sys.argv[1]).read().replace("LAST_FLOP", sys.argv[2]), end="")' \
    $CASES/first_stage_end.tcl "$last" | cat flow/roif_top/settings.tcl - > $WORK/first_stage_end.tcl
  expect first_stage_end "scan: chain 20 ends on .*first stage" --level roif_top --layout $TOP_LAYOUT \
    --engine-lef $ENGINE_LEF --settings $WORK/first_stage_end.tcl
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
