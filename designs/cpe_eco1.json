{
  "top": "cpe",
  "files": [
    "build/cpe_eco1/rtl/cpe.sv",
    "build/cpe_eco1/rtl/cpe_reset_tree.sv",
    "build/cpe_eco1/rtl/cpe_ingress.sv",
    "build/cpe_eco1/rtl/cpe_distributor.sv",
    "build/cpe_eco1/rtl/cpe_round_robin.sv",
    "build/cpe_eco1/rtl/cpe_collector.sv",
    "build/cpe_eco1/rtl/cpe_egress.sv",
    "build/cpe_eco1/rtl/cpe_weight_store.sv",
    "build/cpe_eco1/rtl/cpe_weight_sram.sv",
    "build/cpe_eco1/rtl/cpe_loader.sv",
    "build/cpe_eco1/rtl/cpe_apb_bridge.sv",
    "build/cpe_eco1/rtl/cpe_registers.sv",
    "build/cpe_eco1/rtl/cpe_sync.sv",
    "build/cpe_eco1/rtl/cpe_tile.sv",
    "build/cpe_eco1/rtl/cpe_projection.sv",
    "build/cpe_eco1/rtl/cpe_slots.sv",
    "build/cpe_eco1/rtl/cpe_regfile.sv",
    "build/cpe_eco1/rtl/cpe_lane.sv",
    "build/cpe_eco1/rtl/cpe_output_stage.sv",
    "build/cpe_eco1/rtl/cpe_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9596,
      "target_ns": 0.9596
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpe_tb",
    "files": [
      "build/cpe_eco1/tb/cpe_ref_pkg.sv",
      "build/cpe_eco1/tb/cpe_tb_pkg.sv",
      "build/cpe_eco1/tb/cpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random_mix +seed=2",
      "+test=latency_sizes +seed=3",
      "+test=backpressure +seed=4",
      "+test=reconfigure +seed=5",
      "+test=registers +seed=6",
      "+test=core_reset +seed=7",
      "+test=reset_sweep +seed=8",
      "+test=apb_reset +seed=9",
      "+test=bypass_timing +seed=10",
      "+test=bypass_count +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cpe_model.py",
  "macros": [
    "fakeram_256x64",
    "cpe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cpe/config.mk",
    "sdc": [
      "constraints/cpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "clusters_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
