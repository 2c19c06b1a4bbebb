#!/bin/bash
# Traffic at the engines' ports in the top's workload run and in the engine's own
# workload run, measured by a monitor bound into road_engine. Prints both side by side.
set -euo pipefail

cd "$(dirname "$0")/../.."
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build=build/bench/traffic
engine_run=${ENGINE_RUN:-+test=workload}
mkdir -p "$build"

flags=(--binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style
       -Wno-TIMESCALEMOD -Wno-ZERODLY +define+FUNCTIONAL)
engine_rtl=(rtl/common/clock_gate.sv rtl/common/sram_256x64.sv rtl/engine/*.sv)

verilator "${flags[@]}" --top-module roif_tb -Mdir "$build/top" -o bench -Itb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_tiehi.v tests/models/sg13g2_tielo.v \
  rtl/common/*.sv rtl/engine/*.sv rtl/top/*.sv \
  tb/roif_tb_pkg.sv tb/roif_tb.sv tests/traffic/engine_traffic_monitor.sv \
  > "$build/top.build.log" 2>&1 || { tail -30 "$build/top.build.log"; exit 1; }

verilator "${flags[@]}" --top-module road_engine_tb -Mdir "$build/engine" -o bench \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  tests/models/sg13g2_slgcp_1.v "${engine_rtl[@]}" \
  tb/engine_tb.sv tests/traffic/engine_traffic_monitor.sv \
  > "$build/engine.build.log" 2>&1 || { tail -30 "$build/engine.build.log"; exit 1; }

"$build/top/bench" +test=workload +period_ns=6.25 > "$build/top.log"
"$build/engine/bench" $engine_run +period_ns=6.25 > "$build/engine.log"
for log in top engine; do
  grep -q '^BENCH PASS$' "$build/$log.log" || { echo "traffic: the $log run did not pass"; exit 1; }
done

python3 - "$build/top.log" "$build/engine.log" <<'PY'
import re, sys

def figures(path, instance):
    values = {}
    for line in open(path):
        if line.startswith("TRAFFIC ") and instance in line.split()[1]:
            words = line.split()[2:]
            values.update(zip(words[0::2], words[1::2]))
    if not values:
        sys.exit(f"traffic: no TRAFFIC lines for {instance} in {path}")
    return values

top = figures(sys.argv[1], "u_engine0.")
engine = figures(sys.argv[2], "dut.")
print(f"{'figure':18} {'top u_engine0':>14} {'engine run':>14}")
for name in top:
    print(f"{name:18} {top[name]:>14} {engine.get(name, '-'):>14}")
PY
