// Counter crossing in Gray code

module gray_sync #(
  parameter int W = 4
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
  logic [W-1:0] binary;

  always_comb begin
    binary[W-1] = dst_gray[W-1];
    for (int i = W - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ dst_gray[i];
  end

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) dst_count <= '0;
    else         dst_count <= binary;

endmodule
