{
  "top": "cherimoya_tvc",
  "files": [
    "rtl/ahb_slave.sv",
    "rtl/alpha_gen.sv",
    "rtl/at_least.sv",
    "rtl/bilinear.sv",
    "rtl/blend.sv",
    "rtl/carry_save_sum.sv",
    "rtl/cdc_bridge.sv",
    "rtl/cdc_sync.sv",
    "rtl/cherimoya_tvc.sv",
    "rtl/clock_gate.sv",
    "rtl/coord_fifo.sv",
    "rtl/coord_gen.sv",
    "rtl/coord_path.sv",
    "rtl/difference.sv",
    "rtl/homography_interp.sv",
    "rtl/host_interface.sv",
    "rtl/matcher.sv",
    "rtl/multiplier_tree.sv",
    "rtl/out_stage.sv",
    "rtl/peak_finder.sv",
    "rtl/pixel_path.sv",
    "rtl/point_generator.sv",
    "rtl/popcount_csa.sv",
    "rtl/prefix_adder.sv",
    "rtl/reg_file.sv",
    "rtl/regfile_edge_patch.sv",
    "rtl/regfile_line_buffer.sv",
    "rtl/reset_copies.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_silhouette.sv",
    "rtl/sram_template_store.sv",
    "rtl/sram_tile_bank.sv",
    "rtl/tile_cache.sv",
    "rtl/tile_fetch.sv",
    "rtl/tile_span.sv",
    "rtl/tracker.sv",
    "rtl/tracking.sv",
    "rtl/veh_ingest.sv",
    "rtl/window_axis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cherimoya_tvc_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/dma_model.sv",
      "tb/cherimoya_tvc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=frames",
      "+test=backpressure",
      "+test=tile_miss",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_both",
      "+test=geometry",
      "+test=peaks",
      "+test=silhouette",
      "+test=tracking",
      "+test=tile_errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cherimoya_tvc.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
