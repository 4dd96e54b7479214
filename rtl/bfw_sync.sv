// Two-flop synchronizer for signals from another clock domain.
module bfw_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  // These flops take no reset, so the synchronizer keeps passing the far side's value.
  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
