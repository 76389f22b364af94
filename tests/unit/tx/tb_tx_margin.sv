// Output clock margin testbench

`timescale 1ps / 1ps

// DELAYF tap register as the vendor model behaves: LOADN low loads the start value, a step
// happens at the fall of MOVE in the direction of that moment (1 decreases), and CFLAG is high
// at the end the direction points to, where a step does nothing
module tap_register #(
  parameter int START = 40
) (
  input  logic loadn,
  input  logic move,
  input  logic direction,
  output logic cflag,
  output int   taps
);

  initial taps = START;

  always @(loadn)
    if (!loadn) taps = START;

  always @(negedge move)
    if (loadn && !cflag)
      taps = direction ? taps - 1 : taps + 1;

  assign cflag = (taps == 127 && !direction) || (taps == 0 && direction);

endmodule

module tb_tx_margin;

  localparam int TX_HALF = 4000;
  localparam int START = 40;

  logic clk = 1'b0, rst = 1'b1;
  always #(TX_HALF) clk = !clk;

  logic [17:0] margin_ctl = '0, host_ctl = '0;
  logic        margin_load = 1'b0, margin_valid = 1'b0;
  logic [7:0]  margin_status;
  logic [1:0]  clock_loadn, clock_move, clock_direction, clock_cflag;
  logic [1:0]  test_request, test_active;
  logic        ready;
  int          taps[2];

  tx_margin dut (
    .clk, .rst, .margin_ctl, .margin_load, .margin_valid, .margin_status,
    .clock_loadn, .clock_move, .clock_direction, .clock_cflag,
    .test_request, .test_active, .ready
  );

  for (genvar l = 0; l < 2; l++) begin : delay_cell
    tap_register #(.START(START)) delay (
      .loadn(clock_loadn[l]), .move(clock_move[l]), .direction(clock_direction[l]),
      .cflag(clock_cflag[l]), .taps(taps[l])
    );
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL %0t ps: %s", $time, message);
  endtask

  // Destination of the level exchange: reload the host levels every 20 cycles, or only when a
  // trial loads them itself
  bit manual_loads = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      margin_load <= 1'b0;
      margin_valid <= 1'b0;
      margin_ctl <= '0;
    end else if (!manual_loads) begin
      margin_load <= cycle % 20 == 0;
      if (margin_load) begin
        margin_ctl <= host_ctl;
        margin_valid <= 1'b1;
      end
    end
  end

  // Change the levels just after a rising edge, as the exchange's flops do
  task automatic load_now(input logic [17:0] value);
    @(posedge clk);
    #1 margin_load = 1'b1;
    @(posedge clk);
    #1 margin_load = 1'b0;
    margin_ctl = value;
    margin_valid = 1'b1;
  endtask

  // The link follows its request only at the next slot boundary, here every 50 cycles, and stays
  // in reset until the margin control is ready
  for (genvar l = 0; l < 2; l++) begin : link
    always @(posedge clk)
      if (rst || !ready)
        test_active[l] <= 1'b0;
      else if (cycle % 50 == 0)
        test_active[l] <= test_request[l];
  end

  // No tap may move while a link sends frames, before or after the edge of the step. The
  // signals are sampled between edges.
  int   steps[2] = '{0, 0};
  logic ready_last = 1'b0;
  logic [1:0] move_last = '0, active_last = '0;

  always @(negedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (move_last[l] && !clock_move[l]) begin
        steps[l]++;
        if ((ready && !test_active[l]) || (ready_last && !active_last[l]))
          fail($sformatf("clock %0d tap stepped to %0d while the link sends frames", l, taps[l]));
      end
    end

    // Ready must wait for the first levels and for both lanes at their trims
    if (ready && !ready_last) begin
      if (!margin_valid)
        fail("ready before the first levels");
      if (taps[0] != expected_taps(int'($signed(margin_ctl[9:2]))) ||
          taps[1] != expected_taps(int'($signed(margin_ctl[17:10]))))
        fail($sformatf("ready with taps %0d and %0d", taps[0], taps[1]));
    end

    move_last = clock_move;
    active_last = test_active;
    ready_last = ready;
  end

  function automatic logic [17:0] levels(input int trim0, input int trim1, input bit test0, input bit test1);
    return {8'(trim1), 8'(trim0), test1, test0};
  endfunction

  function automatic int expected_taps(input int trim);
    int t = START + trim;
    return t > 127 ? 127 : t < 0 ? 0 : t;
  endfunction

  task automatic wait_ready(input int limit);
    int count = 0;
    while (!ready && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (!ready)
      fail("ready never rose");
  endtask

  task automatic check_taps(input string when, input int trim0, input int trim1);
    if (taps[0] != expected_taps(trim0) || taps[1] != expected_taps(trim1))
      fail($sformatf("%s: taps %0d and %0d, expected %0d and %0d", when, taps[0], taps[1],
                     expected_taps(trim0), expected_taps(trim1)));
  endtask

  task automatic reset_domain(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  initial begin
    int fall_taps;

    // Start with trims, and levels that arrive late
    host_ctl = levels(5, -7, 0, 0);
    manual_loads = 1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (200) @(negedge clk);
    if (ready)
      fail("ready before the first load");
    manual_loads = 0;
    wait_ready(2000);
    check_taps("after the reset", 5, -7);
    repeat (4) @(negedge clk);
    if (margin_status !== 8'b11_00_11_00)
      fail($sformatf("status %08b after the reset", margin_status));
    $display("%0t ps: ready with taps %0d and %0d", $time, taps[0], taps[1]);

    // A trim written while the links send frames waits
    host_ctl = levels(9, -2, 0, 0);
    repeat (600) @(negedge clk);
    check_taps("trims written in normal mode", 5, -7);
    if (margin_status[3:2] !== 2'b00)
      fail($sformatf("reached %02b for trims not applied", margin_status[3:2]));

    // Link 0 in test mode applies its trim alone
    host_ctl = levels(9, -2, 1, 0);
    repeat (600) @(negedge clk);
    if (test_active !== 2'b01)
      fail($sformatf("test active %02b", test_active));
    check_taps("link 0 in test mode", 9, -7);
    if (margin_status[3:0] !== 4'b01_01)
      fail($sformatf("status %04b in test mode of link 0", margin_status[3:0]));

    // Leaving test mode waits for the trim to apply
    host_ctl = levels(30, -2, 1, 0);
    repeat (60) @(negedge clk);
    host_ctl = levels(30, -2, 0, 0);
    @(negedge test_request[0]);
    #1 fall_taps = taps[0];
    $display("%0t ps: link 0 test request fell at %0d taps", $time, fall_taps);
    if (fall_taps != expected_taps(30))
      fail($sformatf("link 0 left test mode at %0d taps", fall_taps));
    repeat (200) @(negedge clk);
    if (test_active !== 2'b00)
      fail("link 0 stayed in test mode");

    // A trim beyond the range stops at the cell's end with the limit flag
    host_ctl = levels(30, 100, 0, 1);
    repeat (3500) @(negedge clk);
    check_taps("link 1 at its limit", 30, 100);
    if (margin_status[5:4] !== 2'b10 || margin_status[7:6] !== 2'b11)
      fail($sformatf("status %08b at the limit", margin_status));
    host_ctl = levels(30, 100, 0, 0);
    repeat (300) @(negedge clk);
    if (test_active !== 2'b00)
      fail("link 1 stayed in test mode at its limit");

    // A reset in test mode loads the start value and applies the trims again before ready
    host_ctl = levels(-40, -20, 1, 1);
    repeat (300) @(negedge clk);
    reset_domain(5);
    wait_ready(8000);
    check_taps("after a reset in test mode", -40, -20);
    repeat (300) @(negedge clk);
    host_ctl = levels(0, 0, 0, 0);
    repeat (3000) @(negedge clk);
    check_taps("back at zero trims", 0, 0);

    // Change the trim at every cycle of the first step periods after a reset, so that a step
    // that has begun meets the trim going back. Ready must wait until that step has landed.
    // Ready comes 64 cycles after the first load at the earliest.
    manual_loads = 1;
    for (int d = 0; d < 56; d++) begin
      margin_ctl = '0;
      margin_valid = 1'b0;
      reset_domain(3);
      load_now(levels(1, 0, 0, 0));
      repeat (d) @(negedge clk);
      load_now(levels(0, 0, 0, 0));
      wait_ready(2000);
      repeat (60) @(negedge clk);
      check_taps($sformatf("trim changed %0d cycles after the first load", d), 0, 0);
    end
    manual_loads = 0;
    $display("%0t ps: clock 0 stepped %0d times, clock 1 %0d times", $time, steps[0], steps[1]);

    if (errors == 0)
      $display("PASS: tx margin control");
    else
      $display("FAILED with %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    $display("FAIL: simulation timeout");
    $finish;
  end

endmodule
