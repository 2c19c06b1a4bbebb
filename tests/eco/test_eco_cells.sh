#!/bin/sh
# Runs the ECO cell count on copies of the release top DEF with one fault each, and on good copies.
# Usage: tests/eco/test_eco_cells.sh [DEF]   (the top's 12_fill.def by default)
set -u
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build}
REAL=${1:-$BUILD/roif_top/layout/12_fill.def}
WORK=$BUILD/eco_cells_cases
CHECK=${CHECK:-python3 scripts/eco_cells.py}
rm -rf "$WORK"
mkdir -p "$WORK"
passed=0
failed=0

if [ ! -r "$REAL" ]; then
  echo "miss: no DEF to build the cases from ($REAL)"
  exit 1
fi

# expect NAME CODE PATTERN START FINAL [OPTION...]
expect() {
  name=$1
  code=$2
  pattern=$3
  shift 3
  $CHECK "$@" --json "$WORK/$name.json" > "$WORK/$name.log" 2>&1
  status=$?
  if [ $status -eq "$code" ] && grep -q "$pattern" "$WORK/$name.log"; then
    echo "pass: $name (exit $status)"
    passed=$((passed + 1))
  else
    echo "miss: $name (exit $status, expected $code and '$pattern')"
    tail -5 "$WORK/$name.log"
    failed=$((failed + 1))
  fi
}

# recount FILE: set the COMPONENTS count to the entries in the file
recount() {
  entries=$(awk '/^COMPONENTS /{inside = 1; next} /^END COMPONENTS/{inside = 0} inside && $1 == "-"' "$1" | wc -l)
  sed -i "s/^COMPONENTS [0-9]* ;/COMPONENTS $entries ;/" "$1"
}

# add_logic FILE COUNT: place COUNT new buffers in the file
add_logic() {
  awk -v count="$2" '/^END COMPONENTS/{
      for (i = 0; i < count; i++)
        printf "    - eco_buffer_%d sg13g2_buf_1 + PLACED ( %d 3780 ) N ;\n", i, 1200000 + 960 * i }
    {print}' "$1" > "$1.tmp" && mv "$1.tmp" "$1"
  recount "$1"
}

# figures NAME CONDITION: the JSON of case NAME must meet CONDITION on its logic and fill rows
figures() {
  if python3 -c 'import json, sys
classes = json.load(open(sys.argv[1]))["classes"]
logic, fill = classes["logic"], classes["fill"]
sys.exit(not eval(sys.argv[2]))' "$WORK/$1.json" "$2"; then
    echo "pass: $1 figures"
    passed=$((passed + 1))
  else
    echo "miss: $1 figures, expected $2 (see $WORK/$1.json)"
    failed=$((failed + 1))
  fi
}

# The cases keep the DEF only up to its COMPONENTS section, since the check reads no further
BASE=$WORK/base.def
awk '{print} /^END COMPONENTS/{print "END DESIGN"; exit}' "$REAL" > $BASE
start=$(grep -n '^COMPONENTS ' $BASE | cut -d: -f1)
logic=$(awk '$1 == "-" && $3 == "sg13g2_nand2_1" && / PLACED /{print $2; exit}' $BASE)
first=$(awk '/^COMPONENTS /{inside = 1; next} inside && $1 == "-" {print $2; exit}' $BASE)
second=$(awk '/^COMPONENTS /{inside = 1; next} inside && $1 == "-" && ++n == 2 {print $2; exit}' $BASE)
if [ -z "$logic" ] || [ -z "$second" ]; then
  echo "miss: $REAL holds no placed sg13g2_nand2_1 or fewer than two cells"
  exit 1
fi

# Inputs the check cannot measure (exit 2)
head -n $((start + 1000)) $BASE > $WORK/truncated.def
expect truncated 2 "no END COMPONENTS" $BASE $WORK/truncated.def

awk -v name="$second" '!($1 == "-" && $2 == name)' $BASE > $WORK/count_mismatch.def
expect count_mismatch 2 "declares .* entries were read" $BASE $WORK/count_mismatch.def

awk -v name="$logic" '$1 == "-" && $2 == name {sub(/\( [0-9]+ [0-9]+ \)/, "( 1200 )")} {print}' $BASE > $WORK/garbled.def
expect garbled 2 "cannot parse the location of $logic" $BASE $WORK/garbled.def

awk -v name="$logic" '$1 == "-" && $2 == name {sub(/\+ PLACED/, "+ PLACD")} {print}' $BASE > $WORK/unknown_status.def
expect unknown_status 2 "unknown placement status .*PLACD" $BASE $WORK/unknown_status.def

awk -v old="$second" -v new="$first" '$1 == "-" && $2 == old {sub(old, new)} {print}' $BASE > $WORK/duplicate.def
expect duplicate 2 "appears twice" $BASE $WORK/duplicate.def

awk '/^COMPONENTS /{exit} {print}' $BASE > $WORK/empty.def
printf 'COMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n' >> $WORK/empty.def
expect empty 2 "section is empty" $BASE $WORK/empty.def

awk '/^COMPONENTS /{exit} {print}' $BASE > $WORK/no_components.def
echo "END DESIGN" >> $WORK/no_components.def
expect no_components 2 "no COMPONENTS section" $WORK/no_components.def $BASE

sed 's/^UNITS DISTANCE MICRONS [0-9]* ;/UNITS DISTANCE MICRONS 2000 ;/' $BASE > $WORK/units.def
expect units 2 "units differ" $BASE $WORK/units.def

expect missing_file 2 "cannot read" $BASE $WORK/missing.def

# Faults against the ECO targets (exit 1)
awk -v name="$logic" '$1 == "-" && $2 == name {$(NF - 4) += 480; $0 = "    " $0} {print}' $BASE > $WORK/moved.def
expect moved 1 "FAIL cells moved other than fill: 1, over 0 ($logic)" $BASE $WORK/moved.def

awk '$1 == "-" && $3 == "sg13g2_a22oi_1" && ++n <= 101 {next} {print}' $BASE > $WORK/removed_101.def
recount $WORK/removed_101.def
expect removed_101 1 "FAIL logic cells removed: 101, over 100" $BASE $WORK/removed_101.def

cp $BASE $WORK/added_301.def
add_logic $WORK/added_301.def 301
expect added_301 1 "FAIL logic cells added: 301, over 300" $BASE $WORK/added_301.def

sed 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) /DIEAREA ( 0 0 ) ( 1\1 /' $BASE > $WORK/die_area.def
expect die_area 1 "FAIL die area changed" $BASE $WORK/die_area.def

# Good inputs (exit 0), with the limits themselves allowed
expect itself 0 "verdict: pass" "$REAL" "$REAL"

awk '$1 == "-" && $3 == "sg13g2_a22oi_1" && ++n <= 100 {next} {print}' $BASE > $WORK/removed_100.def
recount $WORK/removed_100.def
expect removed_100 0 "logic removed: 100" $BASE $WORK/removed_100.def

cp $BASE $WORK/added_300.def
add_logic $WORK/added_300.def 300
expect added_300 0 "logic added: 300" $BASE $WORK/added_300.def

# New cells take the place of fill, as in the ECO: 40 fill cells out, 5 inverters in their place
awk '$1 == "-" && $3 == "sg13g2_fill_8" && ++n <= 40 {
    if (n <= 5) printf "    - eco_inverter_%d sg13g2_inv_1 + PLACED ( %s %s ) %s ;\n", n, $(NF - 4), $(NF - 3), $(NF - 1)
    next }
  {print}' $BASE > $WORK/fill_swap.def
recount $WORK/fill_swap.def
expect fill_swap 0 "verdict: pass" $BASE $WORK/fill_swap.def
figures fill_swap 'logic["added"] == 5 and fill["removed"] == 40 and logic["removed"] == logic["moved"] == 0'

# A clock tree buffer that is no longer FIXED counts as a status change, not as a move
awk '$1 == "-" && $2 == "clock_root" {sub(/\+ FIXED/, "+ PLACED")} {print}' $BASE > $WORK/status.def
expect status 0 "verdict: pass" $BASE $WORK/status.def
figures status 'logic["status"] == 1 and logic["moved"] == 0'

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
