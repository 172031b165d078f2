{
  "top": "pcl_top",
  "files": [
    "build/pcl_top_eco/src/rtl/pcl_sync.sv",
    "build/pcl_top_eco/src/rtl/pcl_clock_gate.sv",
    "build/pcl_top_eco/src/rtl/pcl_reset_sync.sv",
    "build/pcl_top_eco/src/rtl/pcl_node_bank.sv",
    "build/pcl_top_eco/src/rtl/pcl_rule_bank.sv",
    "build/pcl_top_eco/src/rtl/pcl_engine.sv",
    "build/pcl_top_eco/src/rtl/pcl_update_sequencer.sv",
    "build/pcl_top_eco/src/rtl/pcl_merge.sv",
    "build/pcl_top_eco/src/rtl/pcl_ring_crossing.sv",
    "build/pcl_top_eco/src/rtl/pcl_id_bit.sv",
    "build/pcl_top_eco/src/rtl/pcl_ring_node.sv",
    "build/pcl_top_eco/src/rtl/pcl_top.sv"
  ],
  "inc": [],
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
    "top": "pcl_tb",
    "files": [
      "build/pcl_top_eco/src/tb/pcl_tb_pkg.sv",
      "build/pcl_top_eco/src/tb/pcl_tb_model.sv",
      "build/pcl_top_eco/src/tb/pcl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full_load",
      "+test=commits",
      "+test=buckets +verilator+rand+reset+2",
      "+test=ring",
      "+test=ring_reset +seed=3",
      "+test=core_reset +seed=5",
      "+test=resets +seed=1 +verilator+rand+reset+2",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=reserved +seed=4",
      "+test=two_nodes +seed=6",
      "+test=no_node +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "pcl_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcl_top/config.mk",
    "sdc": [
      "constraints/pcl_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mlookups_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
