#!/bin/bash
# Table reset test of roif_top on one source tree: run.sh SOURCE_TREE [PLUSARGS...]
set -uo pipefail

cd "$(dirname "$0")/../.."

if [ $# -lt 1 ]; then
  echo "usage: tests/table_reset/run.sh SOURCE_TREE [PLUSARGS...]"
  echo "SOURCE_TREE holds rtl and tb, for example build/table_reset/sources"
  exit 2
fi
tree=${1%/}
shift
plusargs=("$@")

work_root=${TABLE_RESET_WORK:-build/table_reset}
run_seconds=${RUN_SECONDS:-300}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=tests/table_reset/table_reset_tb.sv
top=table_reset_tb

# Inputs
missing=0
need() {
  if [ ! -f "$1" ]; then
    echo "table_reset: $1 is missing"
    missing=1
  fi
}
need "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for size in 256x32 256x64 64x64; do
  need "$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done
for cell in sg13g2_slgcp_1 sg13g2_tiehi sg13g2_tielo; do
  need "tests/models/$cell.v"
done
need "$tree/rtl/engine/road_engine.sv"
need "$tree/rtl/common/sram_256x64.sv"
need "$tree/rtl/top/roif_top.sv"
need "$tree/rtl/top/reset_control.sv"
need "$tree/tb/roif_tb_pkg.sv"
need "$tree/tb/roif_tb_harness.svh"
need "$bench"
if [ "$missing" -ne 0 ]; then
  exit 2
fi

# Work folder and simulator command, as the Makefile has it
work=$work_root/$(echo "$tree" | sed 's#^/##; s#[/.]#_#g')
files=$work/files.f
log=$work/table_reset.log
sim=$(make -s --no-print-directory -f tools/tools.mk \
  --eval 'sim-run: ; @echo $(call simulate,$(FILES),$(TOP),1)' sim-run FILES="$files" TOP="$top")
if [ -z "$sim" ] || ! command -v "${sim%% *}" > /dev/null; then
  echo "table_reset: no simulator command ('$sim')"
  exit 2
fi

# File list: the RTL and the bench package
# of the tree
mkdir -p "$work"
{
  echo "+define+FUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for size in 256x32 256x64 64x64; do
    echo "$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
  done
  for cell in sg13g2_slgcp_1 sg13g2_tiehi sg13g2_tielo; do
    echo "tests/models/$cell.v"
  done
  ls "$tree"/rtl/common/*.sv "$tree"/rtl/engine/*.sv "$tree"/rtl/top/*.sv
  echo "+incdir+$tree/tb"
  echo "$tree/tb/roif_tb_pkg.sv"
  echo "$bench"
} > "$files"

# The simulator's threads are kept on at most four cores
cpus=$(python3 -c 'import os; print(",".join(str(cpu) for cpu in sorted(os.sched_getaffinity(0))[:4]))')
start=$SECONDS
timeout "$run_seconds" taskset -c "$cpus" $sim "${plusargs[@]}" > "$log" 2>&1
code=$?
seconds=$((SECONDS - start))

# Verdict: only an exit of 0 with BENCH PASS as the last line passes
sed -n '/^reset  fall/,/table_reset: [0-9]* resets/p' "$log"
errors=$(grep -c -E "^ERROR|BENCH FAIL:" "$log")
if [ "$errors" -gt 0 ]; then
  echo "first of $errors error lines:"
  grep -m 12 -E "^ERROR|BENCH FAIL:" "$log"
fi
if [ "$code" -eq 124 ]; then
  verdict="FAIL (stopped after $run_seconds s)"
elif [ "$code" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
  verdict=PASS
elif grep -q "^BENCH FAIL" "$log"; then
  verdict="FAIL (exit $code)"
elif [ "$code" -ne 0 ] && [ "$errors" -gt 0 ]; then
  verdict="FAIL (exit $code, $errors error lines)"
else
  verdict="FAIL (exit $code, no verdict: $(grep -v '^\s*$' "$log" | tail -n 1 | cut -c1-120))"
fi
echo "table_reset: $verdict on $tree in $seconds s, log in $log"
[ "$verdict" = PASS ]
