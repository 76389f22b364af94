// Slot timer and slot control testbench

`timescale 1ns / 1ps

module tb_slot_timing;
  import fallow_pkg::*;

  localparam int PERIOD = SLOT_CYCLES;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  int unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------------------------
  // Units under test

  logic        strobe_in = 1'b0;
  logic [15:0] r0 = 16'(R0_DEFAULT);

  initial if ($value$plusargs("r0=%d", r0)) $display("R0 %0d cycles", r0);
  logic [15:0] window = 16'(WINDOW_DEFAULT);
  logic        slot_start, bind_deadline, sym_tick, sym_second, sym_flush, locked;
  logic [3:0]  sym_index;
  logic        strobe_missing, strobe_stray, reacquire;

  slot_timer timer (
    .clk, .rst, .strobe_in, .r0, .window, .slot_start, .bind_deadline, .sym_tick, .sym_index,
    .sym_second, .sym_flush, .locked, .strobe_missing, .strobe_stray, .reacquire
  );

  crs_cfg_t        crs_cfg = '0;
  logic            link_xrst = 1'b0;
  logic            ev_rvalid, ev_rready;
  logic [35:0]     ev_rdata;
  logic [6:0]      released_count;
  logic            ctx_valid, ctx_ready;
  slot_ctx_t       ctx;
  logic            ctx_done = 1'b0;
  logic            cb_valid, cb_ready;
  logic [12:0]     cb_base;
  logic [14:0]     cb_ncbp;
  logic            cb_done = 1'b0;
  logic            dp_fail = 1'b0;
  logic            abort;
  logic [7:0]      abort_status;
  logic [9:0]      abort_frame;
  logic [3:0]      abort_slot;
  carrier_events_t events;

  slot_ctrl #(.CARRIER(0)) control (
    .clk, .rst, .slot_start, .bind_deadline, .crs_cfg, .configured(1'b1), .link_xrst,
    .ev_rvalid, .ev_rready, .ev_rdata, .released_count,
    .ctx_valid, .ctx_ready, .ctx, .ctx_done,
    .cb_valid, .cb_ready, .cb_base, .cb_ncbp, .cb_done, .dp_fail, .dp_fail_input(dp_fail),
    .abort, .abort_status, .abort_frame, .abort_slot, .events
  );

  int errors = 0;
  bit verbose = 1'b0;

  initial verbose = $test$plusargs("verbose");

  task automatic fail(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= 20) begin
      $display("FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // stop a run that hangs
  initial begin
    #(64'd10 * 64'd4_500_000);
    $display("FAIL: timeout at cycle %0d", cycle);
    $finish;
  end

  // ---------------------------------------------------------------------------------------------
  // Expected slot references

  // Each slot started by a strobe is referenced to that strobe, a flywheel slot to the expected
  // time. Slots cut short by a re-acquisition are marked, because their last ticks come early.
  int unsigned slot_ref [$];
  bit          slot_cut [$];

  task automatic strobe_at(input int unsigned when);
    while (cycle < when) @(negedge clk);
    strobe_in = 1'b1;
    repeat (20) @(negedge clk);
    strobe_in = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Timing checks

  int          starts = 0;
  int unsigned start_cycle [$];
  int          deadlines = 0;
  int unsigned tick_count [int];
  int          latency = -1;
  int          missing_total = 0, stray_total = 0, reacquire_total = 0;
  bit          check_timing = 1'b1;
  int          flushed_ticks = 0;

  function automatic int next_tick_slot();
    for (int s = 0; s < starts; s++)
      if (!tick_count.exists(s) || tick_count[s] < 14) return s;
    return -1;
  endfunction

  always @(posedge clk) if (!rst) begin
    if (strobe_missing) missing_total++;
    if (strobe_stray) stray_total++;
    if (reacquire) reacquire_total++;
    if (slot_start) begin
      if (check_timing && deadlines != starts)
        fail($sformatf("slot %0d started before its deadline", starts - 1));
      starts++;
      start_cycle.push_back(cycle);
    end
    if (bind_deadline && check_timing) begin
      automatic int s = deadlines;
      automatic int offset;
      if (s >= slot_ref.size()) begin
        fail($sformatf("deadline of unexpected slot %0d", s));
      end else begin
        offset = int'(cycle - slot_ref[s]) - (int'(r0) - 16);
        if (latency < 0) latency = offset;
        if (!slot_cut[s] && offset != latency)
          fail($sformatf("slot %0d deadline off by %0d", s, offset - latency));
      end
      deadlines++;
    end
    if (sym_tick && check_timing) begin
      automatic int s = next_tick_slot();
      if (s < 0 || s >= deadlines) begin
        fail("symbol tick before its slot's deadline");
      end else begin
        automatic int k = tick_count.exists(s) ? int'(tick_count[s]) : 0;
        automatic int offset = int'(cycle - slot_ref[s]) - int'(r0) - symbol_start(k);
        if (int'(sym_index) != k) fail($sformatf("slot %0d tick %0d has index %0d", s, k, sym_index));
        if (!slot_cut[s] && offset != latency)
          fail($sformatf("slot %0d symbol %0d off by %0d", s, k, offset - latency));
        if (sym_flush !== (offset < latency))
          fail($sformatf("slot %0d symbol %0d flush mark %0b, %0d cycles early", s, k, sym_flush,
                         latency - offset));
        if (sym_flush) flushed_ticks++;
        tick_count[s] = k + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Event FIFO model

  logic [35:0] beats [$];

  assign ev_rvalid = beats.size() != 0;
  assign ev_rdata  = ev_rvalid ? beats[0] : '0;

  always @(posedge clk) if (ev_rvalid && ev_rready) void'(beats.pop_front());

  int stored = 0;
  bit stored_forward [int];
  int stored_tag [int];

  function automatic logic [35:0] make_beat(input logic [3:0] kind, input logic [31:0] data);
    return {kind, data};
  endfunction

  task automatic send_desc(input int frame, input int slot, input bit bad, input int c);
    logic [255:0] payload = '0;
    payload[105:0]     = {6'h2a, {25{4'h5}}} ^ 106'(frame * 977 + slot);
    payload[8*14 +: 8] = 8'd2;
    payload[8*15 +: 8] = 8'd12;
    payload[8*16 +: 16] = 16'h0804;
    payload[8*18 +: 8] = 8'h03;
    payload[8*19 +: 8] = 8'd6;
    payload[8*20 +: 8] = 8'd3;
    payload[8*21 +: 8] = 8'd2;
    payload[8*22 +: 16] = 16'd384;
    payload[8*24 +: 16] = 16'd3840 - 16'(slot);
    payload[8*26 +: 16] = 16'd19200;
    payload[8*28 +: 8] = 8'd2;
    payload[8*29 +: 8] = 8'(c);
    beats.push_back(make_beat(BEAT_DESC_HDR, {17'd0, bad, 4'(slot), 10'(frame)}));
    for (int i = 0; i < 8; i++) beats.push_back(make_beat(BEAT_DESC_DATA, payload[32*i +: 32]));
  endtask

  task automatic send_cb(input int frame, input int slot, input int index, input bit forward);
    beats.push_back(make_beat(BEAT_CB, {11'd0, 7'(index), 4'(slot), 10'(frame)}));
    beats.push_back(make_beat(BEAT_CB_LOC, {4'd0, 15'(1000 + stored), 13'(stored * 16)}));
    stored_forward[stored] = forward;
    stored_tag[stored] = frame * 16 + slot;
    stored++;
  endtask

  task automatic send_err(input int frame, input int slot, input int cause);
    beats.push_back(make_beat(BEAT_ERR, {12'd0, 4'(cause), 2'd0, 4'(slot), 10'(frame)}));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Datapath model

  typedef struct {
    int  frame;
    int  slot;
    bit  has_data;
    int  status;
  } expect_t;

  expect_t     expected [$];
  slot_ctx_t   contexts [$];
  int          ctx_aborted [int];
  crs_cfg_t    crs_seen [int];
  bit          dp_hold = 1'b0;
  int          popped [$];
  int          done_count = 0;
  int          release_total = 0;
  logic [6:0]  released_last = '0;
  int          abort_count = 0;
  int          cb_working = -1;
  bit          cb_stale = 1'b0;
  logic [13:0] expected_aborts [$] = '{{10'd517, 4'd5}};
  int unsigned cb_finish = 0;
  int          ctx_finished = 0;

  assign ctx_ready = 1'b1;
  assign cb_ready  = !dp_hold && cb_working < 0;

  always @(posedge clk) if (!rst) begin
    cb_done  <= 1'b0;
    ctx_done <= 1'b0;
    dp_fail  <= 1'b0;

    if (ctx_valid && ctx_ready) begin
      contexts.push_back(ctx);
      crs_seen[contexts.size() - 1] = crs_cfg;
    end

    // take one codeblock at a time
    if (cb_valid && cb_ready) begin
      automatic int index = int'(cb_base) / 16;
      popped.push_back(index);
      if (verbose) $display("  cycle %0d: codeblock %0d taken", cycle, index);
      if (int'(cb_ncbp) != 1000 + index) fail("codeblock location fields mixed up");
      cb_working = index;
      cb_finish  = cycle + 400;
    end
    if (cb_working >= 0 && !dp_hold && cycle >= cb_finish) begin
      cb_done    <= 1'b1;
      cb_working = -1;
      if (!cb_stale) done_count++;
      cb_stale = 1'b0;
    end

    if (abort) begin
      abort_count++;
      for (int j = 0; j < contexts.size(); j++)
        if (contexts[j].frame == abort_frame && contexts[j].slot == abort_slot) ctx_aborted[j] = 1;
    end

    // finish a context after its last symbol, giving up one with codeblocks missing
    if (sym_tick && sym_index == 4'd13) begin
      ctx_done <= 1'b1;
      if (ctx_finished < contexts.size()) begin
        automatic slot_ctx_t c = contexts[ctx_finished];
        automatic int got = 0;
        foreach (popped[i]) if (stored_tag[popped[i]] == int'(c.frame) * 16 + int'(c.slot)) got++;
        if (c.has_data && !ctx_aborted.exists(ctx_finished) && got < int'(c.c)) begin
          dp_fail <= 1'b1;
          $display("  datapath gives up %0d/%0d with %0d of %0d codeblocks", c.frame, c.slot, got, c.c);
        end
      end
      ctx_finished++;
    end

    // check the release order
    if (released_count != released_last) begin
      if (released_count != released_last + 7'd1) fail("released count jumped");
      release_total++;
      if (verbose) $display("  cycle %0d: %0d codeblocks released", cycle, release_total);
    end
    released_last <= link_xrst ? '0 : released_count;
  end

  // Forwarded codeblocks are done in storage order, so codeblock i may be released only once the
  // number of done codeblocks covers every forwarded one up to i.
  function automatic int forwarded_upto(input int i);
    int n = 0;
    for (int j = 0; j <= i; j++) if (stored_forward[j]) n++;
    return n;
  endfunction

  always @(posedge clk) if (!rst && release_total > 0) begin
    automatic int i = release_total - 1;
    if (stored_forward[i] && forwarded_upto(i) > done_count)
      fail($sformatf("codeblock %0d released before it was done", i));
  end

  // ---------------------------------------------------------------------------------------------
  // Event counters

  int bound_total = 0, dropped_desc_total = 0, cb_dropped_total = 0, empty_total = 0;
  int error_total = 0, bad_total = 0, crc_total = 0;

  always @(posedge clk) if (!rst) begin
    // Stand in for the datapath, which counts each context with data that it takes
    bound_total        += int'(events.desc_bound) + int'(ctx_valid && ctx_ready && ctx.has_data);
    dropped_desc_total += int'(events.desc_dropped);
    cb_dropped_total   += int'(events.cb_dropped);
    empty_total        += int'(events.slot_empty);
    error_total        += int'(events.slot_error);
    bad_total          += int'(events.bad_desc);
    crc_total          += int'(events.crc_error);
    if (abort) begin
      if (expected_aborts.size() == 0 || {abort_frame, abort_slot} != expected_aborts[0] ||
          abort_status != 8'h03)
        fail($sformatf("abort of %0d/%0d status %02h", abort_frame, abort_slot, abort_status));
      else
        void'(expected_aborts.pop_front());
    end
  end

  task automatic expect_count(input string name, input int seen, input int want);
    if (seen != want) fail($sformatf("%s: %0d, expected %0d", name, seen, want));
    else $display("  %-22s %0d", name, seen);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Stimulus

  task automatic wait_start(input int n);
    while (starts < n) @(posedge clk);
  endtask

  task automatic after_start(input int n, input int delay);
    wait_start(n + 1);
    repeat (delay) @(posedge clk);
  endtask

  task automatic at_slot(input int n, input int unsigned offset);
    wait_start(n + 1);
    while (cycle < start_cycle[n] + offset) @(posedge clk);
  endtask

  // Reset the link crossing. The FIFO and the store restart empty, and the codeblock in the
  // datapath finishes without counting.
  task automatic link_reset(input int length, input int held);
    @(negedge clk);
    if (release_total != stored - held)
      fail($sformatf("%0d of %0d codeblocks released before the link reset", release_total, stored));
    link_xrst = 1'b1;
    beats.delete();
    stored = 0;
    stored_forward.delete();
    stored_tag.delete();
    popped.delete();
    done_count = 0;
    release_total = 0;
    cb_stale = cb_working >= 0;
    repeat (length) @(negedge clk);
    link_xrst = 1'b0;
  endtask

  function automatic bit aborted(input int frame, input int slot);
    foreach (contexts[j])
      if (int'(contexts[j].frame) == frame && int'(contexts[j].slot) == slot && ctx_aborted.exists(j))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic expect_slot(input int frame, input int slot, input bit has_data, input int status);
    expected.push_back('{frame, slot, has_data, status});
  endtask

  task automatic check_contexts();
    $display("checking contexts");
    if (contexts.size() < expected.size())
      fail($sformatf("%0d contexts, expected %0d", contexts.size(), expected.size()));
    for (int s = 0; s < expected.size() && s < contexts.size(); s++) begin
      automatic slot_ctx_t c = contexts[s];
      automatic expect_t e = expected[s];
      if (e.frame >= 0 && (int'(c.frame) != e.frame || int'(c.slot) != e.slot))
        fail($sformatf("context %0d is %0d/%0d, expected %0d/%0d", s, c.frame, c.slot, e.frame, e.slot));
      if (c.has_data != e.has_data || int'(c.status) != e.status)
        fail($sformatf("context %0d has_data %0d status %02h", s, c.has_data, c.status));
      if (c.has_data) begin
        if (c.qm != 4'd6 || c.layers != 3'd3 || !c.bg2 || c.zc != 9'd384 || c.ncb != 15'd19200 ||
            c.rv != 2'd2 || c.s_first != 4'd2 || c.l_len != 4'd12 || c.dmrs != 14'h0804 ||
            !c.cdm2 || !c.mbsfn || int'(c.kp) != 3840 - e.slot ||
            c.prb != ({6'h2a, {25{4'h5}}} ^ 106'(e.frame * 977 + e.slot)))
          fail($sformatf("context %0d descriptor fields wrong", s));
        if ({c.crs_ports, c.vshift, c.lte_rbs, c.lte_dc} != crs_seen[s])
          fail($sformatf("context %0d CRS configuration not copied at bind", s));
      end
    end
  endtask


  // ---------------------------------------------------------------------------------------------
  // Sender at the edges of the run-ahead rule

  // Send one slot's descriptor and codeblock. The sender's mark is its own R0 after the slot start,
  // which need not match the board's.
  task automatic send_slot(input int frame, input int slot, input bit forward);
    send_desc(frame, slot, 0, 1);
    send_cb(frame, slot, 0, forward);
  endtask

  task automatic sender_limits();
    int unsigned first = 6000;
    int          r0_base = int'(r0);
    int          sender_r0 = int'(r0);

    // Only slot_ctrl is checked here, because the R0 writes move the symbol ticks.
    check_timing = 1'b0;
    fork
      for (int j = 0; j < 26; j++) strobe_at(first + j * PERIOD);
      begin
        $display("first run-ahead descriptor before the deadline");
        expect_slot(-1, -1, 0, 8'h01);
        at_slot(1, r0_base - 300);
        send_slot(100, 2, 1);
        expect_slot(100, 2, 1, 0);
        at_slot(2, r0_base + 200);
        send_slot(100, 3, 0);
        expect_slot(100, 3, 0, 8'h01);
        at_slot(3, r0_base + 200);
        send_slot(100, 4, 1);
        expect_slot(100, 4, 0, 8'h01);
        expect_slot(100, 4, 1, 0);
        at_slot(4, r0_base + 200);
        send_slot(100, 5, 1);
        expect_slot(100, 5, 1, 0);

        $display("next slot's descriptor before the deadline with the count valid");
        at_slot(5, r0_base - 300);
        send_slot(100, 6, 1);
        at_slot(5, r0_base + 2000);
        if (contexts.size() != 6 || contexts[5].slot != 4'd5)
          fail("descriptor 100/6 bound in slot 100/5");
        expect_slot(100, 6, 1, 0);
        at_slot(7, r0_base - 300);
        send_slot(100, 8, 1);
        expect_slot(100, 7, 0, 8'h01);
        expect_slot(100, 8, 1, 0);
        at_slot(8, r0_base + 200);
        send_slot(100, 9, 1);
        expect_slot(100, 9, 1, 0);

        $display("R0 written while a descriptor is held");
        at_slot(9, r0_base + 200);
        send_slot(101, 0, 1);
        expect_slot(101, 0, 1, 0);
        at_slot(9, r0_base + 3000);
        r0 = 16'(r0_base - 1000);
        sender_r0 = r0_base - 1000;
        at_slot(10, sender_r0 + 200);
        send_slot(101, 1, 1);
        expect_slot(101, 1, 1, 0);
        at_slot(10, sender_r0 + 3000);
        r0 = 16'(r0_base + 2000);
        sender_r0 = r0_base + 2000;
        at_slot(11, sender_r0 + 200);
        send_slot(101, 2, 1);
        expect_slot(101, 2, 1, 0);

        // lower R0 ahead of the mark, so that the sender keeps the larger value for this slot
        at_slot(12, 300);
        r0 = 16'(r0_base);
        at_slot(12, sender_r0 + 200);
        send_slot(101, 3, 1);
        expect_slot(101, 3, 1, 0);
        sender_r0 = r0_base;
        at_slot(13, sender_r0 + 200);
        send_slot(101, 4, 1);
        expect_slot(101, 4, 1, 0);

        $display("error for no slot after the deadline, next slot without a descriptor");
        at_slot(14, r0_base + 200);
        send_err(1023, 15, CAUSE_CODE);
        expect_slot(101, 5, 0, 8'h03);

        $display("error for no slot after the deadline, next descriptor good");
        at_slot(15, r0_base + 200);
        send_err(1023, 15, CAUSE_CRC);
        send_slot(101, 6, 1);
        expect_slot(101, 6, 1, 0);

        $display("error for no slot before the deadline of a slot without a descriptor");
        at_slot(17, 300);
        send_err(1023, 15, CAUSE_CODE);
        expect_slot(101, 7, 0, 8'h03);
        at_slot(17, r0_base + 200);
        send_slot(101, 8, 1);
        expect_slot(101, 8, 1, 0);

        $display("error for no slot after a bound slot's input, next slot left out");
        at_slot(19, 300);
        send_slot(101, 9, 1);
        at_slot(19, 2000);
        send_err(1023, 15, CAUSE_CODE);
        expect_slot(101, 9, 1, 0);
        expect_slot(102, 0, 0, 8'h01);
        at_slot(21, 300);
        send_slot(102, 1, 1);
        expect_slot(102, 1, 1, 0);

        $display("receive reset with a descriptor held, slot ahead sent again");
        at_slot(21, r0_base + 200);
        send_slot(102, 2, 1);
        at_slot(21, r0_base + 3000);
        link_reset(100, 1);
        send_slot(102, 2, 1);
        expect_slot(102, 2, 1, 0);
      end
    join

    wait_start(25);
    repeat (20000) @(posedge clk);
    check_contexts();
    expect_count("descriptors bound", bound_total, 16);
    expect_count("descriptors dropped", dropped_desc_total, 2);
    expect_count("codeblocks dropped", cb_dropped_total, 1);
    expect_count("slot errors", error_total, 0);
    expect_count("aborts", abort_count, 0);
    if (errors == 0) $display("PASS: sender limits, %0d slots", starts);
    else $display("FAIL: %0d errors", errors);
  endtask

  int unsigned t;

  task automatic main_sections();
    $display("acquisition: no slot before the first strobe");
    repeat (5000) @(posedge clk);
    if (starts != 0 || locked) fail("timer started without a strobe");

    t = 6000;
    slot_ref.push_back(t); slot_cut.push_back(0);
    strobe_at(t);
    repeat (10) @(posedge clk);
    if (starts != 1 || !locked) fail("first strobe did not start a slot");

    $display("jitter within the window: +50, -60, +90, -90 cycles");
    begin
      automatic int jitter [4] = '{50, -60, 90, -90};
      for (int j = 0; j < 4; j++) begin
        t = t + PERIOD + jitter[j];
        slot_ref.push_back(t); slot_cut.push_back(0);
        strobe_at(t);
      end
    end

    $display("missing strobe");
    t = t + PERIOD;
    slot_ref.push_back(t); slot_cut.push_back(0);
    t = t + PERIOD + 10;
    slot_ref.push_back(t); slot_cut.push_back(0);
    strobe_at(t);

    $display("stray strobe in mid-slot");
    strobe_at(t + 40000);
    t = t + PERIOD;
    slot_ref.push_back(t); slot_cut.push_back(0);
    strobe_at(t);

    $display("strobe moved by 300 us");
    for (int j = 0; j < 3; j++) begin
      t = t + PERIOD;
      slot_ref.push_back(t); slot_cut.push_back(j == 2);
      strobe_at(t + 27000);
    end
    t = t + 27000;
    slot_ref.push_back(t); slot_cut.push_back(0);

    fork
      begin
        for (int j = 0; j < 14; j++) begin
          t = t + PERIOD;
          slot_ref.push_back(t); slot_cut.push_back(0);
          strobe_at(t);
        end
      end
      begin
        wait_start(12);
        if (missing_total != 4 || stray_total != 3 || reacquire_total != 1)
          fail($sformatf("strobe counts missing %0d stray %0d reacquire %0d",
                         missing_total, stray_total, reacquire_total));
        for (int s = 0; s < 12; s++) expect_slot(-1, -1, 0, 8'h01);

        $display("start at frame 517 slot 3");
        crs_cfg = '{ports: 3'd2, vshift: 3'd1, lte_rbs: 7'd100, lte_dc: 12'd636};
        after_start(12, 300);
        send_desc(517, 3, 0, 3);
        for (int i = 0; i < 3; i++) send_cb(517, 3, i, 1);
        expect_slot(517, 3, 1, 0);

        $display("descriptor for a past slot, then a duplicate");
        after_start(13, 300);
        crs_cfg.lte_dc = 12'd640;
        send_desc(517, 2, 0, 1);
        send_cb(517, 2, 0, 0);
        send_desc(517, 4, 0, 2);
        for (int i = 0; i < 2; i++) send_cb(517, 4, i, 1);
        send_desc(517, 4, 0, 2);
        for (int i = 0; i < 2; i++) send_cb(517, 4, i, 0);
        expect_slot(517, 4, 1, 0);

        $display("error for the previous slot after the next descriptor");
        after_start(14, 300);
        send_desc(517, 5, 0, 2);
        send_cb(517, 5, 0, 1);
        while (popped.size() < 6) @(posedge clk);
        dp_hold = 1'b1;
        send_cb(517, 5, 1, 0);
        expect_slot(517, 5, 1, 0);
        after_start(15, 300);
        send_desc(517, 6, 0, 2);
        send_err(517, 5, 1);
        for (int i = 0; i < 2; i++) send_cb(517, 6, i, 1);
        expect_slot(517, 6, 1, 0);
        repeat (200) @(posedge clk);
        if (abort_count != 1) fail("slot 517/5 was not aborted");
        if (ctx_aborted.exists(13)) fail("slot 517/4 was aborted");
        if (ctx_aborted.exists(15)) fail("slot 517/6 was aborted");
        dp_hold = 1'b0;

        $display("slot without a descriptor, then a bad descriptor");
        expect_slot(517, 7, 0, 8'h01);
        after_start(17, 300);
        send_desc(517, 8, 1, 2);
        expect_slot(517, 8, 0, 8'h05);

        $display("count reload after two descriptors with the same offset");
        after_start(18, 300);
        send_desc(518, 1, 0, 1);
        send_cb(518, 1, 0, 0);
        expect_slot(517, 9, 0, 8'h01);
        after_start(19, 300);
        send_desc(518, 2, 0, 1);
        send_cb(518, 2, 0, 1);
        expect_slot(518, 2, 1, 0);

        $display("datapath give-up with a codeblock missing, next descriptor held early");
        after_start(20, 300);
        send_desc(518, 3, 0, 2);
        send_cb(518, 3, 0, 1);
        expect_slot(518, 3, 1, 0);
        after_start(20, 85000);
        send_desc(518, 4, 0, 1);
        send_cb(518, 4, 0, 1);
        expect_slot(518, 4, 1, 0);

        $display("link crossing reset with a codeblock in flight");
        after_start(22, 300);
        send_desc(518, 5, 0, 2);
        send_cb(518, 5, 0, 1);
        expect_slot(518, 5, 1, 0);
        while (popped.size() < 10) @(posedge clk);
        dp_hold = 1'b1;
        send_cb(518, 5, 1, 0);
        expected_aborts.push_back({10'd518, 4'd5});
        repeat (2000) @(posedge clk);
        link_reset(100, 2);
        if (released_count != '0) fail("released count not cleared by the link reset");
        dp_hold = 1'b0;
        after_start(23, 300);
        send_desc(518, 6, 0, 1);
        send_cb(518, 6, 0, 1);
        expect_slot(518, 6, 1, 0);
        for (int s = 7; s <= 8; s++) expect_slot(518, s, 0, 8'h01);
      end
    join

    $display("strobe moved by 300 us with the count known, then relearned");
    for (int s = 9; s <= 11; s++) expect_slot(518 + s / 10, s % 10, 0, 8'h01);
    for (int j = 0; j < 3; j++) begin
      t = t + PERIOD;
      slot_ref.push_back(t); slot_cut.push_back(j == 2);
      strobe_at(t + 27000);
    end
    t = t + 27000;
    slot_ref.push_back(t); slot_cut.push_back(0);
    after_start(29, 300);
    send_desc(519, 1, 0, 1);
    send_cb(519, 1, 0, 1);
    expect_slot(519, 1, 1, 0);
    expect_slot(519, 2, 0, 8'h01);
    t = t + PERIOD;
    slot_ref.push_back(t); slot_cut.push_back(0);
    strobe_at(t);

    fork
      begin
        for (int j = 0; j < 3; j++) begin
          t = t + PERIOD;
          slot_ref.push_back(t); slot_cut.push_back(0);
          strobe_at(t);
        end
        for (int j = 0; j < 3; j++) begin
          t = t + PERIOD;
          slot_ref.push_back(t); slot_cut.push_back(j == 2);
          strobe_at(t + 27000);
        end
        t = t + 27000;
        slot_ref.push_back(t); slot_cut.push_back(0);
        for (int j = 0; j < 4; j++) begin
          t = t + PERIOD;
          slot_ref.push_back(t); slot_cut.push_back(0);
          strobe_at(t);
        end
      end
      begin
        int taken;

        $display("run-ahead: next descriptor after the deadline, its error before its strobe");
        at_slot(31, 300);
        send_desc(519, 3, 0, 2);
        for (int i = 0; i < 2; i++) send_cb(519, 3, i, 1);
        expect_slot(519, 3, 1, 0);
        at_slot(31, int'(r0) + 200);
        send_desc(519, 4, 0, 2);
        send_err(519, 4, 1);
        expect_slot(519, 4, 1, 0);
        expected_aborts.push_back({10'd519, 4'd4});
        at_slot(31, 88000);
        if (contexts[$].slot != 4'd3) fail("held descriptor 519/4 bound before its slot");
        if (abort_count != 2) fail("error of the held slot 519/4 applied before its slot");

        $display("run-ahead: codeblocks queued behind a held descriptor");
        at_slot(32, int'(r0) + 200);
        send_desc(519, 5, 0, 3);
        for (int i = 0; i < 3; i++) send_cb(519, 5, i, 1);
        expect_slot(519, 5, 1, 0);
        taken = popped.size();
        at_slot(32, 88000);
        if (popped.size() != taken) fail("codeblock of the held slot 519/5 taken before its slot");
        if (!aborted(519, 4) || aborted(519, 3)) fail("error of 519/4 not applied to it alone");
        at_slot(33, 3000);
        if (popped.size() != taken + 3) fail("codeblocks of 519/5 not taken after its slot start");

        $display("run-ahead: count relearned from a descriptor for the next slot");
        for (int s = 0; s < 4; s++) expect_slot(-1, -1, 0, 8'h01);
        at_slot(37, int'(r0) + 200);
        send_desc(600, 0, 0, 1);
        send_cb(600, 0, 0, 1);
        expect_slot(600, 0, 1, 0);

        $display("run-ahead: count reload after two descriptors with the same offset");
        at_slot(38, int'(r0) + 200);
        send_desc(600, 6, 0, 1);
        send_cb(600, 6, 0, 0);
        expect_slot(600, 1, 0, 8'h01);
        at_slot(39, int'(r0) + 200);
        send_desc(600, 7, 0, 1);
        send_cb(600, 7, 0, 1);
        expect_slot(600, 7, 1, 0);

        $display("run-ahead: link crossing reset after the deadline marks the next slot");
        at_slot(40, int'(r0) + 3000);
        link_reset(100, 0);
        expect_slot(600, 8, 0, 8'h03);
      end
    join

    wait_start(42);
    repeat (20000) @(posedge clk);

    check_contexts();

    $display("checking codeblocks and releases");
    begin
      int want [$];
      for (int i = 0; i < stored; i++) if (stored_forward[i]) want.push_back(i);
      if (popped != want) fail($sformatf("popped %p, expected %p", popped, want));
    end
    expect_count("released codeblocks", release_total, stored);
    expect_count("descriptors bound", bound_total, 15);
    expect_count("descriptors dropped", dropped_desc_total, 4);
    expect_count("bad descriptors", bad_total, 1);
    expect_count("codeblocks dropped", cb_dropped_total, 7);
    expect_count("empty slots", empty_total, 12 + 9 + 6);
    expect_count("slot errors", error_total, 4);
    expect_count("aborts", abort_count, 3);
    expect_count("CRC errors", crc_total, 2);
    expect_count("missing strobes", missing_total, 10);
    expect_count("stray strobes", stray_total, 7);
    expect_count("reacquisitions", reacquire_total, 3);
    if (flushed_ticks == 0) fail("no tick was flushed by a re-acquisition");
    else $display("  %-22s %0d", "flushed ticks", flushed_ticks);
    expect_count("contexts finished", ctx_finished, starts - 1);

    if (errors == 0) $display("PASS: slot timing, %0d slots", starts);
    else $display("FAIL: %0d errors", errors);
  endtask

  initial begin
    repeat (10) @(posedge clk);
    rst = 1'b0;

    if ($test$plusargs("sender_limits")) sender_limits();
    else main_sections();
    $finish;
  end

endmodule
