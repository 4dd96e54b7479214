// Reset synchronizer that turns an asynchronous active-low pin into a synchronous active-high reset.
module bfw_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // Scan mode bypasses both stages so the pin acts as a synchronous reset.
  assign reset = scan_mode ? !rst_n_pin : !stage2;

endmodule
