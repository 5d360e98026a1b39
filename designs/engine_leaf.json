{
  "top": "dtt_engine",
  "files": [
    "build/leaf/rtl/dtt_pkg.sv",
    "build/leaf/rtl/dtt_clock_gate.sv",
    "build/leaf/rtl/dtt_node_ram.sv",
    "build/leaf/rtl/dtt_stack_ram.sv",
    "build/leaf/rtl/dtt_first_one.sv",
    "build/leaf/rtl/dtt_issue_arbiter.sv",
    "build/leaf/rtl/dtt_leading_zeros.sv",
    "build/leaf/rtl/dtt_context_table.sv",
    "build/leaf/rtl/dtt_node_store.sv",
    "build/leaf/rtl/dtt_pair_stack.sv",
    "build/leaf/rtl/dtt_pair_test.sv",
    "build/leaf/rtl/dtt_record_queue.sv",
    "build/leaf/rtl/dtt_walker.sv",
    "build/leaf/rtl/dtt_sync.sv",
    "build/leaf/rtl/dtt_reset_sync.sv",
    "build/leaf/rtl/dtt_reset_tree.sv",
    "build/leaf/rtl/dtt_record_fifo.sv",
    "build/leaf/rtl/dtt_ahb_regs.sv",
    "build/leaf/rtl/dtt_fabric_link.sv",
    "build/leaf/rtl/dtt_core_link.sv",
    "build/leaf/rtl/dtt_core_control.sv",
    "build/leaf/rtl/dtt_event_counters.sv",
    "build/leaf/rtl/dtt_fill_broadcast.sv",
    "build/leaf/rtl/dtt_root_dispatch.sv",
    "build/leaf/rtl/dtt_cc_merge.sv",
    "build/leaf/rtl/dtt_pp_merge_stage.sv",
    "build/leaf/rtl/dtt_pp_merge.sv",
    "build/leaf/rtl/dtt_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dtt_engine_tb",
    "files": [
      "build/leaf/tb/dtt_engine_if.sv",
      "build/leaf/tb/dtt_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/leaf/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/leaf/tests/cases",
      "+test=random +cases=build/leaf/tests/cases",
      "+test=leafpairs +cases=build/leaf/tests/cases",
      "+test=backpressure +cases=build/leaf/tests/cases",
      "+test=overlap +cases=build/leaf/tests/cases",
      "+test=config +cases=build/leaf/tests/cases",
      "+test=core_reset +cases=build/leaf/tests/cases",
      "+test=fabric_reset +cases=build/leaf/tests/cases",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +cases=build/leaf/tests/cases",
      "+test=deep +cases=build/leaf/tests/cases",
      "+test=overflow +cases=build/leaf/tests/cases",
      "+test=end_of_run +cases=build/leaf/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/leaf/model/dtt_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "dtt_walker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "constraints/engine.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
