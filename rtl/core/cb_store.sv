// Codeblock store

module cb_store (
  input  logic        wclk,
  input  logic        we,
  input  logic [12:0] waddr,
  input  logic [31:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [11:0] raddr_even,
  input  logic [11:0] raddr_odd,
  output logic [31:0] rdata_even,
  output logic [31:0] rdata_odd
);

  // even words
  dc_ram #(.W(32), .DEPTH(4096), .AW(12)) bank_even (
    .wclk  (wclk),
    .we    (we & ~waddr[0]),
    .waddr (waddr[12:1]),
    .wdata (wdata),
    .rclk  (rclk),
    .re    (re),
    .raddr (raddr_even),
    .rdata (rdata_even)
  );

  // odd words
  dc_ram #(.W(32), .DEPTH(4096), .AW(12)) bank_odd (
    .wclk  (wclk),
    .we    (we & waddr[0]),
    .waddr (waddr[12:1]),
    .wdata (wdata),
    .rclk  (rclk),
    .re    (re),
    .raddr (raddr_odd),
    .rdata (rdata_odd)
  );

endmodule
