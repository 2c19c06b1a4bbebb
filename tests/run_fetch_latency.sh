#!/bin/bash
# Builds the fetch latency test in Verilator and runs it from the project's root.
# Extra arguments go to the simulation, for example +latency_limit=5.
set -euo pipefail

cd "$(dirname "$0")/.."
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build=build/bench/fetch_latency
mkdir -p "$build"

verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-ZERODLY +define+FUNCTIONAL \
  --top-module fetch_latency_tb -Mdir "$build" -o fetch_latency_tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  tests/models/sg13g2_slgcp_1.v tests/models/sg13g2_tiehi.v tests/models/sg13g2_tielo.v \
  rtl/common/*.sv rtl/engine/*.sv rtl/top/*.sv \
  tb/roif_tb_pkg.sv tests/fetch_latency_tb.sv > "$build.log" 2>&1 \
  || { tail -30 "$build.log"; exit 1; }

"$build/fetch_latency_tb" +period_ns=6.25 "$@" | tee "$build/run.log"
grep -q '^FETCH LATENCY PASS$' "$build/run.log"
