#!/usr/bin/env bash
# Intake and initial guess unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${INTAKE_BUILD:-$root/build/unit-intake}
rtl=${INTAKE_RTL:-$root/rtl}
seed=${INTAKE_SEED:-1}
mkdir -p "$build"

# Write the vectors from the reference model
echo "intake: vectors, seed $seed"
python3 "$root/tests/unit/intake_vectors.py" "$build/vectors" --seed "$seed"

# Build the bench
echo "intake: verilator build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module intake_tb --Mdir "$build/obj" -o intake_tb \
    "$root/tests/unit/intake_tb.sv" \
    "$rtl/ive_intake.v" "$rtl/ive_guess.v" "$rtl/ive_intake_multiplier.v" "$rtl/ive_intake_compressor.v" \
    "$rtl/ive_sram_256x128.v" "$rtl/ive_sram_256x64.v" \
    "$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeram_256x64.v" \
    > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

# Run it and require the pass line
echo "intake: run"
"$build/obj/intake_tb" +vectors="$build/vectors" | tee "$build/run.log"
grep -E "^BENCH (PASS|FAIL)" "$build/run.log" | tail -1 | grep -qx "BENCH PASS"
