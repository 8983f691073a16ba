#!/usr/bin/env bash
# Unit benches of path_search, parabolic_interpolator and result_formatter.
# Run from the repository's root. BUILD and RTL override the build and RTL folders.
set -euo pipefail

BUILD=${BUILD:-build/unit_search}
RTL=${RTL:-rtl}
HERE=tests/unit/search
PYTHON=${PYTHON:-python3}
mkdir -p "$BUILD"

"$PYTHON" $HERE/search_vectors.py "$BUILD/search_vectors.hex" "$BUILD/interpolator_vectors.hex"
"$PYTHON" $HERE/result_vectors.py "$BUILD"

build() {
  local top=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal --top-module "$top" -Mdir "$BUILD/obj_$top" -o "$top" \
    "$HERE/$top.sv" "$@" > "$BUILD/build_$top.log" 2>&1
}

build tb_parabolic_interpolator "$RTL/parabolic_interpolator.sv"
build tb_path_search "$RTL/path_search.sv" "$RTL/parabolic_interpolator.sv" \
  rtl/sram_256x128.sv tests/models/fakeram_256x128.sv
build tb_result_formatter "$RTL/result_formatter.sv" rtl/clock_gate.sv tests/models/ICGx1_ASAP7_75t_R.sv

failed=0
for bench in tb_parabolic_interpolator tb_path_search tb_result_formatter; do
  case $bench in
    tb_result_formatter) vectors=$BUILD ;;
    tb_path_search) vectors=$BUILD/search_vectors.hex ;;
    *) vectors=$BUILD/interpolator_vectors.hex ;;
  esac
  "$BUILD/obj_$bench/$bench" +vectors="$vectors" > "$BUILD/$bench.log" 2>&1 || true
  grep -B1 -E '^(PASS|FAIL)$' "$BUILD/$bench.log" || echo "$bench: no verdict"
  if ! grep -qx PASS "$BUILD/$bench.log"; then
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "unit search: FAIL"
  exit 1
fi
echo "unit search: PASS"
