#!/usr/bin/env bash
# Reset check run

set -u
cd "$(dirname "$0")/../.."

# level, expected verdict and an optional patch from tests/cases
level=${1:?level tile or top}
expect=${2:?expected verdict pass or fail}
case_file=${3:-}
: "${SIM_CMD:?set SIM_CMD to the simulator run command given in tools/}"
out=${XRESET_DIR:-build/xreset}
design=${XRESET_DESIGN:-designs/pce_$level.json}

if [ -n "$case_file" ]; then
  name=$(basename "$case_file" .patch)
else
  name=design
fi
work=$out/$level-$name
log=$work/sim.log
rm -rf "$work"
mkdir -p "$work"

# Take the RTL folder from the design description, which names every file
# in one folder (rtl, or a variant's patched copy).
if [ ! -f "$design" ]; then
  echo "xreset $level $name: no design description $design, not run"
  exit 2
fi
design_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
source_rtl=$(for file in $design_files; do dirname "$file"; done | sort -u)
if [ -z "$source_rtl" ] || [ "$(echo "$source_rtl" | wc -l)" -ne 1 ] || [ ! -d "$source_rtl" ]; then
  echo "xreset $level $name: $design does not name one RTL folder that exists (${source_rtl:-none}), not run"
  exit 2
fi
echo "xreset $level $name: RTL from $source_rtl ($design)"

# copy the RTL and apply the case
rtl=$source_rtl
if [ -n "$case_file" ]; then
  cp -r "$source_rtl" "$work/rtl"
  if ! patch -p1 --batch --forward -d "$work" < "$case_file" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    echo "xreset $level $name: case does not apply, not run"
    exit 2
  fi
  rtl=$work/rtl
fi

# list the testbench first, then the design, the SRAM and the clock gate
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=(tests/xreset/xreset_${level}_tb.sv)
for file in $design_files; do
  files+=("$rtl/$(basename "$file")")
done
if [ "$level" = top ]; then
  files+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v")
fi
files+=(tb/models/sg13g2_slgcp_1.v)
printf '%s\n' "${files[@]}" > "$work/files.txt"

# Run the testbench, and stop a hung run after ten minutes.
echo "xreset $level $name: running $SIM_CMD, log in $log"
start=$(date +%s.%N)
timeout 600 $SIM_CMD "${files[@]}" > "$log" 2>&1
status=$?
elapsed=$(echo "$(date +%s.%N) - $start" | bc)

# A case passes as bad only if the unknown check itself failed it. Any other
# error, such as a design assertion, fails both kinds of run.
if [ $status -eq 0 ] && grep -q '^XRESET PASS' "$log" && ! grep -q 'XRESET ERROR' "$log"; then
  outcome=pass
elif grep -q '^XRESET FAIL' "$log" && grep -q 'XRESET ERROR' "$log"; then
  outcome=fail
elif grep -q '^XRESET PASS' "$log"; then
  outcome=error
else
  outcome=none
fi

grep -h 'XRESET ERROR' "$log" | head -8 | sed 's/^/    /'
grep -h 'XRESET NOTE' "$log" | awk '!seen[$0]++' | head -12 | sed 's/^/    /'
printf 'xreset %-4s %-20s %-5s expected %-4s exit %d  %.1f s\n' "$level" "$name" "$outcome" "$expect" "$status" "$elapsed"

[ "$outcome" = error ] && tail -20 "$log" | sed 's/^/    /'

# A run without a verdict could not be judged, so it fails with its own code.
if [ "$outcome" = none ]; then
  tail -20 "$log"
  echo "xreset $level $name: no verdict, the run did not finish"
  exit 2
fi
[ "$outcome" = "$expect" ]
