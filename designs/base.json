{
  "top": "laiwu_ive",
  "files": [
    "rtl/ive_clock_gate.v",
    "rtl/ive_guess.v",
    "rtl/ive_intake.v",
    "rtl/ive_intake_compressor.v",
    "rtl/ive_intake_multiplier.v",
    "rtl/ive_loop.v",
    "rtl/ive_loop_booth_encode.v",
    "rtl/ive_loop_compressor.v",
    "rtl/ive_loop_decision.v",
    "rtl/ive_loop_multiplier.v",
    "rtl/ive_loop_normal_index.v",
    "rtl/ive_loop_normalize.v",
    "rtl/ive_quote_link.v",
    "rtl/ive_reset_sync.v",
    "rtl/ive_result_link.v",
    "rtl/ive_retire.v",
    "rtl/ive_ring_core.v",
    "rtl/ive_ring_handshake.v",
    "rtl/ive_ring_node.v",
    "rtl/ive_slot_control.v",
    "rtl/ive_slot_file.v",
    "rtl/ive_slot_queue.v",
    "rtl/ive_sram_256x128.v",
    "rtl/ive_sram_256x64.v",
    "rtl/ive_sync.v",
    "rtl/laiwu_ive.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "laiwu_ive_tb",
    "files": [
      "tb/laiwu_ive_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +ring_ns=1.25",
      "+test=latency +ring_ns=1.25",
      "+test=ring +ring_ns=1.25",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=reset_edge",
      "+test=forward +ring_ns=1.25",
      "+test=stress +ring_ns=1.25",
      "+test=limits +ring_ns=1.25",
      "+test=table_writes +ring_ns=1.25"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ive_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_quote",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}