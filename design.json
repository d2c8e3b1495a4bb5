{
  "top": "urpf",
  "files": [
    "rtl/urpf.v",
    "rtl/urpf_axi_slave.v",
    "rtl/urpf_clock_gate.v",
    "rtl/urpf_counters.v",
    "rtl/urpf_dp_stage.v",
    "rtl/urpf_ingress.v",
    "rtl/urpf_leaf_stage.v",
    "rtl/urpf_level.v",
    "rtl/urpf_ram_2048x39.v",
    "rtl/urpf_ram_256x128.v",
    "rtl/urpf_ram_256x32.v",
    "rtl/urpf_ram_256x64.v",
    "rtl/urpf_ram_64x256.v",
    "rtl/urpf_regfile.v",
    "rtl/urpf_reset_sync.v",
    "rtl/urpf_set_stage.v",
    "rtl/urpf_update.v",
    "rtl/urpf_verdict.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ctrl",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "model/urpf_model.sv",
      "tb/tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=updates",
      "+test=corners",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/urpf_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}