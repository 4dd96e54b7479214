// Shifts a random pattern through every scan chain of the netlist and finds it again at scan_out.
`timescale 1ns/10ps

module scan_shift_tb;
  localparam int CHAINS = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  bfw_engine dut (
    .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
    .srs_tvalid(1'b0), .srs_tready(), .srs_tdata(128'd0), .srs_tlast(1'b0),
    .rpt_tvalid(), .rpt_tready(1'b1), .rpt_tdata(), .rpt_tlast(),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Both clocks shift at 10 ns, in step.
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  int length [CHAINS];
  int cycles;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  initial begin
    int errors;

    // CHAIN LENGTHS
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no +length%0d", chain);
      end
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles += 256;
    sent = new[cycles];
    seen = new[cycles];

    // SHIFT
    // Inputs change and outputs are read at the falling edge, half a period from the shifting edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
    end

    // CHECK
    // Each scan flop gives out its state inverted, so a chain of odd length inverts the pattern.
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int chain_errors;
      chain_errors = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - length[chain]][chain] ^ length[chain][0])) begin
          if (chain_errors < 5) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen[cycle][chain],
                     sent[cycle - length[chain]][chain] ^ length[chain][0]);
          end
          chain_errors++;
        end
      end
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain],
               cycles - length[chain], chain_errors);
      errors += chain_errors;
    end
    if (errors) $error("FAIL scan shift: %0d wrong bits", errors);
    else $display("PASS scan shift through %0d chains", CHAINS);
    $finish;
  end
endmodule
