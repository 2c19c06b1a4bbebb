#!/bin/sh
# Wrong inputs for the ECO's connection and splice scripts, each of which must stop them
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
OLD=${OLD:-$BUILD/roif_top/synth/roif_top.v}
NEW=${NEW:-$BUILD/eco2/synth/roif_top.v}
LAYOUT=${LAYOUT:-$BUILD/roif_top_eco2/layout}
LIBERTY=${LIBERTY:?the Liberty files of the top, as the Makefile gives them}
WORK=$BUILD/eco2/cases
mkdir -p "$WORK"
passed=0
failed=0

liberty_args=""
for file in $LIBERTY; do
  liberty_args="$liberty_args --liberty $file"
done

# expect NAME STATUS PATTERN COMMAND...: the command must exit with STATUS and print PATTERN
expect() {
  name=$1
  status=$2
  pattern=$3
  shift 3
  "$@" > "$WORK/$name.log" 2>&1
  result=$?
  if [ $result -eq $status ] && grep -q "$pattern" "$WORK/$name.log"; then
    echo "caught: $name (exit $result)"
    passed=$((passed + 1))
  else
    echo "miss: $name (exit $result, wanted $status and '$pattern'; see $WORK/$name.log)"
    failed=$((failed + 1))
  fi
}

# The right inputs first
expect connections 0 "revision bit 0" \
  python3 scripts/eco_connections.py --old "$OLD" --new "$NEW" $liberty_args \
  --json "$WORK/connections.json" --tcl "$WORK/connections.tcl"
expect splice 0 "nets taken" \
  python3 scripts/def_splice.py --base "$LAYOUT/1_connect.def" --routed "$LAYOUT/2_route_alone.def" \
  --nets "$LAYOUT/reports/eco_changed_nets.txt" --out "$WORK/splice.def"

# The netlists swapped: the new function loses ones, which no added term can give
expect connections_swapped 2 "loses ones" \
  python3 scripts/eco_connections.py --old "$NEW" --new "$OLD" $liberty_args \
  --json "$WORK/swapped.json" --tcl "$WORK/swapped.tcl"

# A register gone from the new netlist
awk -f tests/cases/eco2/drop_register.awk "$NEW" > "$WORK/dropped.v"
expect connections_dropped 2 "is gone" \
  python3 scripts/eco_connections.py --old "$OLD" --new "$WORK/dropped.v" $liberty_args \
  --json "$WORK/dropped.json" --tcl "$WORK/dropped.tcl"

# A routed net whose pins differ from the connected DEF's
sed -f tests/cases/eco2/moved_pin.sed "$LAYOUT/2_route_alone.def" > "$WORK/moved_pin.def"
expect splice_moved_pin 2 "other pins" \
  python3 scripts/def_splice.py --base "$LAYOUT/1_connect.def" --routed "$WORK/moved_pin.def" \
  --nets "$LAYOUT/reports/eco_changed_nets.txt" --out "$WORK/moved_pin_splice.def"

# A changed net missing from the routed DEF
expect splice_missing_net 2 "missing from the NETS" \
  python3 scripts/def_splice.py --base "$LAYOUT/1_connect.def" --routed "$LAYOUT/1_connect.def" \
  --nets tests/cases/eco2/unknown_net.txt --out "$WORK/missing_splice.def"

echo "test_eco_scripts: $passed caught, $failed missed"
[ $failed -eq 0 ]
