// Orthogonal group search over the beam energies.
module bfw_search
  import bfw_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // SEQUENCER
  input  logic        search_start,
  input  logic [2:0]  search_beams,
  output logic        search_done,
  output logic [7:0]  search_beam [4],
  output logic [1:0]  search_q1,
  output logic [1:0]  search_q2,

  // ENERGY STORE
  output logic        search_ren,
  output logic [6:0]  search_raddr,
  input  logic [63:0] search_rdata
);

  localparam int SUM_WIDTH = ENERGY_WIDTH + 2;

  // READ SEQUENCE
  logic       reading;
  logic [6:0] read_index;   // pass in [6:4], position in [3:0]
  logic [2:0] beams;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_index <= '0;
    end else if (search_start) begin
      reading <= 1'b1;
      read_index <= '0;
    end else if (reading) begin
      read_index <= read_index + 7'd1;
      if (read_index == 7'd127) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      beams <= search_beams;
    end
  end

  // Pass t reads q1 = t/2 and the group pair with q2 = 2*(t mod 2) + {0, 1},
  // position {i1, i2} ascending, so word m = {i1, q1, i2, t mod 2}.
  assign search_ren = reading;
  assign search_raddr = {read_index[3:1], read_index[6:5], read_index[0], read_index[4]};

  // WORD PIPELINE
  logic        tag_valid [3];
  logic [6:0]  tag_index [3];
  logic [63:0] energy_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
      tag_valid[2] <= 1'b0;
    end else begin
      tag_valid[0] <= reading;
      tag_valid[1] <= tag_valid[0];
      tag_valid[2] <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_index[0] <= read_index;
    tag_index[1] <= tag_index[0];
    tag_index[2] <= tag_index[1];
    energy_word <= search_rdata;
  end

  logic       insert;
  logic       first;
  logic [3:0] position;

  assign insert = tag_valid[2];
  assign position = tag_index[2][3:0];
  assign first = position == 4'd0;

  // TOP-FOUR TRACKERS
  // Both trackers keep the four strongest beams of their group in order.
  // The top L is a prefix of that list, so L only enters the sums. The
  // four entries are a packed dimension so that synthesis and the RTL
  // equivalence check name each register bit the same way.
  logic [3:0][ENERGY_WIDTH-1:0] top_energy [2];
  logic [3:0][3:0]              top_position [2];
  logic [3:0]                   top_valid [2];

  for (genvar half = 0; half < 2; half++) begin : g_tracker
    logic [ENERGY_WIDTH-1:0] energy;
    logic [3:0]              held;
    logic [3:0]              beats;

    assign energy = energy_word[ENERGY_WIDTH*half +: ENERGY_WIDTH];
    assign held = first ? 4'b0000 : top_valid[half];

    // A later beam must be strictly stronger to move ahead, so ties keep
    // the lower beam index first.
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign beats[slot] = !held[slot] || (energy > top_energy[half][slot]);
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        top_valid[half] <= 4'b0000;
      end else if (insert) begin
        top_valid[half][0] <= 1'b1;
        for (int slot = 1; slot < 4; slot++) begin
          if (beats[slot]) begin
            top_valid[half][slot] <= beats[slot-1] ? held[slot-1] : 1'b1;
          end else begin
            top_valid[half][slot] <= held[slot];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (insert) begin
        if (beats[0]) begin
          top_energy[half][0] <= energy;
          top_position[half][0] <= position;
        end
        for (int slot = 1; slot < 4; slot++) begin
          if (beats[slot] && beats[slot-1]) begin
            top_energy[half][slot] <= top_energy[half][slot-1];
            top_position[half][slot] <= top_position[half][slot-1];
          end else if (beats[slot]) begin
            top_energy[half][slot] <= energy;
            top_position[half][slot] <= position;
          end
        end
      end
    end
  end

  // GROUP SUMS
  logic                    pass_end;
  logic [2:0]              end_pass;
  logic [ENERGY_WIDTH:0]   partial_front [2];
  logic [ENERGY_WIDTH:0]   partial_back [2];
  logic [15:0]             partial_position [2];
  logic                    partial_ready;
  logic [2:0]              partial_pass;
  logic [SUM_WIDTH-1:0]    group_sum [2];
  logic [15:0]             group_position [2];
  logic                    sum_ready;
  logic [2:0]              sum_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_end <= 1'b0;
      partial_ready <= 1'b0;
      sum_ready <= 1'b0;
    end else begin
      pass_end <= insert && (position == 4'd15);
      partial_ready <= pass_end;
      sum_ready <= partial_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (insert && (position == 4'd15)) begin
      end_pass <= tag_index[2][6:4];
    end
    if (pass_end) begin
      partial_pass <= end_pass;
    end
    if (partial_ready) begin
      sum_pass <= partial_pass;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_sum
    logic [ENERGY_WIDTH-1:0] third;
    logic [ENERGY_WIDTH-1:0] fourth;

    assign third = (beams >= 3'd3) ? top_energy[half][2] : '0;
    assign fourth = (beams >= 3'd4) ? top_energy[half][3] : '0;

    always_ff @(posedge clk) begin
      if (pass_end) begin
        partial_front[half] <= {1'b0, top_energy[half][0]} + {1'b0, top_energy[half][1]};
        partial_back[half] <= {1'b0, third} + {1'b0, fourth};
        partial_position[half] <= {top_position[half][3], top_position[half][2],
                                   top_position[half][1], top_position[half][0]};
      end
      if (partial_ready) begin
        group_sum[half] <= {1'b0, partial_front[half]} + {1'b0, partial_back[half]};
        group_position[half] <= partial_position[half];
      end
    end
  end

  // BEST GROUP
  // The two groups of a pass are merged in consecutive cycles, lower q
  // first, and a strict comparison keeps the lower q on a tie.
  logic                 merge_high;
  logic                 merge_active;
  logic [SUM_WIDTH-1:0] candidate_sum;
  logic [15:0]          candidate_position;
  logic [3:0]           candidate_group;
  logic                 take;
  logic                 best_valid;
  logic [SUM_WIDTH-1:0] best_sum;
  logic [15:0]          best_position;
  logic [3:0]           best_group;
  logic                 finish;

  assign merge_active = sum_ready || merge_high;
  assign candidate_sum = merge_high ? group_sum[1] : group_sum[0];
  assign candidate_position = merge_high ? group_position[1] : group_position[0];
  assign candidate_group = {sum_pass[2:1], sum_pass[0], merge_high};
  assign take = merge_active && (!best_valid || (candidate_sum > best_sum));

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_high <= 1'b0;
      best_valid <= 1'b0;
      finish <= 1'b0;
    end else begin
      merge_high <= sum_ready;
      finish <= merge_high && (sum_pass == 3'd7);
      if (search_start) begin
        best_valid <= 1'b0;
      end else if (merge_active) begin
        best_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      best_sum <= candidate_sum;
      best_position <= candidate_position;
      best_group <= candidate_group;
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (reset) begin
      search_done <= 1'b0;
      search_q1 <= 2'd0;
      search_q2 <= 2'd0;
      for (int beam = 0; beam < 4; beam++) begin
        search_beam[beam] <= 8'd0;
      end
    end else begin
      search_done <= finish;
      if (finish) begin
        search_q1 <= best_group[3:2];
        search_q2 <= best_group[1:0];
        for (int beam = 0; beam < 4; beam++) begin
          if (beam < 32'(beams)) begin
            search_beam[beam] <= {best_position[4*beam+3 -: 3], best_group[3:2],
                                  best_position[4*beam], best_group[1:0]};
          end else begin
            search_beam[beam] <= 8'd0;
          end
        end
      end
    end
  end

endmodule
