#!/bin/sh
# Wrong copies of the routed levels, each of which must fail the spare-cell report as intended
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
ENGINE_DEF=${ENGINE_DEF:-$BUILD/road_engine/layout/10_fill.def}
TOP_DEF=${TOP_DEF:-$BUILD/roif_top/layout/12_fill.def}
ENGINE_LEF=$BUILD/road_engine/abstract/road_engine.lef
REPORT=${REPORT:-scripts/spare_report.py}
CASES=tests/cases/spare_report
WORK=$BUILD/spare_report/cases
mkdir -p "$WORK"
passed=0
failed=0

# report LEVEL DEF: runs the report, with the engine's abstract at the top
report() {
  if [ $1 = roif_top ]; then
    python3 "$REPORT" --level $1 --def "$2" --lef $ENGINE_LEF
  else
    python3 "$REPORT" --level $1 --def "$2"
  fi
}

# Untouched levels
for level in road_engine roif_top; do
  def=$ENGINE_DEF
  [ $level = roif_top ] && def=$TOP_DEF
  report $level "$def" > "$WORK/$level.log" 2>&1
  echo "$level untouched: exit $? ($(grep -c '^FAIL ' "$WORK/$level.log") faults)"
done

# expect NAME LEVEL STATUS PATTERN DEF: the report must exit with STATUS and print a line that
# matches PATTERN, which the untouched level must not print
expect() {
  name=$1
  level=$2
  status=$3
  pattern=$4
  def=$5
  report $level "$def" > "$WORK/$name.log" 2>&1
  result=$?
  if grep -q "CANNOT RUN" "$WORK/$level.log" && [ $status -ne 2 ]; then
    echo "miss: $name (the untouched $level cannot be read)"
    failed=$((failed + 1))
  elif grep -q "$pattern" "$WORK/$level.log"; then
    echo "miss: $name (the untouched $level already prints '$pattern')"
    failed=$((failed + 1))
  elif [ $result -eq $status ] && grep -q "$pattern" "$WORK/$name.log"; then
    echo "pass: $name: $(grep -m 1 "$pattern" "$WORK/$name.log")"
    passed=$((passed + 1))
  else
    echo "miss: $name (exit $result, expected $status with '$pattern')"
    tail -5 "$WORK/$name.log"
    failed=$((failed + 1))
  fi
}

# The group farthest from the others, so that its cells lose their spares
group=$(awk -f $CASES/isolated_group.awk "$ENGINE_DEF")
awk -v group="${group:-none}" -f $CASES/remove_groups.awk "$ENGINE_DEF" "$ENGINE_DEF" > $WORK/engine_without_group.def
expect engine_without_group road_engine 1 "^FAIL reach: inv: " $WORK/engine_without_group.def

sed -f $CASES/reset_low.sed "$ENGINE_DEF" > $WORK/reset_low.def
expect reset_low road_engine 1 "^FAIL ties: spare_g05_sdfrbpq_1 RESET_B is on spare_g05_lo_4 .*not on a tiehi" \
  $WORK/reset_low.def

sed -f $CASES/wide_tie.sed "$ENGINE_DEF" > $WORK/wide_tie.def
expect wide_tie road_engine 1 "^FAIL ties: spare_g05_lo_1 (spare_g05_tielo_1) carries 9 input pins" $WORK/wide_tie.def

awk -f $CASES/cut_leaf.awk "$ENGINE_DEF" "$ENGINE_DEF" > $WORK/cut_leaf.def
expect cut_leaf road_engine 1 "^FAIL clock: spare_g[0-9]*_sdfrbpq_1 lies .* from the nearest ungated leaf" \
  $WORK/cut_leaf.def

sed -f $CASES/placed_spare.sed "$TOP_DEF" > $WORK/placed_spare.def
expect placed_spare roif_top 1 "^FAIL placement: spare_g05_nand2_1 is PLACED, not FIXED" $WORK/placed_spare.def

group=$(awk -f $CASES/isolated_group.awk "$TOP_DEF")
awk -v group="${group:-none}" -f $CASES/remove_groups.awk "$TOP_DEF" "$TOP_DEF" > $WORK/top_without_group.def
expect top_without_group roif_top 1 "^FAIL reach: inv: " $WORK/top_without_group.def

awk -v group='[0-9][0-9]' -f $CASES/remove_groups.awk "$TOP_DEF" "$TOP_DEF" > $WORK/top_without_spares.def
expect top_without_spares roif_top 2 "CANNOT RUN: no spare cells" $WORK/top_without_spares.def

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
