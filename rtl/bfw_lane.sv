// One projection lane: a complex multiply-accumulate with its twiddle table, two X sets and the result registers.
module bfw_lane
  import bfw_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                           clk,
  input  logic                           reset,

  // CHAIN REGISTER OF THIS LANE
  input  logic signed [SAMPLE_WIDTH-1:0] sample_i,
  input  logic signed [SAMPLE_WIDTH-1:0] sample_q,
  input  logic                           stage_one,
  input  logic                           stage_two,
  input  logic [2:0]                     n1,
  input  logic                           n2,
  input  logic                           x_set,
  input  logic [4:0]                     b1,
  input  logic [2:0]                     b2,
  input  logic                           reproject,
  input  logic                           load,
  input  logic                           slot_start,
  input  logic                           word,
  input  logic [6:0]                     word_base,
  input  logic                           first,
  input  logic                           rp,
  input  logic [4:0]                     group,
  input  logic                           pol,
  input  logic                           last,

  // BEAM OF THE CURRENT ROUND
  input  logic [7:0]                     round_beam,
  input  logic [1:0]                     round_rank,
  input  logic                           round_active,

  // ENERGY WORD
  output logic                           word_valid,
  output logic [6:0]                     word_addr,
  output logic                           word_first,
  output logic signed [VALUE_WIDTH-1:0]  word_even_i,
  output logic signed [VALUE_WIDTH-1:0]  word_even_q,
  output logic signed [VALUE_WIDTH-1:0]  word_odd_i,
  output logic signed [VALUE_WIDTH-1:0]  word_odd_q,

  // RE-PROJECTION RESULT
  output logic                           rp_valid,
  output logic signed [VALUE_WIDTH-1:0]  rp_y_i,
  output logic signed [VALUE_WIDTH-1:0]  rp_y_q,
  output logic [2:0]                     rp_pair,
  output logic [4:0]                     rp_group,
  output logic                           rp_last
);

  localparam int PRODUCT_WIDTH = VALUE_WIDTH + TWIDDLE_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 1;
  localparam int ROUND_WIDTH = ACC_WIDTH - 11;
  localparam logic signed [ROUND_WIDTH-1:0] VALUE_MAX = ROUND_WIDTH'(2 ** (VALUE_WIDTH - 1) - 1);

  // TWIDDLE TABLE
  // W(k) as {I, Q}, with +2048 stored as 2047.
  function automatic logic [2*TWIDDLE_WIDTH-1:0] twiddle(input logic [4:0] k);
    case (k)
      5'd0:    return {12'sd2047, 12'sd0};
      5'd1:    return {12'sd2009, -12'sd400};
      5'd2:    return {12'sd1892, -12'sd784};
      5'd3:    return {12'sd1703, -12'sd1138};
      5'd4:    return {12'sd1448, -12'sd1448};
      5'd5:    return {12'sd1138, -12'sd1703};
      5'd6:    return {12'sd784, -12'sd1892};
      5'd7:    return {12'sd400, -12'sd2009};
      5'd8:    return {12'sd0, -12'sd2048};
      5'd9:    return {-12'sd400, -12'sd2009};
      5'd10:   return {-12'sd784, -12'sd1892};
      5'd11:   return {-12'sd1138, -12'sd1703};
      5'd12:   return {-12'sd1448, -12'sd1448};
      5'd13:   return {-12'sd1703, -12'sd1138};
      5'd14:   return {-12'sd1892, -12'sd784};
      5'd15:   return {-12'sd2009, -12'sd400};
      5'd16:   return {-12'sd2048, 12'sd0};
      5'd17:   return {-12'sd2009, 12'sd400};
      5'd18:   return {-12'sd1892, 12'sd784};
      5'd19:   return {-12'sd1703, 12'sd1138};
      5'd20:   return {-12'sd1448, 12'sd1448};
      5'd21:   return {-12'sd1138, 12'sd1703};
      5'd22:   return {-12'sd784, 12'sd1892};
      5'd23:   return {-12'sd400, 12'sd2009};
      5'd24:   return {12'sd0, 12'sd2047};
      5'd25:   return {12'sd400, 12'sd2009};
      5'd26:   return {12'sd784, 12'sd1892};
      5'd27:   return {12'sd1138, 12'sd1703};
      5'd28:   return {12'sd1448, 12'sd1448};
      5'd29:   return {12'sd1703, 12'sd1138};
      5'd30:   return {12'sd1892, 12'sd784};
      default: return {12'sd2009, 12'sd400};
    endcase
  endfunction

  // ROUNDING AND SATURATION
  function automatic logic signed [VALUE_WIDTH-1:0] round_value(
    input logic signed [ACC_WIDTH-1:0] acc,
    input logic                        second_stage
  );
    logic signed [ROUND_WIDTH-1:0] shifted;
    logic signed [ROUND_WIDTH-1:0] rounded;
    if (second_stage) begin
      shifted = ROUND_WIDTH'(acc >>> 12);
      rounded = shifted + ROUND_WIDTH'(acc[11]);
    end else begin
      shifted = ROUND_WIDTH'(acc >>> 13);
      rounded = shifted + ROUND_WIDTH'(acc[12]);
    end
    if (rounded > VALUE_MAX) begin
      return VALUE_WIDTH'(VALUE_MAX);
    end else if (rounded < -VALUE_MAX) begin
      return VALUE_WIDTH'(-VALUE_MAX);
    end
    return VALUE_WIDTH'(rounded);
  endfunction

  // BEAM REGISTERS
  // A round's beam is loaded with its first job. Stage two of a job overlaps
  // stage one of the next, and its result leaves later still, so the beam is
  // copied once for stage two and once more for the result. The copy for stage
  // two is made at the start of the next slot, which comes even where no job
  // follows, because a round can be a single job.
  logic [4:0] beam_b1;
  logic [2:0] beam_b2;
  logic [1:0] beam_rank;
  logic       beam_active;
  logic [2:0] job_b2;
  logic [1:0] job_rank;
  logic       job_active;
  logic [1:0] result_rank;
  logic       result_active;

  // The load lands with the first step of a round, whose index b1 * 0 is 0
  // whatever beam_b1 holds. The reset keeps an unknown out of that product.
  always_ff @(posedge clk) begin
    if (reset) begin
      beam_b1 <= '0;
    end else if (load) begin
      beam_b1 <= round_beam[7:3];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beam_b2 <= round_beam[2:0];
      beam_rank <= round_rank;
      beam_active <= round_active;
    end
    if (reproject && slot_start) begin
      job_b2 <= beam_b2;
      job_rank <= beam_rank;
      job_active <= beam_active;
    end
    if (reproject && stage_two && n2) begin
      result_rank <= job_rank;
      result_active <= job_active;
    end
  end

  // OPERANDS
  logic [4:0]                      lane_b1;
  logic [2:0]                      lane_b2;
  logic [4:0]                      twiddle_index;
  logic signed [VALUE_WIDTH-1:0]   x_i [2][2];   // [set][n2]
  logic signed [VALUE_WIDTH-1:0]   x_q [2][2];
  logic signed [VALUE_WIDTH-1:0]   operand_i;
  logic signed [VALUE_WIDTH-1:0]   operand_q;
  logic signed [TWIDDLE_WIDTH-1:0] twiddle_i;
  logic signed [TWIDDLE_WIDTH-1:0] twiddle_q;

  assign lane_b1 = reproject ? beam_b1 : (b1 | 5'(LANE));
  assign lane_b2 = reproject ? job_b2 : b2;

  always_comb begin
    if (stage_two) begin
      twiddle_index = n2 ? {lane_b2, 2'b00} : 5'd0;
    end else begin
      twiddle_index = 5'(lane_b1 * n1);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_one || stage_two) begin
      if (stage_two) begin
        operand_i <= x_i[!x_set][n2];
        operand_q <= x_q[!x_set][n2];
      end else begin
        operand_i <= VALUE_WIDTH'(sample_i);
        operand_q <= VALUE_WIDTH'(sample_q);
      end
      {twiddle_i, twiddle_q} <= twiddle(twiddle_index);
    end
  end

  // STEP FLAGS
  // Entry 0 goes with the products, 1 with their sums and 2 with the accumulator.
  typedef struct packed {
    logic clear;     // first term of a sum
    logic x_write;   // last term of a stage-one sum
    logic y_write;   // last term of a stage-two sum
    logic x_set;
    logic n2;
    logic odd;       // y of an odd beam completes an energy word
  } step_t;

  step_t step_operand;
  step_t step [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      step_operand <= '0;
      step[0] <= '0;
      step[1] <= '0;
      step[2] <= '0;
    end else begin
      step_operand.clear <= (stage_one && n1 == 3'd0) || (stage_two && !n2);
      step_operand.x_write <= stage_one && n1 == 3'd7;
      step_operand.y_write <= stage_two && n2;
      step_operand.x_set <= x_set;
      step_operand.n2 <= n2;
      step_operand.odd <= !reproject && b2[0];
      step[0] <= step_operand;
      step[1] <= step[0];
      step[2] <= step[1];
    end
  end

  // PRODUCTS
  logic signed [PRODUCT_WIDTH-1:0] product_ii;
  logic signed [PRODUCT_WIDTH-1:0] product_qq;
  logic signed [PRODUCT_WIDTH-1:0] product_iq;
  logic signed [PRODUCT_WIDTH-1:0] product_qi;
  logic signed [SUM_WIDTH-1:0]     product_i;
  logic signed [SUM_WIDTH-1:0]     product_q;

  always_ff @(posedge clk) begin
    product_ii <= PRODUCT_WIDTH'(operand_i) * PRODUCT_WIDTH'(twiddle_i);
    product_qq <= PRODUCT_WIDTH'(operand_q) * PRODUCT_WIDTH'(twiddle_q);
    product_iq <= PRODUCT_WIDTH'(operand_i) * PRODUCT_WIDTH'(twiddle_q);
    product_qi <= PRODUCT_WIDTH'(operand_q) * PRODUCT_WIDTH'(twiddle_i);
  end

  always_ff @(posedge clk) begin
    product_i <= SUM_WIDTH'(product_ii) - SUM_WIDTH'(product_qq);
    product_q <= SUM_WIDTH'(product_iq) + SUM_WIDTH'(product_qi);
  end

  // ACCUMULATOR
  logic signed [ACC_WIDTH-1:0] acc_i;
  logic signed [ACC_WIDTH-1:0] acc_q;

  always_ff @(posedge clk) begin
    acc_i <= (step[1].clear ? ACC_WIDTH'(0) : acc_i) + ACC_WIDTH'(product_i);
    acc_q <= (step[1].clear ? ACC_WIDTH'(0) : acc_q) + ACC_WIDTH'(product_q);
  end

  // RESULTS
  logic signed [VALUE_WIDTH-1:0] rounded_i;
  logic signed [VALUE_WIDTH-1:0] rounded_q;
  logic signed [VALUE_WIDTH-1:0] y_i;
  logic signed [VALUE_WIDTH-1:0] y_q;
  logic signed [VALUE_WIDTH-1:0] y_even_i;
  logic signed [VALUE_WIDTH-1:0] y_even_q;

  assign rounded_i = round_value(acc_i, step[2].y_write);
  assign rounded_q = round_value(acc_q, step[2].y_write);

  always_ff @(posedge clk) begin
    if (step[2].x_write) begin
      x_i[step[2].x_set][step[2].n2] <= rounded_i;
      x_q[step[2].x_set][step[2].n2] <= rounded_q;
    end
    if (step[2].y_write) begin
      y_i <= rounded_i;
      y_q <= rounded_q;
      if (step[2].odd) begin
        y_even_i <= y_i;
        y_even_q <= y_q;
      end
    end
  end

  // OUTPUTS
  // The chain brings the word and job tags in the cycle the result is ready.
  assign word_valid = word;
  assign word_addr = {word_base[6:2] | 5'(LANE), word_base[1:0]};
  assign word_first = first;
  assign word_even_i = y_even_i;
  assign word_even_q = y_even_q;
  assign word_odd_i = y_i;
  assign word_odd_q = y_q;

  assign rp_valid = rp && result_active;
  assign rp_y_i = y_i;
  assign rp_y_q = y_q;
  assign rp_pair = {result_rank, pol};
  assign rp_group = group;
  assign rp_last = last;

endmodule
