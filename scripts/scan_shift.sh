#!/usr/bin/env bash
# Scan shift simulation in Icarus through every chain of a stitched netlist.
# Usage: scripts/scan_shift.sh NETLIST   (FTM_CHECK_OUT names another work folder)
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?usage: scripts/scan_shift.sh NETLIST}
out=${FTM_CHECK_OUT:-build/scan}
mkdir -p "$out"
test -f "$netlist" || { echo "scan_shift: FAIL, no netlist $netlist"; exit 1; }
command -v iverilog >/dev/null || { echo "scan_shift: FAIL, iverilog is missing"; exit 1; }

python3 scripts/cell_models.py "$out/asap7_cells.v"
iverilog -g2012 -o "$out/sim" -s scan_shift_tb "$out/asap7_cells.v" tests/models/fakeram_256x128.sv \
  "$netlist" tests/scan/scan_shift_tb.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "scan_shift: FAIL, the simulation does not build"
  exit 1
}
timeout 1200 vvp -n "$out/sim" > "$out/run.log" 2>&1 || true
grep -E "^chain|SCAN SHIFT" "$out/run.log" || tail -5 "$out/run.log"
grep -q "^SCAN SHIFT PASS" "$out/run.log" || { echo "scan_shift: FAIL"; exit 1; }
echo "scan_shift: PASS"
