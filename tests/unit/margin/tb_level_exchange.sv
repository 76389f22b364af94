// Level exchange check

`timescale 1ns/1ps

module tb_level_exchange;

  localparam int FW = 67;
  localparam int BW = 19;
  localparam int STATUS_DELAY = 4;

  // Clock ranges
  // The core clock drifts around 90 MHz and the word clock between 77 and 200 MHz, so the round
  // bound below is taken at the slowest periods.
  localparam real SRC_HALF_MIN = 5.3, SRC_HALF_MAX = 6.0;
  localparam real DST_HALF_MIN = 2.5, DST_HALF_MAX = 6.5;
  localparam real ROUND_BOUND = 10 * 2 * SRC_HALF_MAX + 7 * 2 * DST_HALF_MAX;

  logic src_clk = 0, dst_clk = 0;
  logic src_rst = 1, dst_rst = 1;
  real  src_half = 5.555, dst_half = 4.0;
  bit   dst_running = 1;

  always #(src_half) src_clk = !src_clk;

  always begin
    if (dst_running) #(dst_half) dst_clk = !dst_clk;
    else #1;
  end

  logic [FW-1:0] src_data = '0;
  logic [FW-1:0] src_taken;
  logic [BW-1:0] src_status;
  logic          src_round;
  logic [FW-1:0] dst_data;
  logic          dst_load, dst_valid;
  logic [BW-1:0] dst_status;

  level_exchange #(.FW(FW), .BW(BW)) dut (.*);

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

  // Destination status
  // The upper bits are a registered hash of the held levels and the lower four bits a registered
  // cycle count, so the source can tell which destination cycle its status was sampled in.
  function automatic logic [BW-5:0] digest(input logic [FW-1:0] value);
    logic [BW-5:0] sum;
    sum = '0;
    for (int i = 0; i < FW; i += BW - 4) sum ^= (BW - 4)'(value >> i);
    return sum ^ (BW - 4)'(value[FW-1:FW-8] * 8'd37);
  endfunction

  logic [3:0] dst_count = '0;
  always @(posedge dst_clk) begin
    dst_count <= dst_count + 1;
    dst_status <= {digest(dst_data), dst_count};
  end

  // Source history
  typedef struct {
    logic [FW-1:0] value;
    realtime       from;
  } level_t;

  level_t  presented [$];
  realtime src_stable_since = 0;

  task automatic present(input logic [FW-1:0] value);
    @(negedge src_clk);
    if (value != src_data) begin
      src_data = value;
      presented.push_back('{value, $realtime});
      if (presented.size() > 400) void'(presented.pop_front());
      src_stable_since = $realtime;
    end
  endtask

  function automatic logic [FW-1:0] random_level();
    logic [FW-1:0] value;
    for (int i = 0; i < FW; i += 32) value[i +: 32] = $urandom;
    return value;
  endfunction

  // Destination side
  typedef struct {
    logic [FW-1:0] value;
    logic [BW-1:0] status;
    bit            status_known;
    realtime       at;
  } load_t;

  load_t         loads [$];
  logic [FW-1:0] dst_data_q, data_at_load;
  logic [BW-1:0] status_first;
  bit            dst_load_q = 0;
  bit            dst_seen_load = 0;
  bit            load_enable_style = 0;
  int            load_age = -1, early_loads = 0;
  realtime       dst_release = 0, dst_reset_start = 0, first_load_wait = 0, first_load_max = 0;
  bit            waiting_first_load = 0;
  bit            dst_rst_q = 1;

  // Each load is followed over the samples after it. The levels of a load are those seen with
  // dst_load, and its status is the one seen STATUS_DELAY - 1 cycles after the levels changed.
  always @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_seen_load = 0;
      load_age = -1;
      if (dst_load) fail("dst_load during the destination reset");
      if (dst_valid && dst_rst_q) fail("dst_valid during the destination reset");
    end else begin
      if (dst_rst_q) begin
        dst_release = $realtime;
        waiting_first_load = 1;
      end

      // levels change only with dst_load
      checks++;
      if (dst_data != dst_data_q && !dst_load && !dst_load_q && !dst_rst_q)
        fail("dst_data changed without dst_load");

      // dst_valid follows the first load
      if (dst_seen_load && !dst_valid) fail("dst_valid low after a load");
      if (!dst_seen_load && !dst_load && dst_valid) fail("dst_valid high before the first load");
      if (dst_load && dst_load_q) fail("dst_load high for two cycles");

      // finish the load: its status is the one seen STATUS_DELAY - 1 cycles after the levels
      // changed
      if (load_age >= 1 && load_age < STATUS_DELAY - 2) begin
        load_age++;
      end else if (load_age == STATUS_DELAY - 2) begin
        loads[$].status = dst_status;
        loads[$].status_known = 1;
        load_age = -1;
      end

      // check the levels of the last load
      if (load_age == 0) begin
        bit found;
        checks++;
        if (dst_data != data_at_load) begin
          early_loads++;
          if (!load_enable_style)
            fail("dst_load came a cycle before the new levels, so a reader at dst_load sees the old ones");
          load_enable_style = 1;
        end
        found = 0;
        foreach (presented[i]) if (presented[i].value == dst_data) found = 1;
        if (!found) fail($sformatf("destination loaded %h, never presented", dst_data));
        if (waiting_first_load) begin
          first_load_wait = $realtime - dst_release;
          if (first_load_wait > first_load_max) first_load_max = first_load_wait;
          if (first_load_wait > ROUND_BOUND)
            fail($sformatf("first load %0.1f ns after the destination reset ended", first_load_wait));
          if (src_stable_since < dst_reset_start - ROUND_BOUND && dst_data != src_data)
            fail("first load after the destination reset did not take the current levels");
          waiting_first_load = 0;
        end
        loads.push_back('{dst_data, '0, 0, $realtime});
        if (loads.size() > 400) void'(loads.pop_front());
        status_first = dst_status;
        load_age = 1;
      end

      if (dst_load) begin
        data_at_load = dst_data;
        load_age = 0;
        dst_seen_load = 1;
      end
    end
    dst_data_q = dst_data;
    dst_load_q = dst_load;
    dst_rst_q = dst_rst;
  end

  always @(posedge dst_rst) dst_reset_start = $realtime;

  // Source side
  logic [FW-1:0] src_taken_q;
  logic [BW-1:0] src_status_q;
  bit            src_rst_q = 1, src_round_q = 0;
  int            rounds = 0, status_checked = 0;
  realtime       last_round = 0, round_max = 0, liveness_from = 0;

  always @(posedge src_clk) begin
    if (!src_rst && !src_rst_q) begin
      checks++;
      // The status also follows answers of a link side in reset, which take nothing.
      if (src_taken != src_taken_q && !src_round)
        fail("src_taken changed without src_round");

      if (src_round && src_round_q) fail("src_round high for two cycles");
      if (src_round) begin
        rounds++;
        if (last_round > liveness_from && $realtime - last_round > round_max) round_max = $realtime - last_round;
        last_round = $realtime;

        // compare with the destination's latest load
        if (loads.size() == 0) begin
          fail("src_round before any destination load");
        end else begin
          if (src_taken != loads[$].value)
            fail($sformatf("src_round with %h, which the destination has not loaded (its latest load is %h)",
                           src_taken, loads[$].value));
          if (loads[$].status_known) begin
            status_checked++;
            if (src_status[BW-1:4] != digest(loads[$].value))
              fail("src_status does not reflect the levels of its load");
            else if (src_status != loads[$].status)
              fail($sformatf("src_status count %0d, the destination's status at the answer had %0d",
                             src_status[3:0], loads[$].status[3:0]));
          end
        end
      end

      // rounds never stop while the destination runs
      if (dst_running && !dst_rst && $realtime - liveness_from > 2 * ROUND_BOUND &&
          $realtime - last_round > 2 * ROUND_BOUND) begin
        fail($sformatf("no round for %0.1f ns", $realtime - last_round));
        last_round = $realtime;
      end

      // both ends hold the current levels two rounds after they settle
      if (dst_running && !dst_rst && $realtime - src_stable_since > 2 * ROUND_BOUND &&
          $realtime - liveness_from > 2 * ROUND_BOUND) begin
        checks++;
        if (src_taken != src_data) fail("src_taken still differs from stable levels");
        if (dst_data != src_data || !dst_valid) fail("dst_data still differs from stable levels");
      end
    end
    src_taken_q = src_taken;
    src_status_q = src_status;
    src_round_q = src_round;
    src_rst_q = src_rst;
  end

  // note where the destination stops or restarts
  always @(posedge dst_rst or negedge dst_rst or posedge dst_running or negedge dst_running)
    liveness_from = $realtime;

  // Stimulus helpers
  task automatic dst_reset(input int cycles);
    #($urandom_range(0, 9000) * 1ps);
    dst_rst = 1;
    repeat (cycles) @(posedge dst_clk);
    @(negedge dst_clk) dst_rst = 0;
  endtask

  task automatic run_levels(input realtime duration, input int slow_percent);
    realtime stop;
    stop = $realtime + duration;
    while ($realtime < stop) begin
      present(random_level());
      if ($urandom_range(0, 99) < slow_percent)
        #($urandom_range(1, 3 * int'(ROUND_BOUND)) * 1ns);
      else
        repeat ($urandom_range(1, 6)) @(posedge src_clk);
    end
  endtask

  // drift both clocks slowly
  bit drift = 0;
  initial
    forever begin
      #(200ns);
      if (drift) begin
        dst_half = dst_half + ($urandom_range(0, 20) - 10) * 0.02;
        if (dst_half < DST_HALF_MIN) dst_half = DST_HALF_MIN;
        if (dst_half > DST_HALF_MAX) dst_half = DST_HALF_MAX;
        src_half = src_half + ($urandom_range(0, 10) - 5) * 0.01;
        if (src_half < SRC_HALF_MIN) src_half = SRC_HALF_MIN;
        if (src_half > SRC_HALF_MAX) src_half = SRC_HALF_MAX;
      end
    end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    present(random_level());
    #100ns;
    @(negedge src_clk) src_rst = 0;
    #300ns;
    @(negedge dst_clk) dst_rst = 0;

    // steady rounds, 90 and 125 MHz
    begin_step("rounds at 90 and 125 MHz");
    run_levels(30us, 30);
    if (rounds < 50) fail($sformatf("only %0d rounds", rounds));

    // drifting clocks, each side faster in turn
    begin_step("drifting clocks");
    drift = 1;
    run_levels(40us, 30);
    drift = 0;
    dst_half = DST_HALF_MAX;
    run_levels(15us, 30);
    dst_half = DST_HALF_MIN;
    run_levels(15us, 30);
    dst_half = 4.0;
    drift = 1;

    // destination resets in mid-round, with the levels moving or still
    begin_step("destination resets");
    for (int n = 0; n < 150; n++) begin
      if (n % 3 == 0) present(random_level());
      #($urandom_range(0, 2 * int'(ROUND_BOUND)) * 1ns);
      dst_reset($urandom_range(1, 12));
      if (n % 3 == 1) present(random_level());
      #($urandom_range(1, 3 * int'(ROUND_BOUND)) * 1ns);
    end

    // destination clock stopped, with and without its reset
    begin_step("destination clock stops");
    for (int n = 0; n < 40; n++) begin
      bit with_reset;
      with_reset = n % 2 == 0;
      #($urandom_range(0, 2 * int'(ROUND_BOUND)) * 1ns);
      dst_running = 0;
      #($urandom_range(0, 40) * 1ns);
      if (with_reset) dst_rst = 1;
      if (n % 4 < 2) present(random_level());
      #($urandom_range(200, 3000) * 1ns);
      dst_running = 1;
      if (with_reset) begin
        repeat (3) @(posedge dst_clk);
        @(negedge dst_clk) dst_rst = 0;
      end
      #($urandom_range(2 * int'(ROUND_BOUND), 4 * int'(ROUND_BOUND)) * 1ns);
    end

    // levels moving during resets
    begin_step("resets with moving levels");
    fork
      run_levels(40us, 20);
      repeat (60) begin
        #($urandom_range(100, 600) * 1ns);
        dst_reset($urandom_range(1, 6));
      end
    join

    // settle
    #(4 * ROUND_BOUND * 1ns);
    if (dst_data != src_data || src_taken != src_data) fail("levels not taken at the end");

    $display("%0d rounds, %0d statuses checked, longest round %0.1f ns, first load after reset within %0.1f ns",
             rounds, status_checked, round_max, first_load_max);
    if (early_loads > 0) $display("%0d loads with dst_load a cycle before the levels", early_loads);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS: level exchange");
    else $display("FAIL: level exchange, %0d errors", errors);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #2ms;
    $display("FAIL: level exchange timed out");
    $finish;
  end

endmodule
