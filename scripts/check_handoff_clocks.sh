#!/bin/bash
# Clock periods of every integration SDC in the hand-off folders, loaded one file a session
set -uo pipefail

handoff=${1:?hand-off folder}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
srams=$(ls $kit/sg13g2_sram/lib/RM_IHPSG13_1P_{256x32,256x64,64x64}_c2_bm_bist_slow_1p08V_125C.lib 2>/dev/null)
declare -A grade_period=([160mhz]=6.25 [137mhz]=7.30)

if ! command -v sta > /dev/null; then
  echo "CANNOT RUN: no sta"
  exit 2
fi
worst=0
checked=0
for folder in "$handoff"/*/; do
  level=$(basename "$folder")
  case $level in
    road_engine) top=road_engine; blocks= ;;
    roif_top*) top=roif_top; blocks=$handoff/road_engine/road_engine_slow.lib ;;
    *) continue ;;
  esac
  for sdc in "$folder"${top}_*mhz_*.sdc; do
    [ -e "$sdc" ] || continue
    grade=$(basename "$sdc" | sed -E "s/^${top}_([0-9]+mhz)_.*/\1/")
    period=${grade_period[$grade]:-}
    if [ -z "$period" ]; then
      echo "CANNOT RUN: no period for the grade of $sdc"
      exit 2
    fi
    LIBERTY="$cells $srams $blocks" NETLIST=$folder$top.v TOP=$top SDC=$sdc CORE_CLOCK=clk GRADE_PERIOD=$period \
      sta -no_init -no_splash -exit scripts/handoff_clocks.tcl > "$folder/logs/clocks_$(basename "$sdc" .sdc).log" 2>&1
    status=$?
    grep -E "^(PASS|FAIL|CANNOT)" "$folder/logs/clocks_$(basename "$sdc" .sdc).log" || { echo "CANNOT RUN: no verdict for $sdc"; status=2; }
    [ $status -gt $worst ] && worst=$status
    checked=$((checked + 1))
  done
done
if [ $checked -eq 0 ]; then
  echo "CANNOT RUN: no integration SDC under $handoff"
  exit 2
fi
echo "$checked integration SDC files checked"
exit $worst
