#!/bin/sh
# Four-state run of roif_top from reset: run.sh WORK PATCH SIMULATE_COMMAND, PATCH empty for the RTL as it stands

set -u

work=$1
patch_file=$2
simulate=$3
design=${DESIGN:-designs/roif_top.json}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

rm -rf "$work"
mkdir -p "$work"

rtl_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
if [ -z "$rtl_files" ]; then
  echo "FOUR STATE ERROR: no RTL files in $design"
  exit 2
fi

# RTL copy with the patch
rtl_root=.
if [ -n "$patch_file" ]; then
  rtl_root=$work/copy
  for file in $rtl_files; do
    mkdir -p "$rtl_root/$(dirname "$file")"
    cp "$file" "$rtl_root/$file"
  done
  if ! patch -s -p1 -d "$rtl_root" < "$patch_file"; then
    echo "FOUR STATE ERROR: $patch_file does not apply to the RTL"
    exit 2
  fi
fi

# File list
{
  echo "+define+FUNCTIONAL"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for size in 256x32 256x64 64x64; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for file in $rtl_files; do
    echo "$rtl_root/$file"
  done
  echo "scripts/four_state/four_state_tb.sv"
} > "$work/files.f"

sh -c "$simulate" > "$work/sim.log" 2>&1
status=$?
grep -E "reset:|unknown|at the end|FOUR STATE" "$work/sim.log"

if grep -q "^FOUR STATE FAIL" "$work/sim.log"; then
  exit 1
fi
if grep -q "^FOUR STATE PASS" "$work/sim.log"; then
  if [ $status -eq 0 ]; then
    exit 0
  fi
  grep -iE "error|assert" "$work/sim.log" | head -5
  echo "FOUR STATE FAIL: the simulator reported errors (exit $status)"
  exit 1
fi
tail -10 "$work/sim.log"
echo "FOUR STATE ERROR: the run ended without a verdict (exit $status, see $work/sim.log)"
exit 2
