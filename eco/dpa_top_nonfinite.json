{
  "top": "dpa_top",
  "files": [
    "build/eco/nonfinite/rtl/dpa_pkg.sv",
    "build/eco/nonfinite/rtl/dpa_clock_gate.sv",
    "build/eco/nonfinite/rtl/dpa_sync.sv",
    "build/eco/nonfinite/rtl/dpa_reset_sync.sv",
    "build/eco/nonfinite/rtl/dpa_tile_input.sv",
    "build/eco/nonfinite/rtl/dpa_tile_tags.sv",
    "build/eco/nonfinite/rtl/dpa_column_dot.sv",
    "build/eco/nonfinite/rtl/dpa_column_scale.sv",
    "build/eco/nonfinite/rtl/dpa_column_accumulator.sv",
    "build/eco/nonfinite/rtl/dpa_column.sv",
    "build/eco/nonfinite/rtl/dpa_tile_drain.sv",
    "build/eco/nonfinite/rtl/dpa_tile.sv",
    "build/eco/nonfinite/rtl/dpa_operand_capture.sv",
    "build/eco/nonfinite/rtl/dpa_sequencer.sv",
    "build/eco/nonfinite/rtl/dpa_distribution.sv",
    "build/eco/nonfinite/rtl/dpa_apb_regs.sv",
    "build/eco/nonfinite/rtl/dpa_crossing.sv",
    "build/eco/nonfinite/rtl/dpa_fp32_multiply.sv",
    "build/eco/nonfinite/rtl/dpa_drain.sv",
    "build/eco/nonfinite/rtl/dpa_result_fifo.sv",
    "build/eco/nonfinite/rtl/dpa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpa_top_tb",
    "files": [
      "build/eco/nonfinite/tb/dpa_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=special",
      "+test=back_to_back",
      "+test=registers+nonfinite+nonfinite_reset +seed=1",
      "+test=window",
      "+test=core_reset +seed=1",
      "+test=apb_reset +seed=1",
      "+test=both_reset +seed=1",
      "+test=start_sweep +seed=1",
      "+test=reset_traffic +seed=1",
      "+test=reset_exchange +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpa_model.py",
  "macros": [
    "dpa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "build/eco/nonfinite/constraints/dpa_top_func.sdc"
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
