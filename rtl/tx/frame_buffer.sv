// Symbol frame buffer

module frame_buffer
  import fallow_pkg::*;
(
  input  logic        core_clk, core_rst, tx_clk, tx_rst,
  input  logic        fb_we,
  input  logic [FRAME_ADDR_W-1:0] fb_waddr,
  input  logic [31:0] fb_wdata,
  input  logic        fb_word_inc,
  input  logic [1:0]  fb_word_slot,
  output logic [FRAME_SLOTS-1:0] fb_slots_read,
  input  logic        rel_valid,
  output logic        rel_ready,
  input  logic [RELEASE_W-1:0] rel_data,
  input  logic        tx_re,
  input  logic [FRAME_ADDR_W-1:0] tx_raddr,
  output logic [31:0] tx_rdata,
  output logic [FRAME_SLOTS-1:0][11:0] tx_words_written,
  input  logic        tx_frame_read,
  input  logic [1:0]  tx_read_slot,
  output logic        rel_rvalid,
  input  logic        rel_rready,
  output logic [RELEASE_W-1:0] rel_rdata
);

  localparam int BANKS = FRAME_SLOTS * FRAME_SLOT_WORDS / 1024;

  // Frame storage in banks of 1,024 words. The bank mux follows the bank output
  // registers to keep it off the slow EBR clock-to-output path.
  logic [BANKS-1:0][31:0] bank_rdata;
  logic [2:0]             bank_pending, bank_select;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    dc_ram #(.W(32), .DEPTH(1024), .AW(10)) ram (
      .wclk(core_clk), .we(fb_we && fb_waddr[12:10] == 3'(b)), .waddr(fb_waddr[9:0]),
      .wdata(fb_wdata),
      .rclk(tx_clk), .re(tx_re && tx_raddr[12:10] == 3'(b)), .raddr(tx_raddr[9:0]),
      .rdata(bank_rdata[b])
    );
  end

  // Follow the read latency with the bank number
  always_ff @(posedge tx_clk) begin
    if (tx_re)
      bank_pending <= tx_raddr[12:10];
    bank_select <= bank_pending;
  end

  always_comb begin
    tx_rdata = bank_rdata[0];
    for (int b = 1; b < BANKS; b++)
      if (bank_select == 3'(b)) tx_rdata = bank_rdata[b];
  end

  // Count and publish each frame slot's written words
  for (genvar k = 0; k < FRAME_SLOTS; k++) begin : frame_slot
    logic [11:0] words_published;

    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst)
        words_published <= '0;
      else if (fb_word_inc && fb_word_slot == 2'(k))
        words_published <= words_published + 12'd1;
    end

    gray_sync #(.W(12), .DECODE_CYCLES(2)) words_sync (
      .src_clk(core_clk), .src_rst(core_rst), .src_count(words_published),
      .dst_clk(tx_clk), .dst_rst(tx_rst), .dst_count(tx_words_written[k])
    );
  end

  // Toggle a frame slot's read flag as its frame leaves
  logic [FRAME_SLOTS-1:0] read_toggle;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst)
      read_toggle <= '0;
    else if (tx_frame_read)
      read_toggle[tx_read_slot] <= !read_toggle[tx_read_slot];
  end

  // Return the read flags to core
  // Each flag changes once between two claims of its slot, so the flags cross as levels.
  sync_bits #(.W(FRAME_SLOTS)) frames_sync (
    .clk(core_clk), .rst(core_rst), .d(read_toggle), .q(fb_slots_read)
  );

  // Release entries
  async_fifo #(.W(RELEASE_W), .AW(4)) release_fifo (
    .wclk(core_clk), .wrst(core_rst), .wvalid(rel_valid), .wready(rel_ready), .wdata(rel_data),
    .rclk(tx_clk), .rrst(tx_rst), .rvalid(rel_rvalid), .rready(rel_rready), .rdata(rel_rdata)
  );

endmodule
