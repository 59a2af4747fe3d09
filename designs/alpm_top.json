{
  "top": "alpm_top",
  "files": [
    "rtl/alpm_pkg.sv",
    "rtl/alpm_async_fifo.sv",
    "rtl/alpm_bitmap.sv",
    "rtl/alpm_bucket_memory.sv",
    "rtl/alpm_cfg_framer.sv",
    "rtl/alpm_command_decode.sv",
    "rtl/alpm_core_port.sv",
    "rtl/alpm_fifo_reset_core.sv",
    "rtl/alpm_fifo_reset_mgmt.sv",
    "rtl/alpm_index_memory.sv",
    "rtl/alpm_key_port.sv",
    "rtl/alpm_lane_buffer.sv",
    "rtl/alpm_match_lane.sv",
    "rtl/alpm_match_select.sv",
    "rtl/alpm_mgmt_link.sv",
    "rtl/alpm_partition.sv",
    "rtl/alpm_partition_steer.sv",
    "rtl/alpm_pivot_compare.sv",
    "rtl/alpm_pivot_select.sv",
    "rtl/alpm_readback.sv",
    "rtl/alpm_readback_merge.sv",
    "rtl/alpm_result_select.sv",
    "rtl/alpm_rsp_port.sv",
    "rtl/alpm_sequencer.sv",
    "rtl/alpm_side_pipeline.sv",
    "rtl/alpm_sort_exchange.sv",
    "rtl/alpm_sort_layer.sv",
    "rtl/alpm_sort_network.sv",
    "rtl/alpm_sort_stage.sv",
    "rtl/alpm_split_pass.sv",
    "rtl/alpm_split_select.sv",
    "rtl/alpm_stats_counter.sv",
    "rtl/alpm_top.sv",
    "rtl/alpm_update_bus.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "tb/fakeram_256x64.sv",
      "tb/alpm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=cases +period_ns=0.833",
      "+test=workload +period_ns=0.833",
      "+test=update_streams +period_ns=0.833",
      "+test=random +seed=1 +period_ns=0.833",
      "+test=random +seed=2 +period_ns=0.833",
      "+test=directed +period_ns=0.833",
      "+test=resets +period_ns=0.833",
      "+test=reset_sweep +period_ns=0.833",
      "+test=backpressure +period_ns=0.833",
      "+test=partitions +period_ns=0.833",
      "+test=stats +period_ns=0.833",
      "+test=full_seen +period_ns=0.833"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/alpm_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/fakeram_256x64.sv"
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
