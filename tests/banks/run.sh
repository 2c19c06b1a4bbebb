#!/bin/sh
# Builds and runs the hit writer and bank fabric unit benches in Verilator.
# Usage: tests/banks/run.sh [seed ...]   (from the repository root)
set -eu

build=build/banks/unit
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
seeds=${*:-1 2 3 4 5}
mkdir -p $build/models

# The kit's clock gate model uses a UDP, which Verilator can't compile, so the
# benches use this behavioural stand-in.
cat > $build/models/sg13g2_slgcp_1.sv <<'EOF'
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = GATE | SCE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
EOF

common="rtl/common/clock_gate.sv $build/models/sg13g2_slgcp_1.sv"
writer="rtl/top/hit_writer.sv rtl/top/hit_stream_buffer.sv rtl/top/hit_event_control.sv
        rtl/top/hit_bank_sort.sv rtl/top/hit_write_queue.sv"
fabric="rtl/top/bank_fabric.sv rtl/top/request_queue.sv rtl/top/bank_arbiter.sv rtl/top/hit_bank.sv
        rtl/top/read_crossbar.sv rtl/common/sram_256x32.sv
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

build_bench() {
  name=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -j 4 +define+FUNCTIONAL \
    --top-module $name -Mdir $build/$name -o $name "$@" > $build/$name.build.log 2>&1 ||
    { tail -20 $build/$name.build.log; exit 1; }
}

build_bench hit_writer_tb tests/banks/hit_writer_tb.sv $writer $common
build_bench bank_fabric_tb tests/banks/bank_fabric_tb.sv $fabric $common
build_bench spine_banks_tb tests/banks/spine_banks_tb.sv $writer $fabric $common

status=0
for bench in hit_writer_tb bank_fabric_tb spine_banks_tb; do
  for seed in $seeds; do
    log=$build/$bench.seed$seed.log
    $build/$bench/$bench +seed=$seed > $log 2>&1 || true
    if [ "$(grep '^BENCH' $log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|BENCH ERROR\|%Error" $log; then
      echo "$bench seed $seed: pass"
    else
      echo "$bench seed $seed: FAIL (see $log)"
      status=1
    fi
  done
done

# An engine that ignores its credits must trip the request queue assertion
log=$build/bank_fabric_tb.overflow.log
$build/bank_fabric_tb/bank_fabric_tb +seed=1 +overflow > $log 2>&1 || true
if grep -q "push_when_full" $log; then
  echo "bank_fabric_tb credit misuse: assertion fired"
else
  echo "bank_fabric_tb credit misuse: FAIL, no assertion (see $log)"
  status=1
fi
exit $status
