#!/usr/bin/env bash
# Proves a surviving mutant equal to its original unit at the unit's ports
# Usage: tests/formal/prove.sh NAME [MUTATION.diff]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
name=${1:?usage: prove.sh NAME [MUTATION.diff]}
folder=$root/tests/formal/$name
mutation=$(realpath "${2:-$folder/mutant.diff}")
source=rtl
[ ! -f "$folder/source" ] || source=$(cat "$folder/source")
rtl=${RTL_DIR:-$root/$source}
work=${BUILD_DIR:-$root/build/formal}/$name
[ $# -lt 2 ] || work=$work-$(basename "$mutation" .diff)

fail() {
  echo "FAIL $name: $*"
  exit 1
}

for tool in yosys sby yosys-abc yosys-smtbmc python3 patch; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in miter.sv miter.sby; do
  [ -f "$folder/$file" ] || fail "no $file in $folder"
done
[ -f "$mutation" ] || fail "no mutation $mutation"

# A folder's source file may name a patched copy under build/ instead of rtl/
# (build/clipping/src/rtl, from make clipping-source). A missing copy fails,
# and rtl/ never stands in for it.
[ -d "$rtl" ] || fail "no RTL at $rtl (make clipping-source writes the patched copy)"
cells=()
if [ -f "$folder/cells" ]; then
  while read -r cell; do
    [ -f "$root/$cell" ] || fail "no cell model $root/$cell"
    cells+=("$root/$cell")
  done < "$folder/cells"
fi

# mutated copy of the unit
unit=$(sed -n 's#^+++ b/rtl/\(.*\)\.sv$#\1#p' "$mutation")
[ -n "$unit" ] || fail "$mutation names no unit under rtl/"
rm -rf "$work"
mkdir -p "$work/src"
cp "$rtl"/*.sv "${cells[@]}" "$folder"/*.sv "$work/src/"
cp "$rtl/$unit.sv" "$work/src/${unit}_mutant.sv"
patch --fuzz=0 --no-backup-if-mismatch -s "$work/src/${unit}_mutant.sv" < "$mutation" || fail "mutation does not apply to $rtl/$unit.sv"
[ "$(grep -c "^module $unit\b" "$work/src/${unit}_mutant.sv")" -eq 1 ] || fail "no single module $unit in $unit.sv"
sed -i "s/^module $unit\b/module ${unit}_mutant/" "$work/src/${unit}_mutant.sv"
cmp -s "$rtl/$unit.sv" "$work/src/${unit}_mutant.sv" && fail "mutation changed nothing"
: > "$work/src/common_state.svh"
: > "$work/src/equal_state_asserted.svh"
: > "$work/src/equal_state_assumed.svh"
sources=$(cd "$work/src" && ls *.sv | tr '\n' ' ')

# The units' own assertions are dropped, as in the mutant draw, and only
# the checks written here remain.
unit_checks=$(cd "$rtl" && for file in *.sv; do printf 'a:src=%s:* ' "$file"; done; printf 'a:src=%s_mutant.sv:*' "$unit")

read_design() {
  echo "read_slang --top $1 -I . $sources"
  echo "hierarchy -top $1"
  echo "chformal -remove $unit_checks"
}

# Runs one sby proof and fails unless it is complete.
prove() {
  local top=$1
  grep -qx 'mode prove' "$folder/$top.sby" || fail "$top.sby is not an unbounded proof (mode prove)"
  {
    cat "$folder/$top.sby"
    echo
    echo "[script]"
    read_design "$top"
    echo "prep -top $top"
    echo "memory_map"
    echo "opt -keepdc -fast"
    echo
    echo "[files]"
    for file in $sources common_state.svh equal_state_asserted.svh equal_state_assumed.svh; do
      echo "$work/src/$file"
    done
  } > "$work/$top.sby"
  local start status=0 seconds engine verdict
  start=$(date +%s)
  sby -f -d "$work/$top" "$work/$top.sby" > "$work/$top.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  engine=$(sed -n '/^\[engines\]/,/^\[/{/^[a-z]/p}' "$folder/$top.sby" | head -1)
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$work/$top.log" | tail -1)
  if [ $status -ne 0 ] || [ "$verdict" != PASS ]; then
    grep -E 'summary|failed assertion|Assert failed|ERROR' "$work/$top.log" | tail -8
    fail "$top ${verdict:-did not finish} with $engine after ${seconds} s (log in $work/$top.log)"
  fi
  echo "PASS $name $top: $engine, ${seconds} s"
}

# lemmas that the miter's assumptions rest on
for lemma in "$folder"/lemma_*.sv; do
  [ ! -f "$lemma" ] || prove "$(basename "$lemma" .sv)"
done

# common power-up state and register twins
(cd "$work/src" && yosys -q -l ../state.log -p "$(read_design miter); proc; flatten; opt_clean; write_json ../state.json \
  ; select -assert-min 1 t:\$check r:FLAVOR=assert %i") > /dev/null 2>&1 || fail "yosys could not read the miter (see $work/state.log)"
diverging=$(cat "$folder/diverging" 2> /dev/null || true)
python3 "$root/tests/formal/common_state.py" "$work/state.json" "$work/src/common_state.svh" "$work/src/equal_state.svh" $diverging \
  || fail "no common state"

# every other signal matched by induction, where the folder asks for it
if [ -f "$folder/matching" ]; then
  parameters=$(cat "$folder/matching")
  for register in $diverging; do
    echo "$register"
  done > "$work/diverging.txt"
  original_sources=$(cd "$rtl" && ls *.sv | tr '\n' ' ')
  (cd "$work/src" && yosys -q -l ../matching.log -p "
    read_slang --top $unit $parameters $original_sources; hierarchy -top $unit; chformal -remove $unit_checks
    proc; flatten; memory_map; opt_clean; rename $unit gold; design -stash gold
    read_slang --top ${unit}_mutant $parameters ${unit}_mutant.sv $(echo "$original_sources" | sed "s/\b$unit.sv\b//")
    hierarchy -top ${unit}_mutant; chformal -remove $unit_checks
    proc; flatten; memory_map; opt_clean; rename ${unit}_mutant gate; design -stash gate
    design -copy-from gold -as gold gold; design -copy-from gate -as gate gate
    equiv_make -blacklist ../diverging.txt gold gate equiv; hierarchy -top equiv
    equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert; write_json ../matching.json") > /dev/null 2>&1 \
    || fail "matching unproven for signals other than $diverging (see $work/matching.log)"

  # The miter may assume only registers that this step has matched.
  python3 - "$work/matching.json" "$work/src/equal_state_assumed.svh" << 'CHECK' || fail "matching does not cover the miter's registers"
import json, re, sys
module = json.load(open(sys.argv[1]))["modules"]["equiv"]
matched = {bit for cell in module["cells"].values() if cell["type"] == "$equiv" for bit in cell["connections"]["Y"]}
assumed = re.findall(r"u_original\.(\S+) ==", open(sys.argv[2]).read())
missing = [name for name in assumed
           if name not in module["netnames"] or not set(module["netnames"][name]["bits"]) <= matched]
if not assumed or missing:
    sys.exit(f"registers not matched: {missing[:10]}")
CHECK
  echo "PASS $name matching: $(grep -m1 -o 'Found [0-9]* \$equiv cells' "$work/matching.log"), all proved by equiv_simple and equiv_induct"
fi

prove miter
