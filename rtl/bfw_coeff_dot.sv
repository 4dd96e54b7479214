// Three-stage signed sum of two coefficient products.
module bfw_coeff_dot
  import bfw_pkg::COEFF_WIDTH;
(
  input  logic                            clk,
  input  logic signed [COEFF_WIDTH-1:0]   a0,
  input  logic signed [COEFF_WIDTH-1:0]   b0,
  input  logic signed [COEFF_WIDTH-1:0]   a1,
  input  logic signed [COEFF_WIDTH-1:0]   b1,
  output logic signed [2*COEFF_WIDTH:0]   dot    // a0*b0 + a1*b1
);

  localparam int PART_WIDTH = 6;
  localparam int SLICE_WIDTH = COEFF_WIDTH + PART_WIDTH + 1;
  localparam int PRODUCT_WIDTH = 2 * COEFF_WIDTH;
  localparam int DOT_WIDTH = 2 * COEFF_WIDTH + 1;

  // SLICE PRODUCTS
  // Each b is cut into a signed top part and two unsigned parts of six
  // bits, b = 2^12 * top + 2^6 * middle + bottom, so that one slice
  // product fits a cycle at the slow corner. The three slices of a term
  // are packed, as the search's trackers are, so a slice reads as unsigned
  // and is cast back to signed where it is used.
  logic [2:0][SLICE_WIDTH-1:0] slice [2];

  always_ff @(posedge clk) begin
    slice[0][0] <= a0 * $signed({1'b0, b0[PART_WIDTH-1:0]});
    slice[0][1] <= a0 * $signed({1'b0, b0[2*PART_WIDTH-1:PART_WIDTH]});
    slice[0][2] <= a0 * $signed(b0[COEFF_WIDTH-1:2*PART_WIDTH]);
    slice[1][0] <= a1 * $signed({1'b0, b1[PART_WIDTH-1:0]});
    slice[1][1] <= a1 * $signed({1'b0, b1[2*PART_WIDTH-1:PART_WIDTH]});
    slice[1][2] <= a1 * $signed(b1[COEFF_WIDTH-1:2*PART_WIDTH]);
  end

  // PRODUCTS
  logic signed [PRODUCT_WIDTH-1:0] product [2];

  for (genvar term = 0; term < 2; term++) begin : g_product
    logic signed [PRODUCT_WIDTH-1:0] bottom;
    logic signed [PRODUCT_WIDTH-1:0] middle;
    logic signed [PRODUCT_WIDTH-1:0] top;

    assign bottom = PRODUCT_WIDTH'($signed(slice[term][0]));
    assign middle = PRODUCT_WIDTH'($signed(slice[term][1]));
    assign top = PRODUCT_WIDTH'($signed(slice[term][2]));

    always_ff @(posedge clk) begin
      product[term] <= (top <<< (2 * PART_WIDTH)) + (middle <<< PART_WIDTH) + bottom;
    end
  end

  // SUM
  always_ff @(posedge clk) begin
    dot <= DOT_WIDTH'(product[0]) + DOT_WIDTH'(product[1]);
  end

endmodule
