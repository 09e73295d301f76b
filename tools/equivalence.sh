#!/bin/sh
# Netlist equivalence with eqcheck
set -eu

level=$1
netlist=$2
work=$(realpath -m "$3")
stages=$(realpath "$EQ_STAGES")

# The checker refuses paths through links and inputs in its own folder.
rm -rf "$work"
mkdir -p "$work/in"

# write the reference, without the scan outputs
echo "equivalence: reference of $level"
boxes=""
for box in $EQ_BLACKBOXES; do boxes="$boxes --blackbox $box"; done
libs=""
for lib in $EQ_LIBS; do libs="$libs --lib $lib"; done
gatesyn ref --top "$level" $libs $boxes --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" $EQ_FILES > "$work/reference.log" 2>&1

# Take scan_out off a copy of the netlist too, as an inner net.
echo "equivalence: netlist copy of $level"
python3 - "$netlist" "$work/in/netlist.v" "$level" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(r'module\s+' + re.escape(top) + r'\b', text).start()
end = text.index('endmodule', start)
body = text[start:end]
header_end = body.index(');')
header = re.sub(r',\s*scan_out\b', '', body[:header_end])
header = re.sub(r'\bscan_out\s*,\s*', '', header)
rest = re.sub(r'\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;', r'wire\1 scan_out;', body[header_end:])
open(target, 'w').write(text[:start] + header + rest + text[end:])
PY

# Let an x of the reference take any value where the findings name one.
golden_x=free
grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt" && golden_x=dont_care

# job file
clocks=$(echo $EQ_CLOCKS | sed 's/ /, /g')
liberties=$(for lib in $EQ_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
control=on
[ $(echo $EQ_CLOCKS | wc -w) -gt 1 ] && control=off
cat > "$work/job.yaml" <<JOB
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

echo "equivalence: eqcheck on $level"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -n 5 eqcheck.log
echo "equivalence: $level exit $status"
exit $status
