#!/bin/bash
# CLIPPED_RECORDS, RECORD_STALLED and REVISION checks of the top's bench on the sources and on
# each wrong source
set -uo pipefail

cd "$(dirname "$0")/../.."
work=build/wrong-counters
design=designs/roif_top.json
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=(stall core_reset ring_reset ring)

# Each wrong source, the folder of tests/cases that holds it, and the run that must catch it
variants=(wrong_counter_beat0 wrong_counter_stall_cycles wrong_counter_ring_reset wrong_counter_core_reset
          wrong_stall_sticky wrong_stall_valid_only wrong_stall_inverted wrong_revision_zero)
declare -A case_folder=(
  [wrong_counter_beat0]=eco
  [wrong_counter_stall_cycles]=eco
  [wrong_counter_ring_reset]=eco
  [wrong_counter_core_reset]=eco
  [wrong_stall_sticky]=bench
  [wrong_stall_valid_only]=bench
  [wrong_stall_inverted]=bench
  [wrong_revision_zero]=bench
)
declare -A catching_run=(
  [wrong_counter_beat0]=stall
  [wrong_counter_stall_cycles]=stall
  [wrong_counter_ring_reset]=ring_reset
  [wrong_counter_core_reset]=core_reset
  [wrong_stall_sticky]=stall
  [wrong_stall_valid_only]=stall
  [wrong_stall_inverted]=stall
  [wrong_revision_zero]=core_reset
)
run_seconds=${RUN_SECONDS:-120}
parallel=4

# Simulator command, as the Makefile has it
sim=${SIM:-$(make -s --no-print-directory -f tools/tools.mk --eval 'sim-command: ; @echo $(SIM)' sim-command)}
if [ -z "$sim" ] || ! command -v "${sim%% *}" > /dev/null; then
  echo "run_wrong_counters: no simulator command ('$sim')"
  exit 2
fi
for file in "$design" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  if [ ! -f "$file" ]; then
    echo "run_wrong_counters: $file is missing"
    exit 2
  fi
done
for variant in "${variants[@]}"; do
  if [ ! -f "tests/cases/${case_folder[$variant]}/$variant.patch" ]; then
    echo "run_wrong_counters: tests/cases/${case_folder[$variant]}/$variant.patch is missing"
    exit 2
  fi
done

# Plusargs of each run, as sign-off gives them
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
declare -A plusargs
for run in "${runs[@]}"; do
  plusargs[$run]=$(python3 - "$design" "$run" <<'PY'
import json, sys
for words in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if words.split()[0] == "+test=" + sys.argv[2]:
        print(words)
PY
)
  if [ -z "${plusargs[$run]}" ]; then
    echo "run_wrong_counters: $design has no run +test=$run"
    exit 2
  fi
done

# A copy of rtl, model and tb with an optional wrong counter,
# and the file list of the design and bench with every rtl and tb file taken from it
make_copy() {
  local folder=$1
  local extra=${2:-}
  rm -rf "$folder"
  mkdir -p "$folder/src"
  cp -rL rtl model tb "$folder/src/" || return 1
  if [ -n "$extra" ] && ! patch -p1 --forward --fuzz=0 -d "$folder/src" < "$extra" > "$folder/patch.log" 2>&1; then
    echo "$extra does not apply (see $folder/patch.log)"
    return 1
  fi
  {
    echo "+define+FUNCTIONAL"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for size in 256x32 256x64 64x64; do
      echo "$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
    done
    echo "tests/models/sg13g2_slgcp_1.v"
    echo "tests/models/sg13g2_tiehi.v"
    echo "tests/models/sg13g2_tielo.v"
    python3 - "$design" "$folder/src" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]

def place(path):
    return os.path.join(sys.argv[2], path) if path.split("/")[0] in ("rtl", "tb") else path

for folder in sorted({os.path.dirname(place(path)) for path in bench["inc"]}):
    print("+incdir+" + folder)
for path in design["files"] + bench["files"]:
    print(place(path))
PY
  } > "$folder/files.f"
}

simulate() {
  local folder=$1
  local run=$2
  local start=$SECONDS
  timeout "$run_seconds" $sim -f "$folder/files.f" --top "$bench_top" --seed 1 ${plusargs[$run]} \
    > "$folder/$run.log" 2>&1
  echo "$? $((SECONDS - start))" > "$folder/$run.status"
}

# Verdict of one run in result and detail. Only a run that exits 0 and ends with
# BENCH PASS passes, and a run with neither verdict is an error.
verdict() {
  local folder=$1
  local run=$2
  local log=$folder/$run.log
  local code=-1
  seconds=-
  result=ERROR
  detail="no status"
  if [ -f "$folder/$run.status" ]; then
    read -r code seconds < "$folder/$run.status"
  fi
  if [ "$code" = 124 ]; then
    detail="stopped after $run_seconds s"
  elif grep -q "BENCH FAIL:" "$log" 2>/dev/null; then
    result=FAIL
    detail=$(grep -m1 "BENCH FAIL:" "$log" | sed 's/^\[[0-9]*\] //; s/ BENCH FAIL:/:/' | cut -c1-150)
  elif [ "$code" = 0 ] && [ "$(tail -n1 "$log")" = "BENCH PASS" ]; then
    result=PASS
    detail=-
  elif [ "$code" != -1 ]; then
    detail="exit $code, no verdict: $(grep -v '^\s*$' "$log" | tail -n1 | cut -c1-120)"
    [ -s "$log" ] || detail="exit $code, empty log"
  fi
}

status=0
mkdir -p "$work"
results=$work/results.txt
started=$(date '+%Y-%m-%d %H:%M:%S %Z')
start_seconds=$SECONDS

# Copies
copies=(correct)
if ! make_copy "$work/correct"; then
  status=2
  copies=()
fi
for variant in "${variants[@]}"; do
  if make_copy "$work/$variant" "tests/cases/${case_folder[$variant]}/$variant.patch"; then
    copies+=("$variant")
  else
    status=2
  fi
done

# Reference model on the correct copy
model_result=ERROR
model_detail="model not run"
if [ -d "$work/correct/src/model" ]; then
  if python3 "$work/correct/src/model/test_model.py" > "$work/correct/model.log" 2>&1 &&
     python3 "$work/correct/src/model/make_cases.py" --check --output tests/cases \
       >> "$work/correct/model.log" 2>&1; then
    model_result=PASS
    model_detail=-
  else
    model_result=FAIL
    model_detail=$(grep -m1 -E '^FAIL|[1-9][0-9]* of [0-9]+ cases differ|Error' "$work/correct/model.log")
  fi
fi

# Runs, four at a time
for copy in "${copies[@]}"; do
  for run in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
      wait -n
    done
    simulate "$work/$copy" "$run" &
  done
done
wait

# Table
{
  echo "run_wrong_counters: $started, simulator '$sim', $((SECONDS - start_seconds)) s"
  printf '%-28s %-11s %-6s %4s  %s\n' variant run result s "first error"
  printf '%-28s %-11s %-6s %4s  %s\n' correct model "$model_result" - "${model_detail:-see model.log}"
} | tee "$results"
[ "$model_result" = PASS ] || status=$((status > 1 ? status : 1))

for copy in correct "${variants[@]}"; do
  if [[ " ${copies[*]} " != *" $copy "* ]]; then
    printf '%-28s %-11s %-6s %4s  %s\n' "$copy" - ERROR - "copy not made" | tee -a "$results"
    status=2
    continue
  fi
  caught=no
  for run in "${runs[@]}"; do
    verdict "$work/$copy" "$run"
    printf '%-28s %-11s %-6s %4s  %s\n' "$copy" "$run" "$result" "$seconds" "$detail" \
      | tee -a "$results"
    [ "$result" = ERROR ] && status=2
    if [ "$copy" = correct ] && [ "$result" != PASS ]; then
      status=$((status > 1 ? status : 1))
    fi
    if [ "$copy" != correct ] && [ "$run" = "${catching_run[$copy]}" ]; then
      caught=$result
    fi
  done
  if [ "$copy" != correct ] && [ "$caught" = PASS ]; then
    echo "run_wrong_counters: $copy passes ${catching_run[$copy]}, which must catch it" | tee -a "$results"
    status=$((status > 1 ? status : 1))
  fi
done

if [ "$status" -eq 0 ]; then
  echo "run_wrong_counters: correct copy passes, every wrong source fails its run" | tee -a "$results"
else
  echo "run_wrong_counters: FAILED (exit $status), logs in $work" | tee -a "$results"
fi
exit "$status"
