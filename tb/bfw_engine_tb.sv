`timescale 1ns/1ps

module bfw_engine_tb;
  import bfw_pkg::*;

  // LIMITS
  localparam int MAX_UES = 64;
  localparam int MAX_BEATS = 8192;
  localparam int MAX_REPORT_BEATS = 2048;
  localparam int UE_BOUND = 74000 / LANES;     // clk cycles per UE at G = 32, L = 4, 8-PSK
  localparam int STALL_LIMIT = 3 * UE_BOUND;   // clk cycles without a transfer at any port
  localparam longint CYCLE_LIMIT = 1000000;
  localparam int APB_TIMEOUT = 64;             // pclk cycles
  localparam int SYNC_POLLS = 200;
  localparam int MAX_ERRORS = 10;
  localparam int MAX_GAP = 3;                  // idle clk cycles between SRS beats
  localparam int CONFIG_EDGES = 5;             // clk edges after a CONFIG write until a UE takes the new value
  localparam real PCLK_PERIOD = 5.0;

  // Edges of the receiving clock for one synchronizer leg: three, and one
  // more where an edge meets a setup window, and bounds use the longer
  // count. A reset pin moved at a falling edge acts at the fourth edge.
  localparam int LEG_EDGES = 4;
  localparam int RESET_EDGES = 4;

  // clk periods in ns that the crossing and short_resets runs move through
  // after their phase at period_ns: about one pclk, about one and a half,
  // and over three, the last two far from an integer ratio
  localparam real PHASE_PERIODS [3] = '{4.97, 7.3, 16.3};

  // REGISTER MAP
  localparam logic [11:0] ADDR_CONFIG = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_ID = 12'h00C;
  localparam logic [31:0] CONFIG_FIELDS = 32'h0000_3F73;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_2042;
  localparam logic [31:0] ID_VALUE = 32'h4246_5701;

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic srs_tvalid = 1'b0;
  logic [127:0] srs_tdata = '0;
  logic srs_tlast = 1'b0;
  logic rpt_tready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire srs_tready;
  wire rpt_tvalid;
  wire [63:0] rpt_tdata;
  wire rpt_tlast;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [7:0] scan_out;

  bfw_engine dut (
    .clk, .rst_n, .pclk, .presetn,
    .srs_tvalid, .srs_tready, .srs_tdata, .srs_tlast,
    .rpt_tvalid, .rpt_tready, .rpt_tdata, .rpt_tlast,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'h00), .scan_out
  );

  // RUN SETTINGS
  string test_name = "";
  int unsigned seed = 1;
  real base_period = 0.889;      // from period_ns
  real clk_period = 0.889;
  real clk_low;                  // low phase, from a falling edge to the next rising one
  real clk_next_period = 0.0;    // taken at the next falling edge
  real phase_periods [$];
  real pclk_phase;
  bit verbose = 1'b0;
  bit short_error_reset = 1'b0; // rst_n low for only four clk cycles in the error trials of short_resets
  longint unsigned cycle = 0;
  realtime clk_rise_time = -1.0;
  realtime clk_fall_time = -1.0;

  // FAILURES
  int errors = 0;
  string first_error = "";
  bit finished = 1'b0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
    $finish;
  endfunction

  function automatic void fail(string message);
    string text = $sformatf("[test=%s, clk cycle %0d] %s", test_name, cycle, message);
    errors++;
    if (errors == 1) first_error = text;
    $error("%s", text);
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  // CASE DATA
  string case_name = "";
  logic [63:0] ue_mem [0:MAX_UES];
  logic [131:0] srs_mem [0:MAX_BEATS];
  logic [67:0] rpt_mem [0:MAX_REPORT_BEATS];
  int ue_count = 0;
  int srs_count = 0;
  int rpt_count = 0;
  int ue_first_beat [MAX_UES];
  int ue_first_report [MAX_UES];
  int ue_report_beats [MAX_UES];

  // SCOREBOARD
  typedef struct {
    bit from_case;               // else made up by the testbench and dropped for its length
    int ue;
    logic [31:0] config_word;
    logic [7:0] number;
    int late_ue;                 // taken instead of ue from CONFIG_EDGES after the latest CONFIG write
  } ue_ref_t;

  ue_ref_t sending;              // set by the driver before a UE's first beat
  ue_ref_t loading;
  ue_ref_t receiving;
  ue_ref_t expected [$];         // closed UEs in report order

  bit srs_in_ue = 1'b0;
  int srs_beats = 0;             // beats of the current UE accepted so far
  int ue_started = 0;
  int ue_number = 0;             // UEs closed since the core reset
  int pending = 0;               // UEs started and not yet reported
  int reports_done = 0;
  int core_resets = 0;
  bit rx_active = 1'b0;
  bit rx_cut = 1'b0;
  int rx_beat = 0;
  bit rpt_hold = 1'b0;
  int stall_beat = 0;            // beat of the next report that READY_BEATS holds back
  int stall_left = 1;
  logic [63:0] rpt_held_data;
  logic rpt_held_last;
  bit stall_check = 1'b0;
  longint unsigned progress_cycle = 0;
  longint unsigned first_beat_cycle = 0;
  bit srs_closed = 1'b0;
  longint unsigned srs_close_cycle = 0;
  longint unsigned srs_closed_cycle [$];
  longint unsigned rpt_done_cycle [$];

  // CONFIGURATION MODEL
  // The copy that the core holds is trusted for srs_tready from the second
  // clk edge after the testbench learns it, because srs_tready follows the
  // copy one edge late and at a slow clk a STATUS read can end in between.
  logic [31:0] config_model = CONFIG_RESET;
  bit core_config_known = 1'b0;  // the core surely holds config_model
  longint unsigned known_cycle = 0;
  int config_epoch = 0;

  // TRANSFER STATE
  bit link_quiet = 1'b0;         // no configuration transfer is under way
  int quiet_gen = 0;
  bit fetch_open = 1'b1;         // the core may still fetch its copy after its reset
  bit fetch_done = 1'b0;         // the core copy is valid again after its reset
  longint unsigned fetch_cycle = 0;
  string fetch_reason = "";      // what showed the copy valid
  int fetch_gen = 0;             // core resets begun
  bit fetch_quiet = 1'b0;        // link_quiet as rst_n fell
  int fetch_epoch = 0;           // config_epoch as rst_n fell
  int fetch_apb_gen = 0;         // apb_gen as rst_n fell
  bit fetch_link_up = 1'b0;      // the latest APB reset's link was up as rst_n fell
  longint unsigned fetch_fall_cycle = 0;
  bit ask_window = 1'b1;         // from the fall of rst_n until the core's ask has surely reached the APB side
  int apb_gen = 0;               // APB resets begun
  int apb_epoch = 0;             // config_epoch as the APB reset acted
  int reset_word_gen = 0;        // the latest APB reset whose reset word is due

  // CORE RESET STATE
  int core_low_edges = 0;        // clk edges with rst_n low since it fell
  int core_high_edges = 0;       // clk edges since rst_n rose
  bit core_entered = 1'b0;       // the latest pulse was long enough to act
  bit core_maybe = 1'b0;         // the reset may act at the latest edge
  bit core_sure = 1'b0;          // the reset surely acts at the latest edge
  bit core_started = 1'b0;
  bit entry_offered = 1'b0;      // a beat of an open UE was offered at the edge where the latest reset acted
  bit cut_watch = 1'b0;          // a held report waits for the core reset to cut it
  int cut_edge = 0;              // clk edge after the fall of rst_n where the report was cut
  logic edge_ready = 1'b0;       // srs_tready and rpt_tvalid at the latest clk edge
  logic edge_valid = 1'b0;
  bit edge_offered = 1'b0;       // a beat of an open UE was offered at the latest clk edge
  int edge_beats = 0;

  // APB RESET STATE
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_entered = 1'b0;
  bit apb_maybe = 1'b0;
  bit apb_sure = 1'b0;
  bit apb_started = 1'b0;
  int access_cycles = 0;
  bit access_clean = 1'b0;       // setup and first access cycle clear of the APB reset
  bit access_held = 1'b0;        // the access was open at the edge where the APB reset acted
  int held_accesses = 0;
  longint unsigned config_done_cycle = 0;  // clk edges before the pclk edge that completed the latest CONFIG write
  longint unsigned pclk_cycle = 0;

  // SYNCED STATE
  bit write_busy = 1'b0;         // the latest CONFIG change cannot have reached the core and back yet
  int write_gen = 0;
  int write_fetch_gen = 0;       // fetch_gen at that write
  int write_apb_gen = 0;
  longint unsigned write_pclk_cycle = 0;
  bit sample_window = 1'b1;      // taken at the first access edge of the latest APB access
  bit sample_busy = 1'b0;
  int sample_fetch_gen = 0;
  int sample_quiet_gen = 0;
  realtime sample_time = 0.0;

  function automatic logic [31:0] ue_config(int ue);
    return ue_mem[1 + ue][63:32];
  endfunction

  function automatic int ue_beats(int ue);
    return int'(ue_mem[1 + ue][15:0]);
  endfunction

  function automatic bit ue_malformed(int ue);
    return ue_mem[1 + ue][16];
  endfunction

  function automatic int report_length(logic [31:0] config_word);
    return 2 + (int'(config_word[13:8]) + 1) / 2;
  endfunction

  function automatic logic [63:0] error_header(logic [7:0] number, logic [31:0] config_word);
    logic [4:0] groups_less_one = 5'(config_word[13:8] - 6'd1);
    logic [1:0] beams_less_one = 2'(config_word[6:4] - 3'd1);
    return {2'b11, number, groups_less_one, beams_less_one, config_word[1], 46'd0};
  endfunction

  // A config word that differs from value in every field and that no UE can start with.
  function automatic logic [31:0] decoy_config(logic [31:0] value);
    logic [5:0] groups = value[13:8] == 6'd32 ? 6'd1 : value[13:8] + 6'd1;
    logic [2:0] beams = value[6:4] == 3'd4 ? 3'd2 : value[6:4] + 3'd1;
    return {18'd0, groups, 1'b0, beams, 2'b00, ~value[1], 1'b0};
  endfunction

  function automatic bit config_legal(logic [31:0] value);
    return value[6:4] >= 3'd2 && value[6:4] <= 3'd4 && value[13:8] >= 6'd1 && value[13:8] <= 6'd32;
  endfunction

  function automatic void bad_vectors(string message);
    fail($sformatf("vectors of case %s: %s", case_name, message));
    finish_run();
  endfunction

  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    int beat = 0;
    int entry = 1;
    if (expected.size() != 0 || rx_active) fail($sformatf("case %s loaded while reports are still due", name));
    case_name = name;
    ue_mem[0] = '1;
    srs_mem[0] = '1;
    rpt_mem[0] = '1;
    $readmemh({folder, "ue.hex"}, ue_mem);
    $readmemh({folder, "srs.hex"}, srs_mem);
    $readmemh({folder, "rpt.hex"}, rpt_mem);
    if ($isunknown(ue_mem[0]) || $isunknown(srs_mem[0]) || $isunknown(rpt_mem[0])
        || &ue_mem[0] || &srs_mem[0] || &rpt_mem[0])
    begin
      bad_vectors({"ue.hex, srs.hex or rpt.hex is missing in ", folder});
      return;
    end
    if (ue_mem[0] == 0 || ue_mem[0] > MAX_UES || srs_mem[0] > MAX_BEATS || rpt_mem[0] > MAX_REPORT_BEATS) begin
      bad_vectors("an entry count is zero or too large for the testbench");
      return;
    end
    ue_count = int'(ue_mem[0]);
    srs_count = int'(srs_mem[0]);
    rpt_count = int'(rpt_mem[0]);

    // split the beats and reports by UE
    for (int ue = 0; ue < ue_count; ue++) begin
      logic [31:0] config_word = ue_config(ue);
      logic [63:0] header;
      logic [63:0] error_word = error_header(8'(ue), config_word);
      int count = ue_beats(ue);
      if (!config_legal(config_word) || !config_word[0] || count == 0 || beat + count > srs_count) begin
        bad_vectors($sformatf("UE %0d has config %h and %0d beats", ue, config_word, count));
        return;
      end
      if (ue_malformed(ue) == (count == 8 * int'(config_word[13:8])))
        bad_vectors($sformatf("UE %0d is marked malformed = %b with %0d beats", ue, ue_malformed(ue), count));
      for (int i = 0; i < count; i++)
        if (srs_mem[1 + beat + i][128] !== (i == count - 1))
          bad_vectors($sformatf("tlast of UE %0d is misplaced at beat %0d", ue, i));
      ue_first_beat[ue] = beat;
      beat += count;

      ue_first_report[ue] = entry;
      while (entry <= rpt_count && rpt_mem[entry][64] !== 1'b1) entry++;
      entry++;
      ue_report_beats[ue] = entry - ue_first_report[ue];
      if (entry > rpt_count + 1) bad_vectors($sformatf("the report of UE %0d has no tlast", ue));
      header = rpt_mem[ue_first_report[ue]][63:0];
      if (ue_malformed(ue)) begin
        if (ue_report_beats[ue] != 1 || header !== error_word)
          bad_vectors($sformatf("error report of UE %0d is %h", ue, header));
      end else begin
        if (ue_report_beats[ue] != report_length(config_word) || header[63:62] !== 2'b10
            || header[61:54] !== 8'(ue) || header[53:46] !== error_word[53:46])
          bad_vectors($sformatf("report of UE %0d has %0d beats and header %h", ue, ue_report_beats[ue], header));
        for (int i = 1; i < ue_report_beats[ue]; i++)
          if (rpt_mem[ue_first_report[ue] + i][63] !== 1'b0)
            bad_vectors($sformatf("beat %0d of the report of UE %0d has bit 63 set", i, ue));
      end
    end
    if (beat != srs_count || entry != rpt_count + 1)
      bad_vectors($sformatf("%0d beats and %0d report beats are not all claimed by ue.hex", srs_count, rpt_count));
    if (verbose) $display("case %s: %0d UEs, %0d beats, %0d report beats", name, ue_count, srs_count, rpt_count);
  endtask

  function automatic string describe(ue_ref_t ue);
    if (ue.from_case) return $sformatf("UE %0d of case %s (number %0d)", ue.ue, case_name, ue.number);
    return $sformatf("dropped UE made with config %h (number %0d)", ue.config_word, ue.number);
  endfunction

  function automatic bit expected_beat(ue_ref_t ue, int beat, output logic [63:0] data, output logic last);
    data = '0;
    last = 1'b1;
    if (!ue.from_case) begin
      data = error_header(ue.number, ue.config_word);
      return beat == 0;
    end
    if (beat >= ue_report_beats[ue.ue]) return 1'b0;
    {last, data} = rpt_mem[ue_first_report[ue.ue] + beat][64:0];
    if (beat == 0) data[61:54] = ue.number;
    return 1'b1;
  endfunction

  function automatic void set_config_known();
    core_config_known = 1'b1;
    known_cycle = cycle;
  endfunction

  function automatic void set_fetch_done(string reason);
    fetch_open = 1'b0;
    fetch_done = 1'b1;
    fetch_cycle = cycle;
    fetch_reason = reason;
  endfunction

  function automatic void clear_quiet();
    link_quiet = 1'b0;
    quiet_gen++;
  endfunction

  always @(negedge rst_n) begin
    core_low_edges = 0;
    core_entered = 1'b0;
    entry_offered = 1'b0;
    fetch_gen++;
    fetch_open = 1'b1;
    fetch_done = 1'b0;
    fetch_quiet = link_quiet;
    fetch_epoch = config_epoch;
    fetch_apb_gen = apb_gen;
    fetch_link_up = reset_word_gen == apb_gen;
    fetch_fall_cycle = cycle;
    ask_window = 1'b1;
    clear_quiet();
  end

  always @(posedge rst_n) begin
    core_high_edges = 0;
    fork
      fetch_timer(fetch_gen);
      ask_timer(fetch_gen);
    join_none
  end

  // With no write or APB reset since rst_n fell, the core holds CONFIG again
  // by the fifth clk edge after three pclk edges after it leaves reset, each
  // count one longer at a setup window, and srs_tready must then show it.
  // A transfer that may be under way as rst_n falls is ended first, which
  // adds a round trip. The fetch's own transfer ends one round trip later.
  task automatic fetch_timer(int gen);
    int quiet = quiet_gen;
    bit busy = !fetch_quiet;
    repeat (RESET_EDGES) @(posedge clk);
    repeat (LEG_EDGES) @(posedge pclk);
    if (busy) begin
      repeat (LEG_EDGES) @(posedge clk);
      repeat (LEG_EDGES) @(posedge pclk);
    end
    repeat (LEG_EDGES) @(posedge clk);
    @(negedge clk);
    if (gen != fetch_gen || fetch_apb_gen != apb_gen || !fetch_link_up || config_epoch != fetch_epoch
        || config_done_cycle >= fetch_fall_cycle)
      return;
    set_fetch_done(busy ? "the bound after a core reset in a transfer" : "the bound after a core reset");
    set_config_known();

    repeat (LEG_EDGES) @(posedge pclk);
    repeat (LEG_EDGES) @(posedge clk);
    repeat (LEG_EDGES) @(posedge pclk);
    if (gen == fetch_gen && fetch_apb_gen == apb_gen && quiet == quiet_gen) link_quiet = 1'b1;
  endtask

  // The core asks for its copy as it leaves reset, and the ask has reached
  // the APB side by the fourth pclk edge after four clk edges from the rise
  // of rst_n. SYNCED may still read 1 at that edge.
  task automatic ask_timer(int gen);
    repeat (RESET_EDGES) @(posedge clk);
    repeat (LEG_EDGES) @(posedge pclk);
    @(negedge pclk);
    if (gen == fetch_gen) ask_window = 1'b0;
  endtask

  // The synchronized reset acts from the fourth edge after the pin falls
  // until the fourth after it rises, since the testbench moves each pin at a
  // falling edge of its own clock. An output sampled at an edge is judged by
  // the reset state of the edge before, with a margin of one edge. The ready
  // outputs are the exception, as their flops are cleared one edge ahead of
  // the reset.
  always @(posedge clk) begin : core_monitor
    bit was_maybe;
    bit was_sure;
    was_maybe = core_maybe;
    was_sure = core_sure;
    cycle++;
    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges >= 4) core_entered = 1'b1;
    end else begin
      core_high_edges++;
    end
    core_maybe = rst_n ? core_entered && core_high_edges <= 3 : core_low_edges >= 3;
    core_sure = rst_n ? core_entered && core_high_edges <= 2 : core_low_edges >= 4;

    watch_report_cut();
    check_core_outputs(was_maybe, was_sure);
    if (core_started) begin
      take_srs_beat();
      take_report_beat();
    end
    rpt_hold = rpt_tvalid === 1'b1 && rpt_tready !== 1'b1;
    rpt_held_data = rpt_tdata;
    rpt_held_last = rpt_tlast;
    if (!rst_n && core_low_edges == 4) flush_core();
  end

  function automatic void check_core_outputs(bit was_maybe, bit was_sure);
    // The core takes no word at its first edge out of reset, so srs_tready
    // can rise at the seventh edge after rst_n at the earliest. Whether the
    // word taken is the one that CONFIG reads is judged by the next UE.
    bit fetching = rst_n && core_entered && core_high_edges <= 6;

    // edge where the reset acts
    if (core_started && core_entry_edge()) begin
      entry_offered = srs_in_ue && srs_tvalid === 1'b1;
      if (srs_tready !== 1'b0)
        fail($sformatf("srs_tready is %b at the clk edge where the core reset acts, %s", srs_tready,
                       srs_in_ue ? $sformatf("after %0d beats of %s", srs_beats, describe(loading)) : "with no UE open"));
    end

    if (was_sure) begin
      core_started = 1'b1;
      if (rpt_tvalid !== 1'b0) fail("rpt_tvalid is not low during the core reset");
    end
    if (was_sure && srs_tready !== 1'b0) fail("srs_tready is not low during the core reset");
    else if (fetching && srs_tready !== 1'b0)
      fail($sformatf("srs_tready rose %0d edges after rst_n, before the configuration could be fetched",
                     core_high_edges));
    if (!core_started || was_maybe) return;

    if ($isunknown({srs_tready, rpt_tvalid})) fail("srs_tready or rpt_tvalid is unknown");
    else if (rpt_tvalid && $isunknown({rpt_tdata, rpt_tlast})) fail("a valid report beat is unknown");
    if (!srs_in_ue && config_trusted() && !config_model[0] && srs_tready === 1'b1)
      fail("srs_tready is high for a new UE while the core holds ENABLE = 0");
    if (rpt_hold && (rpt_tvalid !== 1'b1 || rpt_tdata !== rpt_held_data || rpt_tlast !== rpt_held_last))
      fail($sformatf("report beat %h (last %b) changed to valid %b, %h (last %b) before it was accepted",
                     rpt_held_data, rpt_held_last, rpt_tvalid, rpt_tdata, rpt_tlast));
    check_idle_outputs();
  endfunction

  function automatic bit core_entry_edge();
    return !rst_n && core_low_edges == 4;
  endfunction

  // A core reset that cuts a report leaves rpt_tvalid low, so the first clk
  // edge after which a held report is gone is where the reset acts, found
  // at the ports whatever the synchronizer's latency.
  function automatic void watch_report_cut();
    if (cut_watch && !rst_n && cut_edge == 0 && edge_valid === 1'b1 && rpt_tvalid === 1'b0) begin
      cut_edge = core_low_edges - 1;
      if (!edge_offered)
        fail($sformatf("testbench: the core reset cut the held report at clk edge %0d with no UE loading", cut_edge));
      else if (edge_ready !== 1'b0)
        fail($sformatf("srs_tready is %b at the clk edge where the core reset cut a held report, after %0d beats of %s",
                       edge_ready, edge_beats, describe(loading)));
      if (cut_edge != 4)
        fail($sformatf("the core reset cut a held report at clk edge %0d after rst_n fell, not at the fourth",
                       cut_edge));
    end
    edge_ready = srs_tready;
    edge_valid = rpt_tvalid;
    edge_offered = srs_in_ue && srs_tvalid === 1'b1;
    edge_beats = srs_beats;
  endfunction

  function automatic bit config_trusted();
    return core_config_known && cycle >= known_cycle + 2;
  endfunction

  // Rules that hold in every cycle outside a core reset, beat or no beat.
  function automatic void check_idle_outputs();
    bit settled = rst_n && fetch_done && cycle >= fetch_cycle + 2 && cycle - srs_close_cycle > 2;
    if (rpt_tvalid === 1'b0 && rpt_tlast !== 1'b0) fail("rpt_tlast is high while rpt_tvalid is low");
    if (rpt_tvalid === 1'b0 && rpt_tdata !== rpt_held_data)
      fail($sformatf("rpt_tdata changed from %h to %h without a beat", rpt_held_data, rpt_tdata));
    if (rx_active && rpt_tvalid !== 1'b1)
      fail($sformatf("rpt_tvalid fell after beat %0d of the report of %s", rx_beat - 1, describe(receiving)));

    if (srs_in_ue && srs_tready !== 1'b1 && !core_entry_edge())
      fail($sformatf("srs_tready fell after %0d beats of %s", srs_beats, describe(loading)));
    if (srs_closed && cycle - srs_close_cycle <= 2 && srs_tready !== 1'b0)
      fail($sformatf("srs_tready is high %0d cycles after a UE's last beat", cycle - srs_close_cycle));
    if (settled && config_trusted() && config_model[0] && !srs_in_ue && pending == 0 && srs_tready !== 1'b1)
      fail($sformatf("srs_tready is low with ENABLE = 1 and both channel buffers free (core copy valid by %s)",
                     fetch_reason));
  endfunction

  function automatic void take_srs_beat();
    if (srs_tvalid !== 1'b1 || srs_tready !== 1'b1) return;
    progress_cycle = cycle;
    if (!srs_in_ue) begin
      srs_in_ue = 1'b1;
      srs_beats = 0;
      loading = sending;
      first_beat_cycle = cycle;
      if (loading.late_ue >= 0 && cycle >= config_done_cycle + CONFIG_EDGES) begin
        loading.ue = loading.late_ue;
        loading.config_word = ue_config(loading.late_ue);
      end
      // a first beat needs a valid copy
      if (fetch_open && rst_n && core_high_edges > RESET_EDGES) set_fetch_done("a first beat");
      ue_started++;
      pending++;
      // With the report stalled from the start, one report waits at the port,
      // one UE waits for normalization and both channel buffers are full.
      if (stall_check && pending > 4) fail($sformatf("UE %0d started while %0d UEs wait for their reports",
                                                     ue_started - 1, pending - 1));
    end
    srs_beats++;
    if (srs_tlast) begin
      srs_in_ue = 1'b0;
      srs_closed = 1'b1;
      srs_close_cycle = cycle;
      loading.number = 8'(ue_number);
      ue_number++;
      expected.push_back(loading);
      srs_closed_cycle.push_back(cycle);
    end
  endfunction

  function automatic void take_report_beat();
    logic [63:0] want;
    logic want_last;
    bit known;
    if (rpt_tvalid !== 1'b1 || rpt_tready !== 1'b1) return;
    progress_cycle = cycle;

    if (rx_active && rpt_tdata[63] === 1'b1) begin
      fail($sformatf("report header %h arrived at beat %0d of the report of %s", rpt_tdata, rx_beat,
                     describe(receiving)));
      rx_active = 1'b0;
      pending--;
    end

    // a beat after tlast, or the first after a core reset, is a header
    if (!rx_active) begin
      if (rpt_tdata[63] !== 1'b1) begin
        if (rx_cut) fail($sformatf("report beat %h without bit 63 followed the core reset", rpt_tdata));
        else fail($sformatf("report beat %h arrived where a header with bit 63 set was due", rpt_tdata));
        return;
      end
      rx_cut = 1'b0;
      if (expected.size() == 0) begin
        fail($sformatf("report header %h arrived while no UE waits for a report", rpt_tdata));
        return;
      end
      receiving = expected.pop_front();
      rx_active = 1'b1;
      rx_beat = 0;
    end

    known = expected_beat(receiving, rx_beat, want, want_last);
    if (!known) fail($sformatf("report of %s has a beat %0d (%h), beyond its length", describe(receiving),
                               rx_beat, rpt_tdata));
    else if (rpt_tdata !== want || rpt_tlast !== want_last)
      fail($sformatf("report of %s, beat %0d: expected %h last %b, seen %h last %b", describe(receiving),
                     rx_beat, want, want_last, rpt_tdata, rpt_tlast));
    rx_beat++;
    if (rpt_tlast || want_last || !known) begin
      if (verbose) $display("report of %s checked at clk cycle %0d", describe(receiving), cycle);
      rx_active = 1'b0;
      pending--;
      reports_done++;
      rpt_done_cycle.push_back(cycle);
      stall_beat = reports_done % 6;
      stall_left = 1 + reports_done / 6 % 4;
    end
  endfunction

  function automatic void flush_core();
    if (verbose) $display("core reset at clk cycle %0d drops %0d UEs", cycle, pending);
    expected.delete();
    srs_in_ue = 1'b0;
    pending = 0;
    ue_number = 0;
    if (rx_active) begin
      rx_active = 1'b0;
      rx_cut = 1'b1;
    end
    rpt_hold = 1'b0;
    core_resets++;
  endfunction

  always @(negedge presetn) begin
    apb_low_edges = 0;
    apb_entered = 1'b0;
    apb_gen++;
    clear_quiet();
    fork
      reset_word_timer(apb_gen);
    join_none
  end

  // After an APB reset the first send starts at the later of the first pclk
  // edge out of reset and the link level's round trip from the reset, after
  // the level's fall has made its own round trip. The core takes the reset
  // word three clk edges later, so from two edges after that srs_tready must
  // show ENABLE = 0. Skipped where a CONFIG write or a core reset comes
  // between.
  task automatic reset_word_timer(int gen);
    int core = fetch_gen;
    bit core_up = rst_n === 1'b1 && core_high_edges > RESET_EDGES;
    fork
      begin
        repeat (RESET_EDGES) @(posedge pclk);
        repeat (LEG_EDGES) @(posedge clk);
        repeat (LEG_EDGES) @(posedge pclk);
      end
      begin
        wait (presetn === 1'b1);
        repeat (RESET_EDGES) @(posedge pclk);
      end
    join
    repeat (LEG_EDGES) @(posedge clk);
    repeat (LEG_EDGES) @(posedge pclk);
    repeat (LEG_EDGES) @(posedge clk);
    @(negedge clk);
    if (gen != apb_gen) return;
    if (core == fetch_gen && core_up && config_epoch == apb_epoch && config_model == CONFIG_RESET) begin
      if (verbose) $display("the core holds the reset word from clk cycle %0d", cycle + 2);
      set_config_known();
    end
    reset_word_gen = gen;
  endtask

  always @(posedge presetn) apb_high_edges = 0;

  always @(posedge pclk) begin : apb_monitor
    bit was_maybe;
    bit was_sure;
    was_maybe = apb_maybe;
    was_sure = apb_sure;
    pclk_cycle++;
    if (!presetn) begin
      apb_low_edges++;
      if (apb_low_edges >= 4) apb_entered = 1'b1;
    end else begin
      apb_high_edges++;
    end
    apb_maybe = presetn ? apb_entered && apb_high_edges <= 3 : apb_low_edges >= 3;
    apb_sure = presetn ? apb_entered && apb_high_edges <= 2 : apb_low_edges >= 4;

    if (was_sure) begin
      apb_started = 1'b1;
      if (apb_pready !== 1'b0) fail("apb_pready is not low during the APB reset");
    end
    if (apb_started && !presetn && apb_low_edges == 4 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is %b at the pclk edge where the APB reset acts", apb_pready));
    if (apb_started && !was_maybe && $isunknown(apb_pready)) fail("apb_pready is unknown");
    check_wait_state();
    if (apb_started) check_apb_outputs();
    check_synced_read();
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b1
        && apb_paddr[11:2] == ADDR_CONFIG[11:2])
      config_written();
    if (!presetn && apb_low_edges == 4) flush_apb();
  end

  // A write that changes CONFIG drops SYNCED, and it can rise again only at
  // the end of a transfer that started at this edge or later.
  function automatic void config_written();
    config_done_cycle = cycle;
    if (!config_legal(apb_pwdata) || (apb_pwdata & CONFIG_FIELDS) == config_model) return;
    write_busy = 1'b1;
    write_gen++;
    write_fetch_gen = fetch_gen;
    write_apb_gen = apb_gen;
    write_pclk_cycle = pclk_cycle;
    fork
      write_timer(write_gen);
    join_none
  endfunction

  // Waits for count rising edges of clk or pclk later than the present time
  // step. A flip-flop clocked in the same step still takes the old value.
  task automatic edges_after(bit on_pclk, int count);
    realtime from = $realtime;
    int seen = 0;
    while (seen < count) begin
      if (on_pclk) @(posedge pclk);
      else @(posedge clk);
      if ($realtime > from) seen++;
    end
  endtask

  // The shortest transfer is three clk edges, three pclk edges, three clk
  // edges and three pclk edges, and SYNCED rises at the last one. Reads that
  // sample up to the edge before it must find SYNCED low.
  task automatic write_timer(int gen);
    edges_after(1'b0, 3);
    edges_after(1'b1, 3);
    edges_after(1'b0, 3);
    edges_after(1'b1, 2);
    @(negedge pclk);
    if (gen == write_gen) write_busy = 1'b0;
  endtask

  // A STATUS read is judged by the state at the first edge of its access
  // phase, where the register is sampled. A core reset since the write, or
  // the window of one, lets SYNCED show a transfer from before the reset.
  function automatic void check_synced_read();
    bit completing = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
    if (completing && apb_pwrite === 1'b0 && apb_paddr[11:2] == ADDR_STATUS[11:2] && sample_busy
        && apb_prdata[0] === 1'b1)
      fail($sformatf("STATUS.SYNCED read 1 at pclk edge %0d after a CONFIG write, before its transfer can have ended",
                     pclk_cycle - 1 - write_pclk_cycle));
  endfunction

  function automatic void check_apb_outputs();
    bit completing = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
    if (apb_pready !== 1'b0 && !completing) fail("apb_pready is high outside the access phase");
    if (apb_pslverr !== 1'b0 && !completing)
      fail($sformatf("apb_pslverr is %b outside the last cycle of an access", apb_pslverr));
    if (apb_prdata !== 32'h0 && !(completing && apb_pwrite === 1'b0))
      fail($sformatf("apb_prdata is %h outside the last cycle of a read", apb_prdata));
  endfunction

  function automatic void check_wait_state();
    if (apb_psel !== 1'b1 || apb_penable !== 1'b1) access_held = 1'b0;
    if (apb_psel !== 1'b1) return;
    if (apb_penable !== 1'b1) begin
      access_cycles = 0;
      access_clean = !apb_maybe;
      return;
    end
    access_cycles++;
    if (access_clean && access_cycles == 1 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready is high in the first access cycle to %h, the wait state is missing", apb_paddr));
    if (access_clean && access_cycles == 2 && !apb_maybe && apb_pready !== 1'b1)
      fail($sformatf("apb_pready is low in the second access cycle to %h", apb_paddr));

    // An access open at the edge where the APB reset acts waits through the
    // reset and ends at the fifth edge after presetn rises.
    if (access_held) begin
      bit due = presetn && apb_entered && apb_high_edges == 5;
      if (apb_pready !== due)
        fail($sformatf("apb_pready is %b at pclk edge %0d after presetn %s in an access to %h open as the APB reset %s",
                       apb_pready, presetn ? apb_high_edges : apb_low_edges, presetn ? "rose" : "fell", apb_paddr,
                       "acted, which must end at the fifth edge after the rise"));
      if (due || apb_pready === 1'b1) access_held = 1'b0;
    end
    if (apb_started && !presetn && apb_low_edges == 4) begin
      access_held = 1'b1;
      held_accesses++;
    end
    if (!access_clean && apb_pready !== 1'b1 && presetn && apb_entered && apb_high_edges >= 8)
      fail($sformatf("an access to %h set up in the APB reset is not answered after it", apb_paddr));
    if (apb_maybe) access_clean = 1'b0;

    // register sample
    if (access_cycles == 1) begin
      sample_time = $realtime;
      sample_window = ask_window || !access_clean;
      sample_fetch_gen = fetch_gen;
      sample_quiet_gen = quiet_gen;
      sample_busy = write_busy && !sample_window && write_fetch_gen == fetch_gen && write_apb_gen == apb_gen;
    end
  endfunction

  function automatic void flush_apb();
    if (verbose) $display("APB reset at clk cycle %0d", cycle);
    config_model = CONFIG_RESET;
    core_config_known = 1'b0;
    config_epoch++;
    apb_epoch = config_epoch;
  endfunction

  // REPORT READY
  typedef enum {READY_ON, READY_RANDOM, READY_OFF, READY_MANUAL, READY_BEATS} ready_mode_t;
  ready_mode_t ready_mode = READY_ON;

  always @(negedge clk) begin
    case (ready_mode)
      READY_ON: rpt_tready <= 1'b1;
      READY_OFF: rpt_tready <= 1'b0;
      READY_RANDOM: rpt_tready <= $urandom_range(99, 0) < 60;
      READY_BEATS: begin
        if (rpt_tvalid === 1'b1 && (rx_active ? rx_beat : 0) == stall_beat && stall_left > 0) begin
          rpt_tready <= 1'b0;
          stall_left--;
        end else begin
          rpt_tready <= 1'b1;
        end
      end
      default: ;
    endcase
  end

  // WATCHDOG
  initial begin : watchdog
    forever begin
      #1000.0;
      if (cycle - progress_cycle > STALL_LIMIT + 2000)
        fail($sformatf("watchdog: no transfer at any port since clk cycle %0d", progress_cycle));
      if (cycle > CYCLE_LIMIT) fail("watchdog: the run is over its cycle limit");
      if (errors > 0 && (cycle - progress_cycle > STALL_LIMIT + 2000 || cycle > CYCLE_LIMIT)) finish_run();
    end
  end

  // APB MASTER
  bit apb_busy = 1'b0;
  realtime apb_done_time = -1.0;

  // Inputs are driven and outputs sampled at falling edges: Verilator lets a
  // flip-flop see a value that a task drives right at the rising edge.
  // An access that follows another at once starts in the cycle after it.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, input bit at_edge = 1'b0);
    int waited = 0;
    logic ready;
    if (apb_busy) fail("two APB accesses overlap in the testbench");
    apb_busy = 1'b1;
    if (!at_edge && !($realtime == apb_done_time && $urandom_range(1, 0) == 1)) @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= write ? wdata : $urandom();
    @(negedge pclk);
    apb_penable <= 1'b1;
    do begin
      ready = apb_pready;
      rdata = apb_prdata;
      slverr = apb_pslverr;
      @(negedge pclk);
      waited++;
    end while (ready !== 1'b1 && waited < APB_TIMEOUT);
    if (ready !== 1'b1) fail($sformatf("APB access to %h was not answered in %0d pclk cycles", addr, waited));
    else if ($isunknown(slverr) || (!write && $isunknown(rdata)))
      fail($sformatf("APB access to %h ended with an unknown apb_pslverr or apb_prdata", addr));

    // idle bus with random address and data
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'($urandom());
    apb_paddr <= 12'($urandom());
    apb_pwdata <= $urandom();
    apb_done_time = $realtime;
    progress_cycle = cycle;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit want_error, string what, bit at_edge = 1'b0);
    logic [31:0] unused;
    logic slverr;
    apb_access(1'b1, addr, data, unused, slverr, at_edge);
    if (slverr !== want_error)
      fail($sformatf("%s: write of %h to %h ended with apb_pslverr %b", what, data, addr, slverr));
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] want, bit want_error, string what,
                             bit at_edge = 1'b0);
    logic [31:0] data;
    logic slverr;
    apb_access(1'b0, addr, 32'h0, data, slverr, at_edge);
    if (slverr !== want_error || data !== want)
      fail($sformatf("%s: read of %h gave %h with apb_pslverr %b, expected %h with %b", what, addr, data,
                     slverr, want, want_error));
  endtask

  task automatic write_config(logic [31:0] value, bit at_edge = 1'b0);
    bit legal = config_legal(value);
    if (legal) begin
      core_config_known = 1'b0;
      config_epoch++;
      clear_quiet();
    end
    apb_write(ADDR_CONFIG, value, !legal, legal ? "CONFIG" : "CONFIG with an illegal L or G", at_edge);
    if (legal) config_model = value & CONFIG_FIELDS;
  endtask

  // Polls STATUS until SYNCED reads 1 outside the window of a core reset.
  // Such a read shows that the core holds CONFIG and that no transfer is
  // under way, so the copy after a core reset counts as valid from here on,
  // and srs_tready is held to it.
  task automatic wait_synced();
    int epoch = config_epoch;
    logic [31:0] data;
    logic slverr;
    for (int poll = 0; poll < SYNC_POLLS; poll++) begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, data, slverr);
      if (slverr !== 1'b0 || data[31:1] !== '0)
        fail($sformatf("STATUS read gave %h with apb_pslverr %b", data, slverr));
      if (data[0] === 1'b1 && !sample_window && sample_fetch_gen == fetch_gen) begin
        if (fetch_open) set_fetch_done("a read of STATUS.SYNCED = 1");
        if (sample_quiet_gen == quiet_gen) link_quiet = 1'b1;
        if (epoch == config_epoch) set_config_known();
        return;
      end
    end
    fail($sformatf("STATUS.SYNCED did not rise in %0d reads after CONFIG became %h", SYNC_POLLS, config_model));
  endtask

  task automatic wait_quiet();
    if (!link_quiet) wait_synced();
    if (!link_quiet) fail("testbench: a configuration transfer may still be under way");
  endtask

  task automatic configure(int ue);
    write_config(ue_config(ue));
    wait_synced();
  endtask

  // Called once the dropped UE's last beat has been taken. Its request rises
  // at the next clk edge and FRAME three pclk edges later.
  task automatic check_frame_error();
    @(posedge clk);
    repeat (LEG_EDGES) @(posedge pclk);
    expect_read(ADDR_ERROR, 32'h1, 1'b0, "ERROR.FRAME after a dropped UE");
    wait_reports();
    apb_write(ADDR_ERROR, 32'hFFFF_FFFE, 1'b0, "ERROR with FRAME written 0");
    expect_read(ADDR_ERROR, 32'h1, 1'b0, "ERROR.FRAME after a write of 0");
    apb_write(ADDR_ERROR, 32'h1, 1'b0, "ERROR.FRAME clear");
    expect_read(ADDR_ERROR, 32'h0, 1'b0, "ERROR.FRAME after its clear");
  endtask

  // SRS MASTER
  bit srs_pause = 1'b0;          // holds the stream between beats

  task automatic idle_srs();
    srs_tvalid <= 1'b0;
    srs_tdata <= {$urandom(), $urandom(), $urandom(), $urandom()};
    srs_tlast <= 1'($urandom());
  endtask

  // Offers count beats of the case from beat first on, with tlast on the last
  // one, and gives up on the UE once the core reset acts.
  task automatic send_beats(int first, int count, int gap_percent);
    int resets = core_resets;
    logic ready;
    if ($realtime != clk_fall_time) @(negedge clk);
    for (int i = 0; i < count; i++) begin
      int waited = 0;
      int gap = 0;
      while (srs_pause) begin
        idle_srs();
        @(negedge clk);
        if (core_resets != resets) return;
      end
      srs_tvalid <= 1'b1;
      srs_tdata <= srs_mem[1 + (first + i) % srs_count][127:0];
      srs_tlast <= i == count - 1;
      forever begin
        ready = srs_tready;
        @(negedge clk);
        if (ready === 1'b1) break;
        if (core_resets != resets) begin
          idle_srs();
          return;
        end
        if (++waited > STALL_LIMIT) begin
          fail($sformatf("beat %0d of %s waited %0d cycles for srs_tready", i, describe(sending), waited));
          idle_srs();
          return;
        end
      end
      if (i < count - 1 && $urandom_range(99, 0) < gap_percent) gap = $urandom_range(MAX_GAP, 1);
      while (gap > 0) begin
        idle_srs();
        @(negedge clk);
        if (core_resets != resets) return;
        gap--;
      end
    end
    idle_srs();
  endtask

  task automatic send_ue(int ue, int gap_percent = 0, int late_ue = -1);
    sending.from_case = 1'b1;
    sending.ue = ue;
    sending.config_word = ue_config(ue);
    sending.number = 8'd0;
    sending.late_ue = late_ue;
    send_beats(ue_first_beat[ue], ue_beats(ue), gap_percent);
  endtask

  // A UE whose beat count does not fit the configuration that the core holds.
  task automatic send_dropped_ue(int first, int count, int gap_percent = 0);
    if (!core_config_known) fail("a dropped UE is sent before the core configuration is known");
    send_misfit_ue(first, count, config_model, gap_percent);
  endtask

  // The same, where the testbench knows the configuration that the UE will take but not yet the core.
  task automatic send_misfit_ue(int first, int count, logic [31:0] config_word, int gap_percent = 0);
    sending.from_case = 1'b0;
    sending.ue = -1;
    sending.config_word = config_word;
    sending.number = 8'd0;
    sending.late_ue = -1;
    send_beats(first, count, gap_percent);
  endtask

  task automatic wait_reports();
    progress_cycle = cycle;
    while (expected.size() != 0 || rx_active) begin
      @(posedge clk);
      if (cycle - progress_cycle > STALL_LIMIT) begin
        fail($sformatf("no report beat for %0d cycles while %0d reports are due, the next of %s",
                       STALL_LIMIT, expected.size(), expected.size() ? describe(expected[0]) : "none"));
        return;
      end
    end
  endtask

  // RESETS
  // Whole clk cycles of the specification's minimum rst_n pulse, four pclk
  // cycles plus five clk cycles
  function automatic int minimum_reset_cycles();
    int cycles = 5;
    while (cycles * clk_period < 4.0 * PCLK_PERIOD + 5.0 * clk_period) cycles++;
    return cycles;
  endfunction

  // Time of the first rising pclk edge after a time
  function automatic realtime pclk_rise_after(realtime edge_time);
    return pclk_phase + PCLK_PERIOD * ($floor((edge_time - pclk_phase) / PCLK_PERIOD + 1.0e-6) + 1.0);
  endfunction

  // rst_n stays low for the given clk cycles, and at least for the
  // specification's minimum of four pclk cycles plus five clk cycles.
  task automatic pulse_core_reset(int cycles);
    realtime fall;
    @(negedge clk);
    fall = $realtime;
    rst_n <= 1'b0;
    repeat (cycles) @(negedge clk);
    while ($realtime - fall < 4.0 * PCLK_PERIOD + 5.0 * clk_period) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic pulse_apb_reset(int cycles, bit read_at_rise = 1'b0);
    @(negedge pclk);
    presetn <= 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn <= 1'b1;
    if (read_at_rise) expect_read(ADDR_CONFIG, CONFIG_RESET, 1'b0, "CONFIG read set up as presetn rises", 1'b1);
  endtask

  // Waits until the core has surely taken the reset word of the latest APB
  // reset, and until srs_tready has been checked against it.
  task automatic wait_reset_word();
    wait (reset_word_gen == apb_gen);
    repeat (3) @(posedge clk);
  endtask

  task automatic wait_ready();
    wait (rst_n === 1'b1 && presetn === 1'b1);
    while (core_high_edges <= 4) @(posedge clk);
    while (apb_high_edges <= 4) @(posedge pclk);
  endtask

  // RUN START AND END
  // Both pins are low from the start, for at least the minimum of rst_n,
  // four pclk cycles plus five clk cycles.
  task automatic start_run();
    repeat (6) @(posedge pclk);
    repeat (RESET_EDGES + 1) @(posedge clk);
    fork
      begin
        repeat ($urandom_range(4, 1)) @(negedge pclk);
        presetn <= 1'b1;
      end
      begin
        repeat ($urandom_range(12, 1)) @(negedge clk);
        rst_n <= 1'b1;
      end
    join
    wait_ready();
    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID after reset");
    expect_read(ADDR_CONFIG, CONFIG_RESET, 1'b0, "CONFIG after reset");
    expect_read(ADDR_ERROR, 32'h0, 1'b0, "ERROR after reset");
    wait_synced();
  endtask

  task automatic end_run(bit frame_error = 1'b0);
    ready_mode = READY_ON;
    wait_reports();
    repeat (64) @(posedge clk);
    if (srs_in_ue || pending != 0) fail($sformatf("%0d UEs were never reported", pending));
    expect_read(ADDR_CONFIG, config_model, 1'b0, "CONFIG at the end");
    expect_read(ADDR_ERROR, {31'd0, frame_error}, 1'b0, "ERROR at the end");
    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID at the end");
    wait_synced();
    $display("%0d UEs started, %0d reports checked, %0d core resets, %0d clk cycles", ue_started, reports_done,
             core_resets, cycle);
    finish_run();
  endtask

  // REGISTER MAP
  task automatic check_register_map();
    logic [5:0] bad_groups [4] = '{6'd0, 6'd33, 6'd48, 6'd63};
    logic [31:0] good_values [3] = '{32'h0000_2023, 32'h0000_0141, 32'h0000_1132};
    logic [31:0] value;

    // every register, with the byte address bits ignored
    for (int low = 0; low < 4; low++) begin
      expect_read(ADDR_CONFIG | 12'(low), config_model, 1'b0, "CONFIG");
      expect_read(ADDR_STATUS | 12'(low), 32'h1, 1'b0, "STATUS");
      expect_read(ADDR_ERROR | 12'(low), 32'h0, 1'b0, "ERROR");
      expect_read(ADDR_ID | 12'(low), ID_VALUE, 1'b0, "ID");
    end

    // unmapped addresses, one for every decoded bit
    for (int position = 4; position < 12; position++) begin
      logic [11:0] addr = 12'(1 << position);
      expect_read(addr, 32'h0, 1'b1, "unmapped read");
      expect_read(addr | ADDR_ID, 32'h0, 1'b1, "unmapped read");
      apb_write(addr, 32'h0000_0143, 1'b1, "unmapped write");
      apb_write(addr | ADDR_ERROR, 32'h1, 1'b1, "unmapped write");
    end
    expect_read(12'hFFF, 32'h0, 1'b1, "unmapped read");

    // read-only registers
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, "write to STATUS");
    apb_write(ADDR_ID, 32'h0000_0000, 1'b1, "write to ID");
    expect_read(ADDR_ID, ID_VALUE, 1'b0, "ID after a write");
    expect_read(ADDR_CONFIG, config_model, 1'b0, "CONFIG after writes elsewhere");

    // illegal L and G leave CONFIG unchanged
    for (int beams = 0; beams < 8; beams++) begin
      if (beams >= 2 && beams <= 4) continue;
      write_config({18'd0, 6'd5, 1'b0, 3'(beams), 2'b00, 2'b10});
      expect_read(ADDR_CONFIG, config_model, 1'b0, "CONFIG after an illegal L");
    end
    foreach (bad_groups[i]) begin
      write_config({18'd0, bad_groups[i], 1'b0, 3'd3, 2'b00, 2'b01});
      expect_read(ADDR_CONFIG, config_model, 1'b0, "CONFIG after an illegal G");
    end

    // legal limits, with every unlisted bit written 1
    foreach (good_values[i]) begin
      value = good_values[i] | ~CONFIG_FIELDS;
      write_config(value);
      expect_read(ADDR_CONFIG, value & CONFIG_FIELDS, 1'b0, "CONFIG after a legal write");
    end
    write_config(CONFIG_RESET);
    wait_synced();

    apb_write(ADDR_ERROR, 32'hFFFF_FFFF, 1'b0, "ERROR clear with nothing set");
    expect_read(ADDR_ERROR, 32'h0, 1'b0, "ERROR after a clear");
  endtask

  // TRIAL PROCESS
  // The trials of the crossing review run in a process of their own. The
  // simulator used by sign-off builds each process into one function, and
  // inside the main process they made it large enough to slow the build of
  // the testbench about fourfold.
  typedef enum {TRIAL_IDLE, TRIAL_RESET_ERRORS, TRIAL_WAITING_ERROR, TRIAL_FIRST_SEND, TRIAL_HELD_WRITE,
                TRIAL_HELD_READ, TRIAL_HELD_ERROR} trial_t;
  trial_t trial = TRIAL_IDLE;
  int trial_ue_a = 0;
  int trial_ue_b = 0;

  task automatic run_trial(trial_t kind, int ue_a = 0, int ue_b = 0);
    trial_ue_a = ue_a;
    trial_ue_b = ue_b;
    trial = kind;
    wait (trial == TRIAL_IDLE);
  endtask

  initial begin : trials
    forever begin
      wait (trial != TRIAL_IDLE);
      case (trial)
        TRIAL_RESET_ERRORS: reset_error_trials(trial_ue_a, trial_ue_b);
        TRIAL_WAITING_ERROR: waiting_error_trial();
        TRIAL_FIRST_SEND: first_send_trial(trial_ue_a);
        TRIAL_HELD_WRITE: held_write_trial(trial_ue_a);
        TRIAL_HELD_READ: held_read_trial();
        TRIAL_HELD_ERROR: held_error_trial(trial_ue_a);
        default: ;
      endcase
      trial = TRIAL_IDLE;
    end
  end

  // TESTS
  task automatic test_directed();
    load_case("directed");
    start_run();
    check_register_map();

    // a UE offered with ENABLE = 0 waits for ENABLE = 1
    write_config(ue_config(0) & ~32'h1);
    wait_synced();
    fork
      send_ue(0);
      begin
        repeat (400) @(posedge clk);
        if (ue_started != 0) fail("UE 0 started while ENABLE = 0");
        configure(0);
      end
    join

    // ENABLE falls while UE 1 loads, and the UE still completes
    configure(1);
    fork
      send_ue(1, 30);
      begin
        wait (ue_started == 2 && srs_beats >= 4);
        srs_pause = 1'b1;
        write_config(ue_config(1) & ~32'h1);
        wait_synced();
        srs_pause = 1'b0;
      end
    join

    // UE 2 waits, then two writes follow each other and the second one counts
    fork
      send_ue(2);
      begin
        repeat (400) @(posedge clk);
        if (ue_started != 2) fail("UE 2 started while ENABLE = 0");
        write_config(decoy_config(ue_config(2)));
        write_config(ue_config(2), 1'b1);
        wait_synced();
      end
    join
    end_run();
  endtask

  task automatic test_stream(string name, int gap_percent, bit stall, ready_mode_t mode);
    bit configured = 1'b0;
    load_case(name);
    start_run();
    if (stall) begin
      fork
        begin
          int blocked = 0;
          ready_mode = READY_OFF;
          stall_check = 1'b1;
          // Held for a whole UE time of refused beats, so that one UE waits in
          // normalization for the report buffer and the next for re-projection.
          while (blocked < UE_BOUND) begin
            @(negedge clk);
            if (srs_tvalid === 1'b1 && srs_tready !== 1'b1) blocked++;
            else blocked = 0;
          end
          stall_check = 1'b0;
          ready_mode = READY_RANDOM;
        end
      join_none
    end else begin
      ready_mode = mode;
    end

    for (int ue = 0; ue < ue_count; ue++) begin
      int started = ue_started;
      if (!configured) begin
        if ($urandom_range(3, 0) == 0) write_config(decoy_config(ue_config(ue)));
        configure(ue);
      end
      configured = 1'b0;

      // the next configuration may be written while this UE loads
      fork
        send_ue(ue, gap_percent);
        if (ue + 1 < ue_count && $urandom_range(1, 0) == 1) begin
          wait (ue_started > started);
          configure(ue + 1);
          configured = 1'b1;
        end
      join
    end
    end_run();
  endtask

  // Two UEs dropped back to back and a core reset at once. The second error
  // waits behind the first one's request, whose acknowledge cannot have
  // fallen before the fourth pclk edge after that request rose, so the reset
  // drops it. A W1C after the first error's FRAME must leave ERROR clear.
  task automatic waiting_error_trial();
    realtime entered = 0.0;
    realtime earliest = 0.0;
    int started = ue_started;
    wait_reports();
    fork
      begin
        send_dropped_ue(0, 1);
        send_dropped_ue(0, 1);
        fork
          pulse_core_reset(4);
          begin
            @(negedge clk);
            repeat (RESET_EDGES) @(posedge clk);
            entered = $realtime;
          end
        join
      end
      begin
        wait (ue_started == started + 1 && !srs_in_ue);
        @(posedge clk);
        repeat (4) @(posedge pclk);
        earliest = $realtime;
      end
      begin
        wait (ue_started == started + 1 && !srs_in_ue);
        @(posedge clk);
        repeat (2) @(posedge pclk);
        apb_write(ADDR_ERROR, 32'h1, 1'b0, "ERROR.FRAME clear while a core reset drops an error");
      end
    join
    wait_ready();
    repeat (LEG_EDGES) @(posedge clk);
    repeat (2 * LEG_EDGES) @(posedge pclk);
    if (earliest == 0.0 || entered >= earliest)
      fail("testbench: the core reset may have entered after the second error rose");
    expect_read(ADDR_ERROR, 32'h0, 1'b0, "ERROR.FRAME after a core reset that drops an error waiting behind another");
    wait_synced();
  endtask

  task automatic test_framing();
    int short_ue = -1;
    logic [31:0] value;
    load_case("framing");
    start_run();
    for (int ue = 0; ue < ue_count; ue++) begin
      configure(ue);
      send_ue(ue, 20);
      if (ue_malformed(ue) && (ue + 1 == ue_count || !ue_malformed(ue + 1))) check_frame_error();
      if (!ue_malformed(ue) && (short_ue < 0 || ue_beats(ue) < ue_beats(short_ue))) short_ue = ue;
    end

    // G grows by one between UEs, so a UE sized for the old G is dropped
    value = ue_config(short_ue);
    value[13:8] = value[13:8] == 6'd32 ? 6'd31 : value[13:8] + 6'd1;
    write_config(value);
    wait_synced();
    send_dropped_ue(ue_first_beat[short_ue], ue_beats(short_ue));
    check_frame_error();

    // a count past 256 must not wrap onto 8G
    send_dropped_ue(0, 512 + 8 * int'(value[13:8]), 5);
    send_dropped_ue(0, 256 + 8 * int'(value[13:8]));
    check_frame_error();
    run_trial(TRIAL_WAITING_ERROR);

    configure(short_ue);
    send_ue(short_ue);
    end_run();
  endtask

  // Takes count beats of the next report, then resets the core while it waits.
  task automatic cut_report(int ue, int count);
    int taken = 0;
    logic valid;
    wait_reports();
    ready_mode = READY_MANUAL;
    rpt_tready <= 1'b0;
    configure(ue);
    send_ue(ue);
    do @(negedge clk); while (rpt_tvalid !== 1'b1);
    rpt_tready <= 1'b1;
    while (taken < count) begin
      valid = rpt_tvalid;
      @(negedge clk);
      if (valid === 1'b1) taken++;
    end
    rpt_tready <= 1'b0;
    repeat ($urandom_range(20, 2)) @(posedge clk);
    pulse_core_reset($urandom_range(12, 4));
    ready_mode = READY_ON;
  endtask

  // Core resets as clk cycles before the last report beat of an undisturbed
  // run, and -1 for the middle of the projection. For UEs of one to four
  // groups they fall in the projection, the search, the re-projection and
  // each step of the normalization.
  localparam int RESET_POINTS [9] = '{-1, 450, 300, 150, 80, 40, 32, 24, 15};

  // Beats of a UE of 32 groups after which rst_n falls. The reset then acts
  // as beat n + 4 is offered, the UE's last one for 252.
  localparam int ENTRY_BEATS [6] = '{1, 2, 3, 64, 190, 252};

  // The UE is offered back to back with ENABLE = 1, so srs_tready stays high
  // in it up to the reset. The next UE of the case follows the reset.
  task automatic entry_trial(int beat, int ue);
    int started;
    wait_reports();
    write_config(CONFIG_RESET | 32'h1);
    wait_synced();
    started = ue_started;
    fork
      send_misfit_ue(0, 8 * int'(config_model[13:8]), config_model);
      begin
        wait (ue_started > started && srs_beats >= beat);
        pulse_core_reset(4);
      end
    join
    if (!entry_offered) fail($sformatf("testbench: the core reset after beat %0d acted outside the UE", beat));
    configure(ue);
    send_ue(ue, 20);
  endtask

  // Beats of the UE loading behind a held report after which rst_n falls.
  // The reset then acts as beat n + 4 is offered, the last one of 32 for 28.
  localparam int CUT_BEATS [5] = '{1, 2, 3, 14, 28};

  // The report of a UE is held at the port while the same UE is offered
  // again back to back, so srs_tready stays high in it up to the reset.
  task automatic held_cut_trial(int ue, int beat);
    int started;
    wait_reports();
    ready_mode = READY_MANUAL;
    rpt_tready <= 1'b0;
    configure(ue);
    send_ue(ue);
    do @(negedge clk); while (rpt_tvalid !== 1'b1);
    started = ue_started;
    fork
      send_ue(ue);
      begin
        wait (ue_started > started && srs_beats >= beat);
        cut_edge = 0;
        cut_watch = 1'b1;
        pulse_core_reset(4);
      end
    join
    cut_watch = 1'b0;
    if (cut_edge == 0) fail($sformatf("the core reset after beat %0d did not cut the held report", beat));
    ready_mode = READY_ON;
    wait_ready();
    send_ue(ue, 20);
  endtask

  task automatic test_core_reset();
    int half;
    int longest = 0;
    load_case("small");
    start_run();
    if (ue_count < 8 || ue_config(2) == ue_config(3)) bad_vectors("UEs 2 and 3 must differ in configuration");
    configure(0);
    send_ue(0, 20);
    configure(1);
    send_ue(1, 20);

    // reset while UE 2 loads, with CONFIG written during the reset
    configure(2);
    half = ue_beats(2) / 2;
    fork
      send_ue(2);
      begin
        wait (ue_started == 3 && srs_beats >= half);
        @(negedge clk);
        rst_n <= 1'b0;
        wait (core_sure);
        write_config(ue_config(3));
        repeat (2) expect_read(ADDR_STATUS, 32'h0, 1'b0, "STATUS.SYNCED while the core is in reset");
        @(negedge clk);
        rst_n <= 1'b1;
      end
    join

    // the first beat is offered in the first cycle after the reset
    wait (rst_n === 1'b1);
    repeat (3) @(posedge clk);
    send_ue(3);
    wait_synced();

    // reset at several beats of a loading UE
    foreach (ENTRY_BEATS[i]) entry_trial(ENTRY_BEATS[i], i % ue_count);

    // reset while a UE loads behind a held report
    for (int ue = 1; ue < ue_count; ue++)
      if (!ue_malformed(ue) && ue_beats(ue) > ue_beats(longest)) longest = ue;
    if (ue_beats(longest) < CUT_BEATS[4] + 4) bad_vectors("a UE of 32 beats or more is needed");
    foreach (CUT_BEATS[i]) held_cut_trial(longest, CUT_BEATS[i]);

    // reset while a report is sent, after its header and after two beats
    cut_report(4, 1);
    wait (rst_n === 1'b1);
    repeat (3) @(posedge clk);
    send_ue(4);
    cut_report(5, 2);
    wait_ready();
    configure(6);
    send_ue(6, 20);
    configure(7);
    send_ue(7, 20);

    // reset at points spread over the processing of each UE, with the same UE offered again at once
    for (int ue = 0; ue < ue_count; ue++) begin
      longint unsigned latency;
      wait_reports();
      configure(ue);
      send_ue(ue);
      wait_reports();
      latency = rpt_done_cycle[$] - srs_closed_cycle[$];
      foreach (RESET_POINTS[i]) begin
        int wait_cycles = RESET_POINTS[i] < 0 ? int'(latency) / 2 : int'(latency) - RESET_POINTS[i];
        wait_reports();
        send_ue(ue);
        if (verbose) $display("core reset %0d of %0d cycles after the last beat of UE %0d", wait_cycles, latency, ue);
        repeat (wait_cycles) @(posedge clk);
        pulse_core_reset(4);
        send_ue(ue);
      end
    end
    end_run();
  endtask

  // After an APB reset the first send carries CONFIG as it then stands. A
  // write set up as presetn rises completes before the link is up, so its
  // ENABLE = 1 must release a waiting UE within the bound of the reset word.
  task automatic first_send_trial(int ue);
    int started;
    wait_reports();
    write_config(ue_config(ue) & ~32'h1);
    wait_synced();
    started = ue_started;
    fork
      send_ue(ue);
      begin
        repeat (20) @(posedge clk);
        pulse_apb_reset(4);
        write_config(ue_config(ue), 1'b1);
        wait (reset_word_gen == apb_gen);
        repeat (3) @(posedge clk);
        if (ue_started == started)
          fail("a UE waiting through an APB reset did not start with the CONFIG written before the first send");
        wait_synced();
      end
    join
  endtask

  // A CONFIG write set up one pclk cycle after presetn falls is open at the
  // fourth pclk edge, where the APB side enters reset, and ends after the
  // reset with its value in CONFIG. The first send then carries that value,
  // so a UE offered with it and waiting under ENABLE = 0 starts once the
  // core takes the word.
  task automatic held_write_trial(int ue);
    logic [31:0] value = ue_config(ue);
    int held = held_accesses;
    int started;
    wait_reports();
    write_config(decoy_config(value));
    wait_synced();
    started = ue_started;
    fork
      send_ue(ue);
      begin
        @(negedge pclk);
        fork
          begin
            presetn <= 1'b0;
            repeat (4) @(negedge pclk);
            presetn <= 1'b1;
          end
          begin
            @(negedge pclk);
            write_config(value, 1'b1);
          end
        join
        if (held_accesses != held + 1)
          fail("testbench: the CONFIG write set up as presetn fell was not open as the APB side entered reset");
        wait_ready();
        expect_read(ADDR_CONFIG, value, 1'b0, "CONFIG after a write that waited through an APB reset");
        wait_reset_word();
        if (ue_started == started) fail("a UE did not start with the CONFIG written through an APB reset");
        wait_synced();
      end
    join
  endtask

  // Reads set up the same way end after the reset with the reset value, or
  // with the error for an unmapped address. Their data and error outputs
  // stay low until then, as outside the last cycle of any access.
  task automatic held_read_trial();
    int held;
    wait_reports();
    for (int unmapped = 0; unmapped < 2; unmapped++) begin
      held = held_accesses;
      @(negedge pclk);
      fork
        begin
          presetn <= 1'b0;
          repeat (4) @(negedge pclk);
          presetn <= 1'b1;
        end
        begin
          @(negedge pclk);
          if (unmapped) expect_read(12'h010, 32'h0, 1'b1, "unmapped read that waited through an APB reset", 1'b1);
          else expect_read(ADDR_CONFIG, CONFIG_RESET, 1'b0, "CONFIG read that waited through an APB reset", 1'b1);
        end
      join
      if (held_accesses != held + 1)
        fail("testbench: the read set up as presetn fell was not open as the APB side entered reset");
      wait_ready();
      wait_reset_word();
    end
  endtask

  task automatic test_apb_reset();
    load_case("small");
    start_run();
    configure(0);
    send_ue(0, 20);

    // APB reset while UE 1 loads slowly, with a read set up as presetn rises
    configure(1);
    fork
      send_ue(1, 50);
      begin
        wait (ue_started == 2 && srs_beats >= 3);
        srs_pause = 1'b1;
        pulse_apb_reset($urandom_range(8, 4), 1'b1);
        wait_ready();
        wait_synced();
        srs_pause = 1'b0;
      end
    join
    expect_read(ADDR_ERROR, 32'h0, 1'b0, "ERROR after the APB reset");

    // the reset word leaves ENABLE = 0, so UE 2 waits for software
    fork
      send_ue(2);
      begin
        repeat (1000) @(posedge clk);
        if (ue_started != 2) fail("UE 2 started after the APB reset before ENABLE was written");
        configure(2);
      end
    join

    // a UE dropped while the APB side is in reset still sets ERROR.FRAME
    configure(3);
    fork
      send_dropped_ue(ue_first_beat[3], ue_beats(3) - 5);
      begin
        wait (ue_started == 4 && srs_beats >= 2);
        srs_pause = 1'b1;
        @(negedge pclk);
        presetn <= 1'b0;
        wait (apb_sure);
        srs_pause = 1'b0;
        // the error request rises at the next clk edge, inside the reset
        wait (!srs_in_ue);
        @(posedge clk);
        @(negedge pclk);
        if (!apb_sure) fail("the dropped UE did not close while the APB side was in reset");
        presetn <= 1'b1;
      end
    join
    wait_ready();
    wait_reports();
    wait_synced();
    check_frame_error();
    expect_read(ADDR_CONFIG, CONFIG_RESET, 1'b0, "CONFIG after the APB reset");
    run_trial(TRIAL_FIRST_SEND, 4);
    run_trial(TRIAL_HELD_READ);
    run_trial(TRIAL_HELD_WRITE, 5);

    for (int ue = 4; ue < ue_count; ue++) begin
      configure(ue);
      send_ue(ue, 20);
    end
    end_run();
  endtask

  typedef enum {RESET_CORE, RESET_APB, RESET_BOTH} reset_kind_t;

  // Each pin falls at a falling edge of its own clock, and both stay low
  // together for the minimum of rst_n, four pclk cycles plus five clk cycles.
  task automatic pulse_both_resets();
    realtime overlap = 4.0 * PCLK_PERIOD + 5.0 * clk_period;
    fork
      begin
        @(negedge clk);
        rst_n <= 1'b0;
      end
      begin
        @(negedge pclk);
        presetn <= 1'b0;
      end
    join
    #(overlap);
    fork
      begin
        @(negedge clk);
        rst_n <= 1'b1;
      end
      begin
        @(negedge pclk);
        presetn <= 1'b1;
      end
    join
  endtask

  task automatic pulse_resets(reset_kind_t kind);
    case (kind)
      RESET_CORE: pulse_core_reset(4);
      RESET_APB: pulse_apb_reset(4);
      default: pulse_both_resets();
    endcase
  endtask

  // Edges of each clock in a whole transfer, three of each clock per leg
  function automatic int transfer_clk_edges();
    return 6 + int'($ceil(6.0 * PCLK_PERIOD / clk_period));
  endfunction

  function automatic int transfer_pclk_edges();
    return 6 + int'($ceil(6.0 * clk_period / PCLK_PERIOD));
  endfunction

  // Writes CONFIG and pulls a reset pin at the offset-th falling edge of its
  // clock after the pclk edge that completes the write (negative: before
  // it), then proves the outcome with a UE. After a core reset alone the UE
  // is offered at once, so a core that starts it before fetching CONFIG
  // again fails its report. With a decoy, another value is written just
  // before and must not survive.
  task automatic transfer_trial(reset_kind_t kind, int offset, int ue_a, int ue_b, bit decoy = 1'b0);
    int ue = ue_config(ue_a) == config_model ? ue_b : ue_a;
    int lead = 0;
    realtime done;
    if (kind != RESET_APB) wait_reports();
    if (verbose) $display("trial at clk cycle %0d: %s %0d edges after a CONFIG write, decoy %b", cycle, kind.name(),
                          offset, decoy);
    if (decoy) begin
      ue = ue_a;
      if (config_model != ue_config(ue_a)) begin
        write_config(ue_config(ue_a));
        wait_synced();
      end
    end

    // the writes start from a pclk falling edge, early enough for the pin
    if (kind == RESET_CORE && offset < 0) lead = int'($ceil((1 - offset) * clk_period / PCLK_PERIOD));
    @(negedge pclk);
    done = $realtime + PCLK_PERIOD * (lead + (decoy ? 5.5 : 2.5));
    fork
      begin
        repeat (lead) @(negedge pclk);
        if (decoy) write_config(ue_config(ue_b), 1'b1);
        write_config(ue_config(ue), 1'b1);
      end
      begin
        realtime start = done + offset * (kind == RESET_CORE ? clk_period : PCLK_PERIOD);
        if (start > $realtime) #(start - $realtime);
        pulse_resets(kind);
      end
    join

    // STATUS is polled from the end of the reset, so that a SYNCED of 1
    // before the core holds CONFIG again meets the srs_tready check.
    if (kind == RESET_CORE) begin
      wait (rst_n === 1'b1);
      repeat (3) @(posedge clk);
      fork
        send_ue(ue);
        wait_synced();
      join
      expect_read(ADDR_CONFIG, config_model, 1'b0, "CONFIG after a core reset");
    end else begin
      wait_ready();
      expect_read(ADDR_CONFIG, CONFIG_RESET, 1'b0, "CONFIG after an APB reset");
      if (kind == RESET_APB) wait_reset_word();
      write_config(ue_config(ue));
      wait_synced();
      send_ue(ue);
    end
    wait_synced();
  endtask

  task automatic transfer_trials(int ue_a, int ue_b);
    int clk_span = transfer_clk_edges();
    int pclk_span = transfer_pclk_edges();

    // resets at each offset of a configuration transfer
    for (int offset = -2; offset <= pclk_span + 1; offset++) transfer_trial(RESET_APB, offset, ue_a, ue_b);
    for (int offset = -2; offset <= pclk_span + 1; offset++) transfer_trial(RESET_BOTH, offset, ue_a, ue_b);
    for (int offset = -RESET_EDGES; offset <= clk_span; offset++) transfer_trial(RESET_CORE, offset, ue_a, ue_b);
    for (int offset = -RESET_EDGES; offset <= clk_span; offset++) transfer_trial(RESET_CORE, offset, ue_a, ue_b, 1'b1);

    // software writes while the core asks after its reset
    for (int offset = 0; offset <= pclk_span; offset++) begin
      int ue = ue_config(ue_a) == config_model ? ue_b : ue_a;
      wait_reports();
      pulse_core_reset(4);
      repeat (offset) @(posedge pclk);
      configure(ue);
      send_ue(ue);
    end
  endtask

  // STATUS is read back to back from before a core reset until SYNCED has
  // read 1 after it. From the core's ask until the core holds CONFIG again
  // SYNCED must read 0, and it must read 1 once the transfer that fetches
  // CONFIG has surely ended. With ENABLE = 1 and nothing in flight, the
  // core holds CONFIG from two clk edges before srs_tready is seen high.
  task automatic synced_reset_trial(int delay);
    realtime rise_time = 0.0;
    realtime ready_time = 0.0;
    realtime ended_time = 0.0;
    realtime times [$];
    bit judged [$];
    logic values [$];
    bit polling = 1'b1;
    int seen = -1;
    wait_reports();
    write_config(config_model | 32'h1);
    wait_synced();
    fork
      begin
        repeat (delay) @(negedge clk);
        pulse_core_reset(4);
        rise_time = $realtime;
        // the ask, the word taken and the transfer's end
        repeat (RESET_EDGES) @(posedge clk);
        repeat (LEG_EDGES) @(posedge pclk);
        repeat (LEG_EDGES) @(posedge clk);
        repeat (LEG_EDGES) @(posedge pclk);
        repeat (LEG_EDGES) @(posedge clk);
        repeat (LEG_EDGES) @(posedge pclk);
        ended_time = $realtime;
      end
      begin
        wait (rise_time > 0.0);
        while (polling && ready_time == 0.0) begin
          @(posedge clk);
          if (srs_tready === 1'b1) ready_time = $realtime;
        end
      end
      begin
        logic [31:0] data;
        logic slverr;
        for (int poll = 0; poll < SYNC_POLLS && seen < 0; poll++) begin
          apb_access(1'b0, ADDR_STATUS, 32'h0, data, slverr, 1'b1);
          times.push_back(sample_time);
          judged.push_back(!sample_window && sample_fetch_gen == fetch_gen && rise_time > 0.0);
          values.push_back(data[0]);
          if (ended_time > 0.0 && sample_time > ended_time) seen = times.size() - 1;
        end
        polling = 1'b0;
      end
    join

    foreach (times[i]) begin
      if (judged[i] && values[i] === 1'b1
          && (ready_time == 0.0 || times[i] < ready_time - 2.0 * clk_period - 0.002))
        fail($sformatf("STATUS.SYNCED read 1 %0.3f ns after rst_n rose, before the core held CONFIG again",
                       times[i] - rise_time));
    end
    if (seen < 0) fail("STATUS was not read after the transfer that fetches CONFIG after a core reset");
    else if (values[seen] !== 1'b1)
      fail($sformatf("STATUS.SYNCED read 0 %0.3f ns after rst_n rose, after the transfer that fetches CONFIG has ended",
                     times[seen] - rise_time));
    wait_synced();
  endtask

  // A UE dropped just before rst_n falls, so that its error request may be
  // crossing, then a CONFIG write timed to complete at the first pclk edge
  // after the first clk edge after rst_n rises, so that the core can take
  // the word at once and accept the next UE at the seventh clk edge. That UE
  // is dropped too, and a W1C of ERROR follows the write at once. Its error
  // must still set FRAME, and so must that of a third UE after another W1C.
  // Each trial places that pclk edge in another sixteenth of a pclk period
  // after the clk edge, the first one still open in phases.
  task automatic error_reset_trial(ref bit [15:0] phases, input logic [31:0] value);
    int lead = int'($floor(PCLK_PERIOD / clk_period + 0.5)) - 1;   // clk cycles from the first UE to the fall
    int length = short_error_reset ? 4 : minimum_reset_cycles();
    int first;
    int edges = -1;
    int started;
    realtime write_done;
    logic [31:0] held;
    logic [31:0] data;
    logic slverr;
    if (lead < 1) lead = 1;
    first = lead + int'($ceil(3.0 * PCLK_PERIOD / clk_period)) + 1;
    wait_reports();
    wait_quiet();
    if (!core_config_known) wait_synced();
    held = config_model;

    // the fall of rst_n
    @(negedge clk);
    for (int candidate = first; candidate < first + 4000 && edges < 0; candidate++) begin
      realtime clk_rise = $realtime + (candidate + length) * clk_period + clk_low;
      int sixteenth = int'($floor(16.0 * (pclk_rise_after(clk_rise) - clk_rise) / PCLK_PERIOD)) % 16;
      if (!phases[sixteenth]) begin
        phases[sixteenth] = 1'b1;
        edges = candidate;
      end
    end
    if (edges < 0) begin
      fail("testbench: no clk edge puts the CONFIG write in an open phase");
      return;
    end
    write_done = pclk_rise_after($realtime + (edges + length) * clk_period + clk_low);
    started = ue_started;
    if (verbose) $display("error trial at clk cycle %0d: rst_n falls in %0d cycles for %0d, write %0.3f ns after",
                          cycle, edges, length, write_done - $realtime);

    fork
      begin
        repeat (edges - lead) @(negedge clk);
        send_misfit_ue(0, 1, held);
      end
      begin
        repeat (edges) @(negedge clk);
        rst_n <= 1'b0;
        repeat (length) @(negedge clk);
        rst_n <= 1'b1;
        send_misfit_ue(0, 1, value);
      end
      begin
        #(write_done - 2.5 * PCLK_PERIOD - 1.0 - $realtime);
        @(negedge pclk);
        write_config(value, 1'b1);
        apb_write(ADDR_ERROR, 32'h1, 1'b0, "ERROR.FRAME clear after a core reset", 1'b1);
        wait (ue_started == started + 2 && !srs_in_ue);
        @(posedge clk);
        repeat (LEG_EDGES) @(posedge pclk);
        apb_access(1'b0, ADDR_ERROR, 32'h0, data, slverr);
        if (data !== 32'h1 || slverr !== 1'b0)
          fail($sformatf("ERROR reads %h after a UE dropped at once after a core reset of %0d clk cycles, %s", data,
                         length, "its frame error was lost"));
      end
    join

    // a W1C, then another dropped UE
    apb_write(ADDR_ERROR, 32'h1, 1'b0, "ERROR.FRAME clear");
    wait_synced();
    send_dropped_ue(0, 1);
    check_frame_error();
  endtask

  task automatic reset_error_trials(int ue_a, int ue_b);
    bit [15:0] phases = '0;
    synced_reset_trial(0);
    synced_reset_trial(7);
    repeat (16) error_reset_trial(phases, ue_config(config_model == ue_config(ue_a) ? ue_b : ue_a));
  endtask

  task automatic test_short_resets();
    int ue_a = -1;
    int ue_b = -1;
    load_case("small");
    start_run();
    for (int ue = 0; ue < ue_count; ue++) begin
      if (ue_malformed(ue)) continue;
      if (ue_a < 0 || ue_beats(ue) < ue_beats(ue_a)) ue_a = ue;
    end
    for (int ue = 0; ue < ue_count; ue++) begin
      if (ue_malformed(ue) || ue_config(ue) == ue_config(ue_a)) continue;
      if (ue_b < 0 || ue_beats(ue) < ue_beats(ue_b)) ue_b = ue;
    end
    if (ue_a < 0 || ue_b < 0) bad_vectors("two well-formed UEs of different configuration are needed");

    // minimum resets in random traffic
    ready_mode = READY_RANDOM;
    for (int round = 0; round < 6; round++) begin
      int ue = round % ue_count;
      int started = ue_started;
      int beat = $urandom_range(ue_beats(ue) - 1, 1);
      configure(ue);
      fork
        send_ue(ue, 30);
        begin
          wait (ue_started > started && srs_beats >= beat);
          pulse_resets(reset_kind_t'(round % 3));
        end
      join
      wait_ready();
    end
    wait_reports();

    run_trial(TRIAL_RESET_ERRORS, ue_a, ue_b);
    transfer_trials(ue_a, ue_b);
    foreach (phase_periods[i]) begin
      change_clock(phase_periods[i]);
      run_trial(TRIAL_RESET_ERRORS, ue_a, ue_b);
      transfer_trials(ue_a, ue_b);
    end
    end_run();
  endtask

  // True if a clk rising edge lies within 2 ps of the time, where the two
  // clocks have no defined order.
  function automatic bit near_clk_edge(realtime edge_time);
    real since = edge_time - clk_rise_time;
    real offset = since - clk_period * $floor(since / clk_period);
    return offset < 0.002 || clk_period - offset < 0.002;
  endfunction

  function automatic bit at_clk_phase(realtime edge_time, real phase);
    real wait_time = clk_rise_after(edge_time, 1) - edge_time;
    return wait_time >= (phase - 0.0625) * clk_period && wait_time < (phase + 0.0625) * clk_period;
  endfunction

  // Time of the n-th rising clk edge after a time ahead of the latest one
  function automatic realtime clk_rise_after(realtime edge_time, int n);
    real steps = $floor((edge_time - clk_rise_time) / clk_period) + n;
    return clk_rise_time + steps * clk_period;
  endfunction

  // Writes CONFIG from a pclk falling edge whose write completes 12.5 ns
  // later clear of every clk edge, and offers the first beat of ue at clk
  // edge offer_edge after that completion (0: from the start). A UE whose
  // first beat comes CONFIG_EDGES or more edges after it is taken as late_ue.
  // With a phase from 0 to 1, the next clk edge follows the completion by
  // that fraction of a clk period, within a sixteenth.
  task automatic timed_write(logic [31:0] value, int ue, int late_ue, int offer_edge, int gap_percent = 0,
                             real phase = -1.0);
    realtime done;
    int tries = 0;
    wait_quiet();
    do begin
      @(negedge pclk);
      done = $realtime + 2.5 * PCLK_PERIOD;
      tries++;
    end while ((near_clk_edge(done) || (phase >= 0.0 && !at_clk_phase(done, phase))) && tries < 1000);
    if (tries >= 1000) fail($sformatf("testbench: no pclk edge found clear of clk or at phase %0.3f of clk", phase));
    fork
      write_config(value, 1'b1);
      begin
        int edges = 0;
        while (edges < offer_edge) begin
          @(negedge clk);
          if ($realtime + clk_low > done) edges++;
        end
        send_ue(ue, gap_percent, late_ue);
      end
    join
  endtask

  function automatic void expect_edge(int edge_count, string what);
    longint offset = longint'(first_beat_cycle) - longint'(config_done_cycle);
    if (offset != edge_count)
      fail($sformatf("%s: the first beat was taken %0d clk edges after the CONFIG write, expected %0d", what,
                     offset, edge_count));
  endfunction

  // An APB reset of length pclk cycles from the offset-th pclk falling edge
  // after a CONFIG write that enables a waiting UE, with the next UE offered
  // at once. The write's request may be dropped before the core takes it,
  // and the UE then waits until ENABLE is written again. After the reset
  // the core must hold ENABLE = 0 until software writes it.
  task automatic enable_reset_trial(int ue, int offset, int length, real phase = -1.0);
    longint unsigned done_before;
    longint unsigned done_cycle = 0;
    longint unsigned first_cycle = 0;
    longint unsigned enable_cycle = 0;
    longint edges;
    bit kept = 1'b0;             // the request surely reached the core before the reset
    string what = "UE enabled before an APB reset";
    wait_reports();
    if (verbose) $display("trial at clk cycle %0d: APB reset of %0d cycles at %0d pclk edges, clk phase %0.3f", cycle,
                          length, offset, phase);
    wait_ready();
    write_config(ue_config(ue) & ~32'h1);
    wait_synced();
    done_before = config_done_cycle;
    fork
      begin
        timed_write(ue_config(ue), ue, -1, 0, 60, phase);
        first_cycle = first_beat_cycle;
        send_ue(ue);
      end
      begin
        realtime done;
        wait (config_done_cycle != done_before);
        done = $realtime;
        done_cycle = config_done_cycle;
        kept = clk_rise_after(done, LEG_EDGES) < done + PCLK_PERIOD * (offset + 3);
        repeat (offset) @(negedge pclk);
        pulse_apb_reset(length);
        wait_ready();
        expect_read(ADDR_CONFIG, CONFIG_RESET, 1'b0, "CONFIG after an APB reset in a transfer");
        wait_reset_word();
        wait_synced();

        // no new UE while the core holds ENABLE = 0
        wait (!srs_in_ue);
        repeat (4) @(posedge clk);
        configure(ue);
        enable_cycle = config_done_cycle;
      end
    join
    edges = longint'(first_cycle) - longint'(done_cycle);
    if (kept && edges != CONFIG_EDGES)
      fail($sformatf("%s: the first beat was taken %0d clk edges after the CONFIG write, expected %0d", what, edges,
                     CONFIG_EDGES));
    else if (edges != CONFIG_EDGES && first_cycle < enable_cycle + CONFIG_EDGES)
      fail($sformatf("%s: the first beat was taken %0d clk edges after the CONFIG write, %s", what, edges,
                     "neither at the fifth nor after ENABLE was written again"));
  endtask

  // A UE is dropped with its error request 0.5 to 2.5 ns ahead of a pclk
  // edge, so FRAME is set at the third pclk edge, and an APB reset of the
  // minimum length enters at the sixth. The core cannot drop its request
  // before the third clk edge after the second pclk edge, which here comes
  // after the APB reset has ended, so FRAME must be set again after it.
  task automatic held_error_trial(int ue);
    realtime base;
    realtime dropped = 0.0;      // earliest edge at which the core can drop its request
    realtime ended = 0.0;
    int edges = -1;
    int started;
    wait_reports();
    configure(ue);
    started = ue_started;
    @(negedge clk);
    base = $realtime;
    for (int candidate = 1; candidate < 1000 && edges < 0; candidate++) begin
      realtime request = base + (candidate + 1) * clk_period + clk_low;
      real ahead = pclk_rise_after(request) - request;
      if (ahead > 0.5 && ahead < 2.5) edges = candidate;
    end
    if (edges < 0) fail("testbench: no clk edge puts the error request ahead of a pclk edge");
    fork
      begin
        repeat (edges) @(negedge clk);
        send_dropped_ue(0, 1);
      end
      begin
        wait (ue_started == started + 1 && !srs_in_ue);
        @(posedge clk);
        repeat (2) @(posedge pclk);
        repeat (3) @(posedge clk);
        dropped = $realtime;
      end
      begin
        wait (ue_started == started + 1 && !srs_in_ue);
        @(posedge clk);
        repeat (2) @(posedge pclk);
        pulse_apb_reset(4);
        repeat (RESET_EDGES) @(posedge pclk);
        ended = $realtime;
      end
    join
    wait_ready();
    repeat (LEG_EDGES) @(posedge pclk);
    if (dropped == 0.0 || ended >= dropped)
      fail("testbench: the APB reset may have ended after the core dropped its error request");
    expect_read(ADDR_ERROR, 32'h1, 1'b0,
                "ERROR.FRAME after an APB reset that ended while the core held an error request");
    apb_write(ADDR_ERROR, 32'h1, 1'b0, "ERROR.FRAME clear");
    expect_read(ADDR_ERROR, 32'h0, 1'b0, "ERROR.FRAME after its clear");
    wait_reset_word();
    configure(ue);
    wait_reports();
  endtask

  task automatic crossing_trials(int longest, int shortest);
    int started;
    int loading = longest;

    // a CONFIG write with the first beat at each clk edge of the transfer
    for (int offer = 1; offer <= CONFIG_EDGES + 2; offer++) begin
      int pair = 2 * (offer % (ue_count / 2));
      int old_ue = pair + offer % 2;
      int new_ue = pair + 1 - offer % 2;
      wait_reports();
      configure(old_ue);
      timed_write(ue_config(new_ue), old_ue, new_ue, offer);
      expect_edge(offer, "UE offered during a CONFIG write");
    end

    // ENABLE rises under a waiting beat
    for (int ue = 0; ue < ue_count; ue++) begin
      wait_reports();
      write_config(ue_config(ue) & ~32'h1);
      wait_synced();
      timed_write(ue_config(ue), ue, -1, 0);
      expect_edge(CONFIG_EDGES, "UE waiting for ENABLE");
    end

    // ENABLE falls, the edge before the change and at it
    wait_reports();
    configure(0);
    timed_write(ue_config(0) & ~32'h1, 0, -1, CONFIG_EDGES - 1);
    expect_edge(CONFIG_EDGES - 1, "UE offered as ENABLE falls");
    wait_reports();
    configure(1);
    started = ue_started;
    fork
      timed_write(ue_config(1) & ~32'h1, 1, -1, CONFIG_EDGES);
      begin
        repeat (20) @(posedge pclk);
        repeat (200) @(posedge clk);
        if (ue_started != started) fail("a UE started after ENABLE fell");
        configure(1);
      end
    join

    // APB reset at each pclk edge of a transfer, of four to eight cycles, with
    // the shortest UE that still loads for about as long as the transfer
    for (int ue = 0; ue < ue_count; ue++)
      if (ue_beats(ue) < ue_beats(loading) && 2.0 * clk_period * ue_beats(ue) >= PCLK_PERIOD * transfer_pclk_edges())
        loading = ue;
    for (int offset = 0; offset <= transfer_pclk_edges(); offset++) enable_reset_trial(loading, offset, 4 + offset % 5);

    // Where three clk cycles outlast five pclk cycles, the core can take a
    // request that the reset dropped after the reset has ended. There
    // resets of each length from the first pclk edge meet writes at four
    // phases of clk, with the shortest UE to save time.
    if (3.0 * clk_period > 5.0 * PCLK_PERIOD)
      for (int length = 4; length <= 8; length++)
        for (int slot = 0; slot < 4; slot++) enable_reset_trial(shortest, 0, length, (2 * slot + 1) / 8.0);

    // where three clk cycles outlast nine and a half pclk cycles, an APB
    // reset of the minimum length ends while the core holds an error request
    if (3.0 * clk_period > 9.5 * PCLK_PERIOD) run_trial(TRIAL_HELD_ERROR, shortest);
  endtask

  task automatic test_crossing();
    int longest = 0;
    int shortest = 0;
    load_case("crossing");
    start_run();
    for (int ue = 0; ue + 1 < ue_count; ue += 2)
      if (ue_beats(ue) != ue_beats(ue + 1) || ue_config(ue) == ue_config(ue + 1))
        bad_vectors($sformatf("UEs %0d and %0d must share their beats and differ in configuration", ue, ue + 1));
    for (int ue = 0; ue < ue_count; ue++) begin
      if (ue_beats(ue) > ue_beats(longest)) longest = ue;
      if (ue_beats(ue) < ue_beats(shortest)) shortest = ue;
    end

    crossing_trials(longest, shortest);
    foreach (phase_periods[i]) begin
      change_clock(phase_periods[i]);
      crossing_trials(longest, shortest);
    end
    end_run();
  endtask

  task automatic test_workload();
    longint unsigned ue_cycles;
    load_case("workload");
    start_run();
    for (int ue = 1; ue < ue_count; ue++)
      if (ue_config(ue) != ue_config(0)) bad_vectors("every UE must have the same configuration");
    configure(0);
    for (int ue = 0; ue < ue_count; ue++) send_ue(ue);
    wait_reports();

    if (srs_closed_cycle.size() != ue_count || rpt_done_cycle.size() != ue_count) begin
      fail("the workload figure has no complete set of UEs");
    end else begin
      ue_cycles = rpt_done_cycle[0] - srs_closed_cycle[0];
      for (int ue = 1; ue < ue_count; ue++)
        if (rpt_done_cycle[ue] - rpt_done_cycle[ue - 1] > ue_cycles)
          ue_cycles = rpt_done_cycle[ue] - rpt_done_cycle[ue - 1];
      if (ue_cycles > UE_BOUND)
        fail($sformatf("a UE took %0d cycles, over the bound of %0d at %0d lanes", ue_cycles, UE_BOUND, LANES));
      $display("FIGURE ue_cycles %0d", ue_cycles);
      $display("FIGURE lanes %0d", LANES);
    end
    end_run();
  endtask

  // CLOCK PHASES
  string phase_text = "";

  function automatic real half_period(real period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  // A list of periods in ns separated by commas, or none.
  function automatic void read_phases(string text);
    int from = 0;
    phase_periods.delete();
    if (text == "none") return;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        phase_periods.push_back(text.substr(from, i - 1).atoreal());
        from = i + 1;
      end
  endfunction

  // Moves clk to another period at a quiet point: no UE or report in
  // flight, the APB bus idle and no transfer under way. The new period
  // starts at a falling edge.
  task automatic change_clock(real period);
    wait_reports();
    wait_quiet();
    clk_next_period = period;
    repeat (2) @(negedge clk);
    if (clk_period != period) fail($sformatf("testbench: clk did not move to %0.3f ns", period));
    $display("clk period %0.3f ns from clk cycle %0d", period, cycle);
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    seed = 1;
    foreach (test_name[i]) seed = seed * 31 + test_name[i];
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", base_period)) base_period = 0.889;
    verbose = $test$plusargs("verbose");
    short_error_reset = $test$plusargs("short_error_reset");
    void'($urandom(seed));
    if (test_name == "crossing" || test_name == "short_resets")
      foreach (PHASE_PERIODS[i]) phase_periods.push_back(PHASE_PERIODS[i]);
    if ($value$plusargs("clk_phases=%s", phase_text)) read_phases(phase_text);
    if (base_period < 0.1 || base_period > 100.0) begin
      fail($sformatf("period_ns %f is out of range", base_period));
      finish_run();
    end
    foreach (phase_periods[i])
      if (phase_periods[i] < 0.1 || phase_periods[i] > 100.0) begin
        fail($sformatf("clk_phases entry %f is out of range", phase_periods[i]));
        finish_run();
      end

    // clk from period_ns, pclk at 5 ns with an odd phase in ps
    clk_period = base_period;
    clk_low = half_period(clk_period);
    pclk_phase = (1 + 2 * ((seed * 7919) % 2400)) / 1000.0;
    fork
      forever begin
        #(clk_low);
        clk_rise_time = $realtime;
        clk = 1'b1;
        #(clk_period - clk_low);
        clk_fall_time = $realtime;
        clk = 1'b0;
        if (clk_next_period > 0.0) begin
          clk_period = clk_next_period;
          clk_low = half_period(clk_period);
          clk_next_period = 0.0;
        end
      end
      begin
        #(pclk_phase);
        forever begin
          pclk = 1'b1;
          #(PCLK_PERIOD / 2.0);
          pclk = 1'b0;
          #(PCLK_PERIOD / 2.0);
        end
      end
    join_none

    case (test_name)
      "directed": test_directed();
      "random1": test_stream("random1", 30, 1'b0, READY_ON);
      "random2": test_stream("random2", 10, 1'b1, READY_RANDOM);
      "framing": test_framing();
      "fullscale": test_stream("fullscale", 0, 1'b0, READY_ON);
      "ties": test_stream("ties", 20, 1'b0, READY_ON);
      "sweep": test_stream("sweep", 20, 1'b0, READY_BEATS);
      "crossing": test_crossing();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "short_resets": test_short_resets();
      "workload": test_workload();
      default: fail($sformatf("no test named '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
