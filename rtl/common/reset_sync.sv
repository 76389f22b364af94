// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  (* async_reg = "true" *) logic [1:0] stage;

  // start asserted after configuration
  initial stage = 2'b11;

  // Assert at once and release after two edges. The keep stops synthesis from merging the
  // synchronizers of identical bridges, so each copy is placed next to its own loads.
  (* keep *)
  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) stage <= 2'b11;
    else        stage <= {stage[0], 1'b0};

  assign rst_out = stage[1];

endmodule
