// Lane delay controller check

`timescale 1ns/1ps

module tb_delay_control #(parameter int STEP_CYCLES = 8);

  localparam int LANES  = 4;
  localparam int PERIOD = 4 * STEP_CYCLES;

  // Lane 3 starts near the top so that both ends are reached with small trims.
  function automatic int start_tap(int lane);
    case (lane)
      0: return 11;
      1: return 29;
      2: return 40;
      default: return 124;
    endcase
  endfunction

  logic clk = 0;
  always #4 clk = !clk;

  logic                  rst = 1;
  logic                  enable = 0;
  logic [LANES-1:0][7:0] trim = '0;
  logic [LANES-1:0]      loadn, move, direction, cflag, reached, limit;
  logic [LANES-1:0][7:0] applied;
  logic                  settled;

  delay_control #(.LANES(LANES), .STEP_CYCLES(STEP_CYCLES)) dut (.*);

  // DELAYF model
  // The tap register powers up away from every start value, so a missing LOADN shows as a wrong
  // applied value.
  int tap [LANES];

  for (genvar i = 0; i < LANES; i++) begin : delayf
    initial tap[i] = 64;

    // load while LOADN is low
    always @(negedge loadn[i] or posedge clk)
      if (loadn[i] !== 1'b1) tap[i] = start_tap(i);

    // step at the fall of MOVE
    always @(negedge move[i])
      if (loadn[i] !== 1'b1)
        tap[i] = start_tap(i);
      else if (direction[i] == 1'b0 && tap[i] != 127)
        tap[i] = tap[i] + 1;
      else if (direction[i] == 1'b1 && tap[i] != 0)
        tap[i] = tap[i] - 1;

    assign cflag[i] = (tap[i] == 127 && direction[i] == 1'b0) || (tap[i] == 0 && direction[i] == 1'b1);
  end

  // error reporting
  int errors = 0, checks = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 2000) $display("ERROR %t: [%s] %s", $realtime, step_name, text);
  endtask

  string step_name = "start";

  task automatic begin_step(input string name);
    step_name = name;
    $display("%s, %0d errors so far", name, errors);
  endtask

  function automatic int trim_of(int lane);
    return int'($signed(trim[lane]));
  endfunction

  function automatic int applied_of(int lane);
    return int'($signed(applied[lane]));
  endfunction

  // wanted direction: 1 up, -1 down, 0 none
  function automatic int wanted(int lane);
    if (trim_of(lane) > applied_of(lane)) return 1;
    if (trim_of(lane) < applied_of(lane)) return -1;
    return 0;
  endfunction

  function automatic bit at_end(int lane);
    return (wanted(lane) == 1 && tap[lane] == 127) || (wanted(lane) == -1 && tap[lane] == 0);
  endfunction

  // Check state
  // Inputs change 1 ns after the falling edge and are sampled there, so each sample holds the
  // inputs of the last rising edge and the outputs it produced.
  longint cycle = 0;
  longint first_active = -1;
  bit     loadn_done = 0;
  int     since_reset = 0;
  longint first_rise = -1;
  bit     enable_1 = 0;
  longint enable_fall = 0;
  logic [LANES-1:0]      move_q = '0, direction_q = '0, limit_q = '0;
  logic [LANES-1:0][7:0] trim_q = '0, applied_q = '0;
  int     trim_stable [LANES];
  int     applied_stable [LANES];
  longint direction_change [LANES];
  longint rise [LANES];
  longint fall [LANES];
  longint deadline [LANES];
  int     end_wait [LANES];
  int     rises [LANES];

  initial
    for (int i = 0; i < LANES; i++) begin
      direction_change[i] = -1000;
      rise[i] = -1000;
      fall[i] = -1000;
      deadline[i] = -1;
      rises[i] = 0;
    end

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    // follow the reset and the LOADN pulse
    if (rst) begin
      first_active = -1;
      loadn_done = 0;
      since_reset = 0;
      first_rise = -1;
      for (int i = 0; i < LANES; i++) deadline[i] = -1;
    end else begin
      since_reset++;
      if (first_active < 0) first_active = cycle;
      if (!loadn_done) begin
        if (loadn == '0) begin
          checks++;
          if (applied != '0) fail("applied is not 0 while LOADN is low");
        end else if (loadn == '1 && cycle > first_active) begin
          loadn_done = 1;
          checks++;
          if (cycle - first_active + 1 < STEP_CYCLES || cycle - first_active + 1 > STEP_CYCLES + 1)
            fail($sformatf("LOADN was low for %0d cycles after reset, not %0d", cycle - first_active + 1,
                           STEP_CYCLES));
          for (int i = 0; i < LANES; i++) deadline[i] = -1;
        end else if (loadn != '1) begin
          fail($sformatf("LOADN lanes differ after reset: %b", loadn));
        end
        if (!loadn_done && since_reset > STEP_CYCLES + 3)
          fail("LOADN pulse missing after reset");
      end else if (loadn != '1) begin
        fail($sformatf("LOADN low again without a reset: %b", loadn));
      end
    end

    for (int i = 0; i < LANES; i++) begin
      bit quiet_reset;
      quiet_reset = rst || since_reset < 2;
      trim_stable[i] = trim[i] == trim_q[i] ? trim_stable[i] + 1 : 0;
      applied_stable[i] = applied[i] == applied_q[i] ? applied_stable[i] + 1 : 0;

      // no pulse before LOADN is done
      if (!rst && !loadn_done && move[i]) fail($sformatf("lane %0d MOVE high before LOADN is done", i));

      // keep DIRECTION still around each MOVE pulse
      if (direction[i] !== direction_q[i] && !quiet_reset) begin
        checks++;
        if (move[i] || move_q[i])
          fail($sformatf("lane %0d DIRECTION changed while MOVE was high or at its fall", i));
        if (cycle - fall[i] < STEP_CYCLES)
          fail($sformatf("lane %0d DIRECTION changed %0d cycles after MOVE fell", i, cycle - fall[i]));
        direction_change[i] = cycle;
      end

      // check every rise of MOVE
      if (move[i] && !move_q[i] && !quiet_reset) begin
        checks++;
        rises[i]++;
        if (cycle - direction_change[i] < STEP_CYCLES)
          fail($sformatf("lane %0d MOVE rose %0d cycles after DIRECTION changed", i, cycle - direction_change[i]));
        if (!enable && !enable_1)
          fail($sformatf("lane %0d MOVE rose %0d cycles after enable fell", i, cycle - enable_fall));
        if (cflag[i])
          fail($sformatf("lane %0d MOVE rose with CFLAG high (tap %0d)", i, tap[i]));
        if (limit_q[i])
          fail($sformatf("lane %0d MOVE rose while its limit was set", i));
        if (trim_stable[i] >= PERIOD && wanted(i) == 0)
          fail($sformatf("lane %0d MOVE rose with the trim already reached", i));
        if (trim_stable[i] >= PERIOD && wanted(i) != 0 && direction[i] != (wanted(i) < 0))
          fail($sformatf("lane %0d MOVE rose with DIRECTION %0d away from the trim", i, direction[i]));
        if (first_rise < 0)
          first_rise = cycle;
        else if ((cycle - first_rise) % PERIOD != 0)
          fail($sformatf("lane %0d MOVE rose off the common step period (%0d cycles after the first)", i,
                         cycle - first_rise));
        rise[i] = cycle;
      end

      // check every fall of MOVE
      if (!move[i] && move_q[i] && !quiet_reset) begin
        checks++;
        if (cycle - rise[i] != STEP_CYCLES)
          fail($sformatf("lane %0d MOVE was high for %0d cycles", i, cycle - rise[i]));
        fall[i] = cycle;
      end

      // compare applied with the model after LOADN
      if (loadn_done && !rst) begin
        checks++;
        if (applied_of(i) != tap[i] - start_tap(i))
          fail($sformatf("lane %0d applied %0d but the DELAYF is %0d taps from its start", i,
                         applied_of(i), tap[i] - start_tap(i)));
      end

      // check reached and the limit flag once inputs are still
      if (loadn_done && !rst && trim_stable[i] >= 3 && applied_stable[i] >= 3) begin
        checks++;
        if (reached[i] != (trim[i] == applied[i]))
          fail($sformatf("lane %0d reached %0d with applied %0d and trim %0d", i, reached[i], applied_of(i), trim_of(i)));
        if (limit[i] && !at_end(i))
          fail($sformatf("lane %0d limit set away from the end it moves to (tap %0d, applied %0d, trim %0d)", i, tap[i],
                         applied_of(i), trim_of(i)));
      end
      if (!rst && since_reset == 1 && limit[i]) fail($sformatf("lane %0d limit set after reset", i));

      // the limit must follow CFLAG within a step period
      end_wait[i] = loadn_done && enable && at_end(i) && trim_stable[i] > 0 ? end_wait[i] + 1 : 0;
      if (end_wait[i] > 2 * PERIOD && !limit[i]) begin
        fail($sformatf("lane %0d at the end for %0d cycles without the limit", i, end_wait[i]));
        end_wait[i] = 0;
      end

      // reach every trim at one tap a period
      if (!loadn_done || !enable || trim_stable[i] == 0) begin
        deadline[i] = -1;
      end else if (deadline[i] < 0) begin
        int distance;
        distance = trim_of(i) - applied_of(i);
        if (distance < 0) distance = -distance;
        deadline[i] = cycle + (distance + 1) * PERIOD + 3 * STEP_CYCLES + 4;
      end else if (cycle > deadline[i] && !reached[i] && !limit[i]) begin
        fail($sformatf("lane %0d missed its step deadline, applied %0d of trim %0d", i, applied_of(i), trim_of(i)));
        deadline[i] = -1;
      end
    end

    // check settled once every input is still
    begin
      bit still, expected;
      still = 1;
      expected = loadn_done;
      for (int i = 0; i < LANES; i++) begin
        if (trim_stable[i] < 3 || applied_stable[i] < 3 || limit[i] != limit_q[i]) still = 0;
        if (!(trim[i] == applied[i]) && !limit[i]) expected = 0;
      end
      if (!rst && since_reset > 2 && still) begin
        checks++;
        if (settled != expected) fail($sformatf("settled %0d, expected %0d", settled, expected));
      end
    end

    if (!enable && enable_1) enable_fall = cycle;
    enable_1 = enable;
    move_q = move;
    direction_q = direction;
    limit_q = limit;
    trim_q = trim;
    applied_q = applied;
  end

  // Stimulus helpers
  task automatic drive_point();
    @(negedge clk);
    #1;
  endtask

  task automatic set_trims(input int t0, input int t1, input int t2, input int t3);
    drive_point();
    trim[0] = 8'(t0);
    trim[1] = 8'(t1);
    trim[2] = 8'(t2);
    trim[3] = 8'(t3);
  endtask

  task automatic wait_settled(input string step);
    int count;
    count = 0;
    repeat (3) @(posedge clk);
    while (!settled && count < 300 * PERIOD) begin
      @(posedge clk);
      count++;
    end
    if (!settled) fail($sformatf("%s: not settled", step));
    repeat (4) @(posedge clk);
  endtask

  task automatic expect_lane(input string step, input int lane, input int value, input bit at_limit);
    checks++;
    if (applied_of(lane) != value || limit[lane] != at_limit)
      fail($sformatf("%s: lane %0d applied %0d limit %0d, expected %0d limit %0d", step, lane, applied_of(lane),
                     limit[lane], value, at_limit));
  endtask

  task automatic reset_for(input int cycles);
    drive_point();
    rst = 1;
    repeat (cycles) drive_point();
    rst = 0;
  endtask

  int moves_before;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    $display("delay controller, STEP_CYCLES %0d", STEP_CYCLES);
    repeat (5) drive_point();
    rst = 0;

    // hold the lanes while enable is low
    begin_step("trims pending with enable low");
    set_trims(20, -29, 87, -10);
    repeat (20 * PERIOD) @(posedge clk);
    for (int i = 0; i < LANES; i++) begin
      expect_lane("enable low", i, 0, 0);
      if (rises[i] != 0) fail($sformatf("lane %0d moved while enable was low", i));
    end
    if (settled) fail("settled with trims pending");

    // reach positive and negative trims, two of them at the ends exactly
    begin_step("trims +20, -29, +87, -10");
    drive_point();
    enable = 1;
    wait_settled("first trims");
    expect_lane("first trims", 0, 20, 0);
    expect_lane("first trims", 1, -29, 0);
    expect_lane("first trims", 2, 87, 0);
    expect_lane("first trims", 3, -10, 0);

    // run two lanes into the ends
    begin_step("trims beyond both ends");
    set_trims(-12, 5, -40, 3);
    wait_settled("lane 0 past zero");
    expect_lane("lane 0 past zero", 0, -11, 1);
    expect_lane("lane 0 past zero", 1, 5, 0);
    expect_lane("lane 0 past zero", 2, -40, 0);
    expect_lane("lane 0 past zero", 3, 3, 0);
    set_trims(-100, 5, -40, 10);
    wait_settled("lane 3 past 127");
    expect_lane("lane 3 past 127", 0, -11, 1);
    expect_lane("lane 3 past 127", 3, 3, 1);
    moves_before = rises[0] + rises[3];
    repeat (10 * PERIOD) @(posedge clk);
    if (rises[0] + rises[3] != moves_before) fail("a lane at its limit kept stepping");

    // bring the trims back inside the range
    begin_step("trims brought back");
    set_trims(-5, 5, -40, 3);
    wait_settled("trims back");
    expect_lane("trims back", 0, -5, 0);
    expect_lane("trims back", 3, 3, 0);
    set_trims(-5, 5, -40, 127);
    wait_settled("lane 3 to the top again");
    expect_lane("lane 3 to the top again", 3, 3, 1);
    set_trims(-5, 5, -40, -2);
    wait_settled("lane 3 the other way");
    expect_lane("lane 3 the other way", 3, -2, 0);

    // reverse a lane in mid-move
    begin_step("reversal in mid-move");
    set_trims(-5, 60, -40, -2);
    repeat (10 * PERIOD + 5) @(posedge clk);
    set_trims(-5, -20, -40, -2);
    wait_settled("reversal");
    expect_lane("reversal", 1, -20, 0);

    // pause the steps with enable at random points of the period
    begin_step("enable toggled in mid-period");
    set_trims(60, 50, -30, -90);
    for (int n = 0; n < 60; n++) begin
      drive_point();
      enable = !enable;
      repeat ($urandom_range(1, 2 * PERIOD)) @(posedge clk);
    end
    drive_point();
    enable = 1;
    wait_settled("enable toggled");
    expect_lane("enable toggled", 0, 60, 0);
    expect_lane("enable toggled", 1, 50, 0);
    expect_lane("enable toggled", 2, -30, 0);
    expect_lane("enable toggled", 3, -90, 0);

    // reset in mid-step, the DELAYF reloads
    begin_step("reset in mid-move");
    set_trims(-60, 90, 80, 0);
    repeat (5 * PERIOD + STEP_CYCLES + 3) @(posedge clk);
    reset_for(2);
    repeat (2) @(posedge clk);
    wait_settled("after reset");
    expect_lane("after reset", 0, -11, 1);
    expect_lane("after reset", 1, 90, 0);
    expect_lane("after reset", 2, 80, 0);
    expect_lane("after reset", 3, 0, 0);

    // random trims, enables and resets
    begin_step("random trims, enable and resets");
    for (int n = 0; n < 120; n++) begin
      int choice;
      choice = $urandom_range(0, 9);
      if (choice < 6) begin
        drive_point();
        for (int i = 0; i < LANES; i++)
          if ($urandom_range(0, 2) != 0) trim[i] = 8'($urandom_range(0, 255));
      end else if (choice < 8) begin
        drive_point();
        enable = !enable;
      end else if (choice == 8) begin
        reset_for($urandom_range(1, 4));
      end else begin
        drive_point();
        enable = 1;
        wait_settled("random settle");
      end
      repeat ($urandom_range(1, 12 * PERIOD)) @(posedge clk);
    end
    drive_point();
    enable = 1;
    wait_settled("random end");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("PASS: delay controller, STEP_CYCLES %0d", STEP_CYCLES);
    else
      $display("FAIL: delay controller, %0d errors", errors);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #50ms;
    $display("FAIL: delay controller timed out");
    $finish;
  end

endmodule
