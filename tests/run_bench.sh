#!/usr/bin/env bash
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

# the first word picks verilator or the simulator whose run command SIM_CMD holds
simulator=${1:-verilator}
[ $# -gt 0 ] && shift
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload modulo updates axi stalls strobes framing numeric resets irq)
fi
seed=${SEED:-1}
period=${PERIOD_NS:-6.666}
build=build/bench/$simulator
mkdir -p "$build"

# design files from the design description, then the kit's SRAM and clock-gate models
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=build/bench/files.f
{
  echo "-DFUNCTIONAL"
  echo "--timescale 1ns/1ps"
  python3 -c "import json; print('\n'.join(json.load(open('designs/pce_top.json'))['files']))"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "tb/models/sg13g2_slgcp_1.v"
  echo "model/pce_model_pkg.sv"
  echo "tb/pce_tb_pkg.sv"
  echo "tb/pce_top_tb.sv"
} > "$files"

# build once
if [ "$simulator" = verilator ]; then
  echo "building with Verilator in $build"
  start=$(date +%s.%N)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module pce_top_tb \
      -j 4 --Mdir "$build/obj" -o pce_top_tb -f "$files" > "$build/build.log" 2>&1; then
    tail -40 "$build/build.log"
    echo "build failed"
    exit 1
  fi
  printf 'build took %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
fi

# run each test and keep its log
failed=0
passed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log=$build/$run.log
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$build/obj/pce_top_tb" +test="$run" +seed="$seed" +period_ns="$period" > "$log" 2>&1
  else
    ${SIM_CMD:?set SIM_CMD to the simulator run command given in tools/} -f "$files" --top pce_top_tb \
      --seed "$seed" +test="$run" +seed="$seed" +period_ns="$period" > "$log" 2>&1
  fi
  elapsed=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figure=$(grep -h '^FIGURE' "$log" | tr '\n' ' ')
  printf '%-10s %-4s %7.1f s  %s\n' "$run" "$verdict" "$elapsed" "$figure"
  if [ $verdict = FAIL ]; then
    grep -h "BENCH ERROR" "$log" | head -5 | sed 's/^/    /'
  fi
done
printf 'all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
