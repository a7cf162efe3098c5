#!/bin/sh
# Build and run the slot control unit bench
set -e
cd "$(dirname "$0")/../.."
rtl=${RTL:-rtl}
build=${BUILD:-build/unit-slots}
mkdir -p $build

echo "run_slots: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module slots_tb -Mdir $build/obj \
    tests/unit/slots_tb.sv \
    $rtl/ive_ring_core.v $rtl/ive_quote_link.v $rtl/ive_slot_control.v $rtl/ive_slot_file.v \
    $rtl/ive_slot_queue.v $rtl/ive_retire.v $rtl/ive_result_link.v $rtl/ive_clock_gate.v \
    $rtl/ive_loop_booth_encode.v $rtl/ive_loop_multiplier.v $rtl/ive_loop_compressor.v \
    tests/unit/ICGx1_ASAP7_75t_R.sv > $build/build.log 2>&1 || { cat $build/build.log; exit 1; }

echo "run_slots: running"
$build/obj/Vslots_tb | tee $build/run.log
grep -qx "BENCH PASS" $build/run.log && ! grep -q "BENCH FAIL" $build/run.log
