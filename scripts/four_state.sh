#!/usr/bin/env bash
# Four-state reset check of updraft_bgs in Icarus, on an RTL folder (rtl by default) or a netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${1:-rtl}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
out=build/checks/four_state/$(echo "${design%.v}" | tr -c 'A-Za-z0-9_\n' _)
mkdir -p "$out"

# Sources
if [ -d "$design" ]; then
  sources=("$design"/*_pkg.sv $(ls "$design"/*.sv | grep -v '_pkg\.sv$') tb/models/sky130_fd_sc_hd__*.v)
elif [ -f "$design" ]; then
  # The kit's flops and latches switch one time unit after their clock, so the gated clocks
  # and the registers behind them never race in a zero-delay netlist
  sources=(-DFUNCTIONAL -DUNIT_DELAY=#1 "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$design")
else
  echo "four_state: no RTL folder or netlist at $design"
  exit 1
fi

# Build and run
if ! iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb "${sources[@]}" \
    tb/models/sky130_sram_*.v tests/four_state/four_state_tb.sv > "$out/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/build.log" | tail -n 20
  echo "four_state: $design did not build"
  exit 1
fi
vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1 || true
grep -E '^FAIL|^ERROR|output samples|passed, ' "$out/run.log" || true

# Pass only on a complete run without failures, where RTL assertions count too
if grep -q '^ERROR' "$out/run.log" || ! grep -qE '^[1-9][0-9]* passed, 0 failed$' "$out/run.log"; then
  echo "four_state: failed on $design, log in $out/run.log"
  exit 1
fi
echo "four_state: $design passed"
