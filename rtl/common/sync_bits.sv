// Level synchronizer

module sync_bits #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  (* async_reg = "true" *) logic [W-1:0] meta;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= '0;
      q    <= '0;
    end else begin
      meta <= d;
      q    <= meta;
    end

endmodule
