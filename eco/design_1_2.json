{
  "top": "perlite",
  "files": [
    "build/rev1_2/rtl/clock_gate.v",
    "build/rev1_2/rtl/sram_way_key.v",
    "build/rev1_2/rtl/sram_way_rest.v",
    "build/rev1_2/rtl/sram_desc.v",
    "build/rev1_2/rtl/key_ingress.v",
    "build/rev1_2/rtl/key_store.v",
    "build/rev1_2/rtl/sorted_list.v",
    "build/rev1_2/rtl/scheduler.v",
    "build/rev1_2/rtl/lane_front.v",
    "build/rev1_2/rtl/lane_back.v",
    "build/rev1_2/rtl/result_egress.v",
    "build/rev1_2/rtl/axi_front.v",
    "build/rev1_2/rtl/csr.v",
    "build/rev1_2/rtl/perlite.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.04,
      "target_ns": 1.04
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.08,
      "target_ns": 2.08
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "perlite_tb",
    "files": [
      "build/rev1_2/tb/perlite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/rev1_1"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=backpressure",
      "+test=updates",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=empty",
      "+test=axi",
      "+test=skew",
      "+test=ranking",
      "+test=clear",
      "+test=reset_ready"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/perlite_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/perlite_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_key",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}