#!/usr/bin/env bash
# Survivor analysis of the top's control mutants (make survivors)
#
# 1. Runs every bench run of the design description on the unchanged RTL with
#    the tile control probe bound in, and groups every tone by its control
#    schedule (schedule_classes.py, at most MAX_CLASSES schedules a mode).
# 2. Runs every bench run on a copy of the RTL with each hand-made survivor
#    patch, and says how many runs catch it.
# 3. Feeds the grouping two planted bad logs, each of which must fail it.
#
# The four builds run side by side, each on four threads.

set -u
cd "$(dirname "$0")/../.."
out=${SURVIVORS_DIR:-build/survivors}
max_classes=${MAX_CLASSES:-5}
rm -rf "$out"
mkdir -p "$out"

probe="tests/survivors/probe_tctl.sv tests/survivors/bind_tctl.sv"
BENCH_DIR=$out/probe EXTRA_FILES="$probe" tests/run_bench.sh verilator design > "$out/probe.log" 2>&1 &
pids="$!"
for n in 95 102 104; do
  BENCH_DIR=$out/survivor$n CASE=tests/survivors/survivor$n.patch CASE_CLASS=none \
    tests/run_bench.sh verilator design > "$out/survivor$n.log" 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do wait "$pid"; done

failed=0
echo "unchanged RTL with the probe:"
sed 's/^/  /' "$out/probe.log" | grep -v "row read pointer"
runs_expected=$(python3 -c "import json, sys; print(len(json.load(open(sys.argv[1]))['bench']['plusargs']))" "${DESIGN:-designs/pce_top.json}")
if ! grep -q "^$runs_expected passed, 0 failed" "$out/probe.log"; then
  echo "ERROR the bench runs with the probe did not all pass"
  failed=1
fi
python3 tests/survivors/schedule_classes.py --max-classes "$max_classes" "$out"/probe/verilator/test=*.log \
  | tee "$out/classes.txt" || failed=1

for n in 95 102 104; do
  summary=$(grep "^case survivor$n.patch: " "$out/survivor$n.log")
  runs=$(grep -c "^test=" "$out/survivor$n.log")
  if [ -z "$summary" ] || [ "$runs" -ne "$runs_expected" ] || ! echo "$summary" | grep -q ", 0 ended without a bench error$"; then
    echo "ERROR survivor $n: the bench did not run ($out/survivor$n.log)"
    tail -5 "$out/survivor$n.log"
    failed=1
  else
    echo "survivor $n: $summary"
  fi
done

# Planted bad logs, each a copy of every run's log with one change in the
# workload run's: one rotation-unit issue of tile 1 a cycle late (one more
# schedule than MAX_CLASSES), and a HOLD line with a changed choice.
cases=$out/cases
for c in late choice; do
  mkdir -p "$cases/$c"
  cp "$out"/probe/verilator/test=*.log "$cases/$c/"
done
workload=$(cd "$cases/late" && ls test=workload*.log 2>/dev/null | head -1)
if [ -z "$workload" ]; then
  echo "ERROR no workload log for the planted cases"
  failed=1
else
  awk '/^- SCHED [0-9]+ 1 I / && ++n == 500 { $3 = $3 + 1 } { print }' \
    "$out/probe/verilator/$workload" > "$cases/late/$workload"
  sed 's/\(choice changed by survivor 95.s term\) 0$/\1 1/' \
    "$out/probe/verilator/$workload" > "$cases/choice/$workload"
  for c in late choice; do
    case $c in
      late) expect="schedules, more than $max_classes" ;;
      choice) expect="term changed a boundary choice" ;;
    esac
    if python3 tests/survivors/schedule_classes.py --max-classes "$max_classes" "$cases/$c"/test=*.log \
        > "$cases/$c.txt" 2>&1; then
      echo "ERROR planted case $c passed the grouping"
      failed=1
    elif ! grep -q "^ERROR .*$expect" "$cases/$c.txt"; then
      echo "ERROR planted case $c failed the grouping for another reason:"
      grep "^ERROR" "$cases/$c.txt" | head -3
      failed=1
    else
      echo "planted case $c failed the grouping, as it must: $(grep "^ERROR .*$expect" "$cases/$c.txt" | head -1)"
    fi
  done
fi

if [ $failed -ne 0 ]; then
  echo "SURVIVORS FAIL"
  exit 1
fi
echo "SURVIVORS DONE"
