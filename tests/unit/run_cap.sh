#!/usr/bin/env bash
# Capture unit bench: lint, Verilator build under build/cap, synthetic run, one run per case file
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/cap/bench"
mkdir -p "$build"
cd "$root"

sources=(rtl/cap_sincos.sv rtl/cap_front.sv rtl/cap_null_detect.sv rtl/cap_window.sv
         rtl/cap_guard_corr.sv rtl/cap_top.sv)
passed=0
failed=0

# RTL lint
if verilator --lint-only -Wall --top-module cap_top "${sources[@]}" > "$build/lint.log" 2>&1; then
  echo "PASS verilator --lint-only -Wall on rtl/cap_*.sv"
  passed=$((passed + 1))
else
  grep -E '%(Warning|Error)' "$build/lint.log" | head -20
  echo "FAIL verilator --lint-only -Wall on rtl/cap_*.sv"
  failed=$((failed + 1))
fi

# bench build, four compile jobs
if ! verilator --binary --timing --assert -j 4 -O3 -CFLAGS -O2 -Wno-fatal -Wno-lint -Wno-style \
       --top-module cap_tb --Mdir "$build" -o cap_tb \
       "${sources[@]}" tests/unit/cap_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL Verilator build of the capture bench"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

run() {
  local log=$1
  shift
  "$build/cap_tb" "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL)' "$log"
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$line" ] || [ $status -ne 0 ]; then
    tail -5 "$log"
    echo "FAIL bench run $log ended without a result (exit $status)"
    failed=$((failed + 1))
  fi
  if [ -n "$line" ]; then
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  fi
}

run "$build/synthetic.log"

# reference-model cases, when present
shopt -s nullglob
cases=(tests/cases/*/samples.hex)
if [ ${#cases[@]} -eq 0 ]; then
  echo "note: no tests/cases/*/samples.hex present, file-driven runs not made"
fi
for file in "${cases[@]}"; do
  name=$(basename "$(dirname "$file")")
  echo "case $name"
  run "$build/case_$name.log" "+samples=$file" "+expect=$(dirname "$file")/expect.hex"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
