// Two ping-pong channel buffers with their ownership flags and UE descriptors.
module bfw_chbuf
  import bfw_pkg::ue_desc_t;
(
  input  logic         clk,
  input  logic         reset,

  // INGRESS WRITE SIDE
  output logic         wr_free,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         ue_close,
  input  ue_desc_t     close_desc,

  // SEQUENCER READ SIDE
  output logic         ue_ready,
  output ue_desc_t     ue_desc,
  input  logic         chbuf_ren,
  input  logic [7:0]   chbuf_raddr,
  input  logic         chbuf_rstream,
  output logic [127:0] chbuf_rdata [2],
  input  logic         ue_release
);

  // OWNERSHIP
  // A buffer is full from its UE's close until the sequencer releases it.
  // Buffers fill and drain in the same order, so one pointer per side is enough.
  logic     write_pointer;
  logic     read_pointer;
  logic     full [2];
  ue_desc_t desc [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      full[0] <= 1'b0;
      full[1] <= 1'b0;
    end else begin
      if (ue_close) begin
        write_pointer <= !write_pointer;
        full[write_pointer] <= 1'b1;
      end
      if (ue_release) begin
        read_pointer <= !read_pointer;
        full[read_pointer] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ue_close) begin
      desc[write_pointer] <= close_desc;
    end
  end

  assign wr_free = !full[write_pointer];
  assign ue_ready = full[read_pointer];
  assign ue_desc = desc[read_pointer];

  // MACROS
  logic         ram_ce [2];
  logic         ram_we [2];
  logic [7:0]   ram_addr [2];
  logic [127:0] ram_rdata [2];

  // The ingress only writes a buffer that is not full and the sequencer
  // only reads a full one, so the two sides never meet on one macro.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      ram_we[i] = wr_en && (write_pointer == 1'(i));
      ram_ce[i] = ram_we[i] || (chbuf_ren && (read_pointer == 1'(i)));
      ram_addr[i] = ram_we[i] ? wr_addr : chbuf_raddr;
    end
  end

  bfw_sram_chbuf u_ram0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (wr_data),
    .rdata (ram_rdata[0])
  );

  bfw_sram_chbuf u_ram1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (wr_data),
    .rdata (ram_rdata[1])
  );

  // READ DATA
  // Each sample stream of the sequencer keeps its own word, because the two
  // streams of re-projection read in turn.
  logic read_pending;
  logic read_buffer;
  logic read_stream;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= chbuf_ren;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer <= read_pointer;
    read_stream <= chbuf_rstream;
    if (read_pending && !read_stream) begin
      chbuf_rdata[0] <= ram_rdata[read_buffer];
    end
    if (read_pending && read_stream) begin
      chbuf_rdata[1] <= ram_rdata[read_buffer];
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

  write_to_free_buffer: assert property (@(posedge clk) disable iff (reset) reset_seen && wr_en |-> wr_free);
  read_of_full_buffer: assert property (@(posedge clk) disable iff (reset) reset_seen && chbuf_ren |-> ue_ready);
  release_of_full_buffer: assert property (@(posedge clk) disable iff (reset) reset_seen && ue_release |-> ue_ready);

endmodule
