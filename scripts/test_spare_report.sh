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
PENDING=$CASES/pending
WORK=$BUILD/spare_report/cases
mkdir -p "$WORK"
passed=0
failed=0

# report LEVEL DEF [OPTION...]: runs the report, with the engine's abstract at the top
report() {
  report_level=$1
  report_def=$2
  shift 2
  if [ $report_level = roif_top ]; then
    python3 "$REPORT" --level $report_level --def "$report_def" --lef $ENGINE_LEF "$@"
  else
    python3 "$REPORT" --level $report_level --def "$report_def" "$@"
  fi
}

# Untouched levels
for level in road_engine roif_top; do
  def=$ENGINE_DEF
  [ $level = roif_top ] && def=$TOP_DEF
  report $level "$def" > "$WORK/$level.log" 2>&1
  echo "$level untouched: exit $? ($(grep -c '^FAIL ' "$WORK/$level.log") faults)"
done

# expect NAME LEVEL STATUS PATTERN DEF [OPTION...]: the report must exit with STATUS and print a
# line that matches PATTERN and that the untouched level does not print word for word. Release
# 1.6 already fails the reach and leaf limits, so a case there must add a fault or worsen one.
# When set, absent is a pattern that the case must not print and also one that it must print.
absent=
also=
expect() {
  name=$1
  level=$2
  status=$3
  pattern=$4
  def=$5
  shift 5
  report $level "$def" "$@" > "$WORK/$name.log" 2>&1
  result=$?
  grep "$pattern" "$WORK/$level.log" > "$WORK/$name.untouched"
  line=$(grep "$pattern" "$WORK/$name.log" | grep -v -x -F -f "$WORK/$name.untouched" | head -1)
  if grep -q "CANNOT RUN" "$WORK/$level.log" && [ $status -ne 2 ]; then
    echo "miss: $name (the untouched $level cannot be read)"
    failed=$((failed + 1))
  elif [ -n "$absent" ] && grep -q "$absent" "$WORK/$name.log"; then
    echo "miss: $name (prints '$(grep -m 1 "$absent" "$WORK/$name.log")')"
    failed=$((failed + 1))
  elif [ -n "$also" ] && ! grep -q "$also" "$WORK/$name.log"; then
    echo "miss: $name (prints no line matching '$also')"
    failed=$((failed + 1))
  elif [ $result -eq $status ] && [ -n "$line" ]; then
    echo "pass: $name: $line"
    passed=$((passed + 1))
  else
    echo "miss: $name (exit $result, expected $status with a new line matching '$pattern')"
    tail -5 "$WORK/$name.log"
    failed=$((failed + 1))
  fi
  absent=
  also=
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

# Pending rows
# The list holds rows of both levels' keys. The engine's faults under them are held open, and
# the top's leaf row turns stale once a change uses the flops that miss their leaves.
absent="^FAIL "
expect pending_open road_engine 0 "^spare_report road_engine: OPEN (.* under spare_report:road_engine:leaf, spare_report:road_engine:reach" \
  "$ENGINE_DEF" --pending $PENDING

flops=$(sed -n 's/^FAIL clock: \(spare_g[0-9]*_sdfrbpq_1\) .*/\1/p' "$WORK/roif_top.log" | tr '\n' ' ')
awk -v flops="$flops" -v net="hit_a_data[0]" -f $CASES/use_flops.awk "$TOP_DEF" > $WORK/top_flops_used.def
absent="^FAIL \(groups\|ties\|placement\|eco\|revision\|reach\|clock\):"
expect pending_stale roif_top 1 "^FAIL pending: spare_report:roif_top:leaf is pending, but nothing fails under it" \
  $WORK/top_flops_used.def --base "$TOP_DEF" --pending $PENDING

# Metal-only changes against the base
absent="^FAIL "
also="^Used spares: none of 1240 "
expect eco_unchanged roif_top 0 "^  REVISION 0x00 in the base, 0x00 in the ECO, no bits moved" "$TOP_DEF" \
  --base "$TOP_DEF" --pending $PENDING

awk -v bit=0 -f $CASES/revision_bit.awk "$TOP_DEF" "$TOP_DEF" > $WORK/revision_bit.def
absent="^FAIL "
also="^    0    0    1  .* moved from "
expect eco_revision_bit roif_top 0 "^  REVISION 0x00 in the base, 0x01 in the ECO, 1 bit moved" $WORK/revision_bit.def \
  --base "$TOP_DEF" --pending $PENDING

awk -f $CASES/moved_spare.awk "$ENGINE_DEF" > $WORK/moved_spare.def
expect eco_moved_spare road_engine 1 "^FAIL eco: spare_g05_nand2_1 moved from (381.600, 207.900) N to (382.080, 207.900) N" \
  $WORK/moved_spare.def --base "$ENGINE_DEF" --pending $PENDING

# A spare input on a signal net is a tie fault in the base and a used spare in a change
sed -f $CASES/signal_input.sed "$ENGINE_DEF" > $WORK/signal_input.def
expect signal_input road_engine 1 "^FAIL ties: spare_g05_nand2_1 A is on cfg_addr\[2\], which no spare tie cell drives" \
  $WORK/signal_input.def
absent="^FAIL "
expect eco_signal_input road_engine 0 "^  spare_g05_nand2_1 *nand2 *g05 .* A spare_g05_lo_3 -> cfg_addr\[2\]$" \
  $WORK/signal_input.def --base "$ENGINE_DEF" --pending $PENDING

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
