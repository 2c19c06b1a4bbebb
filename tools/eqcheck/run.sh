#!/bin/bash
# Equivalence of one netlist against the RTL, with the settings in the environment
#
# TOP, RTL_FILES, PARAMETERS (NAME=VALUE words), LIBS (standard cells first),
# NETLIST, STAGES (folder of synthesis stages, may be empty), WORK, CLOCKS,
# SCAN (1 for a netlist with stitched chains), BUDGET_S, THREADS.
set -euo pipefail

for name in TOP RTL_FILES LIBS NETLIST WORK CLOCKS; do
  if [ -z "${!name:-}" ]; then
    echo "eqcheck: $name is not set" >&2
    exit 5
  fi
done
SCAN=${SCAN:-0}
BUDGET_S=${BUDGET_S:-1800}
THREADS=${THREADS:-4}

# The checker refuses paths through a link and inputs in its own folder, so it runs
# in the real folder with every input one folder below.
mkdir -p "$WORK"
work=$(realpath "$WORK")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
mkdir -p "$work/in"

# Reference
libs=()
for lib in $LIBS; do
  libs+=(--lib "$lib")
done
parameters=()
for word in ${PARAMETERS:-}; do
  parameters+=(-G "$word")
done
removed=()
if [ "$SCAN" = 1 ]; then
  removed=(--remove-port scan_out)
fi
gatesyn ref --top "$TOP" "${libs[@]}" "${parameters[@]}" "${removed[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES

# Netlist
# With scan the chain outputs exist only in the netlist, so the copy turns the port into a wire.
if [ "$SCAN" = 1 ]; then
  python3 - "$NETLIST" "$TOP" > "$work/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"(module\s+%s\s*\()(.*?)(\)\s*;)" % re.escape(sys.argv[2]), text, re.S)
ports = [port.strip() for port in header.group(2).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
body = text[header.end():]
body, count = re.subn(r"\boutput(\s+(?:wire\s+)?\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
if "scan_out" not in ports or count != 1:
    sys.exit("eqcheck: no scan_out port in the netlist's top module")
sys.stdout.write(text[:header.start()] + header.group(1) + kept + header.group(3) + body)
PYTHON
else
  cp "$NETLIST" "$work/in/net.v"
fi

# Hints
hints=""
if [ -n "${STAGES:-}" ]; then
  cp -r "$STAGES" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# An x in the reference may take any value only where the reader found one.
golden_x=free
if grep -Eq "^(x|undriven|full_case|parallel_case)[[:space:]]" "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "eqcheck: the reference holds undefined values, so golden_x is dont_care:"
  grep -E "^(x|undriven|full_case|parallel_case)[[:space:]]" "$work/in/ref.findings" | head -20
fi

lib_list=$(printf "'%s', " $LIBS)
clock_list=$(printf "'%s', " $CLOCKS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$TOP'"
  echo "verilog_design2_top: '$TOP'"
  echo "liberty_files: [${lib_list%, }]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [${clock_list%, }]"
  if [ "$(wc -w <<< "$CLOCKS")" -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ "$SCAN" = 1 ]; then
    echo "constants: {scan_en: 0}"
  fi
  if [ -n "$hints" ]; then
    echo "$hints"
  fi
  echo "budget_wall_s: $BUDGET_S"
  echo "threads: $THREADS"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Only exit 0 is a proof
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "eqcheck: $TOP is not proved (exit $status), see $work/eqcheck.log" >&2
fi
exit "$status"
