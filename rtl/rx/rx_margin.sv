// Input link margining

module rx_margin (
  input  logic             clk,
  input  logic             rst,
  input  logic [66:0]      margin_ctl,
  input  logic             margin_load,
  input  logic             margin_valid,
  output logic [18:0]      margin_status,
  output logic [7:0]       delay_loadn,
  output logic [7:0]       delay_move,
  output logic [7:0]       delay_direction,
  input  logic [7:0]       delay_cflag,
  input  logic [31:0]      lane_bits,
  input  logic [7:0]       char_valid,
  input  logic [7:0]       char_error,
  output logic             lanes_hold,
  output logic [7:0][18:0] snap_lane,
  output logic [31:0]      snap_bits
);

  // take the test mode and hold the lanes
  // The lanes stay held after a reset or a test mode until every lane has reached its trim or
  // its limit, so the comma search never starts on a lane that is still moving. The controller's
  // flags are registered and trail a load by up to three cycles, so no release is taken until
  // three cycles after the last load.
  logic       test_mode;
  logic       realigned, realigned_next;
  logic       load_seen;
  logic [1:0] load_age;
  logic [7:0] reached, reached_held;
  logic [7:0] limit;
  logic       settled, settled_held;

  always_comb begin
    realigned_next = realigned;
    if (margin_ctl[64] && !test_mode)
      realigned_next = 1'b0;
    else if (margin_valid && settled_held && !margin_load && load_age == 2'd3 && !test_mode)
      realigned_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      test_mode    <= 1'b0;
      realigned    <= 1'b0;
      load_seen    <= 1'b0;
      load_age     <= '0;
      reached_held <= '0;
      settled_held <= 1'b0;
    end else begin
      test_mode    <= margin_ctl[64];
      realigned    <= realigned_next;
      load_seen    <= margin_load;
      load_age     <= margin_load ? 2'd0 : load_age + 2'(load_age != 2'd3);
      reached_held <= reached;
      settled_held <= settled;
    end
  end

  // The hold resets the decoders, deskew and deframer in place of the domain reset, so it is
  // set at once by that reset and drives them from a flop.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      lanes_hold <= 1'b1;
    else
      lanes_hold <= margin_ctl[64] || !realigned_next;

  // step the lane delays
  logic [7:0][7:0] trim;

  // the applied taps are only seen in simulation
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][7:0] applied;
  /* verilator lint_on UNUSEDSIGNAL */

  assign trim = margin_ctl[63:0];

  delay_control #(.LANES(8)) control (
    .clk       (clk),
    .rst       (rst),
    .enable    (lanes_hold),
    .trim      (trim),
    .loadn     (delay_loadn),
    .move      (delay_move),
    .direction (delay_direction),
    .cflag     (delay_cflag),
    .applied   (applied),
    .reached   (reached),
    .limit     (limit),
    .settled   (settled)
  );

  // take a snapshot on a new toggle
  // The echo changes one edge ahead of the copy, which the core reads only after the echo has
  // crossed back, many cycles later.
  logic snap_toggle;
  logic snap_take;
  logic snap_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      snap_toggle <= 1'b0;
      snap_take   <= 1'b0;
      snap_clear  <= 1'b0;
    end else begin
      snap_take  <= load_seen && margin_ctl[65] != snap_toggle;
      snap_clear <= load_seen && margin_ctl[65] != snap_toggle && margin_ctl[66];
      if (load_seen)
        snap_toggle <= margin_ctl[65];
    end
  end

  // The exchange samples the status four cycles after a load, when every flag below follows the
  // new levels.
  assign margin_status = {snap_toggle, settled_held, test_mode, limit, reached_held};

  // check every lane
  for (genvar i = 0; i < 8; i++) begin : g_check
    lane_checker lane (
      .clk             (clk),
      .rst             (rst),
      .test_mode       (test_mode),
      .bits            (lane_bits[4*i +: 4]),
      .code_error      (char_valid[i] && char_error[i]),
      .clear           (snap_clear),
      .snapshot        (snap_take),
      .snap_errors     (snap_lane[i][15:0]),
      .snap_locked     (snap_lane[i][16]),
      .snap_dropped    (snap_lane[i][17]),
      .snap_no_pattern (snap_lane[i][18])
    );
  end

  // count the bits of one lane
  logic [31:0] bits;
  logic [32:0] bits_sum;

  assign bits_sum = {1'b0, bits} + 33'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      bits      <= '0;
      snap_bits <= '0;
    end else begin
      if (snap_clear)
        bits <= 32'd4;
      else
        bits <= bits_sum[32] ? 32'hFFFF_FFFF : bits_sum[31:0];
      if (snap_take)
        snap_bits <= bits;
    end
  end

endmodule
