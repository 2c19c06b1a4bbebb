#!/bin/sh
# Builds the ring node unit bench in Verilator and runs it for each seed.
# Usage: tests/ring/run.sh [seed ...]   (from the repository root)
set -eu

build=build/ring/unit
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seeds=${*:-1 2 3 4 5}
mkdir -p $build

rtl="rtl/common/sync_cell.sv rtl/common/reset_sync.sv rtl/common/clock_gate.sv
     rtl/top/reset_control.sv rtl/top/crossing_reset.sv rtl/top/mixed_clock_fifo_cell.sv
     rtl/top/mixed_clock_fifo.sv rtl/top/ring_frame_receiver.sv rtl/top/ring_response_sender.sv
     rtl/top/event_counter.sv rtl/top/revision_bit.sv rtl/top/register_file.sv rtl/top/ring_node.sv"

# Lint sees the clock gate and tie cells through their ports alone, the kit's models being
# full of constructs that -Wall reports
cat > $build/sg13g2_slgcp_1.v <<'END'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  assign GCLK = CLK & (GATE | SCE);
endmodule
END
verilator --lint-only -Wall --top-module ring_node $rtl $build/sg13g2_slgcp_1.v tests/models/sg13g2_tiehi.v \
  tests/models/sg13g2_tielo.v > $build/lint.log 2>&1 ||
  { cat $build/lint.log; exit 1; }
verilator --lint-only -Wall --top-module reset_control rtl/common/reset_sync.sv rtl/top/reset_control.sv \
  >> $build/lint.log 2>&1 || { cat $build/lint.log; exit 1; }
if grep -q "%Warning" $build/lint.log; then
  cat $build/lint.log
  exit 1
fi

# Two builds: the synchronizer as written, and the bench model that takes a
# new value one edge late at random
build_bench() {
  variant=$1
  shift
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module ring_node_tb -Mdir $build/$variant -o ring_node_tb tests/ring/ring_node_tb.sv "$@" \
    -v $kit/sg13g2_stdcell.v -v $kit/sg13g2_udp.v > $build/$variant.build.log 2>&1 ||
    { tail -20 $build/$variant.build.log; exit 1; }
}

build_bench plain $rtl
build_bench late $(echo $rtl | sed 's#rtl/common/sync_cell.sv#tests/ring/models/sync_cell.sv#')

status=0
for variant in plain late; do
  for seed in $seeds; do
    log=$build/$variant.seed$seed.log
    $build/$variant/ring_node_tb +seed=$seed > $log 2>&1 || true
    if grep -q "^BENCH PASS$" $log && ! grep -q "ERROR\|BENCH FAIL" $log; then
      echo "ring_node_tb $variant seed $seed: pass ($(grep "response latency" $log))"
    else
      echo "ring_node_tb $variant seed $seed: FAIL (see $log)"
      status=1
    fi
  done
done
exit $status
