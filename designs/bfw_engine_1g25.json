{
  "top": "bfw_engine",
  "files": [
    "rtl/bfw_pkg.sv",
    "rtl/bfw_apb_regs.sv",
    "rtl/bfw_cfg_core.sv",
    "rtl/bfw_chbuf.sv",
    "rtl/bfw_clock_gate.sv",
    "rtl/bfw_coeff.sv",
    "rtl/bfw_coeff_dot.sv",
    "rtl/bfw_coeff_phase.sv",
    "rtl/bfw_energy.sv",
    "rtl/bfw_engine.sv",
    "rtl/bfw_ingress.sv",
    "rtl/bfw_lane.sv",
    "rtl/bfw_lanes.sv",
    "rtl/bfw_report.sv",
    "rtl/bfw_reset_sync.sv",
    "rtl/bfw_search.sv",
    "rtl/bfw_sequencer.sv",
    "rtl/bfw_sram_chbuf.sv",
    "rtl/bfw_sram_coeff.sv",
    "rtl/bfw_sram_energy.sv",
    "rtl/bfw_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "bfw_engine_tb",
    "files": [
      "tb/bfw_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random1",
      "+test=random2",
      "+test=framing",
      "+test=fullscale",
      "+test=ties",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=short_resets",
      "+test=workload",
      "+test=crossing",
      "+test=sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bfw_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/grades/bfw_engine_1g25.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "ue_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
