// Change-only trace of the outputs of bfw_engine, sampled at the edges of their clocks.
`timescale 1ps/1ps

module port_trace;
  localparam logic [9:0] ID_WORD = 10'd3;     // ID at 12'h00C, byte bits ignored

  int trace_file;
  string trace_path;
  string last_text [string];

  // Both blocks sample in the preponed region, so the trace does not depend on the delta cycles that clock
  // gates add between an edge and the flops behind them.
  clocking core_edge @(posedge bfw_engine_tb.dut.clk);
    input srs_tready = bfw_engine_tb.dut.srs_tready;
    input rpt_tvalid = bfw_engine_tb.dut.rpt_tvalid;
    input rpt_tdata = bfw_engine_tb.dut.rpt_tdata;
    input rpt_tlast = bfw_engine_tb.dut.rpt_tlast;
    input scan_out = bfw_engine_tb.dut.scan_out;
  endclocking

  clocking apb_edge @(posedge bfw_engine_tb.dut.pclk);
    input apb_psel = bfw_engine_tb.dut.apb_psel;
    input apb_pwrite = bfw_engine_tb.dut.apb_pwrite;
    input apb_paddr = bfw_engine_tb.dut.apb_paddr;
    input apb_prdata = bfw_engine_tb.dut.apb_prdata;
    input apb_pready = bfw_engine_tb.dut.apb_pready;
    input apb_pslverr = bfw_engine_tb.dut.apb_pslverr;
  endclocking

  function automatic void note(string port, string text);
    if (last_text.exists(port) && last_text[port] == text) return;
    last_text[port] = text;
    $fdisplay(trace_file, "%0d %s %s", $time, port, text);
  endfunction

  initial begin
    if (!$value$plusargs("port_trace=%s", trace_path)) $fatal(1, "port_trace: no +port_trace=FILE given");
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) $fatal(1, "port_trace: cannot write %s", trace_path);
  end

  // CLK OUTPUTS
  always @(core_edge) begin
    note("srs_tready", $sformatf("%h", core_edge.srs_tready));
    note("rpt_tvalid", $sformatf("%h", core_edge.rpt_tvalid));
    note("rpt_tdata", $sformatf("%h", core_edge.rpt_tdata));
    note("rpt_tlast", $sformatf("%h", core_edge.rpt_tlast));
    note("scan_out", $sformatf("%h", core_edge.scan_out));
  end

  // PCLK OUTPUTS
  // The read data of the ID register differs between revisions and is written as "id". The register
  // decodes the word address alone, so reads of 12'h00D to 12'h00F are masked too.
  always @(apb_edge) begin
    if (apb_edge.apb_psel === 1'b1 && apb_edge.apb_pwrite === 1'b0 && apb_edge.apb_paddr[11:2] === ID_WORD)
      note("apb_prdata", "id");
    else
      note("apb_prdata", $sformatf("%h", apb_edge.apb_prdata));
    note("apb_pready", $sformatf("%h", apb_edge.apb_pready));
    note("apb_pslverr", $sformatf("%h", apb_edge.apb_pslverr));
  end

  // A trace without this line was cut short.
  final begin
    $fdisplay(trace_file, "%0d end", $time);
    $fclose(trace_file);
  end
endmodule

// Bound into the bench, so that the run keeps its single top.
bind bfw_engine_tb port_trace u_port_trace ();
