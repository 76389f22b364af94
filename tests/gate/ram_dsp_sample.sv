// Block RAM and multiplier sample

module ram_dsp_sample (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        we,
  input  logic        re,
  input  logic [11:0] waddr,
  input  logic [11:0] raddr,
  input  logic [31:0] wdata,
  input  logic [17:0] a,
  input  logic [17:0] b,
  output logic [31:0] q18,
  output logic [31:0] q36,
  output logic [7:0]  q9,
  output logic [3:0]  q4,
  output logic [35:0] product
);

  // Use each RAM shape that synth_ecp5 maps to DP16KD
  dc_ram #(.W(32), .DEPTH(1024)) ram18 (.wclk, .we, .waddr(waddr[9:0]), .wdata, .rclk, .re,
                                        .raddr(raddr[9:0]), .rdata(q18));
  dc_ram #(.W(32), .DEPTH(512)) ram36 (.wclk, .we, .waddr(waddr[8:0]), .wdata(~wdata), .rclk, .re,
                                       .raddr(raddr[8:0]), .rdata(q36));
  dc_ram #(.W(8), .DEPTH(2048)) ram9 (.wclk, .we, .waddr(waddr[10:0]), .wdata(wdata[7:0]), .rclk, .re,
                                     .raddr(raddr[10:0]), .rdata(q9));
  dc_ram #(.W(4), .DEPTH(4096)) ram4 (.wclk, .we, .waddr, .wdata(wdata[3:0]), .rclk, .re, .raddr,
                                      .rdata(q4));

  // multiply
  always_ff @(posedge rclk)
    product <= a * b;

endmodule
