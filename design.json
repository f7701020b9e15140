{
  "top": "tipton_rdd",
  "files": [
    "rtl/rdd_sync.sv",
    "rtl/rdd_reset_sync.sv",
    "rtl/rdd_clock_gate.sv",
    "rtl/rdd_async_fifo.sv",
    "rtl/rdd_sram_512x64.sv",
    "rtl/rdd_sram_256x64.sv",
    "rtl/rdd_sram_256x48.sv",
    "rtl/rdd_sram_64x64.sv",
    "rtl/rdd_acq_reducer.sv",
    "rtl/rdd_pyramid_writer.sv",
    "rtl/rdd_pyramid_bank.sv",
    "rtl/rdd_reciprocal.sv",
    "rtl/rdd_column_walker.sv",
    "rtl/rdd_readout_control.sv",
    "rtl/rdd_zoom_mapper.sv",
    "rtl/rdd_reorder_buffer.sv",
    "rtl/rdd_column_reducer.sv",
    "rtl/rdd_output.sv",
    "rtl/rdd_regs.sv",
    "rtl/rdd_clock_control.sv",
    "rtl/tipton_rdd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "clk_cfg",
      "period_ns": 17.0213,
      "target_ns": 17.0213
    },
    {
      "port": "clk_acq",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_pix",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_acq_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tipton_rdd_tb",
    "files": [
      "model/rdd_model_pkg.sv",
      "tb/rdd_bench_pkg.sv",
      "tb/rdd_bench_if.sv",
      "tb/rdd_hub.sv",
      "tb/rdd_column_sink.sv",
      "tb/rdd_front_end.sv",
      "tb/rdd_cfg_master.sv",
      "tb/rdd_bench.sv",
      "tb/tipton_rdd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reorder",
      "+test=roll_overrun",
      "+test=filling",
      "+test=resets",
      "+test=reset_min",
      "+test=modes",
      "+test=registers",
      "+test=narrow",
      "+test=level2",
      "+test=reorder +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tipton_rdd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_items_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
