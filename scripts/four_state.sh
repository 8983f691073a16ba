#!/usr/bin/env bash
# Four-state simulation in Icarus: no control output may be unknown after reset.
# Usage: scripts/four_state.sh [NETLIST]   (default: the RTL of design.json, or of FTM_DESIGN_JSON;
# FTM_CHECK_OUT names another work folder)
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FTM_CHECK_OUT:-build/four_state}
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "four_state: FAIL, iverilog is missing"; exit 1; }

if [ $# -ge 1 ]; then
  # Netlist with the kit's cell models in every Vt flavour
  python3 scripts/cell_models.py "$out/asap7_cells.v"
  sources=("$1" "$out/asap7_cells.v" tests/models/fakeram_256x128.sv)
else
  # Icarus can't read every SystemVerilog form of the RTL, so Yosys elaborates it first
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("'"${FTM_DESIGN_JSON:-design.json}"'"))["files"]))')
  yosys -q -p "read_slang tests/four_state/cell_boxes.sv ${rtl[*]} --top ftm_engine --empty-blackboxes; hierarchy -top ftm_engine; proc; chformal -remove; bwmuxmap; opt_clean; write_verilog -noattr $out/rtl.v" > "$out/elaborate.log" 2>&1 || {
    tail -5 "$out/elaborate.log"
    echo "four_state: FAIL, the RTL does not elaborate"
    exit 1
  }
  sources=("$out/rtl.v" tests/models/fakeram_256x128.sv tests/models/ICGx1_ASAP7_75t_R.sv)
fi

iverilog -g2012 -o "$out/sim" -s ftm_engine_xcheck "${sources[@]}" tests/four_state/ftm_engine_xcheck.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "four_state: FAIL, the simulation does not build"
  exit 1
}
timeout 600 vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
tail -8 "$out/run.log"
grep -q "^FOUR-STATE PASS" "$out/run.log" || { echo "four_state: FAIL"; exit 1; }
echo "four_state: PASS"
