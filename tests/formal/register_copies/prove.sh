#!/usr/bin/env bash
# Proves units with register copies equal to their release 1.0 text at the ports
# Usage: tests/formal/register_copies/prove.sh                  every unit, then its broken.diff
#        tests/formal/register_copies/prove.sh UNIT [MUTATION.diff]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
release=548503f
rtl=$root/rtl
build=${BUILD_DIR:-$root/build/formal}/register_copies

fail() {
  echo "FAIL $*"
  exit 1
}

for tool in git yosys sby yosys-abc yosys-smtbmc yices-smt2 python3 patch; do
  command -v "$tool" > /dev/null || fail "setup: $tool not found"
done
git -C "$root" cat-file -e "$release^{commit}" 2> /dev/null || fail "setup: release commit $release not in $root"

if [ $# -eq 0 ]; then
  # Every unit must pass, and its broken.diff must be refuted by a
  # counterexample from reset, not by a run that broke down.
  passed=0
  failed=0
  for folder in "$here"/*/; do
    [ -f "$folder/modules" ] || continue
    unit=$(basename "$folder")
    if "$here/prove.sh" "$unit"; then
      passed=$((passed + 1))
    else
      echo "FAIL $unit: not proved"
      failed=$((failed + 1))
    fi

    [ -f "$folder/broken.diff" ] || { echo "FAIL $unit: no broken.diff"; failed=$((failed + 1)); continue; }
    if result=$("$here/prove.sh" "$unit" "$folder/broken.diff" 2>&1); then
      echo "$result"
      echo "FAIL $unit: broken.diff not refuted"
      failed=$((failed + 1))
    elif grep -q "^FAIL $unit with broken.diff" <<< "$result" \
         && grep -q 'summary: counterexample trace \[basecase\]' "$build/$unit-broken/miter.log"; then
      echo "$result"
      grep -m1 "summary: *failed assertion" "$build/$unit-broken/miter.log" | sed "s/^.*summary: */  /"
      echo "PASS $unit: broken.diff refuted"
      passed=$((passed + 1))
    else
      echo "$result"
      echo "FAIL $unit: broken.diff not refuted by a counterexample"
      failed=$((failed + 1))
    fi
  done

  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
fi

# one unit against 1.0, on the RTL as it stands or with a mutation applied
unit=$1
mutation=${2:+$(realpath "$2")}
folder=$here/$unit
work=$build/$unit
[ -z "$mutation" ] || work=$work-$(basename "$mutation" .diff)
for file in modules copies.svh miter.sby; do
  [ -f "$folder/$file" ] || fail "$unit: no $file in $folder"
done
grep -qx 'mode prove' "$folder/miter.sby" || fail "$unit: miter.sby is not an unbounded proof (mode prove)"
modules=$(cat "$folder/modules")
top=${modules%% *}
parameters=$(cat "$folder/parameters" 2> /dev/null || true)
stand_ins=$(cat "$folder/stand_ins" 2> /dev/null || true)
slang_parameters=$(for item in $parameters; do printf -- '-G %s ' "$item"; done)

rm -rf "$work"
mkdir -p "$work/src"

# RTL as it stands, less the modules that stand-ins replace
cp "$rtl"/*.sv "$work/src/"
for module in $stand_ins; do
  git -C "$root" diff --quiet "$release" -- "rtl/$module.sv" || fail "$unit: $module.sv changed since 1.0, so no stand-in may replace it"
  rm "$work/src/$module.sv"
done
if [ -n "$mutation" ]; then
  [ -f "$mutation" ] || fail "$unit: no mutation $mutation"
  target=$(sed -n 's#^+++ b/rtl/\(.*\)\.sv$#\1#p' "$mutation")
  [[ " $modules " == *" $target "* ]] || fail "$unit: $mutation does not edit one of $modules"
  patch --fuzz=0 --no-backup-if-mismatch -s "$work/src/$target.sv" < "$mutation" || fail "$unit: $mutation does not apply to $rtl/$target.sv"
  cmp -s "$rtl/$target.sv" "$work/src/$target.sv" && fail "$unit: $mutation changed nothing"
fi

# 1.0 text of the changed modules, renamed
for module in $modules; do
  git -C "$root" show "$release:rtl/$module.sv" > "$work/src/${module}_release.sv" || fail "$unit: no rtl/$module.sv in $release"
  for other in $modules; do
    sed -i -E "s/^(module[[:space:]]+|[[:space:]]*)$other\b/\1${other}_release/" "$work/src/${module}_release.sv"
  done
  [ "$(grep -c "^module ${module}_release\b" "$work/src/${module}_release.sv")" -eq 1 ] || fail "$unit: no single module $module in its 1.0 text"
done
: > "$work/src/twin_state.svh"
: > "$work/src/stand_in_inputs.svh"
cp "$folder/copies.svh" "$work/src/copies.svh"

# The units' own assertions are dropped, as in tests/formal, and only the
# miter's checks remain.
sources=$(cd "$work/src" && ls ./*.sv | sed 's#^\./##' | tr '\n' ' ')
checks=$(cd "$work/src" && for file in *.sv; do printf 'a:src=%s:* ' "$file"; done)

# Ports of 1.0 and of the unit as it stands, and the modules below them,
# with the real modules in place of the stand-ins
real=""
for module in $stand_ins; do
  real="$real $rtl/$module.sv"
done
(cd "$work/src" && yosys -q -l ../ports.log -p "
  read_slang --best-effort-hierarchy --top ${top}_release $slang_parameters $sources $real; hierarchy -top ${top}_release
  write_json ../release_ports.json; design -reset
  read_slang --best-effort-hierarchy --top $top $slang_parameters $sources $real; hierarchy -top $top
  write_json ../new_ports.json") > /dev/null 2>&1 || fail "$unit: yosys could not read the unit (see $work/ports.log)"
python3 "$here/miter.py" ports "$work/release_ports.json" "$work/new_ports.json" "$top" "$parameters" "$stand_ins" "$rtl" "$work/src" \
  || fail "$unit: no miter"
sources="$sources miter.sv stand_ins.sv"

# Only the changed modules may differ from 1.0.
for module in $(cat "$work/modules.txt"); do
  [[ " $modules " == *" $module "* ]] && continue
  git -C "$root" diff --quiet "$release" -- "rtl/$module.sv" || fail "$unit: $module.sv changed since 1.0 but is not among $modules"
done

(cd "$work/src" && yosys -q -l ../state.log -p "
  read_slang --top miter -I . $sources; hierarchy -top miter; chformal -remove $checks
  proc; flatten; write_json ../state.json
  select -assert-min 1 t:\$check r:FLAVOR=assert %i") > /dev/null 2>&1 || fail "$unit: yosys could not read the miter (see $work/state.log)"
python3 "$here/miter.py" state "$work/state.json" "$work/src/copies.svh" "$work/src" || fail "$unit: no common state"

{
  cat "$folder/miter.sby"
  echo
  echo "[script]"
  echo "read_slang --top miter -I . $sources"
  echo "hierarchy -top miter"
  echo "chformal -remove $checks"
  echo "prep -top miter"
  echo "memory_map"
  echo "opt -keepdc -fast"
  echo
  echo "[files]"
  for file in $sources twin_state.svh stand_in_inputs.svh copies.svh; do
    echo "$work/src/$file"
  done
} > "$work/miter.sby"

start=$(date +%s)
status=0
sby -f -d "$work/miter" "$work/miter.sby" > "$work/miter.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
engine=$(sed -n '/^\[engines\]/,/^\[/{/^[a-z]/p}' "$folder/miter.sby" | head -1)
verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$work/miter.log" | tail -1)
echo "${verdict:-ERROR} $unit${mutation:+ with $(basename "$mutation")}: $engine, ${seconds} s (log in $work/miter.log)"
[ $status -eq 0 ] && [ "$verdict" = PASS ] || exit 1
