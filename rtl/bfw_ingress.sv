// SRS stream slave that frames UEs and writes their beats into the channel buffers.
module bfw_ingress
  import bfw_pkg::config_t;
  import bfw_pkg::ue_desc_t;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_next,

  // SRS STREAM
  input  logic         srs_tvalid,
  output logic         srs_tready,
  input  logic [127:0] srs_tdata,
  input  logic         srs_tlast,

  // CORE CONFIGURATION
  input  config_t      cfg,
  input  logic         cfg_valid,

  // CHANNEL BUFFER WRITE SIDE
  input  logic         wr_free,       // the buffer at the write pointer is free
  output logic         wr_en,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,
  output logic         ue_close,
  output ue_desc_t     close_desc,

  // EVENTS
  output logic         frame_error
);

  // INPUT STAGE
  // Only these flops see the SRS pins, through at most two gates. Writes
  // never stall, so an accepted beat always leaves this stage in the next
  // cycle and no second skid entry is needed. srs_tready is cleared one edge
  // ahead of the core reset, so no beat is taken at the edge where it acts.
  logic         transfer;
  logic         loading;           // a UE is open at the port
  logic         ready_first;
  logic         beat_valid;
  logic         beat_last;
  logic [127:0] beat_data;

  assign transfer = srs_tvalid && srs_tready;

  // A first beat needs a valid copy, ENABLE, a free buffer and no close
  // still in flight, because a close moves the write pointer one cycle later.
  assign ready_first = cfg_valid && cfg.enable && wr_free && !beat_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      srs_tready <= 1'b0;
      loading <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      srs_tready <= !reset_next && (transfer ? !srs_tlast : (loading || ready_first));
      loading <= transfer ? !srs_tlast : loading;
      beat_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= srs_tlast;
    beat_data <= srs_tdata;
  end

  // CONFIGURATION SNAPSHOT
  // srs_tready in a cycle was decided on the previous cycle's core copy, so
  // the copy is delayed by one cycle to match and frozen once a UE opens.
  logic       offer_psk8;
  logic [2:0] offer_beams;
  logic [5:0] offer_groups;
  logic       ue_psk8;
  logic [2:0] ue_beams;
  logic [5:0] ue_groups;

  always_ff @(posedge clk) begin
    offer_psk8 <= cfg.psk8;
    offer_beams <= cfg.beams;
    offer_groups <= cfg.groups;
    if (!loading) begin
      ue_psk8 <= offer_psk8;
      ue_beams <= offer_beams;
      ue_groups <= offer_groups;
    end
  end

  // BEAT COUNT AND WRITES
  logic [8:0] beat_count;          // stops at 256
  logic [8:0] last_index;
  logic       length_error;
  logic [7:0] ue_number;

  assign last_index = {1'b0, 5'(ue_groups - 6'd1), 3'b111};
  assign length_error = beat_count != last_index;

  assign wr_en = beat_valid && !beat_count[8];
  assign wr_addr = beat_count[7:0];
  assign wr_data = beat_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 9'd0;
      ue_number <= 8'd0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_count <= 9'd0;
        ue_number <= ue_number + 8'd1;
      end else if (!beat_count[8]) begin
        beat_count <= beat_count + 9'd1;
      end
    end
  end

  // CLOSE
  assign ue_close = beat_valid && beat_last;
  assign frame_error = ue_close && length_error;

  always_comb begin
    close_desc.error = length_error;
    close_desc.number = ue_number;
    close_desc.psk8 = ue_psk8;
    close_desc.beams = ue_beams;
    close_desc.groups = ue_groups;
  end

endmodule
