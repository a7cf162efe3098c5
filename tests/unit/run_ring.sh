#!/bin/sh
# Register ring unit testbench

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/unit-ring"
cd "$root"
mkdir -p "$out"

ring="rtl/ive_ring_node.v rtl/ive_ring_handshake.v rtl/ive_sync.v rtl/ive_reset_sync.v rtl/ive_clock_gate.v tests/unit/ICGx1_ASAP7_75t_R.sv"
wrappers="rtl/ive_sram_256x64.v rtl/ive_sram_256x128.v"
models="tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v"

# lint each module on its own
for module in ive_ring_node ive_ring_handshake ive_sync ive_reset_sync ive_sram_256x64 ive_sram_256x128 ive_clock_gate; do
    echo "lint: $module"
    verilator --lint-only -Wall --quiet-stats --top-module "$module" $ring $wrappers $models
done

# build the bench
echo "build: ring_tb"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ring_tb -Mdir "$out/ring_tb" \
    tests/unit/ring_tb.sv $ring > "$out/ring_tb.build.log" 2>&1 || { tail -20 "$out/ring_tb.build.log"; exit 1; }

# run with three clock phases
status=0
for seed in 1 2 3; do
    echo "run: ring_tb +seed=$seed"
    "$out/ring_tb/Vring_tb" +seed=$seed > "$out/ring_tb.seed$seed.log" 2>&1 || true
    grep -v '^- ' "$out/ring_tb.seed$seed.log" | sed 's/^/  /'
    if [ "$(grep -v '^- ' "$out/ring_tb.seed$seed.log" | tail -1)" != "BENCH PASS" ]; then
        status=1
    fi
done
exit $status
