{
  "top": "dtt_walker",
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
    "rtl/dtt_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": null,
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/walker/config.mk",
    "sdc": [
      "constraints/walker.sdc"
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
