// Slot timer and release schedule

module slot_timer
  import fallow_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        strobe_in,
  input  logic [15:0] r0,
  input  logic [15:0] window,
  output logic        slot_start,
  output logic        bind_deadline,
  output logic        sym_tick,
  output logic [3:0]  sym_index,
  output logic        sym_second,
  output logic        sym_flush,
  output logic        locked,
  output logic        strobe_missing,
  output logic        strobe_stray,
  output logic        reacquire
);

  localparam logic [17:0] PERIOD = 18'(SLOT_CYCLES);

  // cycles from one symbol start to the next, less one for the down counters
  function automatic logic [14:0] symbol_gap(input logic [3:0] k);
    symbol_gap = '0;
    for (int i = 1; i < SYMBOLS; i++)
      if (k == 4'(i)) symbol_gap = 15'(symbol_start(i) - symbol_start(i-1) - 1);
  endfunction

  // synchronize and detect the rising edge
  logic strobe_sync, strobe_prev, rise;

  sync_bits #(.W(1)) strobe_sync_bits (.clk(clk), .rst(rst), .d(strobe_in), .q(strobe_sync));

  always_ff @(posedge clk or posedge rst)
    if (rst) strobe_prev <= 1'b0;
    else     strobe_prev <= strobe_sync;

  assign rise = strobe_sync & ~strobe_prev;

  // register the window edges
  logic [17:0] window_low, window_high;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_low  <= '0;
      window_high <= '0;
    end else begin
      window_low  <= (18'(window) >= PERIOD) ? 18'd0 : PERIOD - 18'(window);
      window_high <= PERIOD + 18'(window);
    end

  // release counters, one per slot in flight
  logic        rel_active   [2];
  logic        rel_deadline [2];
  logic [3:0]  rel_index    [2];
  logic [14:0] rel_remain   [2];
  logic        rel_held     [2];
  logic        alloc;

  // flush copies of the counters at a re-acquisition, older slot first
  logic        flush_valid    [2];
  logic        flush_deadline [2];
  logic [3:0]  flush_index    [2];
  logic        flush_busy;
  logic        flush_issue;
  logic [1:0]  flush_wait;
  logic        start_pending;

  assign flush_busy = flush_valid[0] | flush_valid[1];

  // classify the strobe against the flywheel
  logic [17:0] phase;
  logic [17:0] stray_gap;
  logic [1:0]  stray_run;
  logic        awaiting_late;
  logic        gap_ok;
  logic        acquire_start, strobe_start, fly_start, rephase, stray, reacq, missing;

  assign gap_ok        = (stray_gap >= window_low) && (stray_gap <= window_high);
  assign acquire_start = !locked && rise;
  assign strobe_start  = locked && rise && (phase >= window_low);
  assign rephase       = locked && rise && !strobe_start && awaiting_late;
  assign stray         = locked && rise && !strobe_start && !awaiting_late;
  assign reacq         = stray && (stray_run == 2'd2) && gap_ok;
  assign fly_start     = locked && !rise && (phase == PERIOD);

  // A late strobe may re-phase the slot only while its bind deadline is still ahead, so a wide
  // window never produces a second deadline for one slot.
  assign missing = awaiting_late && !rise &&
                   ((phase > 18'(window)) || !rel_deadline[~alloc]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      locked        <= 1'b0;
      phase         <= '0;
      awaiting_late <= 1'b0;
    end else begin
      if (acquire_start) locked <= 1'b1;

      if (acquire_start || strobe_start || fly_start || rephase || reacq)
        phase <= 18'd1;
      else if (phase != '1)
        phase <= phase + 18'd1;

      if (fly_start)
        awaiting_late <= 1'b1;
      else if (rise || missing)
        awaiting_late <= 1'b0;
    end

  // track runs of stray strobes one period apart
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stray_run <= '0;
      stray_gap <= '0;
    end else begin
      if (stray_gap != '1) stray_gap <= stray_gap + 18'd1;

      if (strobe_start || rephase || reacq) begin
        stray_run <= '0;
      end else if (stray) begin
        stray_gap <= 18'd1;
        stray_run <= (stray_run != 2'd0 && gap_ok) ? stray_run + 2'd1 : 2'd1;
      end else if (stray_run != 2'd0 && stray_gap > window_high) begin
        stray_run <= '0;
      end
    end

  // pick at most one natural release event a cycle, older counter first
  logic        older;
  logic [1:0]  due;
  logic        fire;
  logic        fire_sel;

  assign older = alloc;

  always_comb begin
    for (int i = 0; i < 2; i++)
      due[i] = rel_active[i] && (rel_remain[i] == '0);
    fire     = !flush_busy && !reacq && (due[0] || due[1]);
    fire_sel = due[older] ? older : ~older;
  end

  // pick the next flushed event
  logic flush_sel;

  assign flush_sel   = flush_valid[0] ? 1'b0 : 1'b1;
  assign flush_issue = flush_busy && !reacq && flush_wait == '0;

  // run the counters
  logic new_slot;

  assign new_slot = acquire_start || strobe_start || fly_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      alloc <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        rel_active[i]   <= 1'b0;
        rel_deadline[i] <= 1'b0;
        rel_index[i]    <= '0;
        rel_remain[i]   <= '0;
        rel_held[i]     <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 2; i++)
        if (rel_active[i] && rel_remain[i] != '0) rel_remain[i] <= rel_remain[i] - 15'd1;

      // Mark an event held back a cycle by the other slot's, and take the cycle off its next gap
      // so that the slot's later events stay timed from its own start.
      for (int i = 0; i < 2; i++)
        if (fire && fire_sel == 1'(i)) rel_held[i] <= 1'b0;
        else if (fire && due[i])       rel_held[i] <= 1'b1;

      if (fire) begin
        if (rel_deadline[fire_sel]) begin
          rel_deadline[fire_sel] <= 1'b0;
          rel_remain[fire_sel]   <= 15'd15 - 15'(rel_held[fire_sel]);
        end else if (rel_index[fire_sel] == 4'd13) begin
          rel_active[fire_sel] <= 1'b0;
        end else begin
          rel_index[fire_sel]  <= rel_index[fire_sel] + 4'd1;
          rel_remain[fire_sel] <= symbol_gap(rel_index[fire_sel] + 4'd1) - 15'(rel_held[fire_sel]);
        end
      end

      if (rephase)
        rel_remain[~alloc] <= 15'(r0 - 16'd17);

      if (reacq) begin
        rel_active[~alloc] <= 1'b0;
      end

      if (new_slot || reacq) begin
        rel_active[alloc]   <= 1'b1;
        rel_deadline[alloc] <= 1'b1;
        rel_index[alloc]    <= '0;
        rel_remain[alloc]   <= 15'(r0 - 16'd17);
        rel_held[alloc]     <= 1'b0;
        alloc               <= ~alloc;
      end
    end

  // drain the slots in flight at a re-acquisition, then start the new slot
  // A flushed bind deadline is followed by three idle cycles, so that the empty context it makes
  // reaches the frame writers before the slot's first release.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_pending <= 1'b0;
      flush_wait    <= '0;
      for (int j = 0; j < 2; j++) begin
        flush_valid[j]    <= 1'b0;
        flush_deadline[j] <= 1'b0;
        flush_index[j]    <= '0;
      end
    end else if (reacq) begin
      start_pending     <= 1'b1;
      flush_wait        <= '0;
      flush_valid[0]    <= rel_active[older];
      flush_deadline[0] <= rel_deadline[older];
      flush_index[0]    <= rel_index[older];
      flush_valid[1]    <= rel_active[~older];
      flush_deadline[1] <= rel_deadline[~older];
      flush_index[1]    <= rel_index[~older];
    end else if (flush_busy) begin
      if (flush_wait != '0) begin
        flush_wait <= flush_wait - 2'd1;
      end else if (flush_deadline[flush_sel]) begin
        flush_deadline[flush_sel] <= 1'b0;
        flush_wait                <= 2'd3;
      end else if (flush_index[flush_sel] == 4'd13)
        flush_valid[flush_sel] <= 1'b0;
      else
        flush_index[flush_sel] <= flush_index[flush_sel] + 4'd1;
    end else begin
      start_pending <= 1'b0;
    end

  // register the outputs
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_start     <= 1'b0;
      bind_deadline  <= 1'b0;
      sym_tick       <= 1'b0;
      sym_index      <= '0;
      sym_second     <= 1'b0;
      sym_flush      <= 1'b0;
      strobe_missing <= 1'b0;
      strobe_stray   <= 1'b0;
      reacquire      <= 1'b0;
    end else begin
      slot_start     <= new_slot || (start_pending && !flush_busy);
      strobe_missing <= missing;
      strobe_stray   <= stray && !reacq;
      reacquire      <= reacq;
      bind_deadline  <= 1'b0;
      sym_tick       <= 1'b0;
      sym_second     <= 1'b0;
      sym_flush      <= flush_issue;

      // Flag a release of the newer slot while the older one still has releases to come, so that
      // each carrier releases the right context when two slots' releases interleave. Flushed
      // events drain the older slot first.
      if (flush_issue) begin
        bind_deadline <= flush_deadline[flush_sel];
        sym_tick      <= !flush_deadline[flush_sel];
        sym_index     <= flush_index[flush_sel];
      end else if (fire) begin
        bind_deadline <= rel_deadline[fire_sel];
        sym_tick      <= !rel_deadline[fire_sel];
        sym_index     <= rel_index[fire_sel];
        sym_second    <= fire_sel != older && rel_active[older];
      end
    end

endmodule
