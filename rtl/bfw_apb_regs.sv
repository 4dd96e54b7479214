// APB register slave on pclk with its halves of the configuration and frame-error crossings.
module bfw_apb_regs
  import bfw_pkg::config_t;
(
  input  logic        clk,            // pclk
  input  logic        reset,
  input  logic        reset_next,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CONFIGURATION TRANSFER
  output config_t     cfg_word,
  output logic        cfg_req,
  input  logic        cfg_ack,        // from clk
  input  logic        cfg_want,       // from clk
  output logic        link_down,
  input  logic        link_echo,      // from clk

  // FRAME-ERROR TRANSFER
  input  logic        err_req,        // from clk
  output logic        err_ack
);

  localparam logic [31:0] ID_VALUE = 32'h4246_5701;

  // SYNCHRONIZERS
  logic cfg_ack_sync;
  logic cfg_want_sync;
  logic err_req_sync;
  logic link_echo_sync;

  bfw_sync u_cfg_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  bfw_sync u_cfg_want_sync (
    .clk (clk),
    .d   (cfg_want),
    .q   (cfg_want_sync)
  );

  bfw_sync u_err_req_sync (
    .clk (clk),
    .d   (err_req),
    .q   (err_req_sync)
  );

  bfw_sync u_link_echo_sync (
    .clk (clk),
    .d   (link_echo),
    .q   (link_echo_sync)
  );

  // ACCESS PHASES
  // pready is low in the first access cycle and high in the second. Its
  // flop is cleared one edge ahead of the reset and held clear in it, so an
  // access that meets the reset waits and completes after it.
  logic access_first;
  logic access_done;

  assign access_first = apb_psel && apb_penable && !apb_pready;
  assign access_done = apb_psel && apb_penable && apb_pready;

  always_ff @(posedge clk) begin
    if (reset) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= access_first && !reset_next;
    end
  end

  // DECODE
  logic [9:0] word_addr;
  logic       hit_config;
  logic       hit_status;
  logic       hit_error;
  logic       hit_id;
  config_t    write_value;
  logic       write_legal;
  logic       access_error;

  logic       unused_bus_bits;

  assign word_addr = apb_paddr[11:2];
  assign unused_bus_bits = ^{apb_paddr[1:0], apb_pwdata[31:14], apb_pwdata[7], apb_pwdata[3:2]};
  assign hit_config = word_addr == 10'd0;
  assign hit_status = word_addr == 10'd1;
  assign hit_error = word_addr == 10'd2;
  assign hit_id = word_addr == 10'd3;

  always_comb begin
    write_value.enable = apb_pwdata[0];
    write_value.psk8 = apb_pwdata[1];
    write_value.beams = apb_pwdata[6:4];
    write_value.groups = apb_pwdata[13:8];
  end

  assign write_legal = write_value.beams >= 3'd2 && write_value.beams <= 3'd4
                    && write_value.groups >= 6'd1 && write_value.groups <= 6'd32;

  always_comb begin
    if (apb_pwrite) begin
      access_error = !(hit_config && write_legal) && !hit_error;
    end else begin
      access_error = !(hit_config || hit_status || hit_error || hit_id);
    end
  end

  // REGISTERS
  config_t config_reg;
  config_t config_next;
  logic    config_change;
  logic    synced;
  logic    frame;
  logic    frame_set;
  logic    frame_clear;

  assign config_change = access_done && apb_pwrite && hit_config && write_legal
                      && write_value != config_reg;
  assign config_next = config_change ? write_value : config_reg;

  assign frame_set = err_req_sync && !err_ack;
  assign frame_clear = access_done && apb_pwrite && hit_error && apb_pwdata[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      config_reg.enable <= 1'b0;
      config_reg.psk8 <= 1'b1;
      config_reg.beams <= 3'd4;
      config_reg.groups <= 6'd32;
      frame <= 1'b0;
    end else begin
      config_reg <= config_next;
      frame <= frame_set || (frame && !frame_clear);
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (hit_config) begin
      read_value[0] = config_reg.enable;
      read_value[1] = config_reg.psk8;
      read_value[6:4] = config_reg.beams;
      read_value[13:8] = config_reg.groups;
    end
    if (hit_status) begin
      read_value[0] = synced;
    end
    if (hit_error) begin
      read_value[0] = frame;
    end
    if (hit_id) begin
      read_value = ID_VALUE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= (access_first && !apb_pwrite && !reset_next) ? read_value : 32'd0;
      apb_pslverr <= access_first && access_error && !reset_next;
    end
  end

  // LINK AFTER RESET
  // An APB reset drops a request that the core may still be about to take,
  // and at a slow clk its acknowledge can come back after the reset has
  // ended and be taken for the answer to the next request. So after a reset
  // no send starts until the core has echoed link_down high and then low.
  // The core takes no word while it sees link_down high, and the request has
  // stayed low throughout, so it has flushed any request from before.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_down <= 1'b1;
    end else if (link_echo_sync) begin
      link_down <= 1'b0;
    end
  end

  // CONFIGURATION SEND
  // A send starts only with the link up, the request low and the
  // acknowledge seen low, and takes the value CONFIG gets at that edge, so a
  // write in the same cycle rides along. The held word has no reset and
  // changes only at a start.
  logic pending;
  logic send_start;
  logic answered;                     // request dropped, acknowledge not yet seen low
  logic send_end;

  assign send_start = !link_down && !link_echo_sync && !cfg_req && !cfg_ack_sync
                   && (pending || config_change || cfg_want_sync);
  assign send_end = answered && !cfg_ack_sync;

  // SYNCED rises only at the end of a transfer, when the core's ask has
  // settled. A core that answered a request without taking its word still
  // asks then, so SYNCED stays low and the word is sent again.
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_req <= 1'b0;
      answered <= 1'b0;
      pending <= 1'b1;
      synced <= 1'b0;
    end else begin
      if (send_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
      answered <= cfg_ack_sync && (answered || cfg_req);
      pending <= !send_start && (pending || config_change);
      if (config_change || send_start) begin
        synced <= 1'b0;
      end else if (send_end && !pending && !cfg_want_sync) begin
        synced <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_start && !reset) begin
      cfg_word <= config_next;
    end
  end

  // FRAME-ERROR RECEIVE
  // The acknowledge follows the synchronized request. After an APB reset a
  // request still held by the core sets FRAME again.
  always_ff @(posedge clk) begin
    if (reset) begin
      err_ack <= 1'b0;
    end else begin
      err_ack <= err_req_sync;
    end
  end

endmodule
