{
  "top": "dpa_top",
  "files": [
    "rtl/dpa_pkg.sv",
    "rtl/dpa_clock_gate.sv",
    "rtl/dpa_sync.sv",
    "rtl/dpa_reset_sync.sv",
    "rtl/dpa_tile_input.sv",
    "rtl/dpa_tile_tags.sv",
    "rtl/dpa_column_dot.sv",
    "rtl/dpa_column_scale.sv",
    "rtl/dpa_column_accumulator.sv",
    "rtl/dpa_column.sv",
    "rtl/dpa_tile_drain.sv",
    "rtl/dpa_tile.sv",
    "rtl/dpa_operand_capture.sv",
    "rtl/dpa_sequencer.sv",
    "rtl/dpa_distribution.sv",
    "rtl/dpa_apb_regs.sv",
    "rtl/dpa_crossing.sv",
    "rtl/dpa_fp32_multiply.sv",
    "rtl/dpa_drain.sv",
    "rtl/dpa_result_fifo.sv",
    "rtl/dpa_top.sv"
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
      "tb/dpa_top_tb.sv"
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
      "+test=core_reset+reset_after_last_beat +seed=1",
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
      "constraints/dpa_top_func.sdc"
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