#!/usr/bin/env bash
# Scan controller unit bench (Verilator)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/scn/scn
mkdir -p "$out"
cd "$root"

# Uninitialized registers start from random values. The bench runs for well
# under a second, so its C++ is compiled without optimization.
verilator --binary --timing --assert -j 4 \
  --x-assign unique --x-initial unique \
  --timescale 1ns/1ps -Wno-fatal -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scn_tb --Mdir "$out/obj" -o scn_tb \
  rtl/scn_pkg.sv rtl/scn_table.sv rtl/scn_regs.sv rtl/scn_sequencer.sv rtl/scn_ring.sv \
  rtl/scn_format.sv rtl/scn_top.sv \
  tests/unit/scn_tb.sv > "$out/build.log" 2>&1 || {
  tail -n 30 "$out/build.log"
  echo "scn: bench did not build"
  echo "0 passed, 1 failed"
  exit 1
}

set +e
"$out/obj/scn_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+3 \
  +verilator+error+limit+1000 > "$out/run.log" 2>&1
status=$?
set -e
grep -v -E '^[0-9]+ passed, [0-9]+ failed$|^- ' "$out/run.log" || true

# Assertions in the RTL count as failures, and so does a bench that stopped early
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1 || true)
assertions=$(grep -c 'Assertion failed' "$out/run.log" || true)
if [ -z "$summary" ]; then
  echo "scn: bench stopped before its summary (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=${summary%% passed*}
failed=${summary#*, }
failed=${failed%% failed}
failed=$((failed + assertions))
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "scn: bench exited with status $status"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
