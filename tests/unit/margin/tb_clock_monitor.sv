// Clock monitor check

`timescale 1ns/1ps

module tb_clock_monitor;

  localparam int WINDOW = 2048;

  // The QSPI slave loads the read data 8 SCK cycles after the request toggle, 160 ns at 50 MHz.
  // 5 ns of that go to the SCK flops' clock to output and setup.
  localparam realtime READ_DEADLINE = 155ns;

  localparam logic [7:0] CLOCK_STATUS = 8'h00;
  localparam logic [7:0] CLOCK_EVENTS = 8'h04;
  localparam logic [7:0] CLOCK_MASK   = 8'h08;

  // Clocks
  // OSCG at 310 MHz / 4, moved by +osc_percent=P, the 25 MHz reference and the 90 MHz core clock
  real osc_half = 6.45, osc_period = 12.9;
  int  osc_percent = 0;
  logic osc_clk = 0, ref_clk = 0, core_clk = 0;
  bit   ref_running = 0, core_running = 0;
  logic [3:0] ref_count, core_count;

  initial begin
    void'($value$plusargs("osc_percent=%d", osc_percent));
    // round the half period to 1 ps, so every delay derived from it is whole picoseconds
    osc_half = $rtoi(500000.0 / (77.5 * (1.0 + osc_percent / 100.0)) + 0.5) / 1000.0;
    osc_period = 2 * osc_half;
    ref_count = 4'($urandom);
    core_count = 4'($urandom);
  end

  always begin
    #(osc_half) osc_clk = !osc_clk;
  end

  always begin
    if (ref_running) begin
      #20ns ref_clk = !ref_clk;
    end else #1ns;
  end

  always begin
    if (core_running) begin
      #5.556ns core_clk = !core_clk;
    end else #1ns;
  end

  always @(posedge ref_clk) ref_count <= ref_count + 1;
  always @(posedge core_clk) core_count <= core_count + 1;

  logic        osc_rst = 1;
  logic        ref_toggle, core_toggle;
  logic        pll_a_lock = 0, pll_b_lock = 0;
  logic        mon_req_toggle = 0, mon_req_write = 0;
  logic [7:0]  mon_req_addr = '0;
  logic [31:0] mon_req_wdata = '0;
  logic [31:0] read_data;
  logic        irq;

  assign ref_toggle = ref_count[3];
  assign core_toggle = core_count[3];

  clock_monitor #(.WINDOW(WINDOW)) dut (.*);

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

  // Oscillator cycle count, for latencies
  longint osc_cycle = 0;
  longint irq_rise_cycle = -1, irq_fall_cycle = -1;

  always @(posedge osc_clk) osc_cycle = osc_cycle + 1;

  always @(posedge irq) irq_rise_cycle = osc_cycle;

  always @(negedge irq) irq_fall_cycle = osc_cycle;

  // irq must stay low while nothing happens
  bit irq_quiet = 0;

  always @(posedge irq)
    if (irq_quiet) fail("irq rose with every watched clock running");

  // Request path
  // All request flops of the QSPI slave change at one SCK edge, so the fields change together with
  // the toggle here. Read data must then hold from the deadline to the next request, because a
  // slower SCK loads it later.
  bit holding = 0;
  int read_latency_max = 0;

  always @(read_data)
    if (holding) fail($sformatf("read data changed to %h while held", read_data));

  task automatic request(input bit write, input logic [7:0] address, input logic [31:0] data);
    holding = 0;
    mon_req_write = write;
    mon_req_addr = address;
    mon_req_wdata = data;
    mon_req_toggle = !mon_req_toggle;
  endtask

  // A read transaction lasts 22 SCK cycles, and the next request can follow a write's after 6 SCK
  // cycles and the chip select gap.
  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    request(0, address, '0);

    // note the last change before the deadline
    value = read_data;
    for (int step = 1; step <= int'(READ_DEADLINE / 1ns); step++) begin
      #1ns;
      if (read_data !== value) begin
        value = read_data;
        if (step > read_latency_max) read_latency_max = step;
      end
    end
    holding = 1;
    #(440ns - READ_DEADLINE);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    request(1, address, data);
    #130ns;
  endtask

  task automatic expect_register(input string step, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    checks++;
    if (value !== expected)
      fail($sformatf("%s: register %h read %h, expected %h", step, address, value, expected));
  endtask

  // read EVENTS and MASK and compare irq with them
  task automatic expect_irq(input string step);
    logic [31:0] events, mask;
    read_register(CLOCK_EVENTS, events);
    read_register(CLOCK_MASK, mask);
    checks++;
    if (irq !== |(events[3:0] & mask[3:0]))
      fail($sformatf("%s: irq %b with events %h and mask %h", step, irq, events, mask));
  endtask

  function automatic realtime windows(input real count);
    return count * WINDOW * osc_period * 1ns;
  endfunction

  task automatic osc_reset();
    @(negedge osc_clk);
    #(osc_half / 3);
    holding = 0;
    osc_rst = 1;
    repeat (4) @(posedge osc_clk);
    @(negedge osc_clk) osc_rst = 0;
    repeat (4) @(posedge osc_clk);
  endtask

  // wait for irq with only some events unmasked, return the latency
  task automatic wait_irq(input string step, input realtime limit, output realtime latency);
    realtime start;
    start = $realtime;
    while (!irq && $realtime - start < limit) #10ns;
    latency = $realtime - start;
    if (!irq) fail($sformatf("%s: irq not raised within %0.1f us", step, limit / 1us));
  endtask

  // drive an input half a period after an oscillator edge, so the synchronizer's latency is fixed
  task automatic to_cycle(input longint cycle);
    while (osc_cycle < cycle) @(posedge osc_clk);
    #(osc_half);
  endtask

  realtime latency, stop_latency_max = 0, core_latency_max = 0;
  longint event_latency, clear_latency;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("clock monitor, oscillator %0.3f MHz (%0d %%)", 1000.0 / osc_period, osc_percent);

    // power up without the reference, both PLLs unlocked and no core clock
    begin_step("power-up without the reference");
    #100ns;
    @(negedge osc_clk) osc_rst = 0;
    #1us;
    expect_register("no reference, mask after reset", CLOCK_MASK, 32'h0);
    #(windows(3));
    expect_register("no reference, status", CLOCK_STATUS, 32'h0);
    expect_register("no reference, events", CLOCK_EVENTS, 32'h1);
    checks++;
    if (irq !== 1'b0) fail("irq high with every event masked");

    // the reference starts, the PLLs lock and the core clock runs
    begin_step("the reference starts late");
    ref_running = 1;
    #10us;
    pll_a_lock = 1;
    #3us;
    pll_b_lock = 1;
    #2us;
    core_running = 1;
    #(windows(3));
    expect_register("reference started, status", CLOCK_STATUS, 32'hF);
    expect_register("reference started, events", CLOCK_EVENTS, 32'h1);
    write_register(CLOCK_EVENTS, 32'h1);
    expect_register("reference event cleared", CLOCK_EVENTS, 32'h0);

    // power up again with every clock running
    begin_step("power-up with every clock running");
    osc_reset();
    #(windows(3));
    expect_register("running, status", CLOCK_STATUS, 32'hF);
    expect_register("running, events", CLOCK_EVENTS, 32'h0);
    expect_register("running, mask", CLOCK_MASK, 32'h0);

    // registers: mask read back, RW1C events, a write to the status changes nothing
    begin_step("register access");
    write_register(CLOCK_MASK, 32'hFFFF_FFFF);
    expect_register("mask all ones", CLOCK_MASK, 32'hF);
    write_register(CLOCK_MASK, 32'h5);
    expect_register("mask 5", CLOCK_MASK, 32'h5);
    write_register(CLOCK_STATUS, 32'h0);
    expect_register("status after a write", CLOCK_STATUS, 32'hF);
    expect_register("mask after a status write", CLOCK_MASK, 32'h5);
    write_register(CLOCK_EVENTS, 32'hF);
    expect_register("events after clearing none", CLOCK_EVENTS, 32'h0);
    write_register(CLOCK_MASK, 32'hF);
    expect_irq("nothing pending");

    // a running reference is never flagged
    begin_step("running clocks for 12 windows");
    irq_quiet = 1;
    #(windows(12));
    irq_quiet = 0;
    expect_register("long run, events", CLOCK_EVENTS, 32'h0);
    expect_register("long run, status", CLOCK_STATUS, 32'hF);

    // reference stops at random points of the window
    begin_step("reference stops");
    write_register(CLOCK_MASK, 32'h1);
    for (int n = 0; n < 6; n++) begin
      #($urandom_range(0, 40000) * 1ns);
      ref_running = 0;
      wait_irq("reference stop", 100us, latency);
      if (latency > stop_latency_max) stop_latency_max = latency;
      checks++;
      if (latency > windows(2) + 10 * osc_period * 1ns)
        fail($sformatf("reference stop flagged after %0.1f us, more than two windows", latency / 1us));
      expect_register("reference stopped, status", CLOCK_STATUS, 32'hE);
      expect_register("reference stopped, events", CLOCK_EVENTS, 32'h1);
      expect_irq("reference stopped");
      ref_running = 1;
      #(windows(2.5));
      expect_register("reference restarted, status", CLOCK_STATUS, 32'hF);
      expect_register("reference restarted, events", CLOCK_EVENTS, 32'h1);
      write_register(CLOCK_EVENTS, 32'h1);
      expect_register("reference event cleared", CLOCK_EVENTS, 32'h0);
      checks++;
      if (irq) fail("irq high after the clear");
    end
    $display("  reference stop flagged within %0.1f us", stop_latency_max / 1us);

    // PLL lock losses
    begin_step("PLL lock losses");
    write_register(CLOCK_MASK, 32'h6);
    for (int n = 0; n < 4; n++) begin
      logic [31:0] lost, live;
      lost = n % 2 == 0 ? 32'h2 : 32'h4;
      live = 32'hF & ~lost;
      #($urandom_range(10, 3000) * 1ns);
      if (n % 2 == 0) pll_a_lock = 0;
      else pll_b_lock = 0;
      #(20 * osc_period * 1ns);
      checks++;
      if (!irq) fail("irq not raised by a lock loss");
      expect_register("lock lost, status", CLOCK_STATUS, live);
      expect_register("lock lost, events", CLOCK_EVENTS, lost);
      pll_a_lock = 1;
      pll_b_lock = 1;
      #1us;
      expect_register("locked again, status", CLOCK_STATUS, 32'hF);
      expect_register("locked again, events", CLOCK_EVENTS, lost);
      write_register(CLOCK_EVENTS, 32'h9);
      expect_register("clear of other bits", CLOCK_EVENTS, lost);
      write_register(CLOCK_EVENTS, lost);
      expect_register("lock event cleared", CLOCK_EVENTS, 32'h0);
    end

    // mask gates irq
    begin_step("mask and irq");
    write_register(CLOCK_MASK, 32'h0);
    pll_b_lock = 0;
    #1us;
    pll_b_lock = 1;
    #1us;
    expect_irq("masked lock loss");
    write_register(CLOCK_MASK, 32'h4);
    expect_irq("unmasked lock loss");
    write_register(CLOCK_MASK, 32'hB);
    expect_irq("other bits unmasked");
    write_register(CLOCK_MASK, 32'h4);
    write_register(CLOCK_EVENTS, 32'h4);
    expect_irq("lock loss cleared");

    // core clock stops and restarts
    begin_step("core clock stops");
    write_register(CLOCK_MASK, 32'h8);
    for (int n = 0; n < 3; n++) begin
      #($urandom_range(0, 40000) * 1ns);
      core_running = 0;
      wait_irq("core clock stop", 100us, latency);
      if (latency > core_latency_max) core_latency_max = latency;
      checks++;
      if (latency > windows(2) + 10 * osc_period * 1ns)
        fail($sformatf("core clock stop flagged after %0.1f us, more than two windows", latency / 1us));
      expect_register("core stopped, status", CLOCK_STATUS, 32'h7);
      expect_register("core stopped, events", CLOCK_EVENTS, 32'h8);
      core_running = 1;
      #(windows(2.5));
      expect_register("core restarted, status", CLOCK_STATUS, 32'hF);
      write_register(CLOCK_EVENTS, 32'h8);
      expect_register("core event cleared", CLOCK_EVENTS, 32'h0);
    end
    $display("  core clock stop flagged within %0.1f us", core_latency_max / 1us);

    // no core clock event before the core clock ran once since the reset
    begin_step("core clock stopped through a monitor reset");
    core_running = 0;
    #(windows(3));
    osc_reset();
    #(windows(4));
    expect_register("core never ran, status", CLOCK_STATUS, 32'h7);
    expect_register("core never ran, events", CLOCK_EVENTS, 32'h0);
    core_running = 1;
    #(windows(2.5));
    expect_register("core ran, status", CLOCK_STATUS, 32'hF);
    core_running = 0;
    #(windows(2.5));
    expect_register("core stopped after it ran, events", CLOCK_EVENTS, 32'h8);
    core_running = 1;
    #(windows(2.5));
    write_register(CLOCK_EVENTS, 32'h8);

    // an event wins over a clear of the same bit in the same cycle
    begin_step("event against clear");
    write_register(CLOCK_MASK, 32'h2);
    expect_register("before the latency measurement", CLOCK_EVENTS, 32'h0);
    to_cycle(osc_cycle + 4);
    begin
      longint start;
      start = osc_cycle;
      pll_a_lock = 0;
      while (!irq && osc_cycle < start + 50) @(posedge osc_clk);
      #1ns;
      event_latency = irq_rise_cycle - start;
      to_cycle(osc_cycle + 20);
      pll_a_lock = 1;
      to_cycle(osc_cycle + 20);
      start = osc_cycle;
      holding = 0;
      mon_req_write = 1;
      mon_req_addr = CLOCK_EVENTS;
      mon_req_wdata = 32'h2;
      mon_req_toggle = !mon_req_toggle;
      while (irq && osc_cycle < start + 50) @(posedge osc_clk);
      #1ns;
      clear_latency = irq_fall_cycle - start;
    end
    $display("  lock loss reaches irq after %0d cycles, a clear after %0d", event_latency, clear_latency);
    if (event_latency <= 0 || event_latency >= 50 || clear_latency <= 0 || clear_latency >= 50)
      fail("latencies for the event against clear test not measured");
    for (int offset = -2; offset <= 2; offset++) begin
      longint base;
      logic [31:0] events;
      #1us;
      to_cycle(osc_cycle + 4);
      pll_a_lock = 0;
      to_cycle(osc_cycle + 20);
      pll_a_lock = 1;
      to_cycle(osc_cycle + 20);
      base = osc_cycle + 4;
      fork
        begin
          to_cycle(base + event_latency);
          holding = 0;
          mon_req_write = 1;
          mon_req_addr = CLOCK_EVENTS;
          mon_req_wdata = 32'h2;
          mon_req_toggle = !mon_req_toggle;
        end
        begin
          to_cycle(base + clear_latency + offset);
          pll_a_lock = 0;
        end
      join
      #1us;
      pll_a_lock = 1;
      #1us;
      read_register(CLOCK_EVENTS, events);
      checks++;
      if (events[1] != (offset >= 0))
        fail($sformatf("lock loss %0d cycles from the clear: event bit %0d", offset, events[1]));
      write_register(CLOCK_EVENTS, 32'h2);
    end

    $display("  read data settled within %0d ns of a request", read_latency_max);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS: clock monitor at %0d %%", osc_percent);
    else $display("FAIL: clock monitor at %0d %%, %0d errors", osc_percent, errors);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #20ms;
    $display("FAIL: clock monitor timed out");
    $finish;
  end

endmodule
