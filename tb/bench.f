rtl/bfw_pkg.sv
rtl/bfw_apb_regs.sv
rtl/bfw_cfg_core.sv
rtl/bfw_chbuf.sv
rtl/bfw_clock_gate.sv
rtl/bfw_coeff.sv
rtl/bfw_coeff_dot.sv
rtl/bfw_coeff_phase.sv
rtl/bfw_energy.sv
rtl/bfw_engine.sv
rtl/bfw_ingress.sv
rtl/bfw_lane.sv
rtl/bfw_lanes.sv
rtl/bfw_report.sv
rtl/bfw_reset_sync.sv
rtl/bfw_search.sv
rtl/bfw_sequencer.sv
rtl/bfw_sram_chbuf.sv
rtl/bfw_sram_coeff.sv
rtl/bfw_sram_energy.sv
rtl/bfw_sync.sv
rtl/models/fakeram7_128x64.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeregfile_128x64.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
tb/bfw_engine_tb.sv
