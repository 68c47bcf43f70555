{
  "top": "mxu",
  "files": [
    "build/mxu_eco/src/rtl/cell_clock_gate.v",
    "build/mxu_eco/src/rtl/cell_clock_mux.v",
    "build/mxu_eco/src/rtl/cell_sync.v",
    "build/mxu_eco/src/rtl/mxu_reset_sync.v",
    "build/mxu_eco/src/rtl/mxu_tile.v",
    "build/mxu_eco/src/rtl/mxu_token_port.v",
    "build/mxu_eco/src/rtl/mxu_issue.v",
    "build/mxu_eco/src/rtl/mxu_weight_port.v",
    "build/mxu_eco/src/rtl/mxu_spine_row.v",
    "build/mxu_eco/src/rtl/mxu_result.v",
    "build/mxu_eco/src/rtl/mxu_counters.v",
    "build/mxu_eco/src/rtl/mxu_ring_node.v",
    "build/mxu_eco/src/rtl/mxu_ring_bridge.v",
    "build/mxu_eco/src/rtl/mxu.v"
  ],
  "inc": [
    "build/mxu_eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/mxu_eco/src/tb/mxu_tb.sv"
    ],
    "inc": [
      "build/mxu_eco/src/rtl"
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
      "+test=testmode +core_ns=10",
      "+test=guard"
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
      "constraints/mxu_1100/func.sdc"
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
