#!/bin/bash
# Loop unit bench: vectors, Verilator build, run
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl=${LOOP_RTL:-rtl}
build=${LOOP_BUILD:-build/unit-loop}
seed=${LOOP_SEED:-1}

# Make the vectors from the reference model
python3 tests/unit/loop_vectors.py "$build/vectors" "$seed"

# Build the bench
echo "loop bench: building from $rtl"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
    --top-module loop_tb -Mdir "$build/obj" -o loop_tb \
    tests/unit/loop_tb.sv "$rtl"/ive_loop*.v "$rtl"/ive_sram_256x64.v tb/models/fakeram_256x64.v \
    > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }

# Run it
"$build/obj/loop_tb" +vectors="$build/vectors" | tee "$build/run.log"
grep -q "^BENCH PASS$" "$build/run.log"
