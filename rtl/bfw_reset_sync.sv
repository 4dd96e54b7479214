// Reset synchronizer that turns an asynchronous active-low pin into a synchronous active-high reset.
module bfw_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic reset,
  output logic reset_next         // the value reset takes in the next cycle
);

  // Two synchronizer stages and one register behind them. The register lets
  // the ready outputs be cleared one edge before the domain enters reset
  // from the second stage, since the first stage may feed nothing but the
  // second.
  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Scan mode bypasses every stage so the pin acts as a synchronous reset.
  // The pin's bypass term is a kit AND gate of its own, whose output is
  // constant while scan_mode is low. Left to synthesis, the term was merged
  // into the reset logic of every flip-flop, which kept a path from the pin
  // around the synchronizer in functional mode.
  logic bypass_pin;
  logic synced_pin;
  logic early_pin;

  AND2x2_ASAP7_75t_R u_bypass (
    .A (scan_mode),
    .B (rst_n_pin),
    .Y (bypass_pin)
  );

  assign synced_pin = !scan_mode & stage3;
  assign early_pin = !scan_mode & stage2;
  assign reset = !(bypass_pin | synced_pin);
  assign reset_next = !(bypass_pin | early_pin);

endmodule
