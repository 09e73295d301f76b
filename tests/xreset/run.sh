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

if [ -n "$case_file" ]; then
  name=$(basename "$case_file" .patch)
else
  name=design
fi
work=$out/$level-$name
log=$work/sim.log
rm -rf "$work"
mkdir -p "$work"

# copy the RTL and apply the case
rtl=rtl
if [ -n "$case_file" ]; then
  cp -r rtl "$work/rtl"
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
for file in $(python3 -c "import json; print(' '.join(json.load(open('designs/pce_$level.json'))['files']))"); do
  files+=("$rtl/${file#rtl/}")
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
