// Output crossing reset pair

module tx_reset_bridge (
  input  logic a_clk,
  input  logic a_rst,
  input  logic b_clk,
  input  logic b_rst,
  output logic a_rst_x,
  output logic b_rst_x
);

  logic either, b_caught;

  assign either = a_rst | b_rst;

  // catch either reset on the word clock
  reset_sync b_side (.clk(b_clk), .rst_in(either), .rst_out(b_caught));

  // Assert the word-clock end on a clock edge as well as release it on one, so that the framer's
  // cut flag, its view of the buffer counts and the buffer's read side all clear in the same
  // cycle. The link reset sets it at once because the word clock can stop with it.
  (* async_reg = "true" *) logic [1:0] b_stage;

  initial b_stage = 2'b11;

  (* keep *)
  always_ff @(posedge b_clk or posedge b_rst)
    if (b_rst) b_stage <= 2'b11;
    else       b_stage <= {b_stage[0], b_caught};

  assign b_rst_x = b_stage[1];

  // Hold the core end from the first edge of either reset until the word-clock end has left reset,
  // so that no count or toggle between them leaves reset on one side while the other has still to
  // enter it. The caught reset covers the two or three cycles before the word-clock end asserts,
  // which a short core reset would otherwise leave open.
  reset_sync a_side (.clk(a_clk), .rst_in(either || b_caught || b_rst_x), .rst_out(a_rst_x));

endmodule
