#!/usr/bin/env bash
# FIC decoder unit bench under Verilator at ACS_UNITS 64, 32 and 16
set -uo pipefail
cd "$(dirname "$0")/../.."

root=$(pwd)
out="$root/build/fic"
mkdir -p "$out"

if ! command -v verilator >/dev/null; then
    echo "verilator not found"
    echo "0 passed, 1 failed"
    exit 1
fi

sources=(
    "$root/rtl/fic_pkg.sv"
    $(ls "$root"/rtl/fic_*.sv | grep -v '/fic_pkg.sv$')
    "$root/rtl/sram_256x32.sv"
    "$root/rtl/sram_1024x8.sv"
    "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    "$root/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"
    "$root/tests/unit/fic_tb.sv"
)

# name, ACS_UNITS, STRETCH
configs=(
    "acs64 64 0"
    "acs64_stretch 64 1"
    "acs32 32 0"
    "acs16 16 0"
)

# four builds side by side, one compile job each
build() {
    local name=$1 units=$2 stretch=$3
    verilator --binary --timing --assert -j 1 \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module fic_tb -GACS_UNITS="$units" -GSTRETCH="$stretch" \
        -Mdir "$out/$name" -o fic_tb "${sources[@]}" \
        >"$out/$name.build.log" 2>&1
    echo $? >"$out/$name.build.status"
}

for config in "${configs[@]}"; do
    build $config &
done
wait

passed=0
failed=0

# lint of the RTL alone at every size
rtl=("$root/rtl/fic_pkg.sv" $(ls "$root"/rtl/fic_*.sv | grep -v '/fic_pkg.sv$'))
for units in 64 32 16; do
    if verilator --lint-only -Wall -GACS_UNITS=$units --top-module fic_top "${rtl[@]}" \
        >"$out/lint_$units.log" 2>&1; then
        echo "lint ACS_UNITS=$units: clean"
        passed=$((passed + 1))
    else
        echo "lint ACS_UNITS=$units: warnings, see $out/lint_$units.log"
        failed=$((failed + 1))
    fi
done

for config in "${configs[@]}"; do
    set -- $config
    name=$1
    if [ "$(cat "$out/$name.build.status" 2>/dev/null)" != 0 ]; then
        echo "$name: build failed, see $out/$name.build.log"
        failed=$((failed + 1))
        continue
    fi
    "$out/$name/fic_tb" >"$out/$name.log" 2>&1
    status=$?
    grep -E '^(FAIL|INFO)' "$out/$name.log" | sed "s/^/$name: /"
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -1)
    if [ -z "$summary" ] || [ $status -ne 0 ]; then
        echo "$name: simulation ended without its summary (status $status), see $out/$name.log"
        failed=$((failed + 1))
        continue
    fi
    echo "$name: $summary"
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
