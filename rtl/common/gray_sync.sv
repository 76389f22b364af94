// Counter crossing in Gray code

module gray_sync #(
  parameter int W = 4,
  parameter int DECODE_CYCLES = 1
) (
  input  logic         src_clk,
  input  logic         src_rst,
  input  logic [W-1:0] src_count,
  input  logic         dst_clk,
  input  logic         dst_rst,
  output logic [W-1:0] dst_count
);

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

  // convert back to binary
  if (DECODE_CYCLES == 2) begin : g_split
    localparam int HALF = W / 2;

    // Decode each half on its own first and add the upper half's parity to the lower half a
    // cycle later. Synthesis maps a one-cycle decode of a wide count as a chain of W - 1 LUTs,
    // which was the worst path of the transmit word clock for the 12-bit written-word count.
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
  end else begin : g_single
    logic [W-1:0] binary;

    always_comb begin
      binary[W-1] = dst_gray[W-1];
      for (int i = W - 2; i >= 0; i--)
        binary[i] = binary[i+1] ^ dst_gray[i];
    end

    always_ff @(posedge dst_clk or posedge dst_rst)
      if (dst_rst) dst_count <= '0;
      else         dst_count <= binary;
  end

endmodule
