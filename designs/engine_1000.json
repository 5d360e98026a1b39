{
  "top": "dtt_engine",
  "files": [
    "rtl/dtt_pkg.sv",
    "rtl/dtt_clock_gate.sv",
    "rtl/dtt_node_ram.sv",
    "rtl/dtt_stack_ram.sv",
    "rtl/dtt_first_one.sv",
    "rtl/dtt_issue_arbiter.sv",
    "rtl/dtt_leading_zeros.sv",
    "rtl/dtt_context_table.sv",
    "rtl/dtt_node_store.sv",
    "rtl/dtt_pair_stack.sv",
    "rtl/dtt_pair_test.sv",
    "rtl/dtt_record_queue.sv",
    "rtl/dtt_walker.sv",
    "rtl/dtt_sync.sv",
    "rtl/dtt_reset_sync.sv",
    "rtl/dtt_reset_tree.sv",
    "rtl/dtt_record_fifo.sv",
    "rtl/dtt_ahb_regs.sv",
    "rtl/dtt_fabric_link.sv",
    "rtl/dtt_core_link.sv",
    "rtl/dtt_core_control.sv",
    "rtl/dtt_event_counters.sv",
    "rtl/dtt_fill_broadcast.sv",
    "rtl/dtt_root_dispatch.sv",
    "rtl/dtt_cc_merge.sv",
    "rtl/dtt_pp_merge_stage.sv",
    "rtl/dtt_pp_merge.sv",
    "rtl/dtt_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "tb/dtt_engine_if.sv",
      "tb/dtt_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=leafpairs",
      "+test=backpressure",
      "+test=overlap",
      "+test=config",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=deep",
      "+test=overflow",
      "+test=end_of_run"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dtt_model.py",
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
