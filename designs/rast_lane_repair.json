{
  "top": "rast_lane",
  "files": [
    "build/repair/src/rtl/rast_pkg.sv",
    "build/repair/src/rtl/rast_rec_ram.sv",
    "build/repair/src/rtl/rast_rec_fifo.sv",
    "build/repair/src/rtl/rast_row_trim.sv",
    "build/repair/src/rtl/rast_span_walker.sv",
    "build/repair/src/rtl/rast_edge_eval.sv",
    "build/repair/src/rtl/rast_clip_array.sv",
    "build/repair/src/rtl/rast_span_gen.sv",
    "build/repair/src/rtl/rast_accum.sv",
    "build/repair/src/rtl/rast_tile_ram.sv",
    "build/repair/src/rtl/rast_tile_ctrl.sv",
    "build/repair/src/rtl/rast_drain.sv",
    "build/repair/src/rtl/rast_blend.sv",
    "build/repair/src/rtl/rast_lane_pack.sv",
    "build/repair/src/rtl/rast_out_fifo.sv",
    "build/repair/src/rtl/rast_lane_cfg.sv",
    "build/repair/src/rtl/rast_lane.sv"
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
      "build/repair/src/rtl/macros/fakeregfile_128x64.sv",
      "build/repair/src/tb/rast_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/repair/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/repair/src/tests/cases",
      "+test=random_a +cases=build/repair/src/tests/cases",
      "+test=random_b +cases=build/repair/src/tests/cases",
      "+test=bypass +cases=build/repair/src/tests/cases",
      "+test=refill +cases=build/repair/src/tests/cases",
      "+test=sparse +cases=build/repair/src/tests/cases",
      "+test=config +cases=build/repair/src/tests/cases",
      "+test=reset_tile +cases=build/repair/src/tests/cases",
      "+test=reset_traffic +cases=build/repair/src/tests/cases",
      "+test=tie +cases=build/repair/src/tests/cases",
      "+test=reset_replay +cases=build/repair/src/tests/cases",
      "+test=steep_rate +cases=build/repair/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/repair/src/model/rast_model.py",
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
