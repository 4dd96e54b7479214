{
  "top": "bfw_engine",
  "files": [
    "build/bfw_engine_lowpower/src/rtl/bfw_pkg.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_apb_regs.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_cfg_core.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_chbuf.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_clock_gate.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_coeff.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_coeff_dot.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_coeff_phase.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_energy.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_engine.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_ingress.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_lane.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_lanes.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_report.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_reset_sync.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_search.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_sequencer.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_sram_chbuf.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_sram_coeff.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_sram_energy.sv",
    "build/bfw_engine_lowpower/src/rtl/bfw_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
      "build/bfw_engine_lowpower/src/tb/bfw_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bfw_engine_lowpower/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed +cases=build/bfw_engine_lowpower/src/tests/cases",
      "+test=random1 +cases=build/bfw_engine_lowpower/src/tests/cases",
      "+test=random2 +cases=build/bfw_engine_lowpower/src/tests/cases",
      "+test=framing +cases=build/bfw_engine_lowpower/src/tests/cases",
      "+test=fullscale +cases=build/bfw_engine_lowpower/src/tests/cases",
      "+test=ties +cases=build/bfw_engine_lowpower/src/tests/cases",
      "+test=core_reset +cases=build/bfw_engine_lowpower/src/tests/cases",
      "+test=apb_reset +cases=build/bfw_engine_lowpower/src/tests/cases",
      "+test=short_resets +cases=build/bfw_engine_lowpower/src/tests/cases",
      "+test=workload +cases=build/bfw_engine_lowpower/src/tests/cases",
      "+test=crossing +cases=build/bfw_engine_lowpower/src/tests/cases",
      "+test=sweep +cases=build/bfw_engine_lowpower/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bfw_engine_lowpower/src/model/bfw_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/grades/bfw_engine_lowpower.sdc",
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
