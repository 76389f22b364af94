// Crossing reset pair

module reset_bridge (
  input  logic a_clk,
  input  logic a_rst,
  input  logic b_clk,
  input  logic b_rst,
  output logic a_rst_x,
  output logic b_rst_x
);

  // Either domain reset asserts both ends at once; each end releases on its
  // own clock, so a stopped clock keeps only its own side held.
  logic either;
  assign either = a_rst | b_rst;

  reset_sync a_side (.clk(a_clk), .rst_in(either), .rst_out(a_rst_x));
  reset_sync b_side (.clk(b_clk), .rst_in(either), .rst_out(b_rst_x));

endmodule
