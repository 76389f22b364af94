// Word count crossing in Gray code

module word_count_sync #(
  parameter int W = 12
) (
  input  logic         src_clk,
  input  logic         src_rst,
  input  logic [W-1:0] src_count,
  input  logic         dst_clk,
  input  logic         dst_rst,
  output logic [W-1:0] dst_count
);

  localparam int HALF = W / 2;

  // register the Gray value at the source
  logic [W-1:0] src_gray;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) src_gray <= '0;
    else         src_gray <= src_count ^ (src_count >> 1);

  // two flops at the destination
  (* async_reg = "true" *) logic [W-1:0] meta, dst_gray;

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      meta     <= '0;
      dst_gray <= '0;
    end else begin
      meta     <= src_gray;
      dst_gray <= meta;
    end

  // Decode in two cycles. Synthesis maps a one-cycle decode of the whole count as a chain of
  // W - 1 LUTs, which was the worst word-clock path of the device, so each half is decoded on its
  // own first and the upper half's parity is added to the lower half a cycle later.
  logic [W-1:0] half_binary;

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      half_binary <= '0;
      dst_count   <= '0;
    end else begin
      for (int i = 0; i < W; i++)
        half_binary[i] <= i < HALF ? ^(dst_gray[HALF-1:0] >> i) : ^(dst_gray >> i);
      for (int i = 0; i < W; i++)
        dst_count[i] <= i < HALF ? half_binary[i] ^ half_binary[HALF] : half_binary[i];
    end

endmodule
