#!/usr/bin/env bash
# Scan shift check of every chain in an updraft_bgs netlist (Icarus)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-}
if [ ! -f "$netlist" ]; then
  echo "scan_shift: no netlist at '$netlist'"
  exit 1
fi
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
out=build/checks/scan_shift/$(echo "${netlist%.v}" | tr -c 'A-Za-z0-9_\n' _)
mkdir -p "$out"

# No chain can hold more flops than the netlist has
flops=$(grep -cE '^\s*sky130_fd_sc_hd__[a-z]*df[a-z]*_[0-9]+\s' "$netlist" || true)
if [ "$flops" -eq 0 ]; then
  echo "scan_shift: no flops in $netlist"
  exit 1
fi

# Build and run
if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -DFUNCTIONAL -DUNIT_DELAY=#1 \
    "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" tb/models/sky130_sram_*.v "$netlist" \
    scripts/scan_shift_tb.sv > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "scan_shift: $netlist did not build"
  exit 1
fi
vvp -n "$out/scan_shift.vvp" +max_length="$flops" > "$out/run.log" 2>&1 || true
grep -E '^FAIL|^chain|passed, ' "$out/run.log" || true

if ! grep -qE '^8 passed, 0 failed$' "$out/run.log"; then
  echo "scan_shift: failed on $netlist, log in $out/run.log"
  exit 1
fi
echo "scan_shift: $netlist passed with $flops flops in the netlist"
