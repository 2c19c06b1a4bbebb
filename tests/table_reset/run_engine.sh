#!/bin/bash
# Engine table reset test on one source tree: run_engine.sh SOURCE_TREE [WORDS...]
set -uo pipefail

cd "$(dirname "$0")/../.."

if [ $# -lt 1 ]; then
  echo "usage: tests/table_reset/run_engine.sh SOURCE_TREE [WORDS...]"
  echo "SOURCE_TREE holds rtl, for example build/table_reset/sources; WORDS go to the simulator"
  echo "(+period_ns=6.25, -GROADS=96)"
  exit 2
fi
tree=${1%/}
shift
words=("$@")

work_root=${TABLE_RESET_WORK:-build/table_reset}
run_seconds=${RUN_SECONDS:-300}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=tests/table_reset/engine_table_reset_tb.sv
top=engine_table_reset_tb

# Inputs
missing=0
need() {
  if [ ! -f "$1" ]; then
    echo "engine_table_reset: $1 is missing"
    missing=1
  fi
}
need "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
need "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
for cell in sg13g2_slgcp_1 sg13g2_tiehi sg13g2_tielo; do
  need "tests/models/$cell.v"
done
need "$tree/rtl/engine/road_engine.sv"
need "$tree/rtl/common/sram_256x64.sv"
need "$tree/rtl/common/clock_gate.sv"
need "$bench"
if [ "$missing" -ne 0 ]; then
  exit 2
fi

# Work folder and simulator command, as the Makefile has it
# Each set of words gets its own log, so runs at both periods can sit side by side.
work=$work_root/engine_$(echo "$tree" | sed 's#^/##; s#[/.]#_#g')
tag=$(printf '%s' "${words[*]:-}" | tr -c 'A-Za-z0-9' '_' | sed 's/^_*//')
files=$work/files.f
log=$work/engine_table_reset${tag:+_$tag}.log
sim=$(make -s --no-print-directory -f tools/tools.mk \
  --eval 'sim-run: ; @echo $(call simulate,$(FILES),$(TOP),1)' sim-run FILES="$files" TOP="$top")
if [ -z "$sim" ] || ! command -v "${sim%% *}" > /dev/null; then
  echo "engine_table_reset: no simulator command ('$sim')"
  exit 2
fi

# File list: the engine's RTL of the tree
mkdir -p "$work"
{
  echo "+define+FUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  for cell in sg13g2_slgcp_1 sg13g2_tiehi sg13g2_tielo; do
    echo "tests/models/$cell.v"
  done
  ls "$tree"/rtl/engine/*.sv
  echo "$tree/rtl/common/sram_256x64.sv"
  echo "$tree/rtl/common/clock_gate.sv"
  echo "$bench"
} > "$files"

# The simulator's threads are kept on at most four cores
cpus=$(python3 -c 'import os; print(",".join(str(cpu) for cpu in sorted(os.sched_getaffinity(0))[:4]))')
start=$SECONDS
timeout "$run_seconds" taskset -c "$cpus" $sim "${words[@]}" > "$log" 2>&1
code=$?
seconds=$((SECONDS - start))

# Verdict: only an exit of 0 with BENCH PASS as the last line passes
sed -n '/^case  entry/,/engine_table_reset: ROADS/p' "$log"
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
echo "engine_table_reset: $verdict on $tree${words[*]:+ (${words[*]})} in $seconds s, log in $log"
[ "$verdict" = PASS ]
