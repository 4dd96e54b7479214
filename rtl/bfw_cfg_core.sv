// Core copy of the configuration and the core halves of the two crossings.
module bfw_cfg_core
  import bfw_pkg::config_t;
(
  input  logic    clk,
  input  logic    reset,

  // CONFIGURATION TRANSFER
  input  config_t cfg_word,           // held on pclk, read only when the request says so
  input  logic    cfg_req,            // from pclk
  output logic    cfg_ack,
  output logic    cfg_want,
  input  logic    link_down,          // from pclk
  output logic    link_echo,

  // CORE COPY
  output config_t cfg,
  output logic    cfg_valid,

  // FRAME-ERROR TRANSFER
  input  logic    frame_error,
  output logic    err_req,
  input  logic    err_ack             // from pclk
);

  // SYNCHRONIZERS
  logic cfg_req_sync;
  logic err_ack_sync;
  logic link_down_sync;

  bfw_sync u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  bfw_sync u_err_ack_sync (
    .clk (clk),
    .d   (err_ack),
    .q   (err_ack_sync)
  );

  bfw_sync u_link_down_sync (
    .clk (clk),
    .d   (link_down),
    .q   (link_down_sync)
  );

  // The echo takes no reset, so it carries on through a core reset.
  always_ff @(posedge clk) begin
    link_echo <= link_down_sync;
  end

  // CONFIGURATION CAPTURE
  // A request that is still up when a core reset ends was raised before the
  // core asked, and its word can be older than CONFIG, since a write made
  // while a transfer is under way waits for the next send. So after a reset
  // the core answers such a request without taking its word, and takes words
  // only once it has seen the request low. It takes none either while the
  // APB side brings its link up after an APB reset.
  logic capture;
  logic armed;

  assign capture = cfg_req_sync && !cfg_ack && armed && !link_down_sync;

  // The request for a fresh word is raised only once the reset has ended, so
  // that a CONFIG write made during the reset is in the word sent back.
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
      cfg_want <= 1'b0;
      cfg_valid <= 1'b0;
      armed <= 1'b0;
      cfg <= '0;
    end else begin
      cfg_ack <= cfg_req_sync;
      cfg_want <= !cfg_valid && !capture;
      armed <= armed || !cfg_req_sync;
      if (capture) begin
        cfg_valid <= 1'b1;
        cfg <= cfg_word;
      end
    end
  end

  // FRAME-ERROR SEND
  // An error is kept until a request carrying it has been raised. Errors
  // that arrive later raise a new request once the acknowledge has fallen.
  logic error_pending;
  logic error_start;

  assign error_start = !err_req && !err_ack_sync && (error_pending || frame_error);

  always_ff @(posedge clk) begin
    if (reset) begin
      error_pending <= 1'b0;
      err_req <= 1'b0;
    end else begin
      error_pending <= !error_start && (error_pending || frame_error);
      if (error_start) begin
        err_req <= 1'b1;
      end else if (err_ack_sync) begin
        err_req <= 1'b0;
      end
    end
  end

endmodule
