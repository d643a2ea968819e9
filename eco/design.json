{
  "top": "cfr",
  "files": [
    "build/eco1/src/rtl/cfr_pkg.sv",
    "build/eco1/src/rtl/cfr_tables_pkg.sv",
    "build/eco1/src/rtl/cfr_sync.sv",
    "build/eco1/src/rtl/cfr_reset_sync.sv",
    "build/eco1/src/rtl/cfr_clock_gate.sv",
    "build/eco1/src/rtl/cfr_sram_128x64.sv",
    "build/eco1/src/rtl/cfr_sram_256x32.sv",
    "build/eco1/src/rtl/cfr_sram_64x28.sv",
    "build/eco1/src/rtl/cfr_input.sv",
    "build/eco1/src/rtl/cfr_delay_line.sv",
    "build/eco1/src/rtl/cfr_predictor.sv",
    "build/eco1/src/rtl/cfr_clusterer.sv",
    "build/eco1/src/rtl/cfr_pool_tap.sv",
    "build/eco1/src/rtl/cfr_pool_generator.sv",
    "build/eco1/src/rtl/cfr_pool.sv",
    "build/eco1/src/rtl/cfr_complex_mac.sv",
    "build/eco1/src/rtl/cfr_solver_excess.sv",
    "build/eco1/src/rtl/cfr_solver_sine.sv",
    "build/eco1/src/rtl/cfr_solver.sv",
    "build/eco1/src/rtl/cfr_regs.sv",
    "build/eco1/src/rtl/cfr_apb.sv",
    "build/eco1/src/rtl/cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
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
      "build/eco1/src/tb/cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=dsp_reset",
      "+test=apb_reset",
      "+test=strobe",
      "+test=tables",
      "+test=cadence",
      "+test=fullscale",
      "+test=clusters",
      "+test=realign",
      "+test=pass_two",
      "+test=clear_datapath",
      "+test=clear_input"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/cfr_model",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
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
