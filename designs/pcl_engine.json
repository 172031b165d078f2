{
  "top": "pcl_engine",
  "files": [
    "rtl/pcl_clock_gate.sv",
    "rtl/pcl_node_bank.sv",
    "rtl/pcl_rule_bank.sv",
    "rtl/pcl_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pcl_tb",
    "files": [
      "rtl/pcl_sync.sv",
      "rtl/pcl_reset_sync.sv",
      "rtl/pcl_update_sequencer.sv",
      "rtl/pcl_merge.sv",
      "rtl/pcl_ring_crossing.sv",
      "rtl/pcl_id_bit.sv",
      "rtl/pcl_ring_node.sv",
      "rtl/pcl_top.sv",
      "tb/pcl_tb_pkg.sv",
      "tb/pcl_tb_model.sv",
      "tb/pcl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=full_load",
      "+test=commits",
      "+test=buckets +verilator+rand+reset+2",
      "+test=ring",
      "+test=ring_reset +seed=3",
      "+test=core_reset +seed=5",
      "+test=resets +seed=1 +verilator+rand+reset+2",
      "+test=resets +seed=2 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcl_engine/config.mk",
    "sdc": [
      "constraints/pcl_engine.sdc"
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
