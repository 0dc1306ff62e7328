{
  "top": "rast_lane",
  "files": [
    "build/grade/src/rtl/rast_pkg.sv",
    "build/grade/src/rtl/rast_rec_fifo.sv",
    "build/grade/src/rtl/rast_span_walker.sv",
    "build/grade/src/rtl/rast_edge_eval.sv",
    "build/grade/src/rtl/rast_clip_array.sv",
    "build/grade/src/rtl/rast_span_gen.sv",
    "build/grade/src/rtl/rast_accum.sv",
    "build/grade/src/rtl/rast_tile_ram.sv",
    "build/grade/src/rtl/rast_tile_ctrl.sv",
    "build/grade/src/rtl/rast_drain.sv",
    "build/grade/src/rtl/rast_blend.sv",
    "build/grade/src/rtl/rast_lane_pack.sv",
    "build/grade/src/rtl/rast_out_fifo.sv",
    "build/grade/src/rtl/rast_lane_cfg.sv",
    "build/grade/src/rtl/rast_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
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
      "build/grade/src/rtl/macros/fakeregfile_128x64.sv",
      "build/grade/src/tb/rast_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/grade/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/grade/src/tests/cases +period_ns=0.6666",
      "+test=random_a +cases=build/grade/src/tests/cases +period_ns=0.6666",
      "+test=random_b +cases=build/grade/src/tests/cases +period_ns=0.6666",
      "+test=bypass +cases=build/grade/src/tests/cases +period_ns=0.6666",
      "+test=refill +cases=build/grade/src/tests/cases +period_ns=0.6666",
      "+test=sparse +cases=build/grade/src/tests/cases +period_ns=0.6666",
      "+test=config +cases=build/grade/src/tests/cases +period_ns=0.6666",
      "+test=reset_tile +cases=build/grade/src/tests/cases +period_ns=0.6666",
      "+test=reset_traffic +cases=build/grade/src/tests/cases +period_ns=0.6666",
      "+test=tie +cases=build/grade/src/tests/cases +period_ns=0.6666",
      "+test=reset_replay +cases=build/grade/src/tests/cases +period_ns=0.6666",
      "+test=steep_rate +cases=build/grade/src/tests/cases +period_ns=0.6666"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/grade/src/model/rast_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade/lane_config_a.mk",
    "sdc": [
      "constraints/rast_lane_1500_func.sdc"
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
