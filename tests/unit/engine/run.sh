#!/bin/bash
# Engine unit benches in Verilator: lint, multiplier, the four phases at both
# ends of q, and the twiddle checker on a bad input
#
# run.sh [BUILD_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=${1:-${TMPDIR:-/tmp}/bru_engine_unit}
mkdir -p "$build"
here=tests/unit/engine
rtl=(rtl/bru_pkg.sv rtl/lib/bru_clock_gate.sv rtl/lib/bru_mod_add.sv rtl/lib/bru_mod_sub.sv
     rtl/lib/bru_ram_bank.sv rtl/lib/bru_ram_twiddle.sv rtl/macros/ICGx1_ASAP7_75t_R.sv
     rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram_256x128.sv
     rtl/engine/bru_booth_recode.sv rtl/engine/bru_booth_rows.sv rtl/engine/bru_csa_tree.sv
     rtl/engine/bru_mont_mul.sv rtl/engine/bru_butterfly.sv rtl/engine/bru_ntt_agu.sv
     rtl/engine/bru_twiddle.sv rtl/engine/bru_engine_ctrl.sv rtl/engine/bru_engine.sv)
passed=0
failed=0

# Record one result
record() {
  if [ "$2" -eq 0 ]; then
    echo "run.sh: $1 passed"
    passed=$((passed + 1))
  else
    echo "run.sh: $1 FAILED (logs in $build)"
    failed=$((failed + 1))
  fi
}

# Lint the engine
echo "run.sh: lint"
verilator --lint-only -Wall "$here/lint.vlt" --top-module bru_engine "${rtl[@]}" --Mdir "$build/lint" \
  > "$build/lint.log" 2>&1
record lint $?

# Build a bench: name, top, sources
build_bench() {
  echo "run.sh: building $1"
  verilator --binary --timing -j 4 -Wno-fatal --top-module "$2" "${@:3}" --Mdir "$build/$1" -o "$1" \
    > "$build/$1.build.log" 2>&1
}

# Multiplier against the definition of mont
if build_bench mont bru_mont_mul_tb rtl/lib/bru_clock_gate.sv rtl/macros/ICGx1_ASAP7_75t_R.sv \
     rtl/engine/bru_booth_recode.sv rtl/engine/bru_booth_rows.sv rtl/engine/bru_csa_tree.sv \
     rtl/engine/bru_mont_mul.sv "$here/bru_mont_mul_tb.sv"; then
  echo "run.sh: running mont"
  "$build/mont/mont" > "$build/mont.log" 2>&1 && grep -q '^1 passed, 0 failed' "$build/mont.log"
  record mont $?
else
  record mont 1
fi

# Phases against the reference model, at the smallest and the largest q
if build_bench phases bru_engine_phases_tb "${rtl[@]}" tests/assertions/bru_engine_checks.sv \
     "$here/bru_engine_phases_tb.sv"; then
  for case in 0x8013:1 0xFFF0:2; do
    q_high=${case%%:*}
    seed=${case##*:}
    folder="$build/cases_$q_high"
    echo "run.sh: phases at q_high $q_high"
    if python3 "$here/engine_cases.py" "$folder" --q-high "$q_high" --seed "$seed" > "$build/cases_$q_high.log" 2>&1; then
      "$build/phases/phases" +cases="$folder" > "$build/phases_$q_high.log" 2>&1 \
        && grep -q '^1 passed, 0 failed' "$build/phases_$q_high.log"
      status=$?
      grep 'FIGURE' "$build/phases_$q_high.log"
      record "phases at q_high $q_high" $status
    else
      record "phases at q_high $q_high" 1
    fi
  done
else
  record phases 1
fi

# The twiddle checker must stop a bench that writes a table in the cycle that
# reads it
if build_bench collision bru_twiddle_collision_tb rtl/lib/bru_clock_gate.sv \
     rtl/macros/ICGx1_ASAP7_75t_R.sv rtl/lib/bru_ram_twiddle.sv rtl/macros/fakeram_256x128.sv \
     rtl/engine/bru_twiddle.sv tests/assertions/bru_engine_checks.sv "$here/bru_twiddle_collision_tb.sv"; then
  echo "run.sh: running the twiddle collision"
  "$build/collision/collision" > "$build/collision.log" 2>&1
  grep -q 'Assertion failed.*table 0 written and read in one cycle' "$build/collision.log"
  record "twiddle checker fires on a collision" $?
else
  record "twiddle checker fires on a collision" 1
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
