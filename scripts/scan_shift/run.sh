#!/bin/sh
# Scan shift simulation of one level's netlist against its stitch stage (see scripts/README.rst)

set -u

here=$(dirname "$0")
top=""
netlist=""
stitch_def=""
report=""
work=""
lefs=""
block_args=""
block_netlist=""
seed=1
threads=${THREADS:-4}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell
liberty=${STDCELL_LIB:-$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib}
clock_gate_model=${CLOCK_GATE_MODEL:-tests/models/sg13g2_slgcp_1.v}

while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2 ;;
    --netlist) netlist=$2 ;;
    --def) stitch_def=$2 ;;
    --report) report=$2 ;;
    --work) work=$2 ;;
    --lef) lefs="$lefs --lef $2" ;;
    --seed) seed=$2 ;;
    --block-netlist) block_netlist=$2; block_args="$block_args $1 $2" ;;
    --block-def|--block-report) block_args="$block_args $1 $2" ;;
    *) echo "ERROR unknown argument $1"; exit 2 ;;
  esac
  shift 2
done

for file in "$netlist" "$stitch_def" "$report" "$liberty" "$clock_gate_model"; do
  if [ ! -f "$file" ]; then
    echo "ERROR missing input: '$file'"
    exit 2
  fi
done
if [ -z "$top" ] || [ -z "$work" ]; then
  echo "ERROR --top and --work are needed"
  exit 2
fi
mkdir -p "$work"

# Expected chains and the testbench files
python3 "$here/scan_chains.py" --top "$top" --def "$stitch_def" --report "$report" \
  --netlist "$netlist" $lefs $block_args --out "$work"
status=$?
if [ $status -ne 0 ]; then
  echo "SCAN SHIFT $( [ $status -eq 1 ] && echo FAIL || echo ERROR ): $top chains do not match the stitch stage"
  exit $status
fi

# Cell models from the Liberty
# Cells without a function (the clock gates) are left out, so any other one that the netlist
# uses stops the build instead of simulating as a constant.
if [ ! -s "$work/cells.v" ] || [ "$liberty" -nt "$work/cells.v" ]; then
  TMPDIR=/tmp yosys -q -l "$work/cells.log" \
    -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" > /dev/null 2>&1
  if [ ! -s "$work/cells.v" ]; then
    echo "SCAN SHIFT ERROR: no cell models from $liberty (see $work/cells.log)"
    exit 2
  fi
fi

# Build
rm -rf "$work/obj"
verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -Mdir "$work/obj" "+incdir+$work" \
  "$work/cells.v" "$clock_gate_model" "$work/macros.v" $block_netlist "$netlist" "$here/scan_shift_tb.sv" \
  > "$work/build.log" 2>&1
if [ ! -x "$work/obj/Vscan_shift_tb" ]; then
  tail -20 "$work/build.log"
  echo "SCAN SHIFT ERROR: $top did not build (see $work/build.log)"
  exit 2
fi

# Run
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" "+seed=$seed" \
  > "$work/shift.log" 2>&1
status=$?
grep -E "^chain|^SCAN SHIFT" "$work/shift.log"
if grep -q "^SCAN SHIFT FAIL" "$work/shift.log"; then
  exit 1
fi
if [ $status -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$work/shift.log"; then
  exit 0
fi
tail -5 "$work/shift.log"
echo "SCAN SHIFT ERROR: the run of $top ended without a verdict (see $work/shift.log)"
exit 2
