#!/bin/bash
# Schedule model checks against the chain test

set -u
out=${1:?usage: schedule_check.sh BUILD_DIR SLOT...}
shift
slots=${*:-375 380}
cd "${PROJECT_ROOT:-.}"
mkdir -p "$out"
failed=0

# expect_fail NAME PATTERN COMMAND...: the command must exit 1 and print PATTERN
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "$pattern" "$out/$name.log"; then
    echo "case $name: fails as it must ($(grep -m1 "$pattern" "$out/$name.log" | sed 's/^ *//'))"
  else
    echo "case $name: exit $status without \"$pattern\", see $out/$name.log"
    failed=1
  fi
}

# planted clashes
echo "planted clashes"
expect_fail plant_unit "CLASH resource: tile 0 rot" \
  python3 model/schedule.py --case tests/cases/schedule_plant_clash.toml
expect_fail plant_entry "CLASH entry: tile 3 entry" \
  python3 model/schedule.py --tones 12 --mode linear --plant-clash entry

# Build the chain test on a copy of the package, because the test takes SLOT_CYCLES from it.
logs=()
for slot in $slots; do
  dir=$out/chain$slot
  echo "chain test at SLOT_CYCLES $slot"
  mkdir -p "$dir"
  rm -f "$dir/tb_pce_chain.log"
  sed -E "s/(localparam int SLOT_CYCLES = )[0-9]+;/\1$slot;/" rtl/pce_pkg.sv > "$dir/pce_pkg.sv"
  if ! grep -q "SLOT_CYCLES = $slot;" "$dir/pce_pkg.sv"; then
    echo "cannot set SLOT_CYCLES in the package copy"
    exit 1
  fi
  files=$(echo "${CHAIN_FILES:?CHAIN_FILES is not set}" | sed "s#rtl/pce_pkg.sv#$dir/pce_pkg.sv#")
  ${MAKE:-make} --no-print-directory chain VERIFY_DIR="$dir" CHAIN_FILES="$files" > "$dir/make.log" 2>&1
  echo "  $(grep -m1 -E "^BENCH|Assertion failed" "$dir/tb_pce_chain.log" 2>/dev/null || echo "no verdict, see $dir/make.log")"
  logs+=(--chain-log "$dir/tb_pce_chain.log")
done

# compare the verdicts
echo "schedule model at the same slots"
python3 model/schedule.py --mode linear "${logs[@]}" > "$out/compare.log" 2>&1
status=$?
grep -E "^(chain test|model at|SCHEDULE|error)" "$out/compare.log"
[ $status -eq 0 ] || failed=1

# the comparison must catch a model with the first rules' queues
last=${logs[-1]}
expect_fail first_queues "SCHEDULE CHAIN MISMATCH" \
  python3 model/schedule.py --case tests/cases/schedule_first_queues.toml --chain-log "$last"

if [ $failed -ne 0 ]; then
  echo "SCHEDULE CHAIN CHECK FAIL"
  exit 1
fi
echo "SCHEDULE CHAIN CHECK PASS"
