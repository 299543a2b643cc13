{
  "top": "dpa_tile",
  "files": [
    "rtl/dpa_pkg.sv",
    "rtl/dpa_clock_gate.sv",
    "rtl/dpa_tile_input.sv",
    "rtl/dpa_tile_tags.sv",
    "rtl/dpa_column_dot.sv",
    "rtl/dpa_column_scale.sv",
    "rtl/dpa_column_accumulator.sv",
    "rtl/dpa_column.sv",
    "rtl/dpa_tile_drain.sv",
    "rtl/dpa_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dpa_tile_tb",
    "files": [
      "tb/dpa_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=special",
      "+test=drain",
      "+test=reset",
      "+test=back_to_back",
      "+test=cancel",
      "+test=random_1",
      "+test=random_2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpa_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/dpa_tile.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}