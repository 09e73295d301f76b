#!/usr/bin/env bash
# Top-level testbench runs

set -u
cd "$(dirname "$0")/.."

# The first word picks verilator or the simulator whose run command SIM_CMD
# holds. The others name runs by test, or "design" for every plusargs entry of
# the design description, as sign-off runs them.
simulator=${1:-verilator}
[ $# -gt 0 ] && shift
seed=${SEED:-1}
period=${PERIOD_NS:-6.666}

# DESIGN picks the design description, whose RTL and bench files are run
design=${DESIGN:-designs/pce_top.json}
if [ ! -f "$design" ]; then
  echo "no design description $design"
  exit 2
fi
json_list() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1]))
for key in sys.argv[2].split('.'): d = d[key]
print('\n'.join(d))" "$design" "$1"
}

# each run as its plusargs
runs=()
for name in "$@"; do
  if [ "$name" = design ]; then
    while read -r entry; do runs+=("$entry"); done < <(json_list bench.plusargs)
  else
    runs+=("+test=$name +seed=$seed")
  fi
done
if [ ${#runs[@]} -eq 0 ]; then
  for name in workload modulo updates axi stalls strobes framing numeric resets irq; do
    runs+=("+test=$name +seed=$seed")
  done
fi
build=${BENCH_DIR:-build/bench}/$simulator
mkdir -p "$build"

# CASE names a patch from tests/cases that plants a fault in a copy of the
# RTL; every run must then fail with an error of class CASE_CLASS. With
# CASE_CLASS=none the patch is a hand-made copy of a surviving mutant, and the
# runs are judged as on the unchanged RTL, so that the summary says whether
# the bench catches it.
case_file=${CASE:-}
rtl_copy=
if [ -n "$case_file" ]; then
  : "${CASE_CLASS:?set CASE_CLASS to the error class that the case must raise}"
  rtl_copy=$build/case_rtl
  rm -rf "$rtl_copy"
  mkdir -p "$rtl_copy/rtl"
  json_list files | while read -r file; do cp "$file" "$rtl_copy/rtl/"; done
  if ! patch -p1 --batch --forward -d "$rtl_copy" < "$case_file" > "$build/case_patch.log" 2>&1; then
    cat "$build/case_patch.log"
    echo "case $case_file does not apply, not run"
    exit 2
  fi
  echo "case $case_file applied to a copy of the RTL in $rtl_copy"
fi

# Bind the link buffer checker of the bench into every pce_lbuf. Sign-off's
# bench may not reach inside the design, so only these runs carry it.
row_buffers=8
bind=$build/row_check_bind.sv
echo "bind pce_lbuf pce_lbuf_row_check u_row_check (.clk(clk), .rst_n(rst_n), .row_read(row_read));" > "$bind"

# EXTRA_FILES names bench-side files (probes and their binds) to build in too;
# their output lines start with "- ", which the verdict below passes over.
extra_files=${EXTRA_FILES:-}
for file in $extra_files; do
  [ -f "$file" ] || { echo "no bench file $file"; exit 2; }
done

# design files, the kit's SRAM and clock-gate models, the bench and the bind
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$build/files.f
{
  echo "-DFUNCTIONAL"
  echo "--timescale 1ns/1ps"
  json_list files | while read -r file; do
    if [ -n "$rtl_copy" ]; then echo "$rtl_copy/rtl/$(basename "$file")"; else echo "$file"; fi
  done
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "tb/models/sg13g2_slgcp_1.v"
  json_list bench.files
  echo "$bind"
  for file in $extra_files; do echo "$file"; done
} > "$files"
echo "design $design, file list $files"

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

# run each entry and keep its log, named as sign-off names its runs
failed=0
passed=0
broken=0
total_start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log=$build/$name.log
  read -ra plusargs <<< "$entry"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    timeout 600 "$build/obj/pce_top_tb" "${plusargs[@]}" +period_ns="$period" > "$log" 2>&1
  else
    timeout 600 ${SIM_CMD:?set SIM_CMD to the simulator run command given in tools/} -f "$files" --top pce_top_tb \
      --seed "$seed" "${plusargs[@]}" +period_ns="$period" > "$log" 2>&1
  fi
  elapsed=$(echo "$(date +%s.%N) - $start" | bc)

  # A run passes with BENCH PASS last and the checker bound into every buffer
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && ! grep -q "^%Error" "$log" &&
      grep -q "row read pointer checked below 24 in $row_buffers link buffers" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi

  # a planted case counts as caught only if its own class of error was raised
  if [ -n "$case_file" ] && [ "$CASE_CLASS" != none ]; then
    if [ $verdict = FAIL ] && grep -q "BENCH ERROR $CASE_CLASS" "$log"; then
      verdict=CAUGHT
      passed=$((passed + 1))
    else
      verdict=MISSED
      failed=$((failed + 1))
    fi
  elif [ $verdict = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    # a survivor counts as caught only by a bench error, not by a crash
    if [ -n "$case_file" ] && ! grep -q "BENCH ERROR" "$log"; then
      verdict=BROKEN
      broken=$((broken + 1))
    fi
  fi
  figure=$(grep -h '^FIGURE' "$log" | tr '\n' ' ')
  printf '%-12s %-6s %7.1f s  %s\n' "${name%%,*}" "$verdict" "$elapsed" "$figure"
  grep -h "row read pointer \(checked\|not checked\)" "$log" | sed 's/^/    /'
  if [ $verdict != PASS ]; then
    grep -h "BENCH ERROR" "$log" | head -5 | sed 's/^/    /'
    grep -h "^BENCH FAIL" "$log" | sed 's/^/    /'
  fi
done
printf 'all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
if [ -n "$case_file" ]; then
  if [ "$CASE_CLASS" = none ]; then
    echo "case $(basename "$case_file"): $((failed - broken)) runs caught it, $passed missed it, $broken ended without a bench error"
  else
    echo "case $(basename "$case_file"): $passed runs caught it, $failed missed it"
  fi
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
