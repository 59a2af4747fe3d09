{
  "top": "alpm_partition",
  "files": [
    "rtl/alpm_pkg.sv",
    "rtl/wide/alpm_bucket_memory.sv",
    "rtl/alpm_match_lane.sv",
    "rtl/alpm_match_select.sv",
    "rtl/alpm_partition.sv",
    "rtl/alpm_readback.sv",
    "rtl/alpm_sort_exchange.sv",
    "rtl/alpm_sort_layer.sv",
    "rtl/alpm_sort_network.sv",
    "rtl/alpm_sort_stage.sv",
    "rtl/wide/sram_256x256.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "alpm_partition_tb",
    "files": [
      "tb/wide/fakeram7_256x256.sv",
      "tb/alpm_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+seed=1",
      "+seed=2",
      "+seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/alpm_model.py",
  "macros": [
    {
      "name": "fakeram7_256x256",
      "model": "tb/wide/fakeram7_256x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/alpm_partition_wide_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
