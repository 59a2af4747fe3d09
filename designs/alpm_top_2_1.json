{
  "top": "alpm_top",
  "files": [
    "build/alpm_top_2_1/src/rtl/alpm_pkg.sv",
    "build/alpm_top_2_1/src/rtl/alpm_async_fifo.sv",
    "build/alpm_top_2_1/src/rtl/alpm_bitmap.sv",
    "build/alpm_top_2_1/src/rtl/alpm_bucket_memory.sv",
    "build/alpm_top_2_1/src/rtl/alpm_cfg_framer.sv",
    "build/alpm_top_2_1/src/rtl/alpm_command_decode.sv",
    "build/alpm_top_2_1/src/rtl/alpm_core_port.sv",
    "build/alpm_top_2_1/src/rtl/alpm_fifo_reset_core.sv",
    "build/alpm_top_2_1/src/rtl/alpm_fifo_reset_mgmt.sv",
    "build/alpm_top_2_1/src/rtl/alpm_index_memory.sv",
    "build/alpm_top_2_1/src/rtl/alpm_key_port.sv",
    "build/alpm_top_2_1/src/rtl/alpm_lane_buffer.sv",
    "build/alpm_top_2_1/src/rtl/alpm_match_lane.sv",
    "build/alpm_top_2_1/src/rtl/alpm_match_select.sv",
    "build/alpm_top_2_1/src/rtl/alpm_mgmt_link.sv",
    "build/alpm_top_2_1/src/rtl/alpm_partition.sv",
    "build/alpm_top_2_1/src/rtl/alpm_partition_steer.sv",
    "build/alpm_top_2_1/src/rtl/alpm_pivot_compare.sv",
    "build/alpm_top_2_1/src/rtl/alpm_pivot_select.sv",
    "build/alpm_top_2_1/src/rtl/alpm_readback.sv",
    "build/alpm_top_2_1/src/rtl/alpm_readback_merge.sv",
    "build/alpm_top_2_1/src/rtl/alpm_result_select.sv",
    "build/alpm_top_2_1/src/rtl/alpm_rsp_port.sv",
    "build/alpm_top_2_1/src/rtl/alpm_sequencer.sv",
    "build/alpm_top_2_1/src/rtl/alpm_side_pipeline.sv",
    "build/alpm_top_2_1/src/rtl/alpm_sort_exchange.sv",
    "build/alpm_top_2_1/src/rtl/alpm_sort_layer.sv",
    "build/alpm_top_2_1/src/rtl/alpm_sort_network.sv",
    "build/alpm_top_2_1/src/rtl/alpm_sort_stage.sv",
    "build/alpm_top_2_1/src/rtl/alpm_split_select.sv",
    "build/alpm_top_2_1/src/rtl/alpm_stats_counter.sv",
    "build/alpm_top_2_1/src/rtl/alpm_top.sv",
    "build/alpm_top_2_1/src/rtl/alpm_update_bus.sv",
    "build/alpm_top_2_1/src/rtl/clock_gate.sv",
    "build/alpm_top_2_1/src/rtl/sram_256x64.sv",
    "build/alpm_top_2_1/src/rtl/sync_bit.sv",
    "build/alpm_top_2_1/src/rtl/sync_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mgmt_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alpm_tb",
    "files": [
      "build/alpm_top_2_1/src/tb/fakeram_256x64.sv",
      "build/alpm_top_2_1/src/tb/alpm_tb.sv"
    ],
    "inc": [
      "build/alpm_top_2_1/src/tb"
    ],
    "data": [
      "build/alpm_top_2_1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=cases +cases=build/alpm_top_2_1/src/tests/cases",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=resets",
      "+test=reset_sweep",
      "+test=backpressure",
      "+test=partitions",
      "+test=stats",
      "+test=full_seen"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/alpm_top_2_1/src/model/alpm_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "build/alpm_top_2_1/src/tb/fakeram_256x64.sv"
    },
    {
      "name": "alpm_partition"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/alpm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
