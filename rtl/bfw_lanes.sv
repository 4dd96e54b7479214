// Row of projection lanes with their clock gates and the sample and control chain.
module bfw_lanes
  import bfw_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          lane_gate_en [LANES],

  // CHAIN HEADS (0 lower half, 1 upper half)
  input  logic [31:0]                   head_sample [2],
  input  logic                          head_stage_one [2],
  input  logic                          head_stage_two [2],
  input  logic [2:0]                    head_n1 [2],
  input  logic                          head_n2 [2],
  input  logic                          head_x_set [2],
  input  logic [4:0]                    head_b1 [2],
  input  logic [2:0]                    head_b2 [2],
  input  logic                          head_word [2],
  input  logic [6:0]                    head_word_base [2],
  input  logic                          head_first [2],
  input  logic                          head_reproject [2],
  input  logic                          head_load [2],
  input  logic                          head_slot_start [2],
  input  logic                          head_rp [2],
  input  logic [4:0]                    head_group [2],
  input  logic                          head_last [2],

  // BEAMS OF THE CURRENT ROUND
  input  logic [7:0]                    round_beam [LANES],
  input  logic [1:0]                    round_rank [LANES],
  input  logic                          round_active [LANES],

  // ENERGY WORDS
  output logic                          word_valid [LANES],
  output logic [6:0]                    word_addr [LANES],
  output logic                          word_first [LANES],
  output logic signed [VALUE_WIDTH-1:0] word_even_i [LANES],
  output logic signed [VALUE_WIDTH-1:0] word_even_q [LANES],
  output logic signed [VALUE_WIDTH-1:0] word_odd_i [LANES],
  output logic signed [VALUE_WIDTH-1:0] word_odd_q [LANES],

  // RE-PROJECTION RESULTS
  output logic                          rp_valid [LANES],
  output logic signed [VALUE_WIDTH-1:0] rp_y_i [LANES],
  output logic signed [VALUE_WIDTH-1:0] rp_y_q [LANES],
  output logic [2:0]                    rp_pair [LANES],
  output logic [4:0]                    rp_group [LANES],
  output logic                          rp_last [LANES]
);

  localparam int HALF = LANES / 2;

  bit reset_seen;   // for the checks only, set by the first reset

  typedef struct packed {
    logic signed [SAMPLE_WIDTH-1:0] sample_i;
    logic signed [SAMPLE_WIDTH-1:0] sample_q;
    logic                           stage_one;
    logic                           stage_two;
    logic [2:0]                     n1;
    logic                           n2;
    logic                           x_set;
    logic [4:0]                     b1;
    logic [2:0]                     b2;
    logic                           reproject;
    logic                           load;
    logic                           slot_start;
    logic                           word;
    logic [6:0]                     word_base;
    logic                           first;
    logic                           rp;
    logic [4:0]                     group;
    logic                           pol;
    logic                           last;
  } link_t;

  // HEADS
  // In re-projection the lower half works on the first polarization and the upper half on the second.
  link_t head [2];

  for (genvar h = 0; h < 2; h++) begin : heads
    assign head[h].sample_i = head_sample[h][15:0];
    assign head[h].sample_q = head_sample[h][31:16];
    assign head[h].stage_one = head_stage_one[h];
    assign head[h].stage_two = head_stage_two[h];
    assign head[h].n1 = head_n1[h];
    assign head[h].n2 = head_n2[h];
    assign head[h].x_set = head_x_set[h];
    assign head[h].b1 = head_b1[h];
    assign head[h].b2 = head_b2[h];
    assign head[h].word = head_word[h];
    assign head[h].word_base = head_word_base[h];
    assign head[h].first = head_first[h];
    assign head[h].reproject = head_reproject[h];
    assign head[h].load = head_load[h];
    assign head[h].slot_start = head_slot_start[h];
    assign head[h].rp = head_rp[h];
    assign head[h].group = head_group[h];
    assign head[h].pol = 1'(h);
    assign head[h].last = head_last[h];
  end

  // LANES
  link_t link [LANES];

  for (genvar k = 0; k < LANES; k++) begin : lane
    logic  lane_clk;
    link_t link_in;
    link_t chain;

    bfw_clock_gate u_gate (
      .clk     (clk),
      .enable  (lane_gate_en[k] | reset),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    if (k == 0) begin : lower_head
      assign link_in = head[0];
    end else if (k == HALF) begin : upper_head
      assign link_in = head[1];
    end else begin : follower
      assign link_in = link[k-1];
    end

    always_ff @(posedge lane_clk) begin
      chain <= link_in;
      if (reset) begin
        chain.stage_one <= 1'b0;
        chain.stage_two <= 1'b0;
        chain.reproject <= 1'b0;
        chain.load <= 1'b0;
        chain.slot_start <= 1'b0;
        chain.word <= 1'b0;
        chain.rp <= 1'b0;
      end
    end

    assign link[k] = chain;

    bfw_lane #(
      .LANE (k)
    ) u_lane (
      .clk          (lane_clk),
      .reset        (reset),
      .sample_i     (link[k].sample_i),
      .sample_q     (link[k].sample_q),
      .stage_one    (link[k].stage_one),
      .stage_two    (link[k].stage_two),
      .n1           (link[k].n1),
      .n2           (link[k].n2),
      .x_set        (link[k].x_set),
      .b1           (link[k].b1),
      .b2           (link[k].b2),
      .reproject    (link[k].reproject),
      .load         (link[k].load),
      .slot_start   (link[k].slot_start),
      .word         (link[k].word),
      .word_base    (link[k].word_base),
      .first        (link[k].first),
      .rp           (link[k].rp),
      .group        (link[k].group),
      .pol          (link[k].pol),
      .last         (link[k].last),
      .round_beam   (round_beam[k]),
      .round_rank   (round_rank[k]),
      .round_active (round_active[k]),
      .word_valid   (word_valid[k]),
      .word_addr    (word_addr[k]),
      .word_first   (word_first[k]),
      .word_even_i  (word_even_i[k]),
      .word_even_q  (word_even_q[k]),
      .word_odd_i   (word_odd_i[k]),
      .word_odd_q   (word_odd_q[k]),
      .rp_valid     (rp_valid[k]),
      .rp_y_i       (rp_y_i[k]),
      .rp_y_q       (rp_y_q[k]),
      .rp_pair      (rp_pair[k]),
      .rp_group     (rp_group[k]),
      .rp_last      (rp_last[k])
    );

    // Sampled on the falling edge, the gated clock is high in a cycle whose edge it passed, and the enable of that
    // edge is the one sampled a falling edge before. The check stays in the lane's own block, because Verilator
    // samples a hierarchical reference to the gated clock after the edge and would always see it low.
    lane_clock_follows_enable: assert property (@(negedge clk)
      $past(reset_seen) |-> lane_clk == $past(lane_gate_en[k] || reset || scan_en));
  end

  // CHECKS
  // Nothing holds before the first reset, so the checks start after it. The initial block is for simulation only.
  initial begin
    reset_seen = 1'b0;
    @(posedge clk iff reset);
    reset_seen = 1'b1;
  end

  // A look-back from a chain head to the last lane of its half, nine cycles at most, waits until a reset has left
  // that depth.
  let settled = $past(reset_seen, 9) && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3)
                && !$past(reset, 4) && !$past(reset, 5) && !$past(reset, 6) && !$past(reset, 7)
                && !$past(reset, 8) && !$past(reset, 9);

  for (genvar k = 0; k < LANES; k++) begin : word_checks
    // Lane j of a half delivers a word 6 + j cycles after its head carried the step that completes beam
    // b2 = 2m + 1, for the b1 of the period before. The first check stays on through the reset, because no word
    // may appear there either.
    word_only_on_schedule: assert property (@(posedge clk)
      reset_seen && word_valid[k] |->
        settled && $past(head_stage_two[k / HALF] && head_n2[k / HALF] && head_b2[k / HALF][0]
                         && !head_reproject[k / HALF], 6 + k % HALF)
        && word_addr[k] == {5'($past(head_b1[k / HALF], 6 + k % HALF) - 5'(LANES)) | 5'(k),
                            $past(head_b2[k / HALF][2:1], 6 + k % HALF)});

    word_on_every_step: assert property (@(posedge clk) disable iff (reset)
      settled && $past(head_stage_two[k / HALF] && head_n2[k / HALF] && head_b2[k / HALF][0]
                       && !head_reproject[k / HALF], 6 + k % HALF) |-> word_valid[k]);
  end

endmodule
