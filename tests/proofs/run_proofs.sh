#!/usr/bin/env bash
# The project's proofs of the top's control survivors (make survivor-proofs)
#
# Each proof is a SymbiYosys run with ABC's PDR engine:
#  - a survivor's property, bound into the unit that the survivor changes, on
#    one tile with every input free (proof_tile.sv) or on the whole top
#    (proof_top.sv: every input free in every step but the functional-mode
#    pins, SRAM read data free, both resets on in the first cycle);
#  - or a miter of a unit and a hand-made copy of the survivor in it, with
#    the unit's inputs free, from a start of zeros.
# PROOF_SET=decided (the default) runs the proofs that decide, each with a
# planted bad variant that must fail. PROOF_SET=open runs the properties of
# the other tile survivors: on one tile with free inputs, where a
# counterexample is reported as such (free inputs give orders that the chain
# does not), and on the whole top, where each must be proved and none has
# been yet (runs/24). The top runs have no planted variants, since a
# counterexample at the top needs a whole batch of estimates first, deeper
# than the engine reaches.
# A proof passes only on PASS; FAIL, a time-out or an error is a miss, and a
# planted variant that passes, times out or stops with an error fails the
# run too.
#
# The RTL is read from copies without its assert statements
# (strip_asserts.py), since the formal front end reads neither $isunknown nor
# property implications; strip_asserts.py is itself fed a planted statement
# that it cannot parse, which must fail it.

set -u
cd "$(dirname "$0")/../.."

# The formal reader's clean-up pass runs on several threads; on the top's
# model it crashed in one of three runs (run 24), and on one thread in none
# of six.
export YOSYS_MAX_THREADS=1
out=${PROOFS_DIR:-build/proofs}
jobs=${PROOF_JOBS:-4}
limit=${PROOF_TIMEOUT:-3600}
design=${DESIGN:-designs/pce_top.json}
here=tests/proofs
rm -rf "$out"
mkdir -p "$out/rtl" "$out/runs"
out=$(realpath "$out")
failed=0

# the RTL of the design description, without its assert statements
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")
if ! python3 $here/strip_asserts.py "$out/rtl" $files > "$out/strip.log" 2>&1; then
  echo "ERROR the assert statements could not all be removed ($out/strip.log)"
  cat "$out/strip.log"
  exit 1
fi
echo "RTL read from copies without assert statements: $(awk '{ n += $2 } END { print n }' "$out/strip.log") statements in $(wc -l < "$out/strip.log") files"

# planted input of the copy step: an assert without its end must fail it
mkdir -p "$out/planted_strip"
printf 'module m;\n  always_comb assert (1\nendmodule\n' > "$out/planted_strip/bad.sv"
if python3 $here/strip_asserts.py "$out/planted_strip/out" "$out/planted_strip/bad.sv" > "$out/planted_strip/log" 2>&1; then
  echo "ERROR planted assert without an end passed the copy step"
  failed=1
else
  echo "planted assert without an end failed the copy step, as it must"
fi

rtl_names=""
rtl_files=""
for f in $files; do
  rtl_names="$rtl_names $(basename "$f")"
  rtl_files="$rtl_files
$out/rtl/$(basename "$f")"
done

# write the run of a property: NAME HARNESS CHECK DEFINES, where HARNESS is
# top (proof_top.sv) or tileN (proof_tile.sv with tile number N)
write_prop() {
  local name=$1 harness=$2 check=$3 defines=$4 top=proof_top file=proof_top.sv models
  models="cgate.sv sram_free.sv"
  case $harness in
    tile*) top=proof_tile; file=proof_tile.sv; defines="$defines -DPROOF_TILE=${harness#tile}" ;;
  esac
  mkdir -p "$out/runs/$name"
  cat > "$out/runs/$name/$name.sby" <<SBY
[options]
mode prove
multiclock on
aigsmt none
timeout $limit

[engines]
abc pdr

[script]
read_slang $defines $rtl_names $models $check $file --top $top
prep -top $top
techmap t:\$shiftx t:\$shift t:\$sshr t:\$shr t:\$shl t:\$sshl t:\$bmux t:\$demux
setundef -anyseq

[files]$rtl_files
$(realpath $here/models/cgate.sv)
$(realpath $here/models/sram_free.sv)
$(realpath $here/$check)
$(realpath $here/$file)
SBY
}

# write the run of a miter of one unit and a copy with PATCH: NAME UNIT PATCH
write_miter() {
  local name=$1 unit=$2 patch=$3
  mkdir -p "$out/runs/$name/survivor/rtl"
  cp "$out/rtl/$unit.sv" "$out/runs/$name/survivor/rtl/"
  if ! (cd "$out/runs/$name/survivor" && patch -s -p1 < "$OLDPWD/$here/$patch"); then
    echo "ERROR $patch does not apply"
    failed=1
  fi
  cat > "$out/runs/$name/$name.sby" <<SBY
[options]
mode prove
aigsmt none
timeout $limit

[engines]
abc pdr

[script]
read_slang $unit.sv --top $unit
hierarchy -top $unit
rename $unit unit_design
read_slang survivor_$unit.sv --top $unit
rename $unit unit_survivor
miter -equiv -flatten -make_assert unit_design unit_survivor miter
hierarchy -top miter
setundef -zero -init

[files]
$out/rtl/$unit.sv
survivor_$unit.sv $out/runs/$name/survivor/rtl/$unit.sv
SBY
}

# name, expected verdict, and how it is built
proofs="
survivor104 pass tile0 survivor104.sv
survivor104-planted fail tile0 survivor104.sv -DCHECK_PLANTED
survivor108 pass miter pce_sqrt survivor108.patch
survivor108-planted fail miter pce_sqrt survivor108_planted.patch
"
if [ "${PROOF_SET:-decided}" = open ]; then
  proofs="
survivor93-tile any tile2 survivor93.sv
survivor95-tile any tile2 survivor95.sv
survivor102-tile any tile1 survivor102.sv
survivor107-tile any tile0 survivor107.sv
survivor107-both-tile any tile0 survivor107.sv -DCHECK_BOTH
survivor93 pass top survivor93.sv
survivor95 pass top survivor95.sv
survivor102 pass top survivor102.sv
survivor107 pass top survivor107.sv
survivor107-both pass top survivor107.sv -DCHECK_BOTH
"
fi
names=""
while read -r name expect kind a b; do
  [ -z "$name" ] && continue
  case $kind in
    miter) write_miter "$name" "$a" "$b" ;;
    *) write_prop "$name" "$kind" "$a" "${b:-}" ;;
  esac
  echo "$expect" > "$out/runs/$name/expect"
  names="$names $name"
done <<< "$proofs"

# run them side by side, each in its own folder
echo $names | tr ' ' '\n' | xargs -P "$jobs" -I{} sh -c \
  'cd "$1/runs/$2" && start=$(date +%s) && timeout $(( $3 + 300 )) sby -f "$2.sby" > sby.log 2>&1; echo $(( $(date +%s) - start )) > seconds' \
  _ "$out" {} "$limit"

for name in $names; do
  dir=$out/runs/$name
  expect=$(cat "$dir/expect")
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$dir/sby.log" | tail -1)
  [ -z "$verdict" ] && verdict=NONE
  seconds=$(cat "$dir/seconds" 2>/dev/null || echo "?")
  case $expect:$verdict in
    pass:PASS|any:PASS) echo "$name: proved, $seconds s" ;;
    any:FAIL) echo "$name: counterexample, $seconds s" ;;
    fail:FAIL) echo "$name: failed, as it must, $seconds s" ;;
    pass:*) echo "ERROR $name: $verdict after $seconds s, not proved ($dir/sby.log)"; failed=1 ;;
    fail:*) echo "ERROR $name: $verdict after $seconds s, where it must fail ($dir/sby.log)"; failed=1 ;;
    any:*) echo "ERROR $name: $verdict after $seconds s, neither proved nor refuted ($dir/sby.log)"; failed=1 ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "SURVIVOR PROOFS FAIL"
  exit 1
fi
echo "SURVIVOR PROOFS PASS"
