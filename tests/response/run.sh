#!/usr/bin/env bash
# Build the response testbench on release 1.5's patched copy and run it once for each entry.
# Usage: tests/response/run.sh [ENTRY...]   (no argument runs every entry)
set -euo pipefail

cd "$(dirname "$0")/../.."
source_dir=build/first_beat/src
design=build/first_beat/design.json
# mutants.sh names a mutant's RTL and build folders, and tightened bounds as plusargs
rtl_dir=${RESPONSE_RTL:-$source_dir/rtl}
out=${RESPONSE_OUT:-build/response}
extra=${RESPONSE_PLUSARGS:-}
jobs=${RESPONSE_JOBS:-4}
case_file=$source_dir/tests/cases/short.hex

for tool in verilator python3 timeout xargs sha256sum; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done
if [ ! -f "$design" ]; then
  echo "FAIL: $design is missing, run make first-beat-source"
  exit 1
fi

# entry | plusargs | items it must pass
entries=(
  "est_ready_1|+test=est_ready +seed=1|est_ready_closed est_ready_reopen framing_result result_hold result_next_beat"
  "est_ready_2|+test=est_ready +seed=2|est_ready_closed est_ready_reopen framing_result result_hold result_next_beat"
  "ts_ready|+test=ts_ready +seed=3|ts_discard_ready ts_cut_ready"
  "ts_wait_error|+test=ts_wait +frames=error +seed=4|ts_wait_start ts_wait_length ts_wait_last_edge framing_result"
  "ts_wait_measured|+test=ts_wait +frames=measured +seed=5|ts_wait_start ts_wait_length ts_wait_last_edge"
  "ts_windows|+test=ts_windows +seed=6|ts_recut_discarded ts_recut_kept ts_limit_discarded ts_limit_kept"
  "ring|+test=ring +seed=7|ring_header ring_data"
)
# status runs over the ring clock's phase and period
seed=10
for offset in 3.3 3.55 3.75 3.95 4.05 4.45; do
  entries+=("status_${offset}|+test=status +ring_offset=$offset +seed=$seed|status_bound status_idle status_reset")
  seed=$((seed + 1))
done
for period in 9.987 9.994 10.006 10.013; do
  for offset in 3.3 4.05; do
    entries+=("status_${period}_${offset}|+test=status +ring_period=$period +ring_offset=$offset +seed=$seed|status_bound status_idle status_reset")
    seed=$((seed + 1))
  done
done
for clock in "10 3.3" "9.987 4.05" "10.013 3.75"; do
  read -r period offset <<< "$clock"
  entries+=("config_${period}_${offset}|+test=config +ring_period=$period +ring_offset=$offset +seed=$seed|config_apply config_before")
  seed=$((seed + 1))
done
for clock in "10 3.3" "10 4.45" "9.987 3.75" "10.013 4.05"; do
  read -r period offset <<< "$clock"
  entries+=("resets_${period}_${offset}|+test=resets +ring_period=$period +ring_offset=$offset +seed=$seed|reset_close_core reset_close_ring reset_logic_core reset_logic_ring reset_open_core reset_open_ring reset_first_core reset_first_ring est_ready_reset")
  seed=$((seed + 1))
done

selected=()
for entry in "${entries[@]}"; do
  name=${entry%%|*}
  if [ $# -eq 0 ] || [[ " $* " == *" $name "* ]]; then
    selected+=("$entry")
  fi
done
if [ ${#selected[@]} -eq 0 ]; then
  echo "FAIL: no entry is named $*"
  exit 1
fi

# RTL and models of the patched copy
mapfile -t rtl < <(python3 -c '
import json, sys
design, copy, folder = sys.argv[1:4]
for path in json.load(open(design))["files"]:
    print(folder + path[len(copy):] if path.startswith(copy + "/") else path)
' "$design" "$source_dir/rtl" "$rtl_dir")
models=("$source_dir/tests/models/fakeram_256x128.sv" "$source_dir/tests/models/ICGx1_ASAP7_75t_R.sv")
bench=tests/response/response_tb.sv
for file in "${rtl[@]}" "${models[@]}" "$bench" "$case_file"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file does not exist"
    exit 1
  fi
done

# Build, unless the sources and flags are those of the last build
flags=(--binary --timing --timescale 1ns/1ps
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique
  --top-module response_tb --Mdir "$out/obj" -o bench -j "$jobs"
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1")
mkdir -p "$out"
stamp=$( { echo "${flags[*]}"; sha256sum "${rtl[@]}" "${models[@]}" "$bench"; } | sha256sum | cut -d' ' -f1)
if [ ! -x "$out/obj/bench" ] || [ "$(cat "$out/obj/.stamp" 2> /dev/null)" != "$stamp" ]; then
  echo "building $out/obj/bench"
  rm -f "$out/obj/.stamp"
  verilator "${flags[@]}" "${rtl[@]}" "${models[@]}" "$bench" > "$out/build.log" 2>&1 || {
    grep -m 5 '%Error' "$out/build.log" || tail -5 "$out/build.log"
    echo "FAIL: the testbench does not build, see $out/build.log"
    exit 1
  }
  echo "$stamp" > "$out/obj/.stamp"
fi

# Runs
run_one() {
  local name=${1%%|*} rest=${1#*|}
  local args=${rest%%|*}
  local log=$RUN_OUT/run.$name.log
  # shellcheck disable=SC2086
  timeout 300 "$RUN_OUT/obj/bench" +verilator+seed+1 $args +case="$RUN_CASE" $RUN_EXTRA > "$log" 2>&1 && code=0 || code=$?
  echo "$code" > "$log.rc"
}
export -f run_one
export RUN_OUT=$out RUN_CASE=$case_file RUN_EXTRA=$extra
for entry in "${selected[@]}"; do
  rm -f "$out/run.${entry%%|*}.log" "$out/run.${entry%%|*}.log.rc"
done
printf '%s\n' "${selected[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$1"' _ {}

# Verdicts
failed=0
for entry in "${selected[@]}"; do
  name=${entry%%|*}
  items=${entry##*|}
  log=$out/run.$name.log
  code=$(cat "$log.rc" 2> /dev/null || echo missing)
  last=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -1 || true)
  problems=()
  [ "$code" = 0 ] || problems+=("exit $code")
  [ "$last" = "BENCH PASS" ] || problems+=("last line: $last")
  for item in $items; do
    grep -q "^ITEM name=$item verdict=PASS " "$log" || problems+=("no PASS for $item")
  done
  if grep -q -e '^ITEM .* verdict=FAIL' -e 'FAIL ' -e '%Error' -e '%Fatal' "$log"; then
    problems+=("$(grep -m 1 -e 'FAIL ' -e '%Error' -e '%Fatal' "$log")")
  fi
  if [ ${#problems[@]} -eq 0 ]; then
    echo "PASS $name"
  else
    echo "FAIL $name: ${problems[0]}"
    failed=1
  fi
done

# One line for each item, with its worst figure over every run
expected=$(printf '%s\n' "${selected[@]}" | awk -F'|' '{print $3}' | tr ' ' '\n' | sort -u | tr '\n' ' ')
python3 - "$out" "$failed" "$expected" "${selected[@]%%|*}" <<'EOF'
import re
import sys

out, failed, expected, names = sys.argv[1], sys.argv[2] == "1", sys.argv[3].split(), sys.argv[4:]
items = {}
for name in names:
    try:
        text = open(f"{out}/run.{name}.log").read()
    except OSError:
        continue
    for line in text.splitlines():
        if not line.startswith("ITEM "):
            continue
        fields = dict(part.split("=", 1) for part in line.split()[1:])
        item = items.setdefault(fields["name"], {"runs": 0, "events": 0, "verdict": "PASS", "least": None,
                                                 "most": None, "fields": fields})
        item["runs"] += 1
        item["events"] += int(fields["events"])
        if fields["verdict"] != "PASS":
            item["verdict"] = "FAIL"
        for key, better in (("least", min), ("most", max)):
            if fields[key] == "none":
                continue
            value = float(fields[key])
            if item[key] is None or better(value, item[key][0]) != item[key][0]:
                item[key] = (value, name)


def show(value):
    return str(int(value)) if value == int(value) else f"{value:.3f}"


passed = not failed
for name in expected:
    item = items.get(name)
    if item is None:
        print(f"FAIL {name}: no run reported it")
        passed = False
        continue
    fields = item["fields"]
    low, high = fields["low"], fields["high"]
    if low != "none" and high != "none" and low == high:
        bound = f"== {show(float(low))}"
    elif high != "none":
        bound = f"{'<' if fields['strict'] == '1' else '<='} {show(float(high))}"
    else:
        bound = f">= {show(float(low))}"
    pick = item["most"] if high != "none" else item["least"]
    if pick is None:
        worst = "none"
    elif low != "none" and low == high and item["least"][0] != item["most"][0]:
        worst = f"{show(item['least'][0])} to {show(item['most'][0])}"
    else:
        worst = show(pick[0])
    where = pick[1] if pick else "-"
    unit = fields["unit"].replace("_", " ")
    print(f"{item['verdict']} {name}: worst {worst} {unit}, bound {bound} {unit} ({where}, {item['events']} events in {item['runs']} runs)")
    if item["verdict"] != "PASS" or item["events"] == 0:
        passed = False
if passed:
    print(f"RESPONSE BOUNDS PASS: {len(expected)} items")
sys.exit(0 if passed else 1)
EOF
