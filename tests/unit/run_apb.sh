#!/usr/bin/env bash
# APB bridge unit bench (Verilator)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/scn/apb
mkdir -p "$out"
cd "$root"

# Uninitialized registers start from random values. The bench runs for well
# under a second, so its C++ is compiled without optimization.
verilator --binary --timing --assert -j 4 \
  --x-assign unique --x-initial unique \
  --timescale 1ns/1ps -Wno-fatal -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module apb_tb --Mdir "$out/obj" -o apb_tb \
  rtl/sync_bits.sv rtl/apb_bridge.sv \
  tests/unit/apb_tb.sv > "$out/build.log" 2>&1 || {
  tail -n 30 "$out/build.log"
  echo "apb: bench did not build"
  echo "0 passed, 1 failed"
  exit 1
}

set +e
"$out/obj/apb_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+5 \
  +verilator+error+limit+1000 > "$out/run.log" 2>&1
status=$?
set -e
grep -v -E '^[0-9]+ passed, [0-9]+ failed$|^- ' "$out/run.log" || true

# Assertions in the RTL count as failures, and so does a bench that stopped early
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1 || true)
assertions=$(grep -c 'Assertion failed' "$out/run.log" || true)
if [ -z "$summary" ]; then
  echo "apb: bench stopped before its summary (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=${summary%% passed*}
failed=${summary#*, }
failed=${failed%% failed}
failed=$((failed + assertions))
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "apb: bench exited with status $status"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
