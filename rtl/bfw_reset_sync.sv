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
  // The pin's bypass term is a kit AND gate of its own, whose output is
  // constant while scan_mode is low. Left to synthesis, the term was merged
  // into the reset logic of every flip-flop, which kept a path from the pin
  // around the synchronizer in functional mode.
  logic bypass_pin;
  logic synced_pin;

  AND2x2_ASAP7_75t_R u_bypass (
    .A (scan_mode),
    .B (rst_n_pin),
    .Y (bypass_pin)
  );

  assign synced_pin = !scan_mode & stage2;
  assign reset = !(bypass_pin | synced_pin);

endmodule
