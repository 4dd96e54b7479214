// Four-stage phase index decision for one relative coefficient z.
module bfw_coeff_phase
  import bfw_pkg::COEFF_WIDTH;
(
  input  logic                            clk,
  input  logic                            psk8,
  input  logic signed [2*COEFF_WIDTH:0]   z_real,
  input  logic signed [2*COEFF_WIDTH:0]   z_imag,
  output logic [2:0]                      phase
);

  localparam int Z_WIDTH = 2 * COEFF_WIDTH + 1;
  localparam int TURN_WIDTH = Z_WIDTH + 1;
  localparam int RISE_WIDTH = TURN_WIDTH + 8;

  // The points (256, 0), (181, 181), (0, 256), ... form a strictly convex
  // octagon, so the largest projection d[i] is the one that d rises into
  // and falls after, and a tie can only join two neighbours. With
  // s = zr + zi and t = zi - zr the neighbour differences are
  //   d1 - d0 = 128t + 53s    d2 - d1 = 128t - 53s
  //   d3 - d2 = 53t - 128s    d4 - d3 = -(128s + 53t)
  // and d[i+4] = -d[i] gives the other four.

  // TURNED COORDINATES
  logic signed [TURN_WIDTH-1:0] turn_sum;        // s
  logic signed [TURN_WIDTH-1:0] turn_difference; // t
  logic                         psk8_turned;

  always_ff @(posedge clk) begin
    turn_sum <= TURN_WIDTH'(z_real) + TURN_WIDTH'(z_imag);
    turn_difference <= TURN_WIDTH'(z_imag) - TURN_WIDTH'(z_real);
    psk8_turned <= psk8;
  end

  // SCALED COORDINATES
  logic signed [RISE_WIDTH-1:0] sum_wide;
  logic signed [RISE_WIDTH-1:0] difference_wide;
  logic signed [RISE_WIDTH-1:0] sum_53;
  logic signed [RISE_WIDTH-1:0] difference_53;
  logic signed [RISE_WIDTH-1:0] sum_128;
  logic signed [RISE_WIDTH-1:0] difference_128;
  logic [1:0]                   square_negative;   // t, s
  logic [1:0]                   square_zero;
  logic                         psk8_scaled;

  assign sum_wide = RISE_WIDTH'(turn_sum);
  assign difference_wide = RISE_WIDTH'(turn_difference);

  always_ff @(posedge clk) begin
    sum_53 <= (sum_wide <<< 5) + (sum_wide <<< 4) + (sum_wide <<< 2) + sum_wide;
    difference_53 <= (difference_wide <<< 5) + (difference_wide <<< 4) + (difference_wide <<< 2)
                     + difference_wide;
    sum_128 <= sum_wide <<< 7;
    difference_128 <= difference_wide <<< 7;
    square_negative <= {turn_sum[TURN_WIDTH-1], turn_difference[TURN_WIDTH-1]};
    square_zero <= {turn_sum == '0, turn_difference == '0};
    psk8_scaled <= psk8_turned;
  end

  // NEIGHBOUR DIFFERENCES
  // rise[3] holds 128s + 53t, the negative of d4 - d3.
  logic signed [RISE_WIDTH-1:0] rise [4];
  logic [3:0]                   rise_negative;
  logic [3:0]                   rise_zero;
  logic [1:0]                   square_negative_late;
  logic [1:0]                   square_zero_late;
  logic                         psk8_late;

  assign rise[0] = difference_128 + sum_53;
  assign rise[1] = difference_128 - sum_53;
  assign rise[2] = difference_53 - sum_128;
  assign rise[3] = sum_128 + difference_53;

  always_ff @(posedge clk) begin
    for (int step = 0; step < 3; step++) begin
      rise_negative[step] <= rise[step][RISE_WIDTH-1];
      rise_zero[step] <= rise[step] == '0;
    end
    rise_negative[3] <= !rise[3][RISE_WIDTH-1] && (rise[3] != '0);
    rise_zero[3] <= rise[3] == '0;
    square_negative_late <= square_negative;
    square_zero_late <= square_zero;
    psk8_late <= psk8_scaled;
  end

  // INDEX
  logic [7:0] up8;      // d[i+1] >= d[i]
  logic [7:0] down8;    // d[i+1] <= d[i]
  logic [7:0] peak8;
  logic [3:0] up4;
  logic [3:0] down4;
  logic [3:0] peak4;
  logic [2:0] index8;
  logic [1:0] index4;

  always_comb begin
    for (int step = 0; step < 4; step++) begin
      up8[step] = !rise_negative[step];
      down8[step] = rise_negative[step] || rise_zero[step];
      up8[step+4] = down8[step];
      down8[step+4] = up8[step];
    end
    for (int point = 0; point < 8; point++) begin
      peak8[point] = up8[(point+7)%8] && down8[point];
    end
    index8 = 3'd0;
    for (int point = 7; point >= 0; point--) begin
      if (peak8[point]) begin
        index8 = 3'(point);
      end
    end
  end

  // QPSK compares d0, d2, d4, d6: d2 - d0 = 256t and d4 - d2 = -256s.
  always_comb begin
    up4[0] = !square_negative_late[0];
    down4[0] = square_negative_late[0] || square_zero_late[0];
    up4[1] = square_negative_late[1] || square_zero_late[1];
    down4[1] = !square_negative_late[1];
    up4[2] = down4[0];
    down4[2] = up4[0];
    up4[3] = down4[1];
    down4[3] = up4[1];
    for (int point = 0; point < 4; point++) begin
      peak4[point] = up4[(point+3)%4] && down4[point];
    end
    index4 = 2'd0;
    for (int point = 3; point >= 0; point--) begin
      if (peak4[point]) begin
        index4 = 2'(point);
      end
    end
  end

  always_ff @(posedge clk) begin
    phase <= psk8_late ? index8 : {1'b0, index4};
  end

endmodule
