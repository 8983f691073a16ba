#!/usr/bin/env bash
# Check that every item of the response testbench can fail, on mutants of the patched RTL or with a bound tightened.
# Usage: tests/response/mutants.sh [NAME...]   (no argument runs every check)
set -euo pipefail

cd "$(dirname "$0")/../.."
source_dir=build/first_beat/src
out=build/response/mutants

for tool in verilator python3 xargs; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done
if [ ! -d "$source_dir/rtl" ]; then
  echo "FAIL: $source_dir is missing, run make first-beat-source"
  exit 1
fi

# name | entries | items that must fail | plusargs (a tightened bound) or nothing (a mutant below)
checks=(
  "est_reopen_late|est_ready_1|est_ready_reopen|"
  "est_close_late|est_ready_1|est_ready_closed|"
  "framing_settle|est_ready_1|framing_result|"
  "result_moves|est_ready_1|result_hold|"
  "result_gap|est_ready_1|result_next_beat|"
  "ts_ready_late|ts_ready|ts_discard_ready ts_cut_ready|"
  "wait_start_late|ts_wait_error|ts_wait_start|"
  "wait_length_long|ts_wait_error|ts_wait_length|"
  "wait_last_short|ts_wait_error|ts_wait_last_edge|"
  "recut_longer|ts_windows|ts_recut_discarded|"
  "recut_early_ignored|ts_windows|ts_recut_discarded|"
  "recut_removed|ts_windows|ts_recut_kept|"
  "early_cleared_late|ts_windows|ts_recut_kept|"
  "limit_clear_late|ts_windows|ts_limit_discarded|"
  "opening_exception_removed|ts_windows|ts_limit_discarded|"
  "limit_clear_early|ts_windows|ts_limit_kept|"
  "ring_release_late|ring|ring_header ring_data|"
  "ring_header_early|ring|ring_header|"
  "status_sync_slow|status_3.3 status_10.013_4.05|status_bound status_idle|"
  "status_settle_long|status_3.3|status_reset|"
  "config_latch_last|config_10_3.3|config_before|"
  "reset_close_late|resets_10_3.3|reset_close_core reset_close_ring|"
  "reset_stage_extra|resets_10_3.3|reset_logic_core reset_logic_ring|"
  "reset_open_early|resets_10_3.3|reset_open_core reset_open_ring reset_first_core reset_first_ring|"
  "tight_est_ready_reset|resets_10_3.3|est_ready_reset|+high_est_ready_reset=20"
  "tight_config_apply|config_10_3.3|config_apply|+high_config_apply=30"
)

selected=()
for check in "${checks[@]}"; do
  name=${check%%|*}
  if [ $# -eq 0 ] || [[ " $* " == *" $name "* ]]; then
    selected+=("$check")
  fi
done
if [ ${#selected[@]} -eq 0 ]; then
  echo "FAIL: no check is named $*"
  exit 1
fi

# The clean build serves the tightened runs
tests/response/run.sh ring > /dev/null || { echo "FAIL: the clean testbench does not pass"; exit 1; }

# Mutant RTL copies, each with one change that must match exactly once
mkdir -p "$out"
python3 - "$source_dir/rtl" "$out" "${selected[@]%%|*}" <<'EOF'
import shutil
import sys

source, out, names = sys.argv[1], sys.argv[2], sys.argv[3:]

mutants = {
    "est_reopen_late": ("estimate_ingress.sv", [
        ("ready <= config_valid && !closing && !(held && !release_frame);",
         "ready <= config_valid && !closing && !held;")]),
    "est_close_late": ("estimate_ingress.sv", [
        ("ready <= config_valid && !closing && !(held && !release_frame);",
         "ready <= config_valid && !(held && !release_frame);")]),
    "framing_settle": ("measurement_control.sv", [
        ("if (settle_count == 3'd7) begin", "if (settle_count == 3'd6) begin")]),
    "result_moves": ("result_formatter.sv", [
        ("assign beat_load = ~beat_valid | (result_ready & ~port_close);",
         "assign beat_load = ~beat_valid | ~port_close;")]),
    "result_gap": ("result_formatter.sv", [
        ("assign result_valid = beat_valid & ~port_close;",
         "logic taken_seen;\n  always_ff @(posedge clk) taken_seen <= beat_taken;\n"
         "  assign result_valid = beat_valid & ~port_close & ~taken_seen;")]),
    "ts_ready_late": ("result_formatter.sv", [
        ("assign ts_ready = ~slot_full & ~port_close;", "assign ts_ready = ~slot_full & ~discard & ~port_close;")]),
    "wait_start_late": ("result_formatter.sv", [
        ("assign timestamp_found = slot_match && frame_offset == 2'd0;",
         "logic slot_seen;\n  always_ff @(posedge clk) slot_seen <= slot_full;\n"
         "  assign timestamp_found = slot_match && slot_seen && frame_offset == 2'd0;")]),
    "wait_length_long": ("result_formatter.sv", [
        ("localparam int TIMESTAMP_WAIT = 65536;", "localparam int TIMESTAMP_WAIT = 65537;")]),
    "wait_last_short": ("result_formatter.sv", [
        ("assign timestamp_found = slot_match && frame_offset == 2'd0;",
         "assign timestamp_found = slot_match && frame_offset == 2'd0 && wait_count < WAIT_BITS'(TIMESTAMP_WAIT - 14);")]),
    "recut_longer": ("result_formatter.sv", [
        ("  logic        slot_early;\n",
         "  logic        slot_early;\n  logic        slot_loaded;\n  always_ff @(posedge clk) slot_loaded <= slot_load;\n"),
        ("(frame_recut & slot_early & slot_frame == frame_number)",
         "(frame_recut & ~slot_loaded & slot_frame == frame_number)")]),
    "recut_early_ignored": ("result_formatter.sv", [
        ("(frame_recut & slot_early & slot_frame == frame_number)",
         "(frame_recut & slot_frame == frame_number)")]),
    "recut_removed": ("result_formatter.sv", [
        ("assign timestamp_dropped = slot_full & ((dropped_frames[slot_frame] & ~(frame_opening & opening_frame == slot_frame & ~slot_early))\n"
         "                                          | (frame_recut & slot_early & slot_frame == frame_number));",
         "assign timestamp_dropped = slot_full & dropped_frames[slot_frame] & ~(frame_opening & opening_frame == slot_frame & ~slot_early);")]),
    "early_cleared_late": ("result_formatter.sv", [
        ("  logic        slot_early;\n",
         "  logic        slot_early;\n  logic        slot_loaded;\n  always_ff @(posedge clk) slot_loaded <= slot_load;\n"),
        ("    end else if (slot_load) begin\n      slot_early <= 1'b0;",
         "    end else if (slot_loaded) begin\n      slot_early <= 1'b0;")]),
    "limit_clear_late": ("estimate_ingress.sv", [
        ("        dropped_frames[beat_frame] <= 1'b0;\n      end\n",
         "      end\n      if (clear_late) begin\n        dropped_frames[clear_frame] <= 1'b0;\n      end\n"),
        ("  always_ff @(posedge clk) begin\n    if (beat_valid && beat_first) begin\n      frame_number <= beat_frame;",
         "  logic clear_late;\n  logic [1:0] clear_frame;\n  always_ff @(posedge clk) begin\n"
         "    clear_late <= beat_valid && beat_first;\n    clear_frame <= beat_frame;\n  end\n\n"
         "  always_ff @(posedge clk) begin\n    if (beat_valid && beat_first) begin\n      frame_number <= beat_frame;")]),
    "opening_exception_removed": ("result_formatter.sv", [
        ("(dropped_frames[slot_frame] & ~(frame_opening & opening_frame == slot_frame & ~slot_early))",
         "dropped_frames[slot_frame]")]),
    "limit_clear_early": ("estimate_ingress.sv", [
        ("        dropped_frames[beat_frame] <= 1'b0;\n      end\n",
         "        dropped_frames[beat_frame] <= 1'b0;\n      end\n      if (accept && est_first) begin\n"
         "        dropped_frames[est_frame] <= 1'b0;\n      end\n"),
        ("  assign frame_opening = beat_valid && beat_first;\n  assign opening_frame = beat_frame;",
         "  assign frame_opening = accept && est_first;\n  assign opening_frame = est_frame;")]),
    "ring_release_late": ("ring_node.sv", [
        ("assign head_ready = (count == 2'd2) | ((count == 2'd1) & (~pending | release_header));",
         "assign head_ready = (count == 2'd2) | ((count == 2'd1) & ~pending);")]),
    "ring_header_early": ("ring_node.sv", [
        ("assign head_ready = (count == 2'd2) | ((count == 2'd1) & (~pending | release_header));",
         "assign head_ready = count != 2'd0;")]),
    "status_sync_slow": ("status_crossing.sv", [
        ("    .q   (ring_request)\n", "    .q   (ring_request_early)\n"),
        ("  logic        ring_request;\n",
         "  logic        ring_request;\n  logic        ring_request_early;\n"
         "  always_ff @(posedge ring_clk) ring_request <= ring_rst ? 1'b0 : ring_request_early;\n")]),
    "status_settle_long": ("status_crossing.sv", [
        ("logic [6:0]  settle_count;", "logic [7:0]  settle_count;"),
        ("assign settled = settle_count[6];", "assign settled = settle_count[7];")]),
    "config_latch_last": ("estimate_ingress.sv", [
        ("    if (accept && est_first) begin\n      frame_two_segments <= two_segments;",
         "    if (accept && est_last) begin\n      frame_two_segments <= two_segments;")]),
    "reset_close_late": ("reset_synchronizer.sv", [
        ("assign port_close = request_sync | reset_q | close_q;", "assign port_close = reset_q | close_q;")]),
    "reset_stage_extra": ("reset_synchronizer.sv", [
        ("    reset_q <= request_sync;\n", "    request_late <= request_sync;\n    reset_q <= request_late;\n"),
        ("  logic       reset_q;\n", "  logic       reset_q;\n  logic       request_late;\n")]),
    "reset_open_early": ("reset_synchronizer.sv", [
        ("hold_count <= 2'd3;", "hold_count <= 2'd2;")]),
}

for name in names:
    if name not in mutants:
        continue
    file, changes = mutants[name]
    folder = f"{out}/{name}/rtl"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source, folder)
    path = f"{folder}/{file}"
    text = open(path).read()
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"FAIL: mutant {name}: the text to change appears {text.count(old)} times in {file}")
        text = text.replace(old, new)
    open(path, "w").write(text)
EOF

# Each check in its own folder, two at a time
check_one() {
  local name=${1%%|*} rest=${1#*|}
  local entries=${rest%%|*}
  rest=${rest#*|}
  local plusargs=${rest#*|}
  local folder=$MUTANT_OUT/$name
  mkdir -p "$folder"
  if [ -n "$plusargs" ]; then
    # the clean build, with a bound tightened
    rm -rf "$folder/rtl"
    mkdir -p "$folder/obj"
    cp -p build/response/obj/bench build/response/obj/.stamp "$folder/obj/"
    # shellcheck disable=SC2086
    RESPONSE_OUT=$folder RESPONSE_PLUSARGS=$plusargs RESPONSE_JOBS=2 tests/response/run.sh $entries > "$folder/check.log" 2>&1 || true
  else
    # shellcheck disable=SC2086
    RESPONSE_RTL=$folder/rtl RESPONSE_OUT=$folder RESPONSE_JOBS=2 tests/response/run.sh $entries > "$folder/check.log" 2>&1 || true
  fi
}
export -f check_one
export MUTANT_OUT=$out
printf '%s\n' "${selected[@]}" | xargs -P 2 -I{} bash -c 'check_one "$1"' _ {}

# Caught when run.sh fails and its summary fails every item named
survivors=0
for check in "${selected[@]}"; do
  name=${check%%|*}
  rest=${check#*|}
  rest=${rest#*|}
  items=${rest%%|*}
  log=$out/$name/check.log
  for item in $items; do
    if grep -q "^FAIL $item: " "$log" 2> /dev/null && ! grep -q "^RESPONSE BOUNDS PASS" "$log"; then
      echo "caught   $name: $(grep -m 1 "^FAIL $item: " "$log")"
    else
      echo "SURVIVED $name: $item did not fail, see $log"
      survivors=$((survivors + 1))
    fi
  done
done
if [ "$survivors" -ne 0 ]; then
  echo "MUTANTS FAIL: $survivors survived"
  exit 1
fi
echo "MUTANTS PASS: ${#selected[@]} checks caught"
