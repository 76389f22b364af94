// Lane checker check

`timescale 1ns/1ps

module tb_lane_checker;

  logic clk = 0;
  always #4 clk = !clk;

  logic        rst = 1, test_mode = 0, code_error = 0, clear = 0;
  logic        snap_pulse = 0, probe = 0;
  logic [3:0]  bits = '0;
  logic        snapshot;
  logic [15:0] snap_errors;
  logic        snap_locked, snap_dropped, snap_no_pattern;

  assign snapshot = snap_pulse || probe;

  lane_checker dut (.*);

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

  // PRBS-7 generator, state[0] the most recent bit
  function automatic logic [3:0] prbs_word(inout logic [6:0] state);
    logic [3:0] word;
    for (int k = 0; k < 4; k++) begin
      word[k] = state[5] ^ state[6];
      state = {state[5:0], word[k]};
    end
    return word;
  endfunction

  // Lane source
  // Controls change at the falling edge and the lane word 1 ns after it, so nothing races the
  // checker's rising edge. At a falling edge, driven is also the number of words the checker has
  // sampled.
  typedef enum {ZERO, ONE, PATTERN, RANDOM} source_t;

  source_t    source = ZERO;
  logic [6:0] generator = 7'h01;
  longint     driven = 0, flipped = 0;
  bit [3:0]   planted [longint];
  longint     rate_first = 0, rate_period = 1, rate_count = 0;

  function automatic bit rate_hit(longint bit_index);
    longint offset;
    offset = bit_index - rate_first;
    return rate_count > 0 && offset >= 0 && offset % rate_period == 0 && offset / rate_period < rate_count;
  endfunction

  always @(negedge clk) begin
    logic [3:0] clean, word;
    #1;
    case (source)
      PATTERN: begin
        clean = prbs_word(generator);
        word = clean;
        if (planted.exists(driven)) word ^= planted[driven];
        for (int k = 0; k < 4; k++)
          if (rate_hit(4 * driven + k)) word[k] = !word[k];
        flipped += $countones(word ^ clean);
        driven++;
      end
      ONE:     word = 4'hF;
      RANDOM:  word = 4'($urandom);
      default: word = 4'h0;
    endcase
    bits = word;
  end

  // Snapshot records
  typedef struct {
    int errors;
    bit locked;
    bit dropped;
    bit no_pattern;
  } snap_t;

  task automatic tick(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // take one snapshot, with or without clear, at one edge
  task automatic take(input bit with_clear, output snap_t snap);
    probe = 0;
    snap_pulse = 1;
    clear = with_clear;
    @(negedge clk);
    snap_pulse = 0;
    clear = 0;
    @(negedge clk);
    snap = '{int'(snap_errors), snap_locked, snap_dropped, snap_no_pattern};
  endtask

  // compare a snapshot, -1 leaves a field unchecked
  task automatic expect_snap(input string step, input snap_t snap, input int errors_expected,
                             input int locked, input int dropped, input int no_pattern);
    checks++;
    if ((errors_expected >= 0 && snap.errors != errors_expected) || (locked >= 0 && snap.locked != locked) ||
        (dropped >= 0 && snap.dropped != dropped) || (no_pattern >= 0 && snap.no_pattern != no_pattern))
      fail($sformatf("%s: errors %0d locked %0d dropped %0d no_pattern %0d, expected %0d %0d %0d %0d", step,
                     snap.errors, snap.locked, snap.dropped, snap.no_pattern, errors_expected, locked, dropped,
                     no_pattern));
  endtask

  task automatic restart(input bit mode, input int zero_cycles = 0);
    @(negedge clk);
    rst = 1;
    source = ZERO;
    test_mode = mode;
    probe = 0;
    code_error = 0;
    clear = 0;
    snap_pulse = 0;
    rate_count = 0;
    planted.delete();
    tick(3);
    rst = 0;
    tick(zero_cycles + 1);
  endtask

  task automatic start_pattern(input logic [6:0] seed);
    generator = seed;
    driven = 0;
    flipped = 0;
    rate_count = 0;
    planted.delete();
    source = PATTERN;
  endtask

  // Watch the lock with a snapshot every cycle and return the words sampled when it shows. The
  // first two snapshots may still show an older state, so they are skipped.
  task automatic wait_lock(input string step, output longint at, input int limit = 200);
    at = -1;
    probe = 1;
    tick(2);
    for (int n = 0; n < limit && at < 0; n++) begin
      @(negedge clk);
      if (snap_locked) at = driven;
    end
    probe = 0;
    if (at < 0) fail($sformatf("%s: no lock within %0d cycles", step, limit));
  endtask

  task automatic wait_words(input longint word);
    while (driven < word) tick();
  endtask

  snap_t  snap, first_part, second_part;
  longint lock_word, first_lock, reference_lock;
  int     first_offset;
  int     pulses, total, straddle [3][2];
  int     results [8];

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // check the generator against its period
    begin
      logic [6:0] state;
      int period;
      state = 7'h01;
      period = 0;
      do begin
        void'(prbs_word(state));
        period += 4;
      end while (state != 7'h01 && period < 1000);
      if (period != 4 * 127) fail($sformatf("PRBS-7 generator period %0d bits", period));
    end

    // lock on a clean pattern from several seeds and start points
    begin_step("lock on a clean pattern");
    for (int k = 0; k < 6; k++) begin
      logic [6:0] seed;
      seed = k == 0 ? 7'h01 : k == 1 ? 7'h22 : k == 2 ? 7'h44 : k == 3 ? 7'h08 : k == 4 ? 7'h7F : 7'h40;
      restart(1, k);
      start_pattern(seed);
      wait_lock("clean lock", lock_word);
      checks++;
      if (lock_word < 10)
        fail($sformatf("seed %h locked after %0d words, before seven seed bits and 32 verified bits", seed, lock_word));
      if (lock_word > 16)
        fail($sformatf("seed %h locked only after %0d words", seed, lock_word));
      if (k == 0) $display("  lock shows after %0d words", lock_word);
      tick(40);
      take(0, snap);
      expect_snap("clean pattern", snap, 0, 1, 0, 0);
    end

    // lock after random data, which may have started a false verify
    begin_step("lock after random data");
    for (int n = 0; n < 20; n++) begin
      restart(1);
      source = RANDOM;
      tick($urandom_range(1, 40));
      start_pattern(7'($urandom_range(1, 127)));
      wait_lock("lock after random data", lock_word);
      if (lock_word > 24) fail($sformatf("locked %0d words after the pattern started", lock_word));
      tick(20);
      take(1, snap);
      expect_snap("lock after random data", snap, 0, 1, -1, 0);
    end

    // a bit error while seeding or verifying is never counted and restarts the seed
    begin_step("bit errors before the lock");
    restart(1);
    start_pattern(7'h22);
    wait_lock("reference lock", reference_lock);
    for (int word = 0; word < 10; word++) begin
      restart(1);
      start_pattern(7'h22);
      planted[word] = 4'b0001 << $urandom_range(0, 3);
      wait_lock("lock after an early error", lock_word, 400);
      checks++;
      if (word >= 2 && lock_word < word + 10)
        fail($sformatf("error in word %0d: locked after %0d words, without a new seed and 32 verified bits", word,
                       lock_word));
      tick(30);
      take(0, snap);
      expect_snap($sformatf("error in word %0d before the lock", word), snap, 0, 1, 0, 0);
    end

    // count planted errors at known rates, once each
    begin_step("planted errors at known rates");
    for (int k = 0; k < 3; k++) begin
      int period, count;
      period = k == 0 ? 61 : k == 1 ? 11 : 97;
      count = k == 0 ? 500 : k == 1 ? 2000 : 300;
      restart(1);
      start_pattern(7'h44);
      wait_lock("rate lock", lock_word);
      take(1, first_part);
      rate_first = 4 * (driven + 4) + k;
      rate_period = period;
      rate_count = count;
      wait_words((rate_first + period * count) / 4 + 10);
      take(0, snap);
      expect_snap($sformatf("one error every %0d bits, %0d times", period, count), snap, count, 1, 0, 0);
      if (flipped != count) fail($sformatf("testbench flipped %0d bits, not %0d", flipped, count));
    end

    // two and three errors in one word, one such word in every 8 words
    begin_step("several errors in one word");
    for (int k = 0; k < 3; k++) begin
      logic [3:0] mask;
      mask = k == 0 ? 4'b1001 : k == 1 ? 4'b0111 : 4'b1110;
      restart(1);
      start_pattern(7'h08);
      wait_lock("multi lock", lock_word);
      take(1, first_part);
      for (int n = 0; n < 100; n++) planted[driven + 5 + 8 * n] = mask;
      wait_words(driven + 5 + 8 * 100 + 10);
      take(0, snap);
      expect_snap($sformatf("mask %b every 8 words", mask), snap, 100 * $countones(mask), 1, 0, 0);
    end

    // four errors in one word drop the lock, and the checker seeds again
    begin_step("burst of four errors");
    restart(1);
    start_pattern(7'h01);
    wait_lock("burst lock", lock_word);
    take(1, first_part);
    planted[driven + 5] = 4'b1111;
    planted[driven + 14] = 4'b0100;
    wait_words(driven + 60);
    take(0, snap);
    expect_snap("four errors in one word", snap, 4, 1, 1, 0);
    take(1, snap);
    tick(30);
    take(0, snap);
    expect_snap("after the clear", snap, 0, 1, 0, 0);

    // find the first word compared in lock: a bit error there counts, one in the last verified
    // word seeds again and counts nothing
    begin_step("first word in lock");
    restart(1);
    start_pattern(7'h01);
    wait_lock("first word lock", reference_lock);
    first_offset = 99;
    for (int offset = -5; offset <= 1; offset++) begin
      restart(1);
      start_pattern(7'h01);
      planted[reference_lock + offset] = 4'b0001 << (offset & 3);
      wait_words(reference_lock + 40);
      take(0, snap);
      expect_snap("single error near the lock", snap, -1, 1, 0, 0);
      checks++;
      if (snap.errors == 1 && first_offset == 99) first_offset = offset;
      else if (snap.errors != (first_offset == 99 ? 0 : 1))
        fail($sformatf("error %0d words from the lock shows counted %0d times", offset, snap.errors));
    end
    $display("  first word in lock is word %0d of the pattern, %0d from the lock showing", reference_lock + first_offset,
             first_offset);
    checks++;
    if (first_offset == 99) fail("no single error near the lock was counted");
    else if (reference_lock + first_offset < 10)
      fail($sformatf("locked from word %0d, before seven seed bits and 32 verified bits", reference_lock + first_offset));

    // windows of 8 words from the lock: two errors in each of two neighbouring words drop the
    // lock unless the two words fall in different windows
    begin_step("window sweep");
    foreach (straddle[delay_index, base_index]) begin
      int delay, base, no_drop;
      delay = delay_index == 0 ? 0 : delay_index == 1 ? 3 : 5;
      base = base_index == 0 ? 2 : 42;
      no_drop = 0;
      straddle[delay_index][base_index] = -1;
      for (int j = 0; j < 8; j++) begin
        restart(1, delay);
        start_pattern(7'h01);
        wait_lock("sweep lock", lock_word);
        if (j == 0) first_lock = lock_word;
        else if (lock_word != first_lock) fail("the same stimulus locked at another word");
        take(1, first_part);
        planted[lock_word + base + j] = 4'b0011;
        planted[lock_word + base + j + 1] = 4'b1100;
        wait_words(lock_word + base + j + 40);
        take(0, snap);
        expect_snap("window sweep", snap, 4, 1, -1, 0);
        results[j] = snap.dropped;
        if (!snap.dropped) begin
          no_drop++;
          straddle[delay_index][base_index] = (base + j) % 8;
        end
      end
      checks++;
      if (no_drop != 1)
        fail($sformatf("delay %0d base %0d: %0d of 8 neighbouring pairs kept the lock (drops %p)", delay, base,
                       no_drop, results));
    end
    $display("  pairs that straddle a window boundary start %0d words after the lock shows: %p",
             straddle[0][0], straddle);
    checks++;
    foreach (straddle[d, b])
      if (straddle[d][b] != straddle[0][0]) fail($sformatf("window boundaries do not follow the lock: %p", straddle));
    if (straddle[0][0] != ((first_offset - 1) % 8 + 8) % 8)
      fail($sformatf("window boundary at word %0d of the lock's windows", (straddle[0][0] - first_offset + 1 + 16) % 8));

    // a lane stuck low never locks, the all-zero seed is refused
    begin_step("lane stuck low, lane stuck high, random data");
    restart(1);
    take(1, snap);
    tick(3000);
    take(0, snap);
    expect_snap("lane stuck low from reset", snap, 0, 0, 0, 1);
    source = ONE;
    take(1, snap);
    tick(3000);
    take(0, snap);
    expect_snap("lane stuck high", snap, 0, 0, 0, 1);
    source = RANDOM;
    take(1, snap);
    probe = 1;
    for (int n = 0; n < 50000; n++) begin
      @(negedge clk);
      if (n > 2 && snap_locked) begin
        fail("random data locked");
        break;
      end
    end
    probe = 0;
    take(0, snap);
    expect_snap("random data", snap, 0, 0, 0, 1);

    // a lane that fails low after the lock
    restart(1);
    start_pattern(7'h22);
    wait_lock("lock before the lane fails", lock_word);
    take(1, snap);
    tick(10);
    source = ZERO;
    tick(2000);
    take(0, snap);
    expect_snap("lane failed low after the lock", snap, -1, 0, 1, 0);
    checks++;
    if (snap.errors < 4 || snap.errors > 4 * 8) fail($sformatf("%0d errors counted before the drop", snap.errors));
    take(1, snap);
    tick(2000);
    take(0, snap);
    expect_snap("lane still low after the clear", snap, 0, 0, 0, 1);

    // normal mode counts code errors and ignores the pattern
    begin_step("normal mode");
    restart(0);
    start_pattern(7'h44);
    rate_first = 40;
    rate_period = 7;
    rate_count = 1000;
    take(1, snap);
    pulses = 0;
    for (int n = 0; n < 3000; n++) begin
      code_error = $urandom_range(0, 3) == 0;
      pulses += code_error;
      @(negedge clk);
    end
    code_error = 0;
    take(0, snap);
    expect_snap("code errors in normal mode", snap, pulses, -1, -1, -1);

    // test mode ignores code errors
    restart(1);
    start_pattern(7'h08);
    wait_lock("lock for code errors", lock_word);
    take(1, snap);
    repeat (500) begin
      code_error = $urandom_range(0, 1);
      @(negedge clk);
    end
    code_error = 0;
    take(0, snap);
    expect_snap("code errors in test mode", snap, 0, 1, 0, 0);

    // an event in the clear cycle counts after the clear
    begin_step("clear and snapshot at one edge");
    restart(0);
    take(1, snap);
    for (int offset = -3; offset <= 3; offset++) begin
      take(1, snap);
      tick(5);
      for (int n = 0; n < 10; n++) begin
        code_error = n == 5 + offset;
        snap_pulse = n == 5;
        clear = n == 5;
        @(negedge clk);
      end
      code_error = 0;
      snap_pulse = 0;
      clear = 0;
      first_part = '{int'(snap_errors), snap_locked, snap_dropped, snap_no_pattern};
      tick(10);
      take(0, second_part);
      checks++;
      if (first_part.errors + second_part.errors != 1)
        fail($sformatf("code error %0d cycles from the clear counted %0d times", offset, first_part.errors + second_part.errors));
      if (offset >= 0 && second_part.errors != 1)
        fail($sformatf("code error %0d cycles after the clear not counted after it", offset));
    end

    // the same for bit errors of the pattern: each counted once, on one side of the clear
    restart(1);
    start_pattern(7'h01);
    wait_lock("clear sweep lock", lock_word);
    begin
      int side [9];
      for (int offset = -4; offset <= 4; offset++) begin
        longint clear_word;
        take(1, snap);
        tick(20);
        clear_word = driven + 10;
        planted[clear_word + offset] = 4'b0001 << (offset & 3);
        tick(10);
        snap_pulse = 1;
        clear = 1;
        @(negedge clk);
        snap_pulse = 0;
        clear = 0;
        @(negedge clk);
        first_part = '{int'(snap_errors), snap_locked, snap_dropped, snap_no_pattern};
        tick(20);
        take(0, second_part);
        checks++;
        if (first_part.errors + second_part.errors != 1)
          fail($sformatf("bit error %0d words from the clear counted %0d times", offset,
                         first_part.errors + second_part.errors));
        side[offset + 4] = second_part.errors;
        if (offset > -4 && side[offset + 4] < side[offset + 3])
          fail($sformatf("bit error %0d words from the clear counted before it, an before one after it", offset));
      end
      $display("  bit errors counted after the clear, word offsets -4 to 4: %p", side);
    end

    // nothing lost or counted twice across repeated clears
    begin_step("clears under continuous errors");
    restart(0);
    take(1, snap);
    pulses = 0;
    total = 0;
    begin
      int read_at;
      read_at = -1;
      for (int n = 0; n < 4000; n++) begin
        code_error = $urandom_range(0, 9) < 7;
        pulses += code_error;
        snap_pulse = (n % 97) == 13;
        clear = snap_pulse;
        if (snap_pulse) read_at = n + 2;
        if (n == read_at) total += int'(snap_errors);
        @(negedge clk);
      end
    end
    code_error = 0;
    snap_pulse = 0;
    clear = 0;
    tick(2);
    take(0, snap);
    checks++;
    if (total + snap.errors != pulses)
      fail($sformatf("code errors %0d, counted %0d across clears", pulses, total + snap.errors));

    restart(1);
    start_pattern(7'h44);
    wait_lock("continuous lock", lock_word);
    take(1, snap);
    rate_first = 4 * (driven + 3);
    rate_period = 11;
    rate_count = 3000;
    flipped = 0;
    total = 0;
    begin
      int read_at;
      read_at = -1;
      for (int n = 0; n < 9000; n++) begin
        snap_pulse = (n % 89) == 7;
        clear = snap_pulse;
        if (snap_pulse) read_at = n + 2;
        if (n == read_at) total += int'(snap_errors);
        @(negedge clk);
      end
    end
    snap_pulse = 0;
    clear = 0;
    tick(2);
    take(0, snap);
    checks++;
    if (total + snap.errors != flipped || flipped != 3000)
      fail($sformatf("bit errors %0d, counted %0d across clears", flipped, total + snap.errors));
    expect_snap("after the clears", snap, -1, 1, 0, 0);

    // saturate at 0xFFFF
    // Each count is read a few cycles after the last pulse, so the checker's input stage has
    // counted it before the snapshot edge.
    begin_step("saturation");
    restart(0);
    take(1, snap);
    code_error = 1;
    tick(65534);
    code_error = 0;
    tick(4);
    take(0, snap);
    expect_snap("65534 code errors", snap, 65534, -1, -1, -1);
    code_error = 1;
    tick(1);
    code_error = 0;
    tick(4);
    take(0, snap);
    expect_snap("65535 code errors", snap, 65535, -1, -1, -1);
    code_error = 1;
    tick(5);
    code_error = 0;
    tick(4);
    take(1, snap);
    expect_snap("65540 code errors", snap, 65535, -1, -1, -1);
    code_error = 1;
    tick(3);
    code_error = 0;
    tick(4);
    take(0, snap);
    expect_snap("three code errors after the clear", snap, 3, -1, -1, -1);

    restart(1);
    start_pattern(7'h22);
    wait_lock("saturation lock", lock_word);
    take(1, snap);
    rate_first = 4 * (driven + 3);
    rate_period = 11;
    rate_count = 70000;
    wait_words((rate_first + 11 * 70000) / 4 + 10);
    take(0, snap);
    expect_snap("70000 bit errors", snap, 65535, 1, 0, 0);

    // a change of test mode seeds again and keeps the counts
    begin_step("test mode change");
    restart(1);
    start_pattern(7'h01);
    wait_lock("mode lock", lock_word);
    take(1, snap);
    planted[driven + 3] = 4'b0100;
    planted[driven + 30] = 4'b0010;
    tick(40);
    test_mode = 0;
    tick(4);
    generator = 7'h44;
    test_mode = 1;
    probe = 1;
    begin
      bit seen_unlocked;
      seen_unlocked = 0;
      for (int n = 0; n < 9; n++) begin
        @(negedge clk);
        if (n >= 1 && !snap_locked) seen_unlocked = 1;
      end
      probe = 0;
      if (!seen_unlocked) fail("still locked after a change of test mode");
    end
    tick(60);
    take(0, snap);
    expect_snap("pattern jump at a test mode change", snap, 2, 1, -1, 0);
    test_mode = 0;
    tick(3);
    code_error = 1;
    tick(1);
    code_error = 0;
    tick(3);
    take(0, snap);
    expect_snap("code error after leaving test mode", snap, 3, -1, -1, -1);

    // a reset clears the counts
    begin_step("reset");
    restart(1);
    take(0, snap);
    expect_snap("after reset", snap, 0, 0, 0, 1);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS: lane checker");
    else $display("FAIL: lane checker, %0d errors", errors);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #20ms;
    $display("FAIL: lane checker timed out");
    $finish;
  end

endmodule
