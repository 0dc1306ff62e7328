{
  "top": "rast_top",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/rast_rec_fifo.sv",
    "rtl/rast_span_walker.sv",
    "rtl/rast_edge_eval.sv",
    "rtl/rast_clip_array.sv",
    "rtl/rast_span_gen.sv",
    "rtl/rast_accum.sv",
    "rtl/rast_tile_ram.sv",
    "rtl/rast_tile_ctrl.sv",
    "rtl/rast_drain.sv",
    "rtl/rast_blend.sv",
    "rtl/rast_lane_pack.sv",
    "rtl/rast_out_fifo.sv",
    "rtl/rast_lane_cfg.sv",
    "rtl/rast_lane.sv",
    "rtl/rast_sync.sv",
    "rtl/rast_reset_sync.sv",
    "rtl/rast_skid.sv",
    "rtl/rast_slice.sv",
    "rtl/rast_dispatch.sv",
    "rtl/rast_ring_node.sv",
    "rtl/rast_cfg_cross.sv",
    "rtl/rast_cfg_dist.sv",
    "rtl/rast_top_strip.sv",
    "rtl/rast_merge.sv",
    "rtl/rast_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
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
  "bench": {
    "top": "rast_top_tb",
    "files": [
      "rtl/macros/fakeregfile_128x64.sv",
      "tb/rast_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tile_order",
      "+test=order_error",
      "+test=empty_stall",
      "+test=random_ready +seed=1",
      "+test=random_ready +seed=2",
      "+test=config_change",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=commit_stall",
      "+test=ring",
      "+test=stress +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rast_model.py",
  "macros": [
    "fakeregfile_128x64",
    "rast_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rast_top/config.mk",
    "sdc": [
      "constraints/rast_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_period_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
