// Sequencer: takes UEs from the channel buffer in order and runs projection, search and re-projection on each.
module bfw_sequencer
  import bfw_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // CHANNEL BUFFER
  input  logic         ue_ready,
  input  ue_desc_t     ue_desc,
  output logic         chbuf_ren,
  output logic [7:0]   chbuf_raddr,
  output logic         chbuf_rstream,    // 1 for a read of the upper stream
  input  logic [127:0] chbuf_rdata [2],
  output logic         ue_release,

  // SEARCH
  output logic         search_start,
  output logic [2:0]   search_beams,
  input  logic         search_done,
  input  logic [7:0]   search_beam [4],

  // COEFFICIENTS
  output logic         coeff_start,
  output ue_desc_t     coeff_desc,
  output logic         coeff_done,
  input  logic         coeff_busy,

  // REPORT
  output logic         error_report,
  output ue_desc_t     error_desc,
  input  logic         report_idle,

  // CLOCK GATES
  output logic         lane_gate_en [LANES],
  output logic         search_gate_en,
  output logic         coeff_gate_en,

  // CHAIN HEADS (0 lower half, 1 upper half)
  output logic [31:0]  head_sample [2],
  output logic         head_stage_one [2],
  output logic         head_stage_two [2],
  output logic [2:0]   head_n1 [2],
  output logic         head_n2 [2],
  output logic         head_x_set [2],
  output logic [4:0]   head_b1 [2],
  output logic [2:0]   head_b2 [2],
  output logic         head_word [2],
  output logic [6:0]   head_word_base [2],
  output logic         head_first [2],
  output logic         head_reproject [2],
  output logic         head_load [2],
  output logic         head_slot_start [2],
  output logic         head_rp [2],
  output logic [4:0]   head_group [2],
  output logic         head_last [2],

  // BEAMS OF THE CURRENT ROUND
  output logic [7:0]   round_beam [LANES],
  output logic [1:0]   round_rank [LANES],
  output logic         round_active [LANES]
);

  localparam int HALF = LANES / 2;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int PERIODS_PER_PASS = 32 / LANES;
  localparam int PASS_SHIFT = 5 - LANE_BITS;
  localparam int POSITION_WIDTH = 17;
  localparam int PERIOD_WIDTH = POSITION_WIDTH - 5;

  // DELAYS IN CYCLES
  localparam int RESULT_DELAY = 5;    // chain head to lane result
  localparam int UPPER_DELAY = 16;    // lower to upper half
  localparam int READ_LEAD = 3;       // read request to chain head
  localparam int LAND_DELAY = 5;      // lane result to energy write landed
  localparam int DRAIN = 8;           // clock gate hold after the last step

  // In re-projection the upper half repeats the lower half's steps UPPER_LAG
  // cycles later on the second polarization. HALF + 1 puts the 2 x HALF
  // results of a job in distinct cycles. The lower stream reads in slot cycles
  // 1, 5, 9 and 15, so a lag of 0, 4, 6, 8, 10, 12 or 14 (mod 18) would meet
  // one of its reads. Lags of 2, 3 and 5 do not.
  localparam int UPPER_LAG = HALF + 1;

  // Search starts once the last word of the last upper lane has landed.
  // That word's final stage-two step is issued in cycle 31 of the last period.
  localparam int PROJECTION_TAIL = 31 + UPPER_DELAY + RESULT_DELAY + HALF + LAND_DELAY;

  typedef enum logic [2:0] {
    IDLE,
    DROP,
    SETTLE,
    PROJECT,
    SEARCH,
    WAIT_COEFF,
    REPROJECT,
    FINISH
  } state_t;

  typedef struct packed {
    logic       stage_one;
    logic       stage_two;
    logic [2:0] n1;
    logic       n2;
    logic       x_set;
    logic [4:0] b1;
    logic [2:0] b2;
  } issue_t;

  typedef struct packed {
    logic       word;
    logic [6:0] base;
    logic       first;
  } word_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] addr;
  } read_t;

  typedef struct packed {
    issue_t     issue;
    logic       reproject;
    logic       load;
    logic       slot_start;
    logic       rp;
    logic [4:0] group;
    logic       last;
    logic [1:0] sample;   // sample of the channel-buffer word
    read_t      read;
  } rp_step_t;

  // PROJECTION SCHEDULE
  // A position counts cycles at the lower chain head. Period p = position / 32
  // runs stage one in its cycles 0 to 15 and stage two of period p - 1 in 16 to 31.
  function automatic issue_t projection_issue(
    input logic signed [POSITION_WIDTH-1:0] position,
    input logic [10:0]                      periods
  );
    logic [PERIOD_WIDTH-1:0]   period;
    logic [4:0]                cycle;
    issue_t                    issue;
    period = position[POSITION_WIDTH-1:5];
    cycle = position[4:0];
    issue.stage_one = position >= 0 && !cycle[4] && period < PERIOD_WIDTH'(periods);
    issue.stage_two = position >= 0 && cycle[4] && period != 0 && period <= PERIOD_WIDTH'(periods);
    issue.n1 = cycle[2:0];
    issue.n2 = cycle[4] ? cycle[0] : cycle[3];
    issue.x_set = period[0];
    issue.b1 = 5'(period << LANE_BITS);
    issue.b2 = cycle[3:1];
    return issue;
  endfunction

  // Energy word completed by the stage-two step issued at a position
  function automatic word_t projection_word(
    input logic signed [POSITION_WIDTH-1:0] position,
    input logic [10:0]                      periods
  );
    logic [PERIOD_WIDTH-1:0]   period;
    logic [4:0]                cycle;
    word_t                     word;
    period = position[POSITION_WIDTH-1:5];
    cycle = position[4:0];
    word.word = position >= 0 && cycle[4] && cycle[1:0] == 2'd3 && period != 0
                && period <= PERIOD_WIDTH'(periods);
    word.base = {5'((period - PERIOD_WIDTH'(1)) << LANE_BITS), cycle[3:2]};
    word.first = period <= PERIOD_WIDTH'(PERIODS_PER_PASS);
    return word;
  endfunction

  // Channel-buffer word whose four samples start at a position
  function automatic read_t projection_read(
    input logic signed [POSITION_WIDTH-1:0] position,
    input logic [10:0]                      periods
  );
    logic [PERIOD_WIDTH-1:0]   period;
    logic [3:0]                cycle;
    read_t                     read;
    period = position[POSITION_WIDTH-1:5];
    cycle = position[3:0];
    read.valid = position >= 0 && cycle[1:0] == 2'd0 && period < PERIOD_WIDTH'(periods);
    read.addr = {6'(period >> PASS_SHIFT), cycle[3:2]};
    return read;
  endfunction

  // UE CONTEXT
  state_t                            state;
  ue_desc_t                          desc;
  logic [10:0]                       periods;         // stage-one periods of a lane
  logic signed [POSITION_WIDTH-1:0]  last_position;
  logic [2:0]                        rounds;
  logic [3:0]                        final_offset;    // lag of the last selected beam's lane
  logic signed [POSITION_WIDTH-1:0]  position;

  assign search_beams = desc.beams;
  assign coeff_desc = desc;
  assign error_desc = desc;

  // RE-PROJECTION COUNTERS
  // A slot of 18 cycles runs stage one of the current job in cycles 0 to 15 and
  // stage two of the previous job in 16 and 17. The next job's first word is
  // read in cycle 15, and the result of the previous job leaves in cycle 4.
  // A job is one group of a round, on the first polarization in the lower
  // half and on the second in the upper half.
  logic [4:0] cycle;
  logic       slot_parity;
  logic [4:0] next_group;
  logic [1:0] next_round;
  logic       next_valid;
  logic [4:0] job_group;
  logic [1:0] job_round;
  logic       job_valid;
  logic [4:0] previous_group;
  logic       previous_valid;
  logic [4:0] result_group;
  logic       result_valid;
  logic [3:0] finish_count;

  // HEAD CONTENTS
  issue_t lower_issue;
  issue_t upper_issue;
  word_t  lower_word;
  word_t  upper_word;
  read_t  read;
  issue_t   rp_issue;
  read_t    rp_read;
  logic     round_start;
  rp_step_t lower_step;
  rp_step_t upper_step;
  rp_step_t echo [UPPER_LAG];

  always_comb begin
    lower_issue = projection_issue(position, periods);
    upper_issue = projection_issue(position - POSITION_WIDTH'(UPPER_DELAY), periods);
    lower_word = projection_word(position - POSITION_WIDTH'(RESULT_DELAY), periods);
    upper_word = projection_word(position - POSITION_WIDTH'(UPPER_DELAY + RESULT_DELAY), periods);
    read = projection_read(position + POSITION_WIDTH'(READ_LEAD), periods);

    rp_issue.stage_one = job_valid && !cycle[4];
    rp_issue.stage_two = previous_valid && cycle[4];
    rp_issue.n1 = cycle[2:0];
    rp_issue.n2 = cycle[4] ? cycle[0] : cycle[3];
    rp_issue.x_set = slot_parity;
    rp_issue.b1 = '0;
    rp_issue.b2 = '0;

    rp_read.valid = 1'b0;
    rp_read.addr = {job_group, 1'b0, cycle[3:2] + 2'd1};
    if (cycle == 5'd15) begin
      rp_read.valid = next_valid;
      rp_read.addr = {next_group, 1'b0, 2'd0};
    end else if (cycle == 5'd1 || cycle == 5'd5 || cycle == 5'd9) begin
      rp_read.valid = job_valid;
    end

    round_start = job_valid && cycle == 5'd0 && job_group == 5'd0;

    lower_step = '0;
    if (state == REPROJECT) begin
      lower_step.issue = rp_issue;
      lower_step.reproject = 1'b1;
      lower_step.load = round_start;
      lower_step.slot_start = cycle == 5'd0;
      lower_step.rp = result_valid && cycle == 5'd4;
      lower_step.group = result_group;
      lower_step.last = result_group == desc.groups[4:0] - 5'd1;
      lower_step.sample = cycle[1:0];
      lower_step.read = rp_read;
    end else if (state == FINISH) begin
      lower_step.reproject = 1'b1;
    end

    upper_step = echo[UPPER_LAG-1];
    upper_step.read.addr[2] = 1'b1;
  end

  // UPPER STREAM
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < UPPER_LAG; i++) begin
        echo[i] <= '0;
      end
    end else begin
      echo[0] <= lower_step;
      for (int i = 1; i < UPPER_LAG; i++) begin
        echo[i] <= echo[i-1];
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      position <= '0;
      chbuf_ren <= 1'b0;
      ue_release <= 1'b0;
      search_start <= 1'b0;
      coeff_start <= 1'b0;
      coeff_done <= 1'b0;
      error_report <= 1'b0;
      next_valid <= 1'b0;
      job_valid <= 1'b0;
      previous_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      chbuf_ren <= upper_step.read.valid;
      chbuf_raddr <= upper_step.read.addr;
      chbuf_rstream <= 1'b1;
      ue_release <= 1'b0;
      search_start <= 1'b0;
      coeff_start <= 1'b0;
      coeff_done <= 1'b0;
      error_report <= 1'b0;

      case (state)
        IDLE: begin
          if (ue_ready) begin
            if (ue_desc.error) begin
              state <= DROP;
            end else begin
              state <= PROJECT;
              position <= -POSITION_WIDTH'(READ_LEAD);
            end
          end
        end

        // A dropped UE reports in order, after the previous report has left.
        DROP: begin
          if (report_idle && !coeff_busy) begin
            error_report <= 1'b1;
            ue_release <= 1'b1;
            state <= SETTLE;
          end
        end

        SETTLE: begin
          state <= IDLE;
        end

        PROJECT: begin
          position <= position + 1'b1;
          chbuf_ren <= read.valid;
          chbuf_raddr <= read.addr;
          chbuf_rstream <= 1'b0;
          if (position == last_position) begin
            search_start <= 1'b1;
            state <= SEARCH;
          end
        end

        SEARCH: begin
          if (search_done) begin
            state <= WAIT_COEFF;
          end
        end

        WAIT_COEFF: begin
          if (!coeff_busy) begin
            coeff_start <= 1'b1;
            state <= REPROJECT;
            cycle <= 5'd15;
            slot_parity <= 1'b1;
            next_group <= '0;
            next_round <= '0;
            next_valid <= 1'b1;
            job_valid <= 1'b0;
            previous_valid <= 1'b0;
            result_valid <= 1'b0;
          end
        end

        // The two streams never read in one cycle, so a lower read replaces
        // an upper one only where that has no read either.
        REPROJECT: begin
          if (rp_read.valid) begin
            chbuf_ren <= 1'b1;
            chbuf_raddr <= rp_read.addr;
            chbuf_rstream <= 1'b0;
          end

          if (cycle == 5'd17) begin
            cycle <= '0;
            slot_parity <= !slot_parity;
            result_group <= previous_group;
            result_valid <= previous_valid;
            previous_group <= job_group;
            previous_valid <= job_valid;
            job_group <= next_group;
            job_round <= next_round;
            job_valid <= next_valid;
            if (next_group != desc.groups[4:0] - 5'd1) begin
              next_group <= next_group + 5'd1;
            end else begin
              next_group <= '0;
              next_round <= next_round + 2'd1;
              if (3'(next_round) + 3'd1 == rounds) begin
                next_valid <= 1'b0;
              end
            end
          end else begin
            cycle <= cycle + 5'd1;
          end

          // The last channel-buffer word of the UE was read in cycle 9 of the
          // slot before by the lower stream and UPPER_LAG cycles later by the upper.
          if (cycle == 5'd0 && !job_valid && previous_valid) begin
            ue_release <= 1'b1;
          end

          if (cycle == 5'd4 && result_valid && !previous_valid && !job_valid) begin
            state <= FINISH;
            finish_count <= final_offset + 4'd1;
          end
        end

        // Wait for the result of the last selected beam's lane, in the upper half
        FINISH: begin
          if (finish_count == '0) begin
            coeff_done <= 1'b1;
            state <= IDLE;
          end else begin
            finish_count <= finish_count - 4'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && ue_ready) begin
      desc <= ue_desc;
      periods <= 11'(ue_desc.groups) << (PASS_SHIFT + 1);
      last_position <= (POSITION_WIDTH'(ue_desc.groups) << (PASS_SHIFT + 6)) + POSITION_WIDTH'(PROJECTION_TAIL);
      rounds <= 3'((int'(ue_desc.beams) + HALF - 1) / HALF);
      final_offset <= 4'(UPPER_LAG) + 4'((ue_desc.beams - 3'd1) & 3'(HALF - 1));
    end
  end

  // CHAIN HEADS
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int h = 0; h < 2; h++) begin
        head_stage_one[h] <= 1'b0;
        head_stage_two[h] <= 1'b0;
        head_word[h] <= 1'b0;
        head_reproject[h] <= 1'b0;
        head_load[h] <= 1'b0;
        head_slot_start[h] <= 1'b0;
        head_rp[h] <= 1'b0;
      end
    end else if (state == PROJECT) begin
      {head_stage_one[0], head_stage_two[0], head_n1[0], head_n2[0], head_x_set[0], head_b1[0], head_b2[0]} <= lower_issue;
      {head_stage_one[1], head_stage_two[1], head_n1[1], head_n2[1], head_x_set[1], head_b1[1], head_b2[1]} <= upper_issue;
      {head_word[0], head_word_base[0], head_first[0]} <= lower_word;
      {head_word[1], head_word_base[1], head_first[1]} <= upper_word;
      for (int h = 0; h < 2; h++) begin
        head_reproject[h] <= 1'b0;
        head_load[h] <= 1'b0;
        head_slot_start[h] <= 1'b0;
        head_rp[h] <= 1'b0;
      end
    end else begin
      {head_stage_one[0], head_stage_two[0], head_n1[0], head_n2[0], head_x_set[0], head_b1[0], head_b2[0]}
        <= lower_step.issue;
      {head_stage_one[1], head_stage_two[1], head_n1[1], head_n2[1], head_x_set[1], head_b1[1], head_b2[1]}
        <= upper_step.issue;
      head_word[0] <= 1'b0;
      head_word[1] <= 1'b0;
      head_reproject[0] <= lower_step.reproject;
      head_reproject[1] <= upper_step.reproject;
      head_load[0] <= lower_step.load;
      head_load[1] <= upper_step.load;
      head_slot_start[0] <= lower_step.slot_start;
      head_slot_start[1] <= upper_step.slot_start;
      head_rp[0] <= lower_step.rp;
      head_rp[1] <= upper_step.rp;
      head_group[0] <= lower_step.group;
      head_group[1] <= upper_step.group;
      head_last[0] <= lower_step.last;
      head_last[1] <= upper_step.last;
    end
  end

  // SAMPLE STREAMS
  // In projection both halves take the one stream, the upper half 16 cycles
  // later, when it repeats.
  always_ff @(posedge clk) begin
    if (state == PROJECT) begin
      head_sample[0] <= chbuf_rdata[0][32*position[1:0] +: 32];
      head_sample[1] <= chbuf_rdata[0][32*position[1:0] +: 32];
    end else begin
      head_sample[0] <= chbuf_rdata[0][32*lower_step.sample +: 32];
      head_sample[1] <= chbuf_rdata[1][32*upper_step.sample +: 32];
    end
  end

  // ROUND BEAMS
  // Lane k of either half takes beam l = k + HALF * round, and idles where l >= L.
  logic [3:0] lane_rank [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_rank[k] = 4'(k % HALF) + 4'(HALF) * 4'(job_round);
    end
  end

  always_ff @(posedge clk) begin
    if (state == REPROJECT && round_start) begin
      for (int k = 0; k < LANES; k++) begin
        round_beam[k] <= search_beam[lane_rank[k][1:0]];
        round_rank[k] <= lane_rank[k][1:0];
        round_active[k] <= lane_rank[k] < 4'(desc.beams);
      end
    end
  end

  // CLOCK GATES
  // Each enable rises at least a cycle before the unit's first step and falls
  // DRAIN cycles after its last one, which leaves every gated pipeline empty.
  logic [3:0] lane_drain;
  logic [3:0] search_drain;
  logic [3:0] coeff_drain;
  logic       lanes_running;
  logic       coeff_running;

  assign lanes_running = state == PROJECT || state == REPROJECT || state == FINISH;
  assign coeff_running = state == SEARCH || state == WAIT_COEFF || state == REPROJECT
                         || state == FINISH || coeff_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < LANES; k++) begin
        lane_gate_en[k] <= 1'b0;
      end
      search_gate_en <= 1'b0;
      coeff_gate_en <= 1'b0;
      lane_drain <= '0;
      search_drain <= '0;
      coeff_drain <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        lane_gate_en[k] <= state == PROJECT
                           || ((state == REPROJECT || state == FINISH) && k % HALF < int'(desc.beams))
                           || (lane_gate_en[k] && lane_drain != '0);
      end
      lane_drain <= lanes_running ? 4'(DRAIN) : lane_drain - 4'(lane_drain != '0);

      search_gate_en <= (state == PROJECT && position >= last_position - POSITION_WIDTH'(4))
                        || state == SEARCH || (search_gate_en && search_drain != '0);
      search_drain <= state == SEARCH ? 4'(DRAIN) : search_drain - 4'(search_drain != '0);

      coeff_gate_en <= coeff_running || (coeff_gate_en && coeff_drain != '0);
      coeff_drain <= coeff_running ? 4'(DRAIN) : coeff_drain - 4'(coeff_drain != '0);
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

  // An enable follows the DRAIN + 1 cycles before it, so its check waits until a reset lies that far back.
  let settled = $past(reset_seen, 9) && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3)
                && !$past(reset, 4) && !$past(reset, 5) && !$past(reset, 6) && !$past(reset, 7)
                && !$past(reset, 8) && !$past(reset, 9);

  // The unit ran in one of the DRAIN + 1 cycles before, spelled out for DRAIN = 8.
  let ran_recently(running) = $past(running, 1) || $past(running, 2) || $past(running, 3) || $past(running, 4)
                              || $past(running, 5) || $past(running, 6) || $past(running, 7) || $past(running, 8)
                              || $past(running, 9);

  for (genvar k = 0; k < LANES; k++) begin : lane_gate_checks
    lane_gate_on_schedule: assert property (@(posedge clk) disable iff (reset)
      settled |-> lane_gate_en[k] == ran_recently(state == PROJECT
                                                  || ((state == REPROJECT || state == FINISH)
                                                      && k % HALF < int'(desc.beams))));
  end

  search_gate_on_schedule: assert property (@(posedge clk) disable iff (reset)
    settled |-> search_gate_en == ran_recently((state == PROJECT
                                                && position >= last_position - POSITION_WIDTH'(4))
                                               || state == SEARCH));

  coeff_gate_on_schedule: assert property (@(posedge clk) disable iff (reset)
    settled |-> coeff_gate_en == ran_recently(coeff_running));

  streams_read_apart: assert property (@(posedge clk) disable iff (reset)
    reset_seen |-> !(state == REPROJECT && rp_read.valid && upper_step.read.valid))
    else $error("both sample streams read the channel buffer in one cycle");

endmodule
