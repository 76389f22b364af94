// Link clock control testbench

module clock_tb;

  logic clk = 1'b0;
  logic rst = 1'b0;
  logic clock_ok = 1'b1;
  logic source_on = 1'b1;
  logic edge_source = 1'b0;

  always #20.0 clk = !clk;
  always #2.0 edge_source = source_on ? !edge_source : 1'b0;

  // edge clock gate and divider as the I/O cells behave
  logic stop, divider_reset, word_clk = 1'b0;
  logic running, lost_pulse, link_rst;

  always @(posedge edge_source or posedge divider_reset)
    if (divider_reset) word_clk <= 1'b0;
    else if (!stop)    word_clk <= !word_clk;

  link_clock_control dut (
    .clk(clk),
    .rst(rst),
    .clock_ok(clock_ok),
    .word_clk(word_clk),
    .stop(stop),
    .divider_reset(divider_reset),
    .running(running),
    .lost_pulse(lost_pulse),
    .link_rst(link_rst)
  );

  // The divider may only leave reset while the edge clock is stopped.
  int order_errors = 0;
  always @(negedge divider_reset) if (!rst && !stop) order_errors++;

  int losses = 0;
  always @(posedge clk) if (lost_pulse) losses++;

  int errors = 0;

  task automatic check(string what, int got, int want);
    if (got != want) begin
      $display("FAIL %s: got %0d, want %0d", what, got, want);
      errors++;
    end else begin
      $display("ok   %s = %0d", what, got);
    end
  endtask

  task automatic wait_running(int limit, output int cycles);
    cycles = 0;
    while (!running && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  task automatic wait_stopped(int limit, output int cycles);
    cycles = 0;
    while (running && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  int cycles;

  initial begin
    $display("link clock control test");
    #1 rst = 1'b1;
    #200 rst = 1'b0;

    $display("-- power-up");
    wait_running(2000, cycles);
    check("running after power-up", int'(running), 1);
    $display("     running after %0d reference cycles", cycles);
    repeat (10) @(posedge clk);
    check("link reset released", int'(link_rst), 0);

    $display("-- clock loss");
    source_on = 1'b0;
    wait_stopped(70, cycles);
    check("running without clock", int'(running), 0);
    $display("     loss seen after %0d reference cycles", cycles);
    repeat (3) @(posedge clk);
    check("link reset without clock", int'(link_rst), 1);
    check("losses counted", losses, 1);
    repeat (1000) @(posedge clk);
    check("losses while absent", losses, 1);

    $display("-- clock return");
    source_on = 1'b1;
    wait_running(2000, cycles);
    check("running after return", int'(running), 1);
    repeat (10) @(posedge clk);
    check("link reset after return", int'(link_rst), 0);

    $display("-- reference lost");
    clock_ok = 1'b0;
    repeat (5) @(posedge clk);
    check("running without lock", int'(running), 0);
    check("losses after lock loss", losses, 2);
    repeat (500) @(posedge clk);
    check("still held without lock", int'(running), 0);
    clock_ok = 1'b1;
    wait_running(2000, cycles);
    check("running after lock", int'(running), 1);

    check("divider released while running", order_errors, 0);

    if (errors != 0) $fatal(1, "FAIL link clock control, %0d errors", errors);
    $display("PASS link clock control");
    $finish;
  end

endmodule
