// Symbol frame buffer

module frame_buffer
  import fallow_pkg::*;
(
  input  logic        core_clk, core_rst, tx_clk, tx_rst,
  input  logic        fb_we,
  input  logic [11:0] fb_waddr,
  input  logic [31:0] fb_wdata,
  input  logic        fb_word_inc,
  output logic [2:0]  fb_frames_done,
  input  logic        rel_valid,
  output logic        rel_ready,
  input  logic [27:0] rel_data,
  input  logic        tx_re,
  input  logic [11:0] tx_raddr,
  output logic [31:0] tx_rdata,
  output logic [11:0] tx_words_written,
  input  logic        tx_frame_read,
  output logic        rel_rvalid,
  input  logic        rel_rready,
  output logic [27:0] rel_rdata
);

  logic [11:0] words_published;
  logic [2:0]  frames_read;

  // Frame storage in three banks of 1,024 words. The bank mux follows the bank output
  // registers to keep it off the slow EBR clock-to-output path.
  logic [2:0][31:0] bank_rdata;
  logic [1:0]       bank_pending, bank_select;

  for (genvar b = 0; b < 3; b++) begin : bank
    dc_ram #(.W(32), .DEPTH(1024), .AW(10)) ram (
      .wclk(core_clk), .we(fb_we && fb_waddr[11:10] == 2'(b)), .waddr(fb_waddr[9:0]),
      .wdata(fb_wdata),
      .rclk(tx_clk), .re(tx_re && tx_raddr[11:10] == 2'(b)), .raddr(tx_raddr[9:0]),
      .rdata(bank_rdata[b])
    );
  end

  // Follow the read latency with the bank number
  always_ff @(posedge tx_clk) begin
    if (tx_re)
      bank_pending <= tx_raddr[11:10];
    bank_select <= bank_pending;
  end

  assign tx_rdata = bank_select == 2'd2 ? bank_rdata[2] :
                    bank_select == 2'd1 ? bank_rdata[1] : bank_rdata[0];

  // Count published words
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst)
      words_published <= '0;
    else if (fb_word_inc)
      words_published <= words_published + 12'd1;
  end

  // Publish word count to tx
  gray_sync #(.W(12), .DECODE_CYCLES(2)) words_sync (
    .src_clk(core_clk), .src_rst(core_rst), .src_count(words_published),
    .dst_clk(tx_clk), .dst_rst(tx_rst), .dst_count(tx_words_written)
  );

  // Count frames read
  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst)
      frames_read <= '0;
    else if (tx_frame_read)
      frames_read <= frames_read + 3'd1;
  end

  // Return frames read to core
  gray_sync #(.W(3)) frames_sync (
    .src_clk(tx_clk), .src_rst(tx_rst), .src_count(frames_read),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_count(fb_frames_done)
  );

  // Release entries
  async_fifo #(.W(28), .AW(4)) release_fifo (
    .wclk(core_clk), .wrst(core_rst), .wvalid(rel_valid), .wready(rel_ready), .wdata(rel_data),
    .rclk(tx_clk), .rrst(tx_rst), .rvalid(rel_rvalid), .rready(rel_rready), .rdata(rel_rdata)
  );

endmodule
