// Four-state run of the netlist through both resets, watching the control outputs for unknowns.
`timescale 1ns/10ps

module reset_tb;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  wire srs_tready, rpt_tvalid, rpt_tlast, apb_pready, apb_pslverr;

  bfw_engine dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .srs_tvalid(1'b0), .srs_tready(srs_tready), .srs_tdata(128'd0), .srs_tlast(1'b0),
    .rpt_tvalid(rpt_tvalid), .rpt_tready(1'b1), .rpt_tdata(), .rpt_tlast(rpt_tlast),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out()
  );

  // The netlist runs without delays, so the clocks need only keep their ratio roughly.
  always #2 clk = ~clk;
  always #10 pclk = ~pclk;

  wire [4:0] controls = {srs_tready, rpt_tvalid, rpt_tlast, apb_pready, apb_pslverr};

  initial begin
    int unknown;

    // RESET
    // Both pins are held low for eight cycles of the slower clock, twice the shortest pulse.
    repeat (8) @(posedge pclk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge pclk) presetn = 1'b1;

    // Each domain leaves reset at the fourth edge of its clock after its pin rises.
    repeat (4) @(posedge pclk);

    // WATCH
    unknown = 0;
    repeat (400) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        if (unknown < 5) begin
          $display("%t: srs_tready %b rpt_tvalid %b rpt_tlast %b apb_pready %b apb_pslverr %b", $time,
                   srs_tready, rpt_tvalid, rpt_tlast, apb_pready, apb_pslverr);
        end
        unknown++;
      end
    end
    if (unknown) $error("FAIL reset: control outputs unknown in %0d of 400 cycles", unknown);
    else $display("PASS reset: no control output unknown in 400 cycles after reset");
    $finish;
  end
endmodule
