// Output link margin control

module tx_margin #(
  parameter int STEP_CYCLES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [17:0] margin_ctl,
  // The held levels are used as they stand, and a round that reloads them changes nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        margin_load,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        margin_valid,
  output logic [7:0]  margin_status,
  output logic [1:0]  clock_loadn,
  output logic [1:0]  clock_move,
  output logic [1:0]  clock_direction,
  input  logic [1:0]  clock_cflag,
  output logic [1:0]  test_request,
  input  logic [1:0]  test_active,
  output logic        ready
);

  // A step that the controller has begun still lands up to two hold times after its lane looks
  // settled, for example when a new trim arrives between the direction and the MOVE pulse. A
  // lane therefore counts as quiet only after a whole step period settled on the same trim.
  localparam int QUIET_CYCLES = 4 * STEP_CYCLES;
  localparam int QW = $clog2(QUIET_CYCLES + 1);

  logic [1:0] reached, limit, settled, quiet;

  for (genvar l = 0; l < 2; l++) begin : clock
    /* verilator lint_off UNUSEDSIGNAL */
    logic [0:0][7:0] applied;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]      trim, trim_last;
    logic [QW-1:0]   quiet_count;

    assign trim = margin_ctl[2 + 8*l +: 8];

    // Step the clock lane before the first frame and in test mode
    delay_control #(.LANES(1), .STEP_CYCLES(STEP_CYCLES)) control (
      .clk,
      .rst,
      .enable(!ready || test_active[l]),
      .trim(trim),
      .loadn(clock_loadn[l]),
      .move(clock_move[l]),
      .direction(clock_direction[l]),
      .cflag(clock_cflag[l]),
      .applied(applied),
      .reached(reached[l]),
      .limit(limit[l]),
      .settled(settled[l])
    );

    // Count settled cycles on an unchanged trim. The exchange reloads the levels every round,
    // so a load alone does not restart the count.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        trim_last <= '0;
        quiet_count <= '0;
      end else begin
        trim_last <= trim;
        if (trim != trim_last || !settled[l])
          quiet_count <= '0;
        else if (quiet_count != QW'(QUIET_CYCLES))
          quiet_count <= quiet_count + QW'(1);
      end
    end

    assign quiet[l] = settled[l] && trim == trim_last && quiet_count == QW'(QUIET_CYCLES);

    // Keep test mode until the clock lane is quiet, so that no tap moves under frames
    always_ff @(posedge clk or posedge rst) begin
      if (rst) test_request[l] <= 1'b0;
      else     test_request[l] <= margin_valid && (margin_ctl[l] || (test_active[l] && !quiet[l]));
    end
  end

  // Release the transmit domain once the first levels are in and both clock lanes are quiet
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      ready <= 1'b0;
    else if (margin_valid && &quiet)
      ready <= 1'b1;
  end

  assign margin_status = {settled, limit, reached, test_active};

endmodule
