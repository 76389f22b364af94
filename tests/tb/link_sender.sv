// Input link sender

`timescale 1ns/1ps

/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */

module link_sender import fallow_tb_pkg::*; #(
  parameter int LINK = 0
) (
  input  logic       setup_done,
  input  logic       stop,
  input  logic [1:0] rdy,
  output logic       clk_pin,
  output logic [7:0] data_pin
);

  // frames of the link file, in file order
  logic [63:0] columns [$];
  int          frame_carrier [$];
  int          frame_slot [$];
  int          frame_columns [$];
  int          frame_flags [$];
  int          frame_first [$];
  logic        frame_descriptor [$];

  // frame indices of each channel, in order
  int          channel0 [$];
  int          channel1 [$];
  int          head [2];

  // serializer
  real         ui;
  real         lane_fraction [8];
  int          lane_skew [8];
  logic [4:0]  lane_history [8];
  logic [9:0]  lane_code [8];
  logic [7:0]  lane_rd;
  logic [7:0]  lane_raw;
  logic        clock_raw;
  logic        fine_skew;
  int          fine_spread_ps;
  int          bit_index;

  // framing state
  int          frame_now;
  int          frame_position;
  int          idle_run;
  logic [1:0]  rdy_meta, rdy_sync;
  logic [1:0]  credit;

  // code groups still to spoil in each burst
  int          burst_left [$];

  // lane delays of the offsets and the fine skew, with a common base that keeps them positive
  logic        use_lines;
  int          base_ps;
  int          fraction_ps [8];
  int          lane_delay_ps [8];
  logic [7:0]  lane_delayed;
  logic        clock_delayed;

  // lanes held at a level
  logic [7:0]  stuck_now;
  logic [7:0]  stuck_value;

  // test pattern periods of this link, the pattern generators and the planted bit errors
  real         test_from [$];
  real         test_to [$];
  logic        testing;
  logic        test_column;
  int          test_index;
  logic [6:0]  prbs [8];
  int          errors_left [$];
  int          errors_wait [$];
  int          errors_planted;

  // a frame on the link for the eye report
  logic        eye_close_pending;

  // sending rule
  logic        run_ahead;
  logic        resend_armed;
  logic        resend_seen_low;

  // per-slot statistics, indexed by slot and channel
  int          stat_slot;
  int          slot_count;
  int          slot_left [$];
  int          slot_sent [$];
  int          slot_dropped [$];
  int          slot_held [$];
  real         slot_first [$];
  real         slot_last [$];

  initial begin
    clock_raw = 1'b0;
    lane_raw = 8'd0;
    use_lines = 1'b0;
    base_ps = 0;
    stuck_now = 8'd0;
    stuck_value = 8'd0;
    testing = 1'b0;
    test_column = 1'b0;
    test_index = 0;
    errors_planted = 0;
    eye_close_pending = 1'b0;
    for (int i = 0; i < 8; i++) begin
      fraction_ps[i] = 0;
      lane_delay_ps[i] = 0;
      prbs[i] = 7'd0;
    end
  end

  // Delay each lane by its fine skew and its offset, and the clock by the common base, through
  // transport delay lines. Every lane then changes at its own time, which slows the simulation
  // down, so the lines carry edges only with +fine_skew or a lane offset on this link.
  for (genvar i = 0; i < 8; i++) begin : g_lane
    delay_line line (
      .in(use_lines ? lane_raw[i] : 1'b0),
      .delay_ps(lane_delay_ps[i]),
      .out(lane_delayed[i])
    );

    assign data_pin[i] = use_lines ? lane_delayed[i] : lane_raw[i];
  end

  delay_line clock_line (
    .in(use_lines ? clock_raw : 1'b0),
    .delay_ps(base_ps),
    .out(clock_delayed)
  );

  assign clk_pin = use_lines ? clock_delayed : clock_raw;

  // take this link's lane events from the event list
  task automatic load_lane_events();
    int lowest;
    lowest = 0;
    foreach (offset_link[e])
      if (offset_link[e] == LINK && offset_ps[e] < lowest) lowest = offset_ps[e];
    base_ps = -lowest;
    use_lines = fine_skew;
    foreach (offset_link[e]) if (offset_link[e] == LINK) use_lines = 1'b1;
    for (int i = 0; i < 8; i++) lane_delay_ps[i] = base_ps + fraction_ps[i];
    if (use_lines && base_ps != 0)
      $display("link%0d: lanes and clock delayed by %0d ps to allow offsets down to -%0d ps", LINK, base_ps, base_ps);
    foreach (test_link[e])
      if (test_link[e] == LINK) begin
        test_from.push_back(test_at[e]);
        test_to.push_back(test_at[e] + test_length[e]);
      end
    foreach (error_link[e]) begin
      errors_left.push_back(error_link[e] == LINK ? error_count[e] : 0);
      errors_wait.push_back(0);
    end
  endtask

  // apply the lane offsets at their times
  initial begin
    wait (setup_done === 1'b1);
    #0.001;
    foreach (offset_at[e]) begin
      if (offset_link[e] != LINK) continue;
      if (offset_at[e] > $realtime) #(offset_at[e] - $realtime);
      lane_delay_ps[offset_lane[e]] = base_ps + fraction_ps[offset_lane[e]] + offset_ps[e];
      $display("%t link%0d lane %0d: data %0d ps from the centred position", $realtime, LINK, offset_lane[e],
               offset_ps[e]);
    end
  end

  // Hold lanes at their stuck levels, with the starts and ends of every event in time order. A
  // lane takes its level at the next bit edge, so that a stuck lane adds no data change inside
  // the sampling window.
  initial begin
    real  point_at [$];
    int   point_lane [$];
    logic point_on [$];
    logic point_level [$];

    wait (setup_done === 1'b1);
    foreach (stuck_at[e])
      if (stuck_link[e] == LINK) begin
        point_at.push_back(stuck_at[e]);
        point_lane.push_back(stuck_lane[e]);
        point_on.push_back(1'b1);
        point_level.push_back(stuck_level[e]);
        point_at.push_back(stuck_at[e] + stuck_length[e]);
        point_lane.push_back(stuck_lane[e]);
        point_on.push_back(1'b0);
        point_level.push_back(stuck_level[e]);
      end
    for (int i = 1; i < point_at.size(); i++)
      for (int j = i; j > 0 && point_at[j - 1] > point_at[j]; j--) begin
        real  at;
        int   lane;
        logic on, level;
        at = point_at[j];
        lane = point_lane[j];
        on = point_on[j];
        level = point_level[j];
        point_at[j] = point_at[j - 1];
        point_lane[j] = point_lane[j - 1];
        point_on[j] = point_on[j - 1];
        point_level[j] = point_level[j - 1];
        point_at[j - 1] = at;
        point_lane[j - 1] = lane;
        point_on[j - 1] = on;
        point_level[j - 1] = level;
      end
    foreach (point_at[p]) begin
      if (point_at[p] > $realtime) #(point_at[p] - $realtime);
      stuck_value[point_lane[p]] = point_level[p];
      stuck_now[point_lane[p]] = point_on[p];
      if (point_on[p])
        $display("%t link%0d lane %0d: held at %0d", $realtime, LINK, point_lane[p], point_level[p]);
      else
        $display("%t link%0d lane %0d: released", $realtime, LINK, point_lane[p]);
    end
  end

  // a slot whose start falls in a test pattern period is dropped
  function automatic logic slot_in_test(input int slot);
    slot_in_test = 1'b0;
    foreach (test_from[t])
      if (slot < slot_time.size() && slot_time[slot] >= test_from[t] && slot_time[slot] < test_to[t])
        slot_in_test = 1'b1;
  endfunction

  // give each lane its own phase of the sequence, 15 bits apart
  task automatic seed_pattern();
    logic [6:0] state;
    state = 7'h01;
    for (int i = 0; i < 8; i++) begin
      prbs[i] = state;
      for (int k = 0; k < 15; k++) state = prbs7_step(state, prbs7_bit(state));
    end
  endtask

  // next pattern bit of a lane, with the planted errors of this lane
  function automatic logic pattern_bit(input int lane);
    logic value;
    value = prbs7_bit(prbs[lane]);
    prbs[lane] = prbs7_step(prbs[lane], value);
    foreach (errors_left[e])
      if (errors_left[e] > 0 && error_lane[e] == lane && $realtime >= error_at[e]) begin
        if (errors_wait[e] == 0) begin
          value = ~value;
          errors_left[e]--;
          errors_wait[e] = error_period[e] - 1;
          errors_planted++;
        end else begin
          errors_wait[e]--;
        end
      end
    pattern_bit = value;
  endfunction

  // fold the frame just sent into the eye report, or leave it out
  task automatic close_eye_frame(input logic keep);
    if (!eye_frame_open[LINK]) return;
    eye_frame_open[LINK] = 1'b0;
    if (!keep) return;
    if (eye_frame_closed[LINK] != 0) begin
      eye_closed_frames[LINK]++;
    end else begin
      eye_passed_frames[LINK]++;
      for (int i = 0; i < 8; i++)
        if (eye_frame_min_ps[LINK][i] < eye_passed_min_ps[LINK][i])
          eye_passed_min_ps[LINK][i] = eye_frame_min_ps[LINK][i];
    end
  endtask

  task automatic open_eye_frame();
    if (!eye_model) return;
    eye_frame_open[LINK] = 1'b1;
    eye_frame_closed[LINK] = 0;
    for (int i = 0; i < 8; i++) eye_frame_min_ps[LINK][i] = UI_PS;
  endtask

  // read the link file
  task automatic load_frames();
    string       path, word;
    int          fd, count, carrier, slot, ncols, flags;
    logic [63:0] value;

    path = $sformatf("%s/link%0d.txt", case_dir, LINK);
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "link%0d: cannot open %s", LINK, path);
    forever begin
      count = $fscanf(fd, "%s", word);
      if (count != 1) break;
      if (word != "frame") $fatal(1, "link%0d: unexpected token %s in %s", LINK, word, path);
      count = $fscanf(fd, "%d %d %d %d", carrier, slot, ncols, flags);
      if (count != 4 || carrier / 2 != LINK || ncols < 2)
        $fatal(1, "link%0d: bad frame line in %s", LINK, path);
      frame_carrier.push_back(carrier);
      frame_slot.push_back(slot);
      frame_columns.push_back(ncols);
      frame_flags.push_back(flags);
      frame_first.push_back(columns.size());
      if (carrier % 2 == 0) channel0.push_back(frame_carrier.size() - 1);
      else                  channel1.push_back(frame_carrier.size() - 1);
      for (int j = 0; j < ncols; j++) begin
        count = $fscanf(fd, "%h", value);
        if (count != 1) $fatal(1, "link%0d: short frame in %s", LINK, path);
        if (j == 0) frame_descriptor.push_back(value[7:0] == 8'd1);
        columns.push_back(value);
      end
    end
    $fclose(fd);
    $display("link%0d: %0d frames, %0d columns from %s", LINK, frame_carrier.size(), columns.size(), path);

    // count the frames of each slot
    slot_count = 0;
    foreach (frame_slot[f]) if (frame_slot[f] + 1 > slot_count) slot_count = frame_slot[f] + 1;
    for (int s = 0; s < slot_count; s++) begin
      slot_left.push_back(0);
      slot_first.push_back(-1.0);
      slot_last.push_back(-1.0);
      for (int c = 0; c < 2; c++) begin
        slot_sent.push_back(0);
        slot_dropped.push_back(0);
        slot_held.push_back(0);
      end
    end
    foreach (frame_slot[f]) slot_left[frame_slot[f]]++;
  endtask

  // read the sending rule from the case parameters
  task automatic load_rule();
    string path, name, value;
    int    fd, n, flag;

    run_ahead = 1'b0;
    path = {case_dir, "/params.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "link%0d: cannot open %s", LINK, path);
    forever begin
      n = $fscanf(fd, "%s %s", name, value);
      if (n != 2) break;
      if (name == "run_ahead") begin
        n = $sscanf(value, "%d", flag);
        if (n != 1 || flag < 0 || flag > 1) $fatal(1, "link%0d: bad run_ahead value %s", LINK, value);
        run_ahead = flag == 1;
      end
    end
    $fclose(fd);
    $display("link%0d: %s", LINK, run_ahead ? "run-ahead sender" : "input begins at the strobe");
  endtask

  function automatic int channel_frame(input int channel);
    if (channel == 0) channel_frame = (head[0] < channel0.size()) ? channel0[head[0]] : -1;
    else              channel_frame = (head[1] < channel1.size()) ? channel1[head[1]] : -1;
  endfunction

  // drop the queued frames of every slot that has passed
  task automatic drop_passed(input int started);
    int f;
    for (int c = 0; c < 2; c++) begin
      f = channel_frame(c);
      while (f >= 0 && (frame_slot[f] + 1 < started || (frame_slot[f] < started && slot_in_test(frame_slot[f])))) begin
        slot_dropped[2 * frame_slot[f] + c]++;
        slot_left[frame_slot[f]]--;
        head[c]++;
        f = channel_frame(c);
      end
    end
  endtask

  // print each slot once the next one has started and its last frame is out or dropped
  task automatic report_slots(input int started);
    while (stat_slot < slot_count && stat_slot + 1 < started && slot_left[stat_slot] == 0 &&
           !(frame_now >= 0 && frame_slot[frame_now] == stat_slot)) begin
      if (slot_first[stat_slot] < 0.0)
        $display("%t link%0d slot %0d: no frame sent, dropped %0d/%0d", $realtime, LINK, stat_slot,
                 slot_dropped[2 * stat_slot], slot_dropped[2 * stat_slot + 1]);
      else
        $display("%t link%0d slot %0d: sent %0d/%0d frames, dropped %0d/%0d, held %0d/%0d columns, input from %0.3f to %0.3f us of its slot start",
                 $realtime, LINK, stat_slot, slot_sent[2 * stat_slot], slot_sent[2 * stat_slot + 1],
                 slot_dropped[2 * stat_slot], slot_dropped[2 * stat_slot + 1], slot_held[2 * stat_slot],
                 slot_held[2 * stat_slot + 1], (slot_first[stat_slot] - slot_time[stat_slot]) / 1000.0,
                 (slot_last[stat_slot] - slot_time[stat_slot]) / 1000.0);

      // check the rule against the slot before, with the R0 that the board loaded at its start
      if (slot_first[stat_slot] >= 0.0 && slot_first[stat_slot] < slot_time[stat_slot] &&
          (!run_ahead || stat_slot == 0 ||
           slot_first[stat_slot] < slot_time[stat_slot - 1] +
                                   real'(r0_at(R0_BOARD, slot_time[stat_slot - 1])) * CORE_PERIOD_NS ||
           slot_first[stat_slot] < slot_last[stat_slot - 1])) begin
        $display("%t FAIL link%0d slot %0d: input began too early", $realtime, LINK, stat_slot);
        other_failures++;
      end
      stat_slot++;
    end
  endtask

  // A frame may start once its slot has started. The run-ahead sender also starts a frame of the
  // next slot once every frame of the current slot is out or dropped and R0 has passed since the
  // current slot's start, which is after that slot's bind deadline. Its R0 for the current slot is
  // the larger of the one it used at the slot's start and the one it has read back since.
  function automatic logic may_start(input int f, input int started);
    int slot, r0;
    slot = frame_slot[f];
    if (slot < started) return 1'b1;
    if (!run_ahead || started == 0 || slot != started) return 1'b0;
    r0 = r0_at(R0_SENDER, slot_time[slot - 1]);
    if (sender_r0_cycles > r0) r0 = sender_r0_cycles;
    return slot_left[slot - 1] == 0 &&
           $realtime >= slot_time[slot - 1] + real'(r0) * CORE_PERIOD_NS;
  endfunction

  // choose the next frame to start, or -1
  function automatic int pick_frame(input int started);
    int best, f, c;
    logic descriptor;

    // earliest eligible frame in file order
    best = -1;
    for (c = 0; c < 2; c++) begin
      f = channel_frame(c);
      if (f >= 0 && may_start(f, started)) begin
        descriptor = frame_descriptor[f];
        if (descriptor || (rdy_sync[c] && rdy_meta[c]) || credit[c]) begin
          if (best < 0 || f < best) best = f;
        end else begin
          slot_held[2 * frame_slot[f] + c]++;
        end
      end
    end

    // spend the overshoot frame while ready is low
    if (best >= 0) begin
      c = frame_carrier[best] % 2;
      if (!frame_descriptor[best] && !(rdy_sync[c] && rdy_meta[c])) credit[c] = 1'b0;
      head[c]++;
      slot_sent[2 * frame_slot[best] + c]++;
      slot_left[frame_slot[best]]--;
      if (slot_first[frame_slot[best]] < 0.0) slot_first[frame_slot[best]] = $realtime;
    end
    pick_frame = best;
  endfunction

  // After a clock stop, wait until rdy has been low and is high on both carriers again, then send
  // the slot ahead again from its descriptor. The receive reset cleared whatever of it was stored,
  // and its strobe has not passed by definition.
  task automatic resend_ahead(input int started);
    int first;
    if (started >= slot_count) begin
      resend_armed = 1'b0;
      return;
    end
    if (!(rdy_sync == 2'b11 && rdy_meta == 2'b11)) begin
      resend_seen_low = 1'b1;
      return;
    end
    if (!resend_seen_low) return;
    resend_armed = 1'b0;
    for (int c = 0; c < 2; c++) begin
      first = -1;
      for (int i = 0; i < head[c]; i++)
        if (first < 0 && frame_slot[c == 0 ? channel0[i] : channel1[i]] == started) first = i;
      if (first >= 0) begin
        slot_left[started] += head[c] - first;
        slot_sent[2 * started + c] -= head[c] - first;
        head[c] = first;
      end
    end
    $display("%t link%0d: slot %0d sent again after the clock stop", $realtime, LINK, started);
  endtask

  // encode one column on the eight lanes
  task automatic encode_column(input logic [63:0] value, input logic [7:0] k);
    logic [10:0] code;
    for (int i = 0; i < 8; i++) begin
      code = encode_8b10b(value[8*i +: 8], k[i], lane_rd[i]);
      lane_code[i] = code[9:0];
      lane_rd[i] = code[10];
    end
  endtask

  // Replace the lane's code group with all zeros, which is invalid in either disparity. The lane
  // keeps its running disparity as if the right group had been sent. A burst starts at the first
  // payload column at or after its time, so that it always hits a frame in flight.
  task automatic spoil_lanes();
    logic payload;
    payload = frame_now >= 0 && frame_position >= 3 && frame_position <= frame_columns[frame_now];
    foreach (burst_left[b]) begin
      if (burst_link[b] == LINK && burst_left[b] > 0 && $realtime >= burst_at[b] &&
          (payload || burst_left[b] != burst_count[b])) begin
        if (burst_left[b] == burst_count[b])
          $display("%t link%0d: %0d invalid code groups on lane %0d, rdy %b", $realtime, LINK,
                   burst_count[b], burst_lane[b], rdy);
        lane_code[burst_lane[b]] = 10'd0;
        burst_left[b]--;
      end
    end
  endtask

  task automatic next_column();
    int started;

    started = slots_started($realtime);
    drop_passed(started);
    if (eye_close_pending) begin
      close_eye_frame(1'b1);
      eye_close_pending = 1'b0;
    end

    // synchronize ready, one flop per column
    // A frame may start freely only while both flops are high. The overshoot credit follows the
    // first flop, so at most one frame starts after a fall at the pin despite the synchronizer.
    rdy_sync = rdy_meta;
    rdy_meta = rdy;
    for (int c = 0; c < 2; c++) if (rdy_meta[c]) credit[c] = 1'b1;

    // enter or leave a test pattern period at a column boundary
    while (test_index < test_from.size() && $realtime >= test_to[test_index]) test_index++;
    if (test_index < test_from.size() && $realtime >= test_from[test_index]) begin
      if (!testing) begin
        testing = 1'b1;
        seed_pattern();
        $display("%t link%0d: sender sends PRBS-7 on every lane until %0.0f ns", $realtime, LINK,
                 test_to[test_index]);
        if (frame_now >= 0) begin
          $display("%t link%0d: frame of carrier %0d slot %0d cut by the test pattern", $realtime, LINK,
                   frame_carrier[frame_now], frame_slot[frame_now]);
          slot_last[frame_slot[frame_now]] = $realtime;
          close_eye_frame(1'b0);
          frame_now = -1;
        end
      end
      test_column = 1'b1;
      report_slots(started);
      return;
    end
    if (testing) begin
      testing = 1'b0;
      idle_run = 0;
      $display("%t link%0d: sender back to idles and frames, %0d bit errors planted so far", $realtime, LINK,
               errors_planted);
    end
    test_column = 1'b0;

    if (frame_now >= 0 && frame_position <= frame_columns[frame_now]) begin
      encode_column(columns[frame_first[frame_now] + frame_position - 1], 8'h00);
      frame_position++;
    end else if (frame_now >= 0) begin
      encode_column({8{K29_7}}, 8'hFF);
      slot_last[frame_slot[frame_now]] = $realtime;
      frame_now = -1;
      idle_run = 0;
      eye_close_pending = eye_frame_open[LINK];
    end else begin
      if (resend_armed) resend_ahead(started);
      if (idle_run >= 2) frame_now = pick_frame(started);
      if (frame_now >= 0) begin
        open_eye_frame();
        if (frame_flags[frame_now] % 2 == 1) encode_column({{7{K27_7}}, 8'h00}, 8'hFE);
        else                                 encode_column({8{K27_7}}, 8'hFF);
        frame_position = 1;
      end else begin
        encode_column({8{K28_5}}, 8'hFF);
        if (idle_run < 1000) idle_run++;
      end
    end
    if (burst_left.size() != 0) spoil_lanes();
    report_slots(started);
  endtask

  // run the link
  initial begin
    real ppm, t_base, t_next;
    int  seed, n;

    wait (setup_done === 1'b1);
    load_rule();
    load_frames();
    fine_skew = $test$plusargs("fine_skew");
    foreach (burst_count[b]) burst_left.push_back(burst_link[b] == LINK ? burst_count[b] : 0);
    ppm = (LINK == 0) ? ppm0 : ppm1;
    ui = 2.0 / (1.0 + ppm * 1.0e-6);

    // Spread the lanes within 145 ps either side of the eye centre, 5 ps inside the sender skew
    // of the input budget to allow for the 1 ps time step and a bit shortened by 100 ppm. Each
    // lane is delayed by 0 to twice the spread and the clock by the spread, and lanes 0 and 1
    // take the two ends. +fine_skew_ps=N sets another spread.
    if (!$value$plusargs("fine_skew_ps=%d", fine_spread_ps)) fine_spread_ps = 145;
    seed = lane_skew_seed * 2 + LINK + 1;
    for (int i = 0; i < 8; i++) begin
      seed = next_random(seed);
      lane_skew[i] = random_below(seed, 5);
      seed = next_random(seed);
      lane_fraction[i] = (i == 0) ? 2.0 * real'(fine_spread_ps) / 1000.0 :
                         (i == 1) ? 0.0 : 2.0 * real'(fine_spread_ps) * real'(random_below(seed, 1001)) / 1.0e6;
      seed = next_random(seed);
      lane_history[i] = 5'(random_below(seed, 32));
      lane_code[i] = 10'd0;
      if (fine_skew) fraction_ps[i] = $rtoi(lane_fraction[i] * 1000.0 + 0.5);
    end
    load_lane_events();
    $display("link%0d: ui %.6f ns (%0.1f ppm), lane skew %0d %0d %0d %0d %0d %0d %0d %0d UI", LINK, ui, ppm,
             lane_skew[0] - 2, lane_skew[1] - 2, lane_skew[2] - 2, lane_skew[3] - 2,
             lane_skew[4] - 2, lane_skew[5] - 2, lane_skew[6] - 2, lane_skew[7] - 2);
    if (fine_skew) begin
      string offsets;
      offsets = "";
      for (int i = 0; i < 8; i++)
        offsets = {offsets, $sformatf(" %0d", $rtoi(lane_fraction[i] * 1000.0 + 0.5) - fine_spread_ps)};
      $display("link%0d: fine skew, data behind the eye centre by%s ps", LINK, offsets);
    end
    lane_rd = 8'd0;
    head[0] = 0;
    head[1] = 0;
    frame_now = -1;
    frame_position = 0;
    idle_run = 0;
    rdy_meta = 2'b00;
    rdy_sync = 2'b00;
    credit = 2'b00;
    resend_armed = 1'b0;
    resend_seen_low = 1'b0;
    stat_slot = 0;
    bit_index = 0;

    // start at a random phase of the reference
    seed = next_random(seed);
    t_base = $realtime + 20.0 * real'(random_below(seed, 1000)) / 1000.0;
    n = 0;
    #(t_base - $realtime);

    forever begin
      if (stop) begin
        wait (!stop);
        t_base = $realtime;
        n = 0;
        resend_armed = run_ahead;
        resend_seen_low = 1'b0;
      end

      // data edge
      if (bit_index == 0) next_column();
      for (int i = 0; i < 8; i++) begin
        lane_history[i] = {lane_history[i][3:0], test_column ? pattern_bit(i) : lane_code[i][bit_index]};
        lane_raw[i] = stuck_now[i] ? stuck_value[i] : lane_history[i][lane_skew[i]];
      end
      bit_index = (bit_index == 9) ? 0 : bit_index + 1;

      // clock edge in the middle of the eye
      // The clock edge also takes the edge-clock insertion that the lanes' DELAYF mode
      // compensates, which costs no extra time step here.
      t_next = t_base + (real'(n) + 0.5) * ui + (fine_skew ? real'(fine_spread_ps) / 1000.0 : 0.0) +
               real'(centred_start_taps[LINK]) * TAP_NS;
      #(t_next - $realtime);
      clock_raw = ~clock_raw;
      n++;
      t_next = t_base + real'(n) * ui;
      #(t_next - $realtime);
    end
  end

endmodule
