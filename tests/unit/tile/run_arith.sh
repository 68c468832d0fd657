#!/bin/bash
# Build and run the rotate-subtract and digit-split testbench in Verilator
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/tile}

mkdir -p "$build"
echo "building bru_arith_tb in $build"
verilator --binary --timing -j 4 -Wno-fatal --top-module bru_arith_tb \
  -Mdir "$build/obj" -o bru_arith_tb \
  "$root/rtl/tile/bru_rotate_subtract.sv" \
  "$root/rtl/tile/bru_digit_split.sv" \
  "$here/bru_arith_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

echo "running bru_arith_tb"
"$build/obj/bru_arith_tb"
