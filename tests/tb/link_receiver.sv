// Output link receiver

`timescale 1ns/1ps

/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off UNUSEDSIGNAL */

module link_receiver import fallow_tb_pkg::*; #(
  parameter int LINK = 0
) (
  input  logic        clk_pin,
  input  logic [3:0]  data_pin,
  input  logic        test_mode,
  output logic [34:0] channel0_column,
  output int          channel0_count,
  output logic [34:0] channel1_column,
  output int          channel1_count
);

  localparam real SETUP_NS = 0.4;
  localparam real HOLD_NS  = 0.4;

  // decode tables, {valid, k, rd_out, value}, one per running disparity
  logic [10:0] decode_minus [1024];
  logic [10:0] decode_plus [1024];

  // lane state
  logic [9:0]  window [4];
  logic [3:0]  lane_locked;
  int          lane_phase [4];
  logic [3:0]  lane_rd;
  logic [3:0]  pending;
  logic [8:0]  pending_char [4];
  int          bit_phase;

  // channel split
  logic        channel_synced;
  logic        next_channel;

  // error counts
  int          code_errors;
  int          slips;
  int          timing_violations;
  real         violation_time [$];
  real         code_error_time [$];
  real         last_clock_edge;
  real         last_data_change [4];
  logic [3:0]  value_before;
  logic [3:0]  value_now;

  // test pattern checkers, one a lane
  localparam int SEED = 0, VERIFY = 1, LOCKED = 2;
  localparam int VERIFY_BITS = 32;

  // The lanes carry idles again a few bits after the link leaves test mode. The comma search
  // waits one column, so that the tail of the pattern cannot lock a lane at a false comma.
  localparam real TEST_EXIT_GUARD_NS = 40.0;

  // A step of the forwarded clock across a data edge slips one bit. A mismatch within this time
  // of a phase change seeds the checker again instead of counting an error.
  localparam real PHASE_STEP_EXCUSE_NS = 200.0;

  logic        testing;
  real         test_since;
  real         comma_search_from;
  int          prbs_state [4];
  logic [6:0]  prbs_register [4];
  int          prbs_count [4];
  longint      prbs_checked [4];
  int          prbs_errors [4];
  int          prbs_excused [4];
  longint      prbs_bits [4];
  longint      prbs_lock_bit [4];

  // phase of the forwarded clock after the data edges, in ps
  int          clock_phase;
  real         phase_moved_at;
  logic        phase_measuring;
  int          phase_expected;
  int          phase_samples;
  int          phase_low, phase_high;

  initial begin
    logic [10:0] code;

    for (int i = 0; i < 1024; i++) begin
      decode_minus[i] = 11'd0;
      decode_plus[i] = 11'd0;
    end
    for (int rd = 0; rd < 2; rd++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int value = 0; value < 256; value++) begin
          if (kind == 1 && !(value % 32 == 28 || value == 247 || value == 251 || value == 253 || value == 254))
            continue;
          code = encode_8b10b(8'(value), kind[0], rd[0]);
          if (rd == 0) decode_minus[code[9:0]] = {1'b1, kind[0], code[10], 8'(value)};
          else         decode_plus[code[9:0]]  = {1'b1, kind[0], code[10], 8'(value)};
        end
      end
    end

    for (int i = 0; i < 4; i++) begin
      window[i] = 10'd0;
      lane_phase[i] = 0;
      pending_char[i] = 9'd0;
      last_data_change[i] = -10.0;
    end
    lane_locked = 4'd0;
    lane_rd = 4'd0;
    pending = 4'd0;
    bit_phase = 0;
    channel_synced = 1'b0;
    next_channel = 1'b0;
    code_errors = 0;
    slips = 0;
    testing = 1'b0;
    test_since = 0.0;
    comma_search_from = 0.0;
    clock_phase = -1;
    phase_moved_at = -1.0e9;
    phase_measuring = 1'b0;
    phase_expected = 0;
    phase_samples = 0;
    phase_low = 0;
    phase_high = 0;
    value_before = 4'd0;
    value_now = 4'd0;
    timing_violations = 0;
    last_clock_edge = -10.0;
    channel0_column = 35'd0;
    channel1_column = 35'd0;
    channel0_count = 0;
    channel1_count = 0;
  end

  function automatic logic is_comma(input logic [9:0] code);
    logic [10:0] entry;
    entry = decode_minus[code];
    if (!entry[10]) entry = decode_plus[code];
    is_comma = entry[10] && entry[9] && (entry[7:0] == K28_5 || entry[7:0] == K28_1);
  endfunction

  // Keep eye violations for the end of the run. Those within a microsecond of a code error come
  // from a reset or a restart of the link and are not counted.
  task automatic timing_error(input string what, input int lane);
    timing_violations++;
    if (violation_time.size() < 10000) violation_time.push_back($realtime);
    if (timing_violations <= 5)
      $display("%t tx%0d lane %0d: %s violation at the pins", $realtime, LINK, lane, what);
  endtask

  function automatic int counted_violations();
    int  count;
    logic excused;
    count = timing_violations - violation_time.size();
    foreach (violation_time[v]) begin
      excused = 1'b0;
      foreach (code_error_time[e])
        if (code_error_time[e] > violation_time[v] - 1000.0 && code_error_time[e] < violation_time[v] + 1000.0)
          excused = 1'b1;
      if (!excused) count++;
    end
    counted_violations = count;
  endfunction

  // check the eye around every clock edge
  for (genvar i = 0; i < 4; i++) begin : g_hold
    always @(data_pin[i]) begin
      if (last_data_change[i] != $realtime) value_before[i] = value_now[i];
      value_now[i] = data_pin[i] === 1'b1;
      last_data_change[i] = $realtime;
      if ($realtime - last_clock_edge < HOLD_NS && $realtime > last_clock_edge && lane_locked == 4'hF)
        timing_error("hold", i);
    end
  end

  // emit one column to its channel
  task automatic emit_column();
    logic [2:0]  kind;
    logic [31:0] word;
    logic        all_k, all_data, channel;

    all_k = 1'b1;
    all_data = 1'b1;
    for (int i = 0; i < 4; i++) begin
      word[8*i +: 8] = pending_char[i][7:0];
      if (!pending_char[i][8]) all_k = 1'b0;
      else                     all_data = 1'b0;
    end

    kind = 3'd7;
    if (all_data) kind = 3'd0;
    else if (all_k && word == {4{K28_5}}) kind = 3'd1;
    else if (all_k && word == {4{K28_1}}) kind = 3'd2;
    else if (all_k && word == {4{K27_7}}) kind = 3'd3;
    else if (all_k && word == {4{K29_7}}) kind = 3'd4;

    // K28.5 marks channel 0 and K28.1 channel 1
    channel = next_channel;
    if (kind == 3'd1 || kind == 3'd2) begin
      if (channel_synced && channel != (kind == 3'd2)) begin
        slips++;
        $display("%t ERROR tx%0d: idle mark on the wrong column", $realtime, LINK);
      end
      channel = (kind == 3'd2);
      channel_synced = 1'b1;
    end
    next_channel = ~channel;
    if (!channel_synced) return;

    if (channel == 1'b0) begin
      channel0_column = {kind, word};
      channel0_count++;
    end else begin
      channel1_column = {kind, word};
      channel1_count++;
    end
  endtask

  // decode one character of a lane
  task automatic decode_lane(input int lane);
    logic [10:0] entry, other;

    entry = lane_rd[lane] ? decode_plus[window[lane]] : decode_minus[window[lane]];
    other = lane_rd[lane] ? decode_minus[window[lane]] : decode_plus[window[lane]];
    if (!entry[10]) begin
      code_errors++;
      if (code_error_time.size() < 100000) code_error_time.push_back($realtime);
      if (code_errors <= 5)
        $display("%t ERROR tx%0d lane %0d: %s %b", $realtime, LINK, lane,
                 other[10] ? "disparity error" : "code error", window[lane]);
      if (other[10]) entry = other;
      else           entry = {1'b0, 1'b1, lane_rd[lane], 8'h00};
    end
    lane_rd[lane] = entry[8];

    // A second character before the column is complete means the lanes drifted apart.
    if (pending[lane]) begin
      $display("%t ERROR tx%0d: lanes out of step", $realtime, LINK);
      slips++;
      pending = 4'd0;
    end
    pending_char[lane] = entry[10] ? {entry[9], entry[7:0]} : {1'b1, 8'h00};
    pending[lane] = 1'b1;
    if (pending == 4'hF) begin
      emit_column();
      pending = 4'd0;
    end
  endtask

  // Follow the phase of the forwarded clock after the latest data edge of any lane, modulo the
  // UI, and check it against an expected phase for a microsecond when asked.
  localparam real PHASE_CHECK_NS = 1000.0;
  localparam int  PHASE_TOLERANCE_PS = 30;
  localparam int  PHASE_MIN_SAMPLES = 50;

  function automatic int phase_error(input int phase, input int expected);
    phase_error = ((phase - expected) % UI_PS + UI_PS + UI_PS / 2) % UI_PS - UI_PS / 2;
  endfunction

  task automatic follow_phase();
    real latest;
    int  phase, error;
    latest = -1.0;
    for (int i = 0; i < 4; i++)
      if (last_data_change[i] > latest) latest = last_data_change[i];
    if (latest < 0.0 || $realtime - latest >= 2.0) return;
    phase = $rtoi(($realtime - latest) * 1000.0 + 0.5) % UI_PS;
    if (clock_phase >= 0 && (phase_error(phase, clock_phase) > 10 || phase_error(phase, clock_phase) < -10))
      phase_moved_at = $realtime;
    clock_phase = phase;
    if (phase_measuring) begin
      error = phase_error(phase, phase_expected);
      if (phase_samples == 0 || error < phase_low) phase_low = error;
      if (phase_samples == 0 || error > phase_high) phase_high = error;
      phase_samples++;
    end
  endtask

  task automatic check_clock_phase(input int expected_ps);
    clock_phase = -1;
    phase_expected = ((expected_ps % UI_PS) + UI_PS) % UI_PS;
    phase_samples = 0;
    phase_measuring = 1'b1;
    #(PHASE_CHECK_NS);
    phase_measuring = 1'b0;
    if (phase_samples < PHASE_MIN_SAMPLES) begin
      $display("%t FAIL tx%0d: clock phase not measured, %0d clock edges after a data edge in %0.0f ns",
               $realtime, LINK, phase_samples, PHASE_CHECK_NS);
      other_failures++;
    end else if (phase_low < -PHASE_TOLERANCE_PS || phase_high > PHASE_TOLERANCE_PS) begin
      $display("%t FAIL tx%0d: clock edges %0d to %0d ps after the data edges, expected %0d +/- %0d ps",
               $realtime, LINK, phase_expected + phase_low, phase_expected + phase_high, expected_ps,
               PHASE_TOLERANCE_PS);
      other_failures++;
    end else begin
      $display("%t tx%0d: clock edges %0d to %0d ps after the data edges over %0d edges, expected %0d +/- %0d ps",
               $realtime, LINK, phase_expected + phase_low, phase_expected + phase_high, phase_samples,
               expected_ps, PHASE_TOLERANCE_PS);
    end
  endtask

  // Check the test pattern of one lane. The checker seeds from seven bits, refusing all zeros,
  // must then predict 32 bits in a row to lock, and counts every mismatch after that.
  task automatic check_prbs(input int lane, input logic value);
    logic predicted;
    prbs_bits[lane]++;
    case (prbs_state[lane])
      SEED: begin
        prbs_register[lane] = prbs7_step(prbs_register[lane], value);
        prbs_count[lane]++;
        if (prbs_count[lane] >= 7 && prbs_register[lane] != 7'd0) begin
          prbs_state[lane] = VERIFY;
          prbs_count[lane] = 0;
        end
      end
      VERIFY: begin
        predicted = prbs7_bit(prbs_register[lane]);
        prbs_register[lane] = prbs7_step(prbs_register[lane], predicted);
        if (value != predicted) begin
          prbs_state[lane] = SEED;
          prbs_count[lane] = 0;
        end else begin
          prbs_count[lane]++;
          if (prbs_count[lane] == VERIFY_BITS) begin
            prbs_state[lane] = LOCKED;
            if (prbs_lock_bit[lane] < 0) prbs_lock_bit[lane] = prbs_bits[lane];
          end
        end
      end
      default: begin
        predicted = prbs7_bit(prbs_register[lane]);
        prbs_register[lane] = prbs7_step(prbs_register[lane], predicted);
        prbs_checked[lane]++;
        if (value != predicted && $realtime - phase_moved_at < PHASE_STEP_EXCUSE_NS) begin
          prbs_excused[lane]++;
          prbs_state[lane] = SEED;
          prbs_count[lane] = 0;
        end else if (value != predicted) begin
          prbs_errors[lane]++;
          if (prbs_errors[lane] <= 3)
            $display("%t FAIL tx%0d lane %0d: test pattern bit error after %0d bits checked", $realtime, LINK,
                     lane, prbs_checked[lane]);
        end
      end
    endcase
  endtask

  task automatic start_test();
    testing = 1'b1;
    test_since = $realtime;
    clock_phase = -1;
    lane_locked = 4'd0;
    pending = 4'd0;
    channel_synced = 1'b0;
    for (int i = 0; i < 4; i++) begin
      prbs_state[i] = SEED;
      prbs_register[i] = 7'd0;
      prbs_count[i] = 0;
      prbs_checked[i] = 0;
      prbs_errors[i] = 0;
      prbs_excused[i] = 0;
      prbs_bits[i] = 0;
      prbs_lock_bit[i] = -1;
    end
    tx_test_link.push_back(LINK);
    tx_test_from.push_back($realtime);
    tx_test_to.push_back(-1.0);
    $display("%t tx%0d: test mode, checking the PRBS-7 pattern", $realtime, LINK);
  endtask

  // report the test pattern checkers at the end of a test mode or of the run
  task automatic end_test();
    logic failed;
    if (!testing) return;
    testing = 1'b0;
    comma_search_from = $realtime + TEST_EXIT_GUARD_NS;
    foreach (tx_test_link[i])
      if (tx_test_link[i] == LINK && tx_test_to[i] < 0.0) tx_test_to[i] = $realtime;
    failed = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (prbs_lock_bit[i] < 0) begin
        $display("%t FAIL tx%0d lane %0d: test pattern never locked in %0d bits", $realtime, LINK, i,
                 prbs_bits[i]);
        failed = 1'b1;
      end else begin
        $display("%t tx%0d lane %0d: test pattern locked after %0d bits, %0d bits checked, %0d errors, %0d seeded again after a clock phase step",
                 $realtime, LINK, i, prbs_lock_bit[i], prbs_checked[i], prbs_errors[i], prbs_excused[i]);
        if (prbs_errors[i] != 0) failed = 1'b1;
      end
    end
    if (failed) other_failures++;
    $display("%t tx%0d: test mode ended after %0.3f us, the receiver realigns on idles", $realtime, LINK,
             ($realtime - test_since) / 1000.0);
  endtask

  always @(test_mode) begin
    if (test_mode === 1'b1 && !testing) start_test();
    else if (test_mode !== 1'b1 && testing) end_test();
  end

  task automatic finish_test();
    end_test();
  endtask

  // sample on both edges of the forwarded clock
  always @(clk_pin) begin
    if (clk_pin === 1'b0 || clk_pin === 1'b1) begin
      if (testing || phase_measuring) follow_phase();
      last_clock_edge = $realtime;

      // In test mode each lane takes the level it had just before the edge, so that a data edge
      // in the same time step as the clock edge is always taken as the later bit.
      if (testing) begin
        for (int i = 0; i < 4; i++)
          check_prbs(i, (last_data_change[i] == $realtime) ? value_before[i] : value_now[i]);
      end else begin
        for (int i = 0; i < 4; i++) begin
          if ($realtime - last_data_change[i] < SETUP_NS && lane_locked == 4'hF) timing_error("setup", i);
          window[i] = {data_pin[i] === 1'b1, window[i][9:1]};
        end
        bit_phase = (bit_phase == 9) ? 0 : bit_phase + 1;

        // align each lane on the idle commas
        if ($realtime >= comma_search_from)
          for (int i = 0; i < 4; i++) begin
            if (is_comma(window[i]) && (!lane_locked[i] || lane_phase[i] != bit_phase)) begin
              if (lane_locked[i])
                $display("%t tx%0d lane %0d: comma moved, realigned", $realtime, LINK, i);
              lane_locked[i] = 1'b1;
              lane_phase[i] = bit_phase;
              lane_rd[i] = decode_minus[window[i]][10] ? 1'b0 : 1'b1;
              pending = 4'd0;
            end
          end

        for (int i = 0; i < 4; i++)
          if (lane_locked[i] && lane_phase[i] == bit_phase) decode_lane(i);
      end
    end
  end

endmodule
