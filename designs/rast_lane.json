{
  "top": "rast_lane",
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
    "rtl/rast_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rast_lane_tb",
    "files": [
      "rtl/macros/fakeregfile_128x64.sv",
      "tb/rast_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_a",
      "+test=random_b",
      "+test=bypass",
      "+test=refill",
      "+test=sparse",
      "+test=config",
      "+test=reset_tile",
      "+test=reset_traffic",
      "+test=steep",
      "+test=reset_replay",
      "+test=steep_rate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rast_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rast_lane/config_a.mk",
    "sdc": [
      "constraints/rast_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_period_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
