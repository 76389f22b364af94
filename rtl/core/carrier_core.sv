// Carrier datapath

module carrier_core
  import fallow_pkg::*;
#(
  parameter int CARRIER = 0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            slot_start,
  input  logic            bind_deadline,
  input  logic            sym_tick,
  input  logic [3:0]      sym_index,
  input  logic            sym_second,
  input  logic            sym_flush,
  input  crs_cfg_t        crs_cfg,
  input  logic            configured,
  input  logic            pattern_current,
  input  logic            fill_we,
  input  logic [5:0]      fill_addr,
  input  logic [31:0]     fill_data,
  output logic [1:0]      pattern_used,
  input  logic            link_xrst,
  input  logic            tx_xrst,
  input  logic            ev_rvalid,
  output logic            ev_rready,
  input  logic [35:0]     ev_rdata,
  output logic [6:0]      released_count,
  output logic            store_re,
  output logic [11:0]     store_raddr_even,
  output logic [11:0]     store_raddr_odd,
  input  logic [31:0]     store_rdata_even,
  input  logic [31:0]     store_rdata_odd,
  output logic            fb_we,
  output logic [FRAME_ADDR_W-1:0] fb_waddr,
  output logic [31:0]     fb_wdata,
  output logic            fb_word_inc,
  output logic [1:0]      fb_word_slot,
  input  logic [FRAME_SLOTS-1:0] fb_slots_read,
  output logic            rel_valid,
  input  logic            rel_ready,
  output logic [RELEASE_W-1:0] rel_data,
  output carrier_events_t events
);

  localparam int ROWS = 10;
  localparam logic [7:0] XRST_STATUS = 8'((1 << STATUS_EMPTY) | (1 << STATUS_INPUT_ERROR));

  // Register the shared slot timing in each carrier. The keep stops synthesis
  // from merging the four copies back into one register that fans out across
  // the device, which was the core clock's critical path.
  logic       timing_slot_start, timing_bind_deadline, timing_sym_tick, timing_sym_second;
  logic       timing_sym_flush;
  logic [3:0] timing_sym_index;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      timing_slot_start    <= 1'b0;
      timing_bind_deadline <= 1'b0;
      timing_sym_tick      <= 1'b0;
      timing_sym_index     <= '0;
      timing_sym_second    <= 1'b0;
      timing_sym_flush     <= 1'b0;
    end else begin
      timing_slot_start    <= slot_start;
      timing_bind_deadline <= bind_deadline;
      timing_sym_tick      <= sym_tick;
      timing_sym_index     <= sym_index;
      timing_sym_second    <= sym_second;
      timing_sym_flush     <= sym_flush;
    end

  // Register the receive crossing reset next to its loads as well, with a keep, because synthesis
  // merges the identical bridges of a link's two carriers into one flop. The crossing ends keep the
  // direct reset, so the logic below sees it one cycle after them. The event FIFO offers no beat
  // while the copy is high, the released count is zero when its crossing leaves reset, and the
  // store is not written again until the receive side has left reset and taken a new frame.
  logic local_link_xrst;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) local_link_xrst <= 1'b1;
    else     local_link_xrst <= link_xrst;

`ifndef SYNTHESIS
  // check the order that the late copy relies on
  always_ff @(posedge clk)
    if (!rst) begin
      if (local_link_xrst && ev_rvalid)
        $error("carrier_core: event beat offered while the receive reset is still applied");
      if (local_link_xrst && !link_xrst && released_count != '0)
        $error("carrier_core: released count %0d as its crossing leaves reset", released_count);
    end
`endif

  logic            ctx_valid, ctx_ready, ctx_done;
  slot_ctx_t       ctx;
  logic            cb_valid, cb_ready, cb_done;
  logic [12:0]     cb_base;
  logic [14:0]     cb_ncbp;
  logic            dp_fail, dp_fail_input, too_few_fail;
  logic            abort;
  logic [7:0]      abort_status_in;
  logic [9:0]      abort_frame;
  logic [3:0]      abort_slot;
  carrier_events_t control_events;

  // Bind slots and present codeblocks
  slot_ctrl #(.CARRIER(CARRIER)) control (
    .clk, .rst, .slot_start(timing_slot_start), .bind_deadline(timing_bind_deadline), .crs_cfg,
    .pattern_current, .configured,
    .link_xrst(local_link_xrst),
    .ev_rvalid, .ev_rready, .ev_rdata, .released_count,
    .ctx_valid, .ctx_ready, .ctx, .ctx_done,
    .cb_valid, .cb_ready, .cb_base, .cb_ncbp, .cb_done, .dp_fail, .dp_fail_input,
    .dp_fail_few(too_few_fail),
    .abort, .abort_status(abort_status_in), .abort_frame, .abort_slot,
    .events(control_events)
  );

  // Queue two contexts
  slot_ctx_t [1:0]  entry;
  logic [1:0]       entry_valid;
  logic [1:0]       entry_free;
  logic [1:0]       entry_abandon;
  logic [1:0]       entry_cut;
  logic [1:0]       entry_aborted;
  logic [1:0][7:0]  abort_status;
  logic             push_ptr, head_ptr;
  logic             push;

  logic [1:0]       counted, too_few_res, feed_done, write_done, release_done, release_finish;
  logic [1:0][2:0]  dc_mod6;
  logic [1:0][10:0] npos;
  logic [1:0][5:0]  nmask;
  logic [1:0][10:0] ndw;
  logic             bound;

  assign push = ctx_valid && ctx_ready;

  always_ff @(posedge clk)
    if (push) entry[push_ptr] <= ctx;

  // Compare each entry's allocation with the symbol of the next release, so the release path of
  // the writer selects a registered flag instead of comparing after its entry select
  logic [1:0] timing_in_alloc;

  always_ff @(posedge clk)
    for (int e = 0; e < 2; e++)
      timing_in_alloc[e] <= ({1'b0, sym_index} >= {1'b0, entry[e].s_first}) &&
                            ({1'b0, sym_index} < {1'b0, entry[e].s_first} + {1'b0, entry[e].l_len});

  // Free the oldest entry once every unit is done with it
  always_comb begin
    entry_free = '0;
    if (entry_valid[head_ptr] && counted[head_ptr] && feed_done[head_ptr] &&
        write_done[head_ptr] && release_done[head_ptr])
      entry_free[head_ptr] = 1'b1;
  end

  logic [1:0] valid_next;
  logic       push_ptr_next;

  always_comb begin
    valid_next    = entry_valid & ~entry_free;
    push_ptr_next = push_ptr;
    if (push) begin
      valid_next[push_ptr] = 1'b1;
      push_ptr_next        = ~push_ptr;
    end
  end

  // Register the ready from the next queue state to keep it off the control paths
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      entry_valid <= '0;
      push_ptr    <= 1'b0;
      head_ptr    <= 1'b0;
      ctx_done    <= 1'b0;
      ctx_ready   <= 1'b0;
    end else begin
      ctx_done    <= (entry_free != '0);
      entry_valid <= valid_next;
      push_ptr    <= push_ptr_next;
      ctx_ready   <= !valid_next[push_ptr_next];
      if (entry_free != '0) head_ptr <= ~head_ptr;
    end

  // Apply aborts by tag and give up contexts left unfinished at their last release
  // A last release that a re-acquisition issues at once cuts the slot, which is no input error.
  logic finish_flush;

  always_ff @(posedge clk or posedge rst)
    if (rst) finish_flush <= 1'b0;
    else     finish_flush <= timing_sym_flush;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      entry_abandon <= '0;
      entry_cut     <= '0;
      entry_aborted <= '0;
      abort_status  <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (push && push_ptr == 1'(e)) begin
          entry_abandon[e] <= 1'b0;
          entry_cut[e]     <= 1'b0;
          entry_aborted[e] <= 1'b0;
        end else begin
          if (abort && entry_valid[e] && entry[e].frame == abort_frame && entry[e].slot == abort_slot) begin
            entry_abandon[e] <= 1'b1;
            entry_aborted[e] <= 1'b1;
            abort_status[e]  <= abort_status_in;
          end
          if (release_finish[e] && !(write_done[e] && feed_done[e])) begin
            entry_abandon[e] <= 1'b1;
            entry_cut[e]     <= finish_flush;
          end

          // Fail a slot whose codeblocks are not all selected when the receive side resets,
          // because the store restarts at word 0 and overwrites them.
          if (local_link_xrst && entry_valid[e] && entry[e].has_data && entry[e].c != '0 &&
              !feed_done[e]) begin
            entry_abandon[e] <= 1'b1;
            entry_aborted[e] <= 1'b1;
            abort_status[e]  <= XRST_STATUS;
          end
        end
      end
    end

  // Flag the pattern banks of live contexts
  // A context is covered from its bind in the context register until its entry is freed. The
  // push moves it from one to the other at a clock edge, and an entry is freed only after the
  // count, the feed, the writer and the release are done with it.
  logic [1:0] bank_live;

  always_comb begin
    bank_live = '0;
    if (ctx_valid && ctx.has_data && ctx.reserve != '0) bank_live[ctx.bank] = 1'b1;
    for (int e = 0; e < 2; e++)
      if (entry_valid[e] && entry[e].has_data && entry[e].reserve != '0)
        bank_live[entry[e].bank] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) pattern_used <= '0;
    else     pattern_used <= bank_live;

`ifndef SYNTHESIS
  // check that both mask units read only banks flagged as in use
  always_ff @(posedge clk)
    if (!rst) begin
      if (mapper.scan.start && mapper.scan.ctx.reserve != '0 && !bank_live[mapper.scan.ctx.bank])
        $error("carrier_core: count scan starts on bank %0d, not flagged in use",
               mapper.scan.ctx.bank);
      if (mapper.scan.mem_read && mapper.scan.scan_ctx.reserve != '0 &&
          !bank_live[mapper.scan.bank_q])
        $error("carrier_core: count scan reads bank %0d, not flagged in use", mapper.scan.bank_q);
      if (writer.scatter_unit.scan.start && writer.scatter_unit.scan.ctx.reserve != '0 &&
          !bank_live[writer.scatter_unit.scan.ctx.bank])
        $error("carrier_core: scatter scan starts on bank %0d, not flagged in use",
               writer.scatter_unit.scan.ctx.bank);
      if (writer.scatter_unit.scan.mem_read && writer.scatter_unit.scan.scan_ctx.reserve != '0 &&
          !bank_live[writer.scatter_unit.scan.bank_q])
        $error("carrier_core: scatter scan reads bank %0d, not flagged in use",
               writer.scatter_unit.scan.bank_q);
    end
`endif

  // Count REs and issue selector jobs
  logic        job_valid, job_ready, job_done, flush;
  logic [12:0] job_base;
  logic [14:0] job_ncbp, job_k0p, job_row_step;
  logic [17:0] job_groups;
  logic [3:0]  job_qm;

  re_mapper mapper (
    .clk, .rst,
    .ctx_entry(entry), .fill_we, .fill_addr, .fill_data,
    .entry_valid, .entry_free, .entry_abandon, .entry_cut, .entry_aborted,
    .counted, .too_few_res, .dc_mod6, .npos, .nmask, .ndw, .feed_done, .too_few_fail, .bound,
    .cb_valid, .cb_ready, .cb_base, .cb_ncbp, .abort, .cb_done, .dp_fail, .dp_fail_input,
    .job_valid, .job_ready, .job_base, .job_ncbp, .job_k0p, .job_row_step, .job_groups, .job_qm,
    .flush, .job_done
  );

  // Select and interleave
  logic            grp_valid, grp_ready;
  logic [ROWS-1:0] grp_bits;

  bit_selector #(.ROWS(ROWS)) selector (
    .clk, .rst, .flush,
    .job_valid, .job_ready, .job_base, .job_ncbp, .job_k0p, .job_row_step, .job_groups, .job_qm,
    .store_re, .store_raddr_even, .store_raddr_odd, .store_rdata_even, .store_rdata_odd,
    .grp_valid, .grp_ready, .grp_bits, .grp_last(), .job_done
  );

  // Write and release symbol frames
  frame_writer #(.CARRIER(CARRIER), .ROWS(ROWS)) writer (
    .clk, .rst, .tx_xrst, .sym_tick(timing_sym_tick), .sym_index(timing_sym_index),
    .sym_second(timing_sym_second), .sym_flush(timing_sym_flush), .sym_in_alloc(timing_in_alloc),
    .ctx_entry(entry), .fill_we, .fill_addr, .fill_data,
    .entry_valid, .entry_free, .entry_abandon, .entry_aborted,
    .abort_status,
    .counted, .too_few_res, .dc_mod6, .npos, .nmask, .ndw,
    .write_done, .release_done, .release_finish,
    .grp_valid, .grp_ready, .grp_bits,
    .fb_we, .fb_waddr, .fb_wdata, .fb_word_inc, .fb_word_slot, .fb_slots_read,
    .rel_valid, .rel_ready, .rel_data
  );

  // Merge events
  // A datapath event that meets slot control's event of the same counter is paid a cycle later.
  logic owed_bad_desc, owed_slot_empty, owed_desc_bound;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      owed_bad_desc   <= 1'b0;
      owed_slot_empty <= 1'b0;
      owed_desc_bound <= 1'b0;
    end else begin
      owed_bad_desc   <= control_events.bad_desc && too_few_fail;
      owed_slot_empty <= control_events.slot_empty && too_few_fail;
      owed_desc_bound <= control_events.desc_bound && bound;
    end

  always_comb begin
    events            = control_events;
    events.bad_desc   = control_events.bad_desc | too_few_fail | owed_bad_desc;
    events.slot_empty = control_events.slot_empty | too_few_fail | owed_slot_empty;
    events.desc_bound = control_events.desc_bound | bound | owed_desc_bound;
  end

endmodule
