#!/usr/bin/env bash
# Builds and runs the demodulator unit bench with Verilator.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/dem"
mkdir -p "$build"

sources=(
  "$root/rtl/xfm_pkg.sv"
  "$root/rtl/xfm_bank_arbiter.sv"
  "$root/rtl/dem_pkg.sv"
  "$root/rtl/dem_cmul.sv"
  "$root/rtl/dem_cordic.sv"
  "$root/rtl/dem_frac.sv"
  "$root/rtl/dem_walk.sv"
  "$root/rtl/dem_diff.sv"
  "$root/rtl/dem_sweep.sv"
  "$root/rtl/dem_ctrl.sv"
  "$root/rtl/dem_top.sv"
  "$root/tests/unit/dem_tb.sv"
)

if ! verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
     --top-module dem_tb -Mdir "$build/obj" -o dem_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/obj/dem_tb" > "$build/run.log" 2>&1
grep -v '^- ' "$build/run.log" | grep -Ev '^[0-9]+ passed, [0-9]+ failed$'

# A run that stops early (an assertion, a crash) has no summary and counts as a failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ -z "$summary" ]; then
  grep -E 'Error|stop' "$build/run.log" | head -n 5
  echo "$(grep -c '^PASS ' "$build/run.log") passed, $(( $(grep -c '^FAIL ' "$build/run.log") + 1 )) failed"
  exit 1
fi
echo "$summary"
case "$summary" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
