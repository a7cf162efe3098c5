#!/bin/sh
# SRAM and clock gate wrapper unit testbench

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/unit-ring"
cd "$root"
mkdir -p "$out"

files="rtl/ive_sram_256x64.v rtl/ive_sram_256x128.v rtl/ive_clock_gate.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tests/unit/ICGx1_ASAP7_75t_R.sv"

# build and run the bench
echo "build: wrappers_tb"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module wrappers_tb -Mdir "$out/wrappers_tb" \
    tests/unit/wrappers_tb.sv $files > "$out/wrappers_tb.build.log" 2>&1 || { tail -20 "$out/wrappers_tb.build.log"; exit 1; }
echo "run: wrappers_tb"
"$out/wrappers_tb/Vwrappers_tb" > "$out/wrappers_tb.log" 2>&1 || true
grep -v '^- ' "$out/wrappers_tb.log" | sed 's/^/  /'
[ "$(grep -v '^- ' "$out/wrappers_tb.log" | tail -1)" = "BENCH PASS" ]
