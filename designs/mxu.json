{
  "top": "mxu",
  "files": [
    "rtl/cell_clock_gate.v",
    "rtl/cell_clock_mux.v",
    "rtl/cell_sync.v",
    "rtl/mxu_reset_sync.v",
    "rtl/mxu_tile.v",
    "rtl/mxu_token_port.v",
    "rtl/mxu_issue.v",
    "rtl/mxu_weight_port.v",
    "rtl/mxu_spine_row.v",
    "rtl/mxu_result.v",
    "rtl/mxu_counters.v",
    "rtl/mxu_ring_node.v",
    "rtl/mxu_ring_bridge.v",
    "rtl/mxu.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "mxu_tb",
    "files": [
      "tb/mxu_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=segments",
      "+test=weights",
      "+test=config",
      "+test=ring",
      "+test=resets",
      "+test=model",
      "+test=transfers +core_ns=7",
      "+test=transfers +core_ns=13 +seed=2",
      "+test=testmode +core_ns=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mxu/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
