// Top of the uplink Type-II beamforming-weight engine.
module bfw_engine
  import bfw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // SRS STREAM
  input  logic         srs_tvalid,
  output logic         srs_tready,
  input  logic [127:0] srs_tdata,
  input  logic         srs_tlast,

  // REPORT STREAM
  output logic         rpt_tvalid,
  input  logic         rpt_tready,
  output logic [63:0]  rpt_tdata,
  output logic         rpt_tlast,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_reset;
  logic core_reset_next;
  logic apb_reset;
  logic apb_reset_next;

  bfw_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_reset),
    .reset_next (core_reset_next)
  );

  bfw_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n_pin  (presetn),
    .scan_mode  (scan_mode),
    .reset      (apb_reset),
    .reset_next (apb_reset_next)
  );

  // Scan chains are stitched in the layout.
  logic unused_scan_in;

  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

  // REGISTERS AND CROSSINGS
  config_t cfg_word;
  logic    cfg_req;
  logic    cfg_ack;
  logic    cfg_want;
  logic    link_down;
  logic    link_echo;
  logic    err_req;
  logic    err_ack;
  config_t cfg;
  logic    cfg_valid;
  logic    frame_error;

  bfw_apb_regs u_apb_regs (
    .clk         (pclk),
    .reset       (apb_reset),
    .reset_next  (apb_reset_next),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cfg_word    (cfg_word),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .cfg_want    (cfg_want),
    .link_down   (link_down),
    .link_echo   (link_echo),
    .err_req     (err_req),
    .err_ack     (err_ack)
  );

  bfw_cfg_core u_cfg_core (
    .clk         (clk),
    .reset       (core_reset),
    .cfg_word    (cfg_word),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .cfg_want    (cfg_want),
    .link_down   (link_down),
    .link_echo   (link_echo),
    .cfg         (cfg),
    .cfg_valid   (cfg_valid),
    .frame_error (frame_error),
    .err_req     (err_req),
    .err_ack     (err_ack)
  );

  // INGRESS AND CHANNEL BUFFERS
  logic         wr_free;
  logic         wr_en;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;
  logic         ue_close;
  ue_desc_t     close_desc;
  logic         ue_ready;
  ue_desc_t     ue_desc;
  logic         chbuf_ren;
  logic [7:0]   chbuf_raddr;
  logic         chbuf_rstream;
  logic [127:0] chbuf_rdata [2];
  logic         ue_release;

  bfw_ingress u_ingress (
    .clk         (clk),
    .reset       (core_reset),
    .reset_next  (core_reset_next),
    .srs_tvalid  (srs_tvalid),
    .srs_tready  (srs_tready),
    .srs_tdata   (srs_tdata),
    .srs_tlast   (srs_tlast),
    .cfg         (cfg),
    .cfg_valid   (cfg_valid),
    .wr_free     (wr_free),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .ue_close    (ue_close),
    .close_desc  (close_desc),
    .frame_error (frame_error)
  );

  bfw_chbuf u_chbuf (
    .clk           (clk),
    .reset         (core_reset),
    .wr_free       (wr_free),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .ue_close      (ue_close),
    .close_desc    (close_desc),
    .ue_ready      (ue_ready),
    .ue_desc       (ue_desc),
    .chbuf_ren     (chbuf_ren),
    .chbuf_raddr   (chbuf_raddr),
    .chbuf_rstream (chbuf_rstream),
    .chbuf_rdata   (chbuf_rdata),
    .ue_release    (ue_release)
  );

  // SEQUENCER
  logic        search_start;
  logic [2:0]  search_beams;
  logic        search_done;
  logic [7:0]  search_beam [4];
  logic [1:0]  search_q1;
  logic [1:0]  search_q2;
  logic        coeff_start;
  ue_desc_t    coeff_desc;
  logic        coeff_done;
  logic        coeff_busy;
  logic        error_report;
  ue_desc_t    error_desc;
  logic        report_idle;
  logic        lane_gate_en [LANES];
  logic        search_gate_en;
  logic        coeff_gate_en;
  logic [31:0] head_sample [2];
  logic        head_stage_one [2];
  logic        head_stage_two [2];
  logic [2:0]  head_n1 [2];
  logic        head_n2 [2];
  logic        head_x_set [2];
  logic [4:0]  head_b1 [2];
  logic [2:0]  head_b2 [2];
  logic        head_word [2];
  logic [6:0]  head_word_base [2];
  logic        head_first [2];
  logic        head_reproject [2];
  logic        head_load [2];
  logic        head_slot_start [2];
  logic        head_rp [2];
  logic [4:0]  head_group [2];
  logic        head_last [2];
  logic [7:0]  round_beam [LANES];
  logic [1:0]  round_rank [LANES];
  logic        round_active [LANES];

  bfw_sequencer u_sequencer (
    .clk             (clk),
    .reset           (core_reset),
    .ue_ready        (ue_ready),
    .ue_desc         (ue_desc),
    .chbuf_ren       (chbuf_ren),
    .chbuf_raddr     (chbuf_raddr),
    .chbuf_rstream   (chbuf_rstream),
    .chbuf_rdata     (chbuf_rdata),
    .ue_release      (ue_release),
    .search_start    (search_start),
    .search_beams    (search_beams),
    .search_done     (search_done),
    .search_beam     (search_beam),
    .coeff_start     (coeff_start),
    .coeff_desc      (coeff_desc),
    .coeff_done      (coeff_done),
    .coeff_busy      (coeff_busy),
    .error_report    (error_report),
    .error_desc      (error_desc),
    .report_idle     (report_idle),
    .lane_gate_en    (lane_gate_en),
    .search_gate_en  (search_gate_en),
    .coeff_gate_en   (coeff_gate_en),
    .head_sample     (head_sample),
    .head_stage_one  (head_stage_one),
    .head_stage_two  (head_stage_two),
    .head_n1         (head_n1),
    .head_n2         (head_n2),
    .head_x_set      (head_x_set),
    .head_b1         (head_b1),
    .head_b2         (head_b2),
    .head_word       (head_word),
    .head_word_base  (head_word_base),
    .head_first      (head_first),
    .head_reproject  (head_reproject),
    .head_load       (head_load),
    .head_slot_start (head_slot_start),
    .head_rp         (head_rp),
    .head_group      (head_group),
    .head_last       (head_last),
    .round_beam      (round_beam),
    .round_rank      (round_rank),
    .round_active    (round_active)
  );

  // LANES AND ENERGY
  logic                          word_valid [LANES];
  logic [6:0]                    word_addr [LANES];
  logic                          word_first [LANES];
  logic signed [VALUE_WIDTH-1:0] word_even_i [LANES];
  logic signed [VALUE_WIDTH-1:0] word_even_q [LANES];
  logic signed [VALUE_WIDTH-1:0] word_odd_i [LANES];
  logic signed [VALUE_WIDTH-1:0] word_odd_q [LANES];
  logic                          rp_valid [LANES];
  logic signed [VALUE_WIDTH-1:0] rp_y_i [LANES];
  logic signed [VALUE_WIDTH-1:0] rp_y_q [LANES];
  logic [2:0]                    rp_pair [LANES];
  logic [4:0]                    rp_group [LANES];
  logic                          rp_last [LANES];
  logic                          search_ren;
  logic [6:0]                    search_raddr;
  logic [63:0]                   search_rdata;

  bfw_lanes u_lanes (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .lane_gate_en    (lane_gate_en),
    .head_sample     (head_sample),
    .head_stage_one  (head_stage_one),
    .head_stage_two  (head_stage_two),
    .head_n1         (head_n1),
    .head_n2         (head_n2),
    .head_x_set      (head_x_set),
    .head_b1         (head_b1),
    .head_b2         (head_b2),
    .head_word       (head_word),
    .head_word_base  (head_word_base),
    .head_first      (head_first),
    .head_reproject  (head_reproject),
    .head_load       (head_load),
    .head_slot_start (head_slot_start),
    .head_rp         (head_rp),
    .head_group      (head_group),
    .head_last       (head_last),
    .round_beam      (round_beam),
    .round_rank      (round_rank),
    .round_active    (round_active),
    .word_valid      (word_valid),
    .word_addr       (word_addr),
    .word_first      (word_first),
    .word_even_i     (word_even_i),
    .word_even_q     (word_even_q),
    .word_odd_i      (word_odd_i),
    .word_odd_q      (word_odd_q),
    .rp_valid        (rp_valid),
    .rp_y_i          (rp_y_i),
    .rp_y_q          (rp_y_q),
    .rp_pair         (rp_pair),
    .rp_group        (rp_group),
    .rp_last         (rp_last)
  );

  bfw_energy u_energy (
    .clk          (clk),
    .reset        (core_reset),
    .word_valid   (word_valid),
    .word_addr    (word_addr),
    .word_first   (word_first),
    .word_even_i  (word_even_i),
    .word_even_q  (word_even_q),
    .word_odd_i   (word_odd_i),
    .word_odd_q   (word_odd_q),
    .search_ren   (search_ren),
    .search_raddr (search_raddr),
    .search_rdata (search_rdata)
  );

  // SEARCH
  logic search_clk;

  bfw_clock_gate u_search_gate (
    .clk     (clk),
    .enable  (search_gate_en || core_reset),
    .scan_en (scan_en),
    .gclk    (search_clk)
  );

  bfw_search u_search (
    .clk          (search_clk),
    .reset        (core_reset),
    .search_start (search_start),
    .search_beams (search_beams),
    .search_done  (search_done),
    .search_beam  (search_beam),
    .search_q1    (search_q1),
    .search_q2    (search_q2),
    .search_ren   (search_ren),
    .search_raddr (search_raddr),
    .search_rdata (search_rdata)
  );

  // COEFFICIENTS AND REPORT
  logic        coeff_clk;
  logic        report_open;
  logic        report_wen;
  logic [4:0]  report_waddr;
  logic [63:0] report_wdata;
  logic        report_commit;
  logic [4:0]  report_beats;

  bfw_clock_gate u_coeff_gate (
    .clk     (clk),
    .enable  (coeff_gate_en || core_reset),
    .scan_en (scan_en),
    .gclk    (coeff_clk)
  );

  bfw_coeff u_coeff (
    .clk           (coeff_clk),
    .reset         (core_reset),
    .coeff_start   (coeff_start),
    .coeff_desc    (coeff_desc),
    .coeff_done    (coeff_done),
    .coeff_busy    (coeff_busy),
    .search_beam   (search_beam),
    .search_q1     (search_q1),
    .search_q2     (search_q2),
    .rp_valid      (rp_valid),
    .rp_y_i        (rp_y_i),
    .rp_y_q        (rp_y_q),
    .rp_pair       (rp_pair),
    .rp_group      (rp_group),
    .rp_last       (rp_last),
    .report_idle   (report_idle),
    .report_open   (report_open),
    .report_wen    (report_wen),
    .report_waddr  (report_waddr),
    .report_wdata  (report_wdata),
    .report_commit (report_commit),
    .report_beats  (report_beats)
  );

  bfw_report u_report (
    .clk           (clk),
    .reset         (core_reset),
    .report_open   (report_open),
    .report_wen    (report_wen),
    .report_waddr  (report_waddr),
    .report_wdata  (report_wdata),
    .report_commit (report_commit),
    .report_beats  (report_beats),
    .report_idle   (report_idle),
    .error_report  (error_report),
    .error_desc    (error_desc),
    .rpt_tvalid    (rpt_tvalid),
    .rpt_tready    (rpt_tready),
    .rpt_tdata     (rpt_tdata),
    .rpt_tlast     (rpt_tlast)
  );

  // CHECKS
  // Nothing holds before the first reset, so the checks start after it. The initial block is for simulation only.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
    @(posedge clk iff core_reset);
    reset_seen = 1'b1;
  end

  scan_enable_low_in_function: assert property (@(posedge clk) !scan_mode |-> !scan_en);

  // Sampled on the falling edge, a gated clock is high in a cycle whose edge it passed, and the enable of that edge
  // is the one sampled a falling edge before.
  search_clock_follows_enable: assert property (@(negedge clk)
    $past(reset_seen) |-> search_clk == $past(search_gate_en || core_reset || scan_en));

  coeff_clock_follows_enable: assert property (@(negedge clk)
    $past(reset_seen) |-> coeff_clk == $past(coeff_gate_en || core_reset || scan_en));

endmodule
