// Dual-clock block RAM

module dc_ram #(
  parameter int W     = 32,
  parameter int DEPTH = 512,
  parameter int AW    = $clog2(DEPTH)
) (
  input  logic          wclk,
  input  logic          we,
  input  logic [AW-1:0] waddr,
  input  logic [W-1:0]  wdata,
  input  logic          rclk,
  input  logic          re,
  input  logic [AW-1:0] raddr,
  output logic [W-1:0]  rdata
);

  logic [W-1:0] mem [DEPTH];

  always_ff @(posedge wclk)
    if (we) mem[waddr] <= wdata;

  // registered address, then output register
  logic [W-1:0] read_q;

  always_ff @(posedge rclk)
    if (re) read_q <= mem[raddr];

  always_ff @(posedge rclk)
    rdata <= read_q;

endmodule
