// Pulse crossing by toggle

module toggle_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic toggle;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)        toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;

  (* async_reg = "true" *) logic [2:0] stage;

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) stage <= '0;
    else         stage <= {stage[1:0], toggle};

  assign dst_pulse = stage[2] ^ stage[1];

endmodule
