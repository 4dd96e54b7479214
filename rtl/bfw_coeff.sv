// Subband coefficients, wideband powers, normalization and report building.
module bfw_coeff
  import bfw_pkg::LANES, bfw_pkg::VALUE_WIDTH, bfw_pkg::COEFF_WIDTH, bfw_pkg::ue_desc_t;
(
  input  logic                          clk,
  input  logic                          reset,

  // SEQUENCER
  input  logic                          coeff_start,
  input  ue_desc_t                      coeff_desc,
  input  logic                          coeff_done,
  output logic                          coeff_busy,

  // SEARCH RESULTS
  input  logic [7:0]                    search_beam [4],
  input  logic [1:0]                    search_q1,
  input  logic [1:0]                    search_q2,

  // RE-PROJECTION
  input  logic                          rp_valid [LANES],
  input  logic signed [VALUE_WIDTH-1:0] rp_y_i [LANES],
  input  logic signed [VALUE_WIDTH-1:0] rp_y_q [LANES],
  input  logic [2:0]                    rp_pair [LANES],
  input  logic [4:0]                    rp_group [LANES],
  input  logic                          rp_last [LANES],

  // REPORT BUFFER
  input  logic                          report_idle,
  output logic                          report_open,
  output logic                          report_wen,
  output logic [4:0]                    report_waddr,
  output logic [63:0]                   report_wdata,
  output logic                          report_commit,
  output logic [4:0]                    report_beats
);

  localparam int DOT_WIDTH = 2 * COEFF_WIDTH + 1;
  localparam int POWER_WIDTH = 42;
  localparam int SCALED_WIDTH = POWER_WIDTH + 3;

  typedef enum logic [3:0] {
    IDLE,
    FILL,
    DRAIN,
    STRONGEST,
    SCALE,
    WIDEBAND,
    WAIT,
    SWEEP,
    TAIL
  } state_t;

  state_t state;

  // UE CONTEXT
  logic [7:0] number;
  logic [4:0] group_limit;      // G - 1
  logic [1:0] beam_limit;       // L - 1
  logic       psk8;
  logic [4:0] subbands;         // S
  logic [3:0] last_subband;     // S - 1
  logic [2:0] last_pair;        // 2L - 1
  logic [4:0] beat_total;       // 2 + S
  logic [3:0][7:0] beam_index;  // packed, see the search trackers
  logic [1:0] group_q1;
  logic [1:0] group_q2;
  logic [4:0] start_subbands;

  assign start_subbands = 5'((coeff_desc.groups + 6'd1) >> 1);

  always_ff @(posedge clk) begin
    if (coeff_start) begin
      number <= coeff_desc.number;
      group_limit <= 5'(coeff_desc.groups - 6'd1);
      beam_limit <= 2'(coeff_desc.beams - 3'd1);
      psk8 <= coeff_desc.psk8;
      subbands <= start_subbands;
      last_subband <= 4'(start_subbands - 5'd1);
      last_pair <= 3'({coeff_desc.beams, 1'b0} - 4'd1);
      beat_total <= 5'd2 + start_subbands;
      beam_index <= {search_beam[3], search_beam[2], search_beam[1], search_beam[0]};
      group_q1 <= search_q1;
      group_q2 <= search_q2;
    end
  end

  // INTAKE
  // The lane outputs are registered once here, because the lane row sits
  // far from this unit.
  logic                          lane_valid [LANES];
  logic signed [VALUE_WIDTH-1:0] lane_y_i [LANES];
  logic signed [VALUE_WIDTH-1:0] lane_y_q [LANES];
  logic [2:0]                    lane_pair [LANES];
  logic [4:0]                    lane_group [LANES];
  logic                          lane_last [LANES];
  logic signed [VALUE_WIDTH-1:0] hold_i [LANES];
  logic signed [VALUE_WIDTH-1:0] hold_q [LANES];
  logic [LANES-1:0]              complete;
  logic [LANES-1:0]              arriving;

  // A lane's even-group y waits in its hold register for the odd group of
  // the same pair, which is always the lane's next y.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid[lane] <= 1'b0;
      end else begin
        lane_valid[lane] <= rp_valid[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (rp_valid[lane]) begin
        lane_y_i[lane] <= rp_y_i[lane];
        lane_y_q[lane] <= rp_y_q[lane];
        lane_pair[lane] <= rp_pair[lane];
        lane_group[lane] <= rp_group[lane];
        lane_last[lane] <= rp_last[lane];
      end
      if (lane_valid[lane] && !lane_group[lane][0]) begin
        hold_i[lane] <= lane_y_i[lane];
        hold_q[lane] <= lane_y_q[lane];
      end
    end

    assign arriving[lane] = lane_valid[lane];
    assign complete[lane] = lane_valid[lane] && (lane_group[lane][0] || lane_last[lane]);
  end

  logic                          pick_valid;
  logic signed [VALUE_WIDTH-1:0] pick_held_i;
  logic signed [VALUE_WIDTH-1:0] pick_held_q;
  logic signed [VALUE_WIDTH-1:0] pick_new_i;
  logic signed [VALUE_WIDTH-1:0] pick_new_q;
  logic [2:0]                    pick_pair;
  logic [3:0]                    pick_subband;

  // One-hot select, because at most one lane completes in a cycle.
  always_comb begin
    pick_held_i = '0;
    pick_held_q = '0;
    pick_new_i = '0;
    pick_new_q = '0;
    pick_pair = '0;
    pick_subband = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (complete[lane]) begin
        if (lane_group[lane][0]) begin
          pick_held_i = pick_held_i | hold_i[lane];
          pick_held_q = pick_held_q | hold_q[lane];
        end
        pick_new_i = pick_new_i | lane_y_i[lane];
        pick_new_q = pick_new_q | lane_y_q[lane];
        pick_pair = pick_pair | lane_pair[lane];
        pick_subband = pick_subband | lane_group[lane][4:1];
      end
    end
  end

  logic                          sum_valid;
  logic signed [VALUE_WIDTH-1:0] sum_held_i;
  logic signed [VALUE_WIDTH-1:0] sum_held_q;
  logic signed [VALUE_WIDTH-1:0] sum_new_i;
  logic signed [VALUE_WIDTH-1:0] sum_new_q;
  logic [2:0]                    sum_pair;
  logic [3:0]                    sum_subband;

  assign pick_valid = |complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      sum_held_i <= pick_held_i;
      sum_held_q <= pick_held_q;
      sum_new_i <= pick_new_i;
      sum_new_q <= pick_new_q;
      sum_pair <= pick_pair;
      sum_subband <= pick_subband;
    end
  end

  // COEFFICIENT STORE
  // The coefficient register takes the new subband sum while the store
  // fills and the registered read data during the sweep.
  localparam int READ_STAGE = 2;

  logic                          store_ce;
  logic                          store_we;
  logic [6:0]                    store_addr;
  logic [63:0]                   store_wdata;
  logic [63:0]                   store_rdata;
  logic signed [COEFF_WIDTH-1:0] coeff_i;
  logic signed [COEFF_WIDTH-1:0] coeff_q;
  logic [2:0]                    write_pair;
  logic                          sweep_read;
  logic [6:0]                    sweep_addr;
  logic                          read_back;

  always_ff @(posedge clk) begin
    if (reset) begin
      store_ce <= 1'b0;
      store_we <= 1'b0;
    end else begin
      store_ce <= sum_valid || sweep_read;
      store_we <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      store_addr <= {sum_subband, sum_pair};
      write_pair <= sum_pair;
    end else if (sweep_read) begin
      store_addr <= sweep_addr;
    end
    if (sum_valid) begin
      coeff_i <= COEFF_WIDTH'(sum_held_i) + COEFF_WIDTH'(sum_new_i);
      coeff_q <= COEFF_WIDTH'(sum_held_q) + COEFF_WIDTH'(sum_new_q);
    end else if (read_back) begin
      coeff_i <= store_rdata[COEFF_WIDTH-1:0];
      coeff_q <= store_rdata[32+COEFF_WIDTH-1:32];
    end
  end

  assign store_wdata = {13'd0, coeff_q, 13'd0, coeff_i};

  bfw_sram_coeff u_ram (
    .clk   (clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  // PRODUCTS
  // The power product serves the wideband sums while the store fills and
  // the subband amplitudes during the sweep.
  localparam int PRODUCT_STAGE = READ_STAGE + 3;

  logic signed [COEFF_WIDTH-1:0] anchor_i;
  logic signed [COEFF_WIDTH-1:0] anchor_q;
  logic signed [COEFF_WIDTH-1:0] anchor_q_negated;
  logic signed [DOT_WIDTH-1:0]   subband_power;
  logic signed [DOT_WIDTH-1:0]   z_real;
  logic signed [DOT_WIDTH-1:0]   z_imag;
  logic                          unused_bits;

  assign unused_bits = ^{coeff_desc.error, store_rdata[63:32+COEFF_WIDTH], store_rdata[31:COEFF_WIDTH],
                         subband_power[DOT_WIDTH-1]};

  bfw_coeff_dot u_power (
    .clk (clk),
    .a0  (coeff_i),
    .b0  (coeff_i),
    .a1  (coeff_q),
    .b1  (coeff_q),
    .dot (subband_power)
  );

  bfw_coeff_dot u_real (
    .clk (clk),
    .a0  (coeff_i),
    .b0  (anchor_i),
    .a1  (coeff_q),
    .b1  (anchor_q),
    .dot (z_real)
  );

  bfw_coeff_dot u_imag (
    .clk (clk),
    .a0  (coeff_q),
    .b0  (anchor_i),
    .a1  (coeff_i),
    .b1  (anchor_q_negated),
    .dot (z_imag)
  );

  // WIDEBAND POWERS
  logic [2:0]             accumulate_valid;
  logic [2:0]             accumulate_pair [3];
  logic [POWER_WIDTH-1:0] power [8];

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_valid <= 3'b000;
    end else begin
      accumulate_valid <= {accumulate_valid[1:0], store_we};
    end
  end

  always_ff @(posedge clk) begin
    accumulate_pair[0] <= write_pair;
    accumulate_pair[1] <= accumulate_pair[0];
    accumulate_pair[2] <= accumulate_pair[1];
  end

  // One register a pair, each with its own enable, so that no tool takes
  // the sums for a memory.
  logic [POWER_WIDTH-1:0] power_term;

  assign power_term = POWER_WIDTH'(unsigned'(subband_power[DOT_WIDTH-2:0]));

  for (genvar pair = 0; pair < 8; pair++) begin : g_power
    always_ff @(posedge clk) begin
      if (coeff_start) begin
        power[pair] <= '0;
      end else if (accumulate_valid[2] && (accumulate_pair[2] == 3'(pair))) begin
        power[pair] <= power[pair] + power_term;
      end
    end
  end

  // STRONGEST PAIR AND WIDEBAND AMPLITUDES
  logic [2:0]              scan_pair;
  logic [POWER_WIDTH-1:0]  scan_power;
  logic [POWER_WIDTH-1:0]  best_power;
  logic [2:0]              strongest;
  logic [POWER_WIDTH+1:0]  best_triple;
  logic [2:0]              level;
  logic [23:0]             wideband;
  logic                    drained;

  assign scan_power = power[scan_pair];
  assign drained = !(|arriving) && !sum_valid && !store_we && (accumulate_valid == 3'b000);

  // First rule that holds, from 4P >= 3P* down to 128P >= P*.
  always_comb begin
    level = 3'd0;
    if ({5'd0, scan_power, 2'b00} >= {5'd0, best_triple}) begin
      level = 3'd7;
    end else if ({4'd0, scan_power, 3'b000} >= {5'd0, best_triple}) begin
      level = 3'd6;
    end else if ({3'd0, scan_power, 4'b0000} >= {5'd0, best_triple}) begin
      level = 3'd5;
    end else if ({2'd0, scan_power, 5'b00000} >= {5'd0, best_triple}) begin
      level = 3'd4;
    end else if ({1'd0, scan_power, 6'b000000} >= {5'd0, best_triple}) begin
      level = 3'd3;
    end else if ({scan_power, 7'b0000000} >= {5'd0, best_triple}) begin
      level = 3'd2;
    end else if ({scan_power, 7'b0000000} >= {7'd0, best_power}) begin
      level = 3'd1;
    end
  end

  // SWEEP
  // Each subband reads the strongest pair first as the phase reference,
  // then pairs 0 to 2L-1, one store read a cycle.
  logic [3:0] sweep_subband;
  logic [3:0] sweep_slot;
  logic       sweep_end;
  logic       header_write;

  assign sweep_read = state == SWEEP;
  assign sweep_end = sweep_slot == ({1'b0, last_pair} + 4'd1);
  assign sweep_addr = {sweep_subband, (sweep_slot == 4'd0) ? strongest : 3'(sweep_slot - 4'd1)};

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      coeff_busy <= 1'b0;
      report_open <= 1'b0;
      header_write <= 1'b0;
      scan_pair <= 3'd0;
      sweep_subband <= 4'd0;
      sweep_slot <= 4'd0;
    end else begin
      header_write <= 1'b0;
      case (state)
        IDLE: begin
          if (coeff_start) begin
            state <= FILL;
            coeff_busy <= 1'b1;
          end
        end
        FILL: begin
          if (coeff_done) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= STRONGEST;
            scan_pair <= 3'd0;
          end
        end
        STRONGEST: begin
          scan_pair <= scan_pair + 3'd1;
          if (scan_pair == last_pair) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          state <= WIDEBAND;
          scan_pair <= 3'd0;
        end
        WIDEBAND: begin
          scan_pair <= scan_pair + 3'd1;
          if (scan_pair == last_pair) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (report_idle) begin
            state <= SWEEP;
            report_open <= 1'b1;
            header_write <= 1'b1;
            sweep_subband <= 4'd0;
            sweep_slot <= 4'd0;
          end
        end
        SWEEP: begin
          if (sweep_end) begin
            sweep_slot <= 4'd0;
            sweep_subband <= sweep_subband + 4'd1;
            if (sweep_subband == last_subband) begin
              state <= TAIL;
            end
          end else begin
            sweep_slot <= sweep_slot + 4'd1;
          end
        end
        TAIL: begin
          if (report_commit) begin
            state <= IDLE;
            coeff_busy <= 1'b0;
            report_open <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STRONGEST) begin
      if ((scan_pair == 3'd0) || (scan_power > best_power)) begin
        best_power <= scan_power;
        strongest <= scan_pair;
      end
    end
    if (state == SCALE) begin
      best_triple <= {best_power, 1'b0} + {1'b0, best_power};
    end
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_wideband
    always_ff @(posedge clk) begin
      if (coeff_start) begin
        wideband[3*pair +: 3] <= 3'd0;
      end else if ((state == WIDEBAND) && (scan_pair == 3'(pair))) begin
        wideband[3*pair +: 3] <= level;
      end
    end
  end

  // READ PIPELINE
  // Stage 0 holds the store request, stage 2 the coefficient register,
  // stage 5 the products and stage 9 the amplitude bit and phase.
  localparam int RESULT_STAGE = PRODUCT_STAGE + 4;

  typedef struct packed {
    logic       anchor;
    logic [2:0] pair;
    logic [3:0] subband;
    logic       subband_end;
    logic       last;
  } slot_t;

  logic  slot_valid [RESULT_STAGE+1];
  slot_t slot [RESULT_STAGE+1];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage <= RESULT_STAGE; stage++) begin
        slot_valid[stage] <= 1'b0;
      end
    end else begin
      slot_valid[0] <= sweep_read;
      for (int stage = 1; stage <= RESULT_STAGE; stage++) begin
        slot_valid[stage] <= slot_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    slot[0].anchor <= sweep_slot == 4'd0;
    slot[0].pair <= 3'(sweep_slot - 4'd1);
    slot[0].subband <= sweep_subband;
    slot[0].subband_end <= sweep_end;
    slot[0].last <= sweep_end && (sweep_subband == last_subband);
    for (int stage = 1; stage <= RESULT_STAGE; stage++) begin
      slot[stage] <= slot[stage-1];
    end
  end

  assign read_back = slot_valid[READ_STAGE-1];

  always_ff @(posedge clk) begin
    if (slot_valid[READ_STAGE] && slot[READ_STAGE].anchor) begin
      anchor_i <= coeff_i;
      anchor_q <= coeff_q;
      anchor_q_negated <= -coeff_q;
    end
  end

  // SUBBAND AMPLITUDE
  logic [POWER_WIDTH-1:0]  pair_power;
  logic [POWER_WIDTH+1:0]  pair_triple;
  logic [SCALED_WIDTH-1:0] scaled_power;
  logic                    amplitude_bit;
  logic [1:0]              amplitude_late;

  always_ff @(posedge clk) begin
    pair_power <= power[slot[PRODUCT_STAGE-1].pair];
    pair_triple <= {pair_power, 1'b0} + {1'b0, pair_power};
    scaled_power <= SCALED_WIDTH'(unsigned'(subband_power[DOT_WIDTH-2:0]) * subbands);
    amplitude_bit <= {scaled_power, 2'b00} >= {3'd0, pair_triple};
    amplitude_late <= {amplitude_late[0], amplitude_bit};
  end

  // PHASE
  logic [2:0] phase;

  bfw_coeff_phase u_phase (
    .clk    (clk),
    .psk8   (psk8),
    .z_real (z_real),
    .z_imag (z_imag),
    .phase  (phase)
  );

  // REPORT WORDS
  logic [63:0] header;
  logic [31:0] beat;
  logic [31:0] beat_merged;
  logic        result_valid;
  logic        flush;

  assign header = {2'b10, number, group_limit, beam_limit, psk8, group_q1, group_q2, strongest,
                   7'd0, beam_index[3], beam_index[2], beam_index[1], beam_index[0]};
  assign result_valid = slot_valid[RESULT_STAGE] && !slot[RESULT_STAGE].anchor;
  assign beat_merged = beat | (32'({amplitude_late[1], phase}) << {slot[RESULT_STAGE].pair, 2'b00});
  assign flush = result_valid && slot[RESULT_STAGE].subband_end;
  assign report_beats = beat_total;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_wen <= 1'b0;
      report_commit <= 1'b0;
    end else begin
      report_wen <= ((state == WAIT) && report_idle) || header_write || flush;
      report_commit <= result_valid && slot[RESULT_STAGE].last;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == WAIT) && report_idle) begin
      report_waddr <= 5'd0;
      report_wdata <= header;
    end else if (header_write) begin
      report_waddr <= 5'd1;
      report_wdata <= {40'd0, wideband};
    end else if (flush) begin
      report_waddr <= 5'd2 + 5'(slot[RESULT_STAGE].subband);
      report_wdata <= {32'd0, beat_merged};
    end
    if (coeff_start || flush) begin
      beat <= '0;
    end else if (result_valid) begin
      beat <= beat_merged;
    end
  end

  // CHECKS
  // Nothing holds before the first reset, so the checks start after it. The initial block is for simulation only.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    @(posedge clk iff reset);
    reset_seen = 1'b1;
  end

  one_coefficient_per_cycle: assert property (@(posedge clk) disable iff (reset)
    reset_seen |-> $onehot0(complete))
    else $error("two lanes completed a coefficient in one cycle");

  store_write_apart_from_read: assert property (@(posedge clk) disable iff (reset)
    reset_seen |-> !(sum_valid && sweep_read))
    else $error("coefficient store written and read in one cycle");

  one_report_word_per_cycle: assert property (@(posedge clk) disable iff (reset)
    reset_seen |-> !(flush && (header_write || (state == WAIT))))
    else $error("report words collided");

endmodule
