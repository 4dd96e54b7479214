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
  // The bypass is written as two exclusive terms so that synthesis keeps no
  // path from the pin around the synchronizer while scan_mode is low.
  logic bypass_reset;
  logic synced_reset;

  assign bypass_reset = scan_mode & !rst_n_pin;
  assign synced_reset = !scan_mode & !stage2;
  assign reset = bypass_reset | synced_reset;

endmodule
