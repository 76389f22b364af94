// Input link capture

module rx_phy #(
  parameter bit BRIDGED = 1'b0
) (
  input  logic        clk_pin,
  input  logic [7:0]  data_pin,
  input  logic        stop,
  input  logic        divider_reset,
  output logic        word_clk,
  output logic [31:0] lane_bits,
  input  logic [7:0]  delay_loadn,
  input  logic [7:0]  delay_move,
  input  logic [7:0]  delay_direction,
  output logic [7:0]  delay_cflag
);

  logic edge_source, edge_clk;

  // route through the edge clock bridge
  // The two dividers of the left side take ECLK0 and ECLK1. Without the bridge, nextpnr puts
  // both input links on ECLK0 and then on the same divider, so the second link goes through it.
  if (BRIDGED) begin : g_bridge
    ECLKBRIDGECS bridge (
      .CLK0(clk_pin),
      .CLK1(clk_pin),
      .SEL(1'b0),
      .ECSOUT(edge_source)
    );
  end else begin : g_direct
    assign edge_source = clk_pin;
  end

  // edge clock and word clock
  ECLKSYNCB edge_sync (
    .ECLKI(edge_source),
    .STOP(stop),
    .ECLKO(edge_clk)
  );

  CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) divider (
    .CLKI(edge_clk),
    .RST(divider_reset),
    .ALIGNWD(1'b0),
    .CDIVX(word_clk)
  );

  // lane deserializers
  // Each data lane passes a DELAYF that starts at the insertion delay of the forwarded clock
  // through the edge clock tree, which is longer when the bridge is in the path, and that the
  // link's delay controller then steps by the lane's trim. DEL_VALUE is set to the symbolic DELAY0
  // because a numeric value, even the default 0, replaces the start value that nextpnr derives
  // from DEL_MODE.
  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic delayed;

    if (BRIDGED) begin : g_bridged
      DELAYF #(.DEL_MODE("ECLKBRIDGE_CENTERED"), .DEL_VALUE("DELAY0")) align (
        .A(data_pin[i]),
        .LOADN(delay_loadn[i]),
        .MOVE(delay_move[i]),
        .DIRECTION(delay_direction[i]),
        .Z(delayed),
        .CFLAG(delay_cflag[i])
      );
    end else begin : g_direct
      DELAYF #(.DEL_MODE("ECLK_CENTERED"), .DEL_VALUE("DELAY0")) align (
        .A(data_pin[i]),
        .LOADN(delay_loadn[i]),
        .MOVE(delay_move[i]),
        .DIRECTION(delay_direction[i]),
        .Z(delayed),
        .CFLAG(delay_cflag[i])
      );
    end

    IDDRX2F #(.GSR("DISABLED")) gearing (
      .D(delayed),
      .ECLK(edge_clk),
      .SCLK(word_clk),
      .RST(divider_reset),
      .ALIGNWD(1'b0),
      .Q0(lane_bits[4*i]),
      .Q1(lane_bits[4*i+1]),
      .Q2(lane_bits[4*i+2]),
      .Q3(lane_bits[4*i+3])
    );
  end

endmodule
