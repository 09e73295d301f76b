#!/bin/sh
# Netlist equivalence with eqcheck
set -eu

level=$1
netlist=$2
work=$(realpath -m "$3")
stages=$(realpath "$EQ_STAGES")

# The synthesized netlist lies beside its stages unless EQ_SYNTH names it.
synthesized=$(realpath -e "${EQ_SYNTH:-$(dirname "$stages")/$level.v}")

# The checker refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/synthesis/in" "$work/layout/in"

# write the reference, without the scan outputs
echo "equivalence: reference of $level"
boxes=""
for box in $EQ_BLACKBOXES; do boxes="$boxes --blackbox $box"; done
libs=""
for lib in $EQ_LIBS; do libs="$libs --lib $lib"; done
gatesyn ref --top "$level" $libs $boxes --remove-port scan_out \
    --findings "$work/synthesis/in/findings.txt" -o "$work/synthesis/in/reference.v" $EQ_FILES \
    > "$work/synthesis/reference.log" 2>&1
cp "$work/synthesis/in/reference.v.boxes" "$work/layout/in/"

# Take scan_out off copies of both netlists too, as an inner net.
echo "equivalence: netlist copies of $level"
python3 - "$level" "$synthesized" "$work/synthesis/in/netlist.v" "$synthesized" "$work/layout/in/synthesized.v" \
    "$netlist" "$work/layout/in/netlist.v" <<'PY'
import re, sys
top = sys.argv[1]
for source, target in zip(sys.argv[2::2], sys.argv[3::2]):
    text = open(source).read()
    start = re.search(r'module\s+' + re.escape(top) + r'\b', text).start()
    end = text.index('endmodule', start)
    body = text[start:end]
    header_end = body.index(');')
    header = re.sub(r',\s*scan_out\b', '', body[:header_end])
    header = re.sub(r'\bscan_out\s*,\s*', '', header)
    rest = re.sub(r'\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;', r'wire\1 scan_out;', body[header_end:])
    if rest == body[header_end:]:
        sys.exit(f'{source}: no scan_out output in {top}')
    open(target, 'w').write(text[:start] + header + rest + text[end:])
PY

# Let an x of the reference take any value where the findings name one.
golden_x=free
grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/synthesis/in/findings.txt" && golden_x=dont_care

# settings of both jobs
clocks=$(echo $EQ_CLOCKS | sed 's/ /, /g')
liberties=$(for lib in $EQ_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
control=on
[ $(echo $EQ_CLOCKS | wc -w) -gt 1 ] && control=off

# Prove the netlist in two runs, synthesis against the RTL and then the
# netlist against synthesis register by register. In one run the checker's
# search found no register relation across the layout's timing repair
# (remapped gates, inverter pairs on split nets) and gave no answer.
cat > "$work/synthesis/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$liberties]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
constants: {scan_en: 0}
control_rule: $control
hints: ['$stages']
budget_wall_s: ${EQ_WALL:-1200}
threads: ${EQ_THREADS:-4}
report_json: 'report.json'
JOB

# job of the netlist against synthesis, every register paired by name
cat > "$work/layout/job.yaml" <<JOB
input_paths:
  - ['in/synthesized.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$liberties]
mode: strict
registers: paired
clock: [$clocks]
constants: {scan_en: 0}
control_rule: $control
budget_wall_s: ${EQ_WALL:-1200}
threads: ${EQ_THREADS:-4}
report_json: 'report.json'
JOB

# run both, and pass only where both pass
status=0
for step in synthesis layout; do
    echo "equivalence: eqcheck on $level, $step"
    step_status=0
    (cd "$work/$step" && eqcheck --config job.yaml > eqcheck.log 2>&1) || step_status=$?
    tail -n 5 "$work/$step/eqcheck.log"
    echo "equivalence: $level $step exit $step_status"
    [ $status -eq 0 ] && status=$step_status
done
echo "equivalence: $level exit $status"
exit $status
