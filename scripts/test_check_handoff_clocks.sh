#!/bin/bash
# The hand-off clock check on wrong copies of the engine's integration SDC
set -uo pipefail

build=${BUILD:-build}
source_dir=$build/handoff/road_engine
work=$build/test_handoff_clocks
for file in road_engine.v road_engine_137mhz_slow.sdc road_engine_160mhz_slow.sdc; do
  if [ ! -f "$source_dir/$file" ]; then
    echo "test_check_handoff_clocks: $source_dir/$file is missing"
    exit 2
  fi
done

# Case, expected exit, and the change to the 137 MHz file
run_case() {
  local name=$1 expected=$2 edit=$3
  rm -rf "$work/$name"
  mkdir -p "$work/$name/road_engine/logs"
  cp "$source_dir/road_engine.v" "$source_dir/road_engine_137mhz_slow.sdc" "$work/$name/road_engine/"
  (cd "$work/$name/road_engine" && eval "$edit")
  bash scripts/check_handoff_clocks.sh "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne "$expected" ]; then
    echo "FAIL $name: exit $status, expected $expected"
    cat "$work/$name.log"
    return 1
  fi
  echo "ok   $name: exit $status, $(grep -E '^(PASS|FAIL|CANNOT)' "$work/$name.log" | head -1)"
}

failed=0
run_case as_written 0 "true" || failed=1
run_case io_at_build_period 1 "sed -i 's/^create_clock -name clk_io -period .*/create_clock -name clk_io -period 6.250000/' road_engine_137mhz_slow.sdc" || failed=1
run_case core_at_other_grade 1 "sed -i 's/^set core_period .*/set core_period 6.25/' road_engine_137mhz_slow.sdc" || failed=1
run_case io_missing 2 "sed -i '/^create_clock -name clk_io/d' road_engine_137mhz_slow.sdc" || failed=1
run_case netlist_missing 2 "rm road_engine.v" || failed=1
run_case no_sdc 2 "rm road_engine_137mhz_slow.sdc" || failed=1
exit $failed
