// Output link receiver

`timescale 1ns/1ps

/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off UNUSEDSIGNAL */

module link_receiver import fallow_tb_pkg::*; #(
  parameter int LINK = 0
) (
  input  logic        clk_pin,
  input  logic [3:0]  data_pin,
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

  // sample on both edges of the forwarded clock
  always @(clk_pin) begin
    if (clk_pin === 1'b0 || clk_pin === 1'b1) begin
      last_clock_edge = $realtime;
      for (int i = 0; i < 4; i++) begin
        if ($realtime - last_data_change[i] < SETUP_NS && lane_locked == 4'hF) timing_error("setup", i);
        window[i] = {data_pin[i] === 1'b1, window[i][9:1]};
      end
      bit_phase = (bit_phase == 9) ? 0 : bit_phase + 1;

      // align each lane on the idle commas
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

endmodule
