// Output link serializers

module tx_phy #(
  parameter int CLOCK_DELAY = 40
) (
  input  logic            edge_in,
  input  logic            stop,
  input  logic            divider_reset,
  output logic            word_clk,
  input  logic [1:0][15:0] lane_bits,
  input  logic [1:0]      clock_loadn,
  input  logic [1:0]      clock_move,
  input  logic [1:0]      clock_direction,
  output logic [1:0]      clock_cflag,
  output logic [1:0]      clk_pin,
  output logic [1:0][3:0] data_pin
);

  logic edge_clk;

  // edge clock and word clock
  // One edge clock and one divider serve both output banks. The edge clock reaches the
  // second bank over the neighbour-bank path, so both links share one word clock.
  ECLKSYNCB edge_sync (
    .ECLKI(edge_in),
    .STOP(stop),
    .ECLKO(edge_clk)
  );

  CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) divider (
    .CLKI(edge_clk),
    .RST(divider_reset),
    .ALIGNWD(1'b0),
    .CDIVX(word_clk)
  );

  for (genvar l = 0; l < 2; l++) begin : g_link

    // data lanes
    // Every lane goes through a DELAYG at zero taps so that its insertion delay matches the
    // clock lane's DELAYF, which differs only by its tap count.
    for (genvar i = 0; i < 4; i++) begin : g_lane
      logic serial;

      ODDRX2F #(.GSR("DISABLED")) gearing (
        .D0(lane_bits[l][4*i]),
        .D1(lane_bits[l][4*i+1]),
        .D2(lane_bits[l][4*i+2]),
        .D3(lane_bits[l][4*i+3]),
        .ECLK(edge_clk),
        .SCLK(word_clk),
        .RST(divider_reset),
        .Q(serial)
      );

      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) skew (
        .A(serial),
        .Z(data_pin[l][i])
      );
    end

    // forwarded clock
    // The pattern 1010 puts a clock edge on every data edge. CLOCK_DELAY taps then move the
    // edges to the middle of the 2 ns bit (40 taps at an assumed 25 ps each), and the clock
    // controller trims the DELAYF from there. Its control inputs are quasi-static and untimed.
    logic clock_serial;

    ODDRX2F #(.GSR("DISABLED")) clock_gearing (
      .D0(1'b1),
      .D1(1'b0),
      .D2(1'b1),
      .D3(1'b0),
      .ECLK(edge_clk),
      .SCLK(word_clk),
      .RST(divider_reset),
      .Q(clock_serial)
    );

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CLOCK_DELAY)) centre (
      .A(clock_serial),
      .LOADN(clock_loadn[l]),
      .MOVE(clock_move[l]),
      .DIRECTION(clock_direction[l]),
      .Z(clk_pin[l]),
      .CFLAG(clock_cflag[l])
    );
  end

endmodule
