#!/usr/bin/env bash
# Transform engine unit bench (Verilator)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/xfm/unit
mkdir -p "$out"
cd "$root"

# X values from the macro models and uninitialized registers become random values
verilator --binary --timing --assert -j 4 -O2 \
  --x-assign unique --x-initial unique \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module xfm_tb --Mdir "$out/obj" -o xfm_tb \
  rtl/xfm_pkg.sv rtl/xfm_twiddle_rom.sv rtl/xfm_twiddle.sv rtl/xfm_multiplier.sv rtl/xfm_butterfly.sv \
  rtl/xfm_engine.sv rtl/xfm_bank_arbiter.sv rtl/sram_512x32.sv \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  tests/unit/xfm_tb.sv > "$out/build.log" 2>&1 || {
  tail -n 30 "$out/build.log"
  echo "xfm: bench did not build"
  echo "0 passed, 1 failed"
  exit 1
}

set +e
"$out/obj/xfm_tb" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+7 > "$out/run.log" 2>&1
status=$?
set -e
grep -v -E '^[0-9]+ passed, [0-9]+ failed$|Verilog \$finish' "$out/run.log" || true

# An assertion stops the simulation before the bench prints its summary.
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
  echo "xfm: simulation stopped early (exit status $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$summary"
[[ $summary == *" 0 failed" ]]
