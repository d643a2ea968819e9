{
  "top": "cfr",
  "files": [
    "rtl/cfr_pkg.sv",
    "rtl/cfr_tables_pkg.sv",
    "rtl/cfr_sync.sv",
    "rtl/cfr_reset_sync.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_sram_128x64.sv",
    "rtl/cfr_sram_256x32.sv",
    "rtl/cfr_sram_64x28.sv",
    "rtl/cfr_input.sv",
    "rtl/cfr_delay_line.sv",
    "rtl/cfr_predictor.sv",
    "rtl/cfr_clusterer.sv",
    "rtl/cfr_pool_tap.sv",
    "rtl/cfr_pool_generator.sv",
    "rtl/cfr_pool.sv",
    "rtl/cfr_complex_mac.sv",
    "rtl/cfr_solver_excess.sv",
    "rtl/cfr_solver_sine.sv",
    "rtl/cfr_solver.sv",
    "rtl/cfr_regs.sv",
    "rtl/cfr_apb.sv",
    "rtl/cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "pclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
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
    "top": "cfr_tb",
    "files": [
      "tb/cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/g1228"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=g1228/workload",
      "+test=g1228/dsp_reset",
      "+test=g1228/apb_reset",
      "+test=g1228/strobe",
      "+test=g1228/tables",
      "+test=g1228/cadence",
      "+test=g1228/fullscale",
      "+test=g1228/clusters",
      "+test=g1228/realign",
      "+test=g1228/pass_two",
      "+test=g1228/clear_datapath",
      "+test=g1228/clear_input"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func_1228.sdc"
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
