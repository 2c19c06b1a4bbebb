#!/bin/sh
# Wrong copies of the top's merged GDS, each of which the GDS comparison must judge as intended
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
TOP_GDS=${TOP_GDS:-$BUILD/roif_top/layout/roif_top.gds}
PYTHON=${PYTHON_EXE:-python3}
COMPARE=${COMPARE:-scripts/gds_compare.py}
CASES=tests/cases/gds_compare
WORK=$BUILD/gds_compare/cases
mkdir -p "$WORK"
passed=0
failed=0

# expect NAME STATUS PATTERN ECO: the comparison of the top's GDS with ECO must exit with
# STATUS and print a line that matches PATTERN
expect() {
  name=$1
  status=$2
  pattern=$3
  eco=$4
  "$PYTHON" "$COMPARE" --base "$TOP_GDS" --eco "$eco" --top roif_top > "$WORK/$name.log" 2>&1
  result=$?
  line=$(grep -m 1 "$pattern" "$WORK/$name.log")
  if [ $result -eq $status ] && [ -n "$line" ]; then
    echo "pass: $name: $line"
    passed=$((passed + 1))
  else
    echo "miss: $name (exit $result, expected $status with '$pattern')"
    tail -5 "$WORK/$name.log"
    failed=$((failed + 1))
  fi
}

# make NAME SCRIPT [ARGUMENT...]: writes the wrong copy $WORK/NAME.gds
make_copy() {
  name=$1
  script=$2
  shift 2
  rm -f "$WORK/$name.gds"
  "$PYTHON" "$CASES/$script" "$TOP_GDS" "$WORK/$name.gds" "$@" > "$WORK/$name.make.log" 2>&1 ||
    echo "cannot write $name: $(tail -1 "$WORK/$name.make.log")"
}

expect untouched 0 "^gds_compare roif_top: PASS" "$TOP_GDS"

make_copy moved_instance moved_instance.py
expect moved_instance 1 "^FAIL instance spare_g05_nand2_1 (sg13g2_nand2_1) at .* moved to" "$WORK/moved_instance.gds"

make_copy cont_shape top_shape.py 6 0
expect cont_shape 1 "^FAIL layer Cont.drawing (6/0) changed in roif_top" "$WORK/cont_shape.gds"

make_copy topmetal2_shape top_shape.py 134 0
expect topmetal2_shape 1 "^FAIL layer TopMetal2.drawing (134/0) changed in roif_top" "$WORK/topmetal2_shape.gds"

make_copy metal3_shape top_shape.py 30 0
expect metal3_shape 0 "^  Metal3.drawing  *30/0 .* 0  *1 .* changed ok$" "$WORK/metal3_shape.gds"

make_copy added_via added_via.py
expect added_via 0 "^  Via2.drawing  *29/0 .* changed ok$" "$WORK/added_via.gds"

make_copy cell_shape cell_shape.py
expect cell_shape 1 "^FAIL cell sg13g2_nand2_1 changed: Metal1.drawing -0 +1" "$WORK/cell_shape.gds"

expect missing_file 2 "CANNOT RUN: missing GDS $WORK/missing.gds" "$WORK/missing.gds"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
