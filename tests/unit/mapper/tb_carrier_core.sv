// Carrier core unit testbench

`timescale 1ns / 1ps

module tb_carrier_core;
  import fallow_pkg::*;
  localparam int CASE_CARRIER = 1;
  localparam int MAX_BEATS    = 64;
  localparam int MAX_WORDS    = 16384;
  localparam int R0           = 4000;
  localparam int FIRST_START  = 50;
  localparam int READ_DELAY   = 700;

  // The abort's error report and the transmit reset fall into the fixed case's second frame,
  // which is written in cycles 929 to 1186 with the pattern load of each scan, and the receive
  // reset into its third frame, written in cycles 1188 to 1445.
  localparam int LATE_EVENT   = 1000;
  localparam int LINK_RESET   = 1300;

  // Read the case
  int          case_beats, case_slot_beats, case_abort_beats, case_words, case_frames, case_cbs;
  int          case_gap;
  int          case_total_words;
  logic [11:0] case_reserve;
  logic        case_bank;
  logic [24:0] case_crs;
  logic [9:0]  case_frame;
  logic [3:0]  case_slot, case_s, case_l;
  int          symbol_gap, slot_period;

  initial begin
    int fd;
    fd = $fopen("case.txt", "r");
    if (fd == 0) $fatal(1, "case.txt not found");
    if ($fscanf(fd, "%d %d %d %d %d %d %d %h %d %d %d %d %d %h %d", case_beats, case_slot_beats,
                case_abort_beats, case_words, case_frames, case_cbs, case_gap, case_crs, case_frame,
                case_slot, case_s, case_l, case_total_words, case_reserve, case_bank) != 15)
      $fatal(1, "case.txt is incomplete");
    $fclose(fd);
    symbol_gap  = case_gap;
    slot_period = R0 + SYMBOLS * case_gap + 1000;

    // Binding a bad descriptor needs a slot count, which a slot shorter than 84,000 cycles clears
    if ($test$plusargs("bad_second")) slot_period = SLOT_CYCLES;
  end

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.5 clk = ~clk;

  logic            slot_start, bind_deadline, sym_tick;
  logic [3:0]      sym_index;
  crs_cfg_t        crs_cfg;
  logic            ev_rvalid, ev_rready;
  logic [35:0]     ev_rdata;
  logic [6:0]      released_count;
  logic            store_re;
  logic [11:0]     store_raddr_even, store_raddr_odd;
  logic [31:0]     store_rdata_even, store_rdata_odd;
  logic            fb_we, fb_word_inc;
  logic [FRAME_ADDR_W-1:0] fb_waddr;
  logic [31:0]     fb_wdata;
  logic [1:0]      fb_word_slot;
  logic [FRAME_SLOTS-1:0] fb_slots_read;
  logic            rel_valid;
  logic [RELEASE_W-1:0] rel_data;
  carrier_events_t events;
  logic [1:0]      pattern_used;

  carrier_core #(.CARRIER(CASE_CARRIER)) dut (
    .clk, .rst, .slot_start, .bind_deadline, .sym_tick, .sym_index, .sym_second(1'b0), .sym_flush(1'b0),
    .crs_cfg,
    .configured(1'b1), .pattern_current(case_bank), .fill_we, .fill_addr, .fill_data,
    .pattern_used,
    .link_xrst, .tx_xrst,
    .ev_rvalid, .ev_rready, .ev_rdata, .released_count,
    .store_re, .store_raddr_even, .store_raddr_odd, .store_rdata_even, .store_rdata_odd,
    .fb_we, .fb_waddr, .fb_wdata, .fb_word_inc, .fb_word_slot, .fb_slots_read,
    .rel_valid, .rel_ready(1'b1), .rel_data, .events
  );

  assign crs_cfg = case_crs;

  // Fill both pattern banks from the first cycle, the bind's bank first, so the fill runs through
  // the core reset and the bind's bank is complete before the first slot. The other bank then
  // takes random writes while the slots run, as a COMMIT's fill of the bank that is not current.
  localparam int FILL_WORDS = 58;
  logic [39:0] fill_words [FILL_WORDS];
  logic        fill_we = 1'b0;
  logic [5:0]  fill_addr = '0;
  logic [31:0] fill_data = '0;
  int          fill_index = 0;
  bit          swap_banks = $test$plusargs("swap_banks");

  initial $readmemh("fill.hex", fill_words);

  always @(negedge clk) begin
    fill_we   = 1'b0;
    fill_addr = 6'($urandom);
    fill_data = $urandom;
    if (fill_index < FILL_WORDS) begin
      fill_we   = 1'b1;
      fill_addr = fill_words[fill_index][37:32] ^ {swap_banks, 5'd0};
      fill_data = fill_words[fill_index][31:0];
      fill_index++;
    end else if ($urandom % 8 == 0) begin
      fill_we   = 1'b1;
      fill_addr = {!case_bank, 5'($urandom)};
    end
  end

  int errors = 0;
  int cycle  = 0;

  // Variants: hold the reader so that late frames are skipped, or withhold the last codeblock so
  // that the slot is given up at its last release. The stalled reader gets both slots' data, so
  // the frames of the second slot find every frame slot busy.
  bit stall_reader = $test$plusargs("stall_reader");
  bit missing_cb   = $test$plusargs("missing_cb");
  bit abort_slot   = $test$plusargs("abort");
  bit tx_reset     = $test$plusargs("tx_reset");
  bit too_few      = $test$plusargs("too_few");
  bit link_reset   = $test$plusargs("link_reset");
  bit bad_second   = $test$plusargs("bad_second");
  bit two_slots    = !(stall_reader || missing_cb || abort_slot || tx_reset || too_few || link_reset ||
                       bad_second);
  bit both_fed     = two_slots || stall_reader;
  logic tx_xrst, link_xrst;

  assign tx_xrst = tx_reset && cycle >= LATE_EVENT && cycle < LATE_EVENT + 100;

  // The receive reset of that variant comes after every codeblock has been handed over and
  // while the last ones are still being selected
  assign link_xrst = link_reset && cycle >= LINK_RESET && cycle < LINK_RESET + 100;

  always @(posedge clk) cycle <= cycle + 1;

  // Model the codeblock store, registered address and registered output
  logic [31:0] store [8192];
  logic [31:0] read_even, read_odd;

  initial $readmemh("store.hex", store);

  always @(posedge clk) begin
    if (store_re) begin
      read_even <= store[{store_raddr_even, 1'b0}];
      read_odd  <= store[{store_raddr_odd, 1'b1}];
    end
    store_rdata_even <= read_even;
    store_rdata_odd  <= read_odd;
  end

  // Play the event beats after the first slot start
  logic [35:0] beats [MAX_BEATS];
  int          beat_index = 0;
  int          beat_count;
  logic        feeding = 1'b0;

  initial begin
    if (abort_slot) $readmemh("beats_abort.hex", beats);
    else            $readmemh("beats.hex", beats);
  end

  // The bad-descriptor variant marks the second slot's descriptor bad, as the receive side does,
  // and sends none of its codeblocks
  assign beat_count = both_fed ? case_beats : abort_slot ? case_abort_beats :
                      bad_second ? case_slot_beats + 9 :
                      missing_cb ? case_slot_beats - 2 : case_slot_beats;

  // The error report of the abort variant is held back until the second frame is under way, and
  // the second slot is held back until its own start
  assign ev_rvalid = feeding && beat_index < beat_count &&
                     !(abort_slot && beat_index == beat_count - 1 && cycle < LATE_EVENT) &&
                     !(beat_index >= case_slot_beats && cycle <= FIRST_START + slot_period);
  // The too-few variant clears the PRB bitmap of the first descriptor, so Q is below C
  always_comb begin
    ev_rdata = (beat_index < case_beats) ? beats[beat_index] : '0;
    if (too_few && beat_index >= 1 && beat_index <= 3) ev_rdata[31:0] = '0;
    if (too_few && beat_index == 4)                    ev_rdata[9:0]  = '0;
    if (bad_second && beat_index == case_slot_beats)   ev_rdata[14]   = 1'b1;
  end

  always @(posedge clk) begin
    if (ev_rvalid && ev_rready) beat_index <= beat_index + 1;
    if (slot_start) feeding <= 1'b1;
  end

  // Drive the slot timing
  always_comb begin
    int t;
    int k;
    slot_start    = 1'b0;
    bind_deadline = 1'b0;
    sym_tick      = 1'b0;
    sym_index     = '0;
    for (int s = 0; s < 2; s++) begin
      t = cycle - FIRST_START - s * slot_period;
      if (t == 0) slot_start = 1'b1;
      if (t == R0 - 16) bind_deadline = 1'b1;
      k = (t - R0) / symbol_gap;
      if (t >= R0 && (t - R0) % symbol_gap == 0 && k < SYMBOLS) begin
        sym_tick  = 1'b1;
        sym_index = 4'(k);
      end
    end
  end

  // Check frame words in publication order
  logic [31:0] expect_words [MAX_WORDS];
  int          word_count = 0;
  int          frame_count = 0;
  int          word_in_frame = 0;
  int          frame_words = 0;
  int          frame_slot = 0;
  int          frame_start = 0;
  bit          padded_frame;

  // Frame slots as the writer claims them. A frame takes the lowest free slot, and a slot is busy
  // from its claim until the reader toggles its read flag back to the claim flag. A lower slot
  // counts as passed over only if it was free for the last four cycles, which covers the cycle
  // the writer takes to choose. Each frame's slot is kept by slot number and symbol from H0.
  logic [FRAME_SLOTS-1:0] slot_claims = '0;
  logic [FRAME_SLOTS-1:0] free_history [4] = '{default: '0};
  int          written_slot [256];

  initial
    foreach (written_slot[i]) written_slot[i] = -1;

  initial begin
    $readmemh("expect.hex", expect_words);
    if ($test$plusargs("corrupt")) begin
      expect_words[40] = expect_words[40] ^ 32'h0000_0100;
      $display("note: expected word 40 corrupted on purpose");
    end
  end

  always @(posedge clk) begin
    // Frames in flight are lost in a transmit reset, and every frame slot is free again
    if (tx_xrst && frame_count < 2) begin
      frame_count   = 2;
      word_count    = 48;
      word_in_frame = 0;
    end
    if (tx_xrst) begin
      slot_claims = '0;
      foreach (written_slot[i]) written_slot[i] = -1;
    end
    for (int i = 3; i > 0; i--) free_history[i] = free_history[i - 1];
    free_history[0] = ~(slot_claims ^ fb_slots_read);

    if (fb_we != fb_word_inc) begin
      $display("ERROR: fb_we and fb_word_inc differ at cycle %0d", cycle);
      errors++;
    end
    if (fb_word_inc) begin
      if (word_count >= (two_slots ? case_total_words : case_words)) begin
        $display("ERROR: extra frame word %08x", fb_wdata);
        errors++;
      end else begin
        if (word_in_frame == 0) begin
          logic [FRAME_SLOTS-1:0] passed;
          frame_start = cycle;
          frame_words = 8 + (int'(expect_words[word_count + 6][15:0]) + 31) / 32 +
                        int'(expect_words[word_count + 6][31:16]);

          // claim the frame slot of H0
          frame_slot = int'(fb_waddr) / FRAME_SLOT_WORDS;
          passed = free_history[0] & free_history[1] & free_history[2] & free_history[3];
          if (frame_slot >= FRAME_SLOTS || !free_history[0][frame_slot]) begin
            $display("ERROR: frame %0d claims busy frame slot %0d at cycle %0d", frame_count, frame_slot, cycle);
            errors++;
          end else if ((passed & FRAME_SLOTS'((1 << frame_slot) - 1)) != '0) begin
            $display("ERROR: frame %0d claims frame slot %0d while slots %04b are free", frame_count,
                     frame_slot, passed);
            errors++;
          end
          if (frame_slot < FRAME_SLOTS) begin
            slot_claims[frame_slot] = !slot_claims[frame_slot];
            written_slot[{fb_wdata[19:16], fb_wdata[11:8]}] = frame_slot;
          end
        end
        padded_frame = (missing_cb && frame_count == case_frames - 1) || (abort_slot && frame_count == 1) ||
                       (link_reset && frame_count == 2);
        if (padded_frame && word_in_frame >= HEADER_WORDS) begin
          if (word_in_frame == frame_words - 1 && fb_wdata != 32'(1 << STATUS_ABORTED)) begin
            $display("ERROR: padded frame ends with %08x", fb_wdata);
            errors++;
          end
        end else if (fb_wdata !== expect_words[word_count]) begin
          $display("ERROR: frame %0d word %0d is %08x, expected %08x", frame_count, word_in_frame,
                   fb_wdata, expect_words[word_count]);
          errors++;
        end
        if (fb_waddr != FRAME_ADDR_W'(frame_slot * FRAME_SLOT_WORDS + word_in_frame) ||
            fb_word_slot != 2'(frame_slot)) begin
          $display("ERROR: frame %0d word %0d written at %0d, counted in frame slot %0d", frame_count,
                   word_in_frame, fb_waddr, fb_word_slot);
          errors++;
        end
        word_count++;
        if (word_in_frame == frame_words - 1) begin
          $display("frame %0d written, %0d words, cycles %0d to %0d", frame_count, frame_words,
                   frame_start, cycle);
          frame_count++;
          word_in_frame = 0;
        end else begin
          word_in_frame++;
        end
      end
    end
  end

  // Read buffered frames back after a delay, each from the frame slot its release names
  int read_due [$];
  int read_slot [$];

  always @(posedge clk or posedge rst)
    if (rst) begin
      fb_slots_read <= '0;
    end else if (tx_xrst) begin
      fb_slots_read <= '0;
      read_due.delete();
      read_slot.delete();
    end else begin
      if (rel_valid && rel_data[27:26] == KIND_BUFFERED && !stall_reader) begin
        read_due.push_back(cycle + READ_DELAY);
        read_slot.push_back(int'(rel_data[29:28]));
      end
      if (read_due.size() != 0 && read_due[0] == cycle) begin
        int slot;
        slot = read_slot.pop_front();
        void'(read_due.pop_front());
        fb_slots_read[slot] <= !fb_slots_read[slot];
      end
    end

  // Check that only the bind's bank is flagged, and only for a slot that selects a pattern
  logic [1:0] used_seen = '0;

  always @(posedge clk)
    if (!rst) begin
      used_seen <= used_seen | pattern_used;
      if (pattern_used[~case_bank] || (case_reserve == '0 && pattern_used != '0)) begin
        $display("ERROR: pattern banks %b flagged in use, selection %03x at bank %0d",
                 pattern_used, case_reserve, case_bank);
        errors++;
      end
    end

  // Check release entries
  int release_count = 0;
  int contexts_done = 0;
  int late_count    = 0;
  int fail_count    = 0;
  int bad_count     = 0;

  always @(posedge clk) begin
    if (dut.ctx_done) contexts_done++;
    if (rel_valid && rel_data[18 + STATUS_LATE]) late_count++;
    if (events.bad_desc) bad_count++;
    if (dut.dp_fail) fail_count++;
    if (rel_valid) begin
      logic [1:0] kind;
      logic [7:0] status;
      logic [3:0] symbol;
      logic       second;
      logic [1:0] want_kind;
      logic [7:0] want_status;
      int         want_slot;
      kind        = rel_data[27:26];
      status      = rel_data[25:18];
      symbol      = rel_data[3:0];
      second      = release_count >= SYMBOLS;
      want_kind   = ((!second || both_fed) && symbol >= case_s && symbol < case_s + case_l) ?
                    KIND_BUFFERED : KIND_SYNTH;
      want_status = (second && !both_fed) ? 8'(1 << STATUS_EMPTY) : 8'd0;
      if (stall_reader && want_kind == KIND_BUFFERED && (second || symbol >= case_s + FRAME_SLOTS)) begin
        want_kind   = KIND_SYNTH;
        want_status = 8'(1 << STATUS_LATE);
      end
      if (tx_reset && want_kind == KIND_BUFFERED && symbol < case_s + 2) begin
        want_kind   = KIND_SYNTH;
        want_status = 8'(1 << STATUS_LATE);
      end
      if (bad_second && second) begin
        want_kind   = KIND_SYNTH;
        want_status = 8'((1 << STATUS_EMPTY) | (1 << STATUS_BAD_DESC));
      end
      if (too_few && !second) begin
        want_kind   = KIND_SYNTH;
        want_status = 8'((1 << STATUS_EMPTY) | (1 << STATUS_BAD_DESC));
      end
      if ((abort_slot || link_reset) && !second && symbol >= case_s + (link_reset ? 3 : 2)) begin
        want_kind   = KIND_SYNTH;
        want_status = 8'((1 << STATUS_EMPTY) | (1 << STATUS_INPUT_ERROR));
      end
      if (kind != want_kind || status != want_status || symbol != 4'(release_count % SYMBOLS) ||
          rel_data[17:8] != case_frame ||
          rel_data[7:4] != (second ? case_slot + 4'd1 : case_slot)) begin
        $display("ERROR: release %0d is %08x", release_count, rel_data);
        errors++;
      end

      // a buffered frame is released from the frame slot it was written into
      want_slot = written_slot[{rel_data[7:4], symbol}];
      if (kind == KIND_BUFFERED && int'(rel_data[29:28]) != want_slot) begin
        $display("ERROR: release %0d names frame slot %0d, its frame was written into %0d",
                 release_count, rel_data[29:28], want_slot);
        errors++;
      end
      release_count++;
    end
  end

  initial begin
    $display("carrier core unit test: %0d beats, %0d frames a slot", case_slot_beats, case_frames);
    if (two_slots)    $display("variant: two slots with data");
    if (stall_reader) $display("variant: reader stalled, two slots with data");
    if (missing_cb)   $display("variant: last codeblock missing");
    if (abort_slot)   $display("variant: slot aborted by a CRC error");
    if (tx_reset)     $display("variant: transmit reset during the second frame");
    if (too_few)      $display("variant: fewer REs than codeblocks");
    if (bad_second)   $display("variant: second descriptor bad");
    if (link_reset)   $display("variant: receive reset while the last codeblocks are selected");
    repeat (10) @(posedge clk);
    rst = 1'b0;
    wait (cycle == FIRST_START + 2 * slot_period);
    $display("frames %0d/%0d, words %0d/%0d, releases %0d, contexts done %0d, released codeblocks %0d",
             frame_count, (two_slots ? 2 : 1) * case_frames, word_count,
             two_slots ? case_total_words : case_words, release_count, contexts_done,
             released_count);
    $display("late frames %0d, datapath failures %0d", late_count, fail_count);
    if (stall_reader) begin
      int held;
      held = case_frames < FRAME_SLOTS ? case_frames : FRAME_SLOTS;
      if (frame_count != held || late_count != 2 * case_frames - held || fail_count != 0) errors++;
    end else if (tx_reset) begin
      if (frame_count != 4 || late_count != 2 || fail_count != 0) errors++;
    end else if (abort_slot || link_reset) begin
      if (frame_count != (link_reset ? 3 : 2) || late_count != 0 || fail_count != 0) errors++;
    end else if (bad_second) begin
      if (frame_count != case_frames || word_count != case_words || late_count != 0 ||
          fail_count != 0 || bad_count != 1) errors++;
    end else if (too_few) begin
      if (frame_count != 0 || late_count != 0 || fail_count != 1 || bad_count != 1) errors++;
    end else begin
      if (frame_count != (two_slots ? 2 : 1) * case_frames ||
          word_count != (two_slots ? case_total_words : case_words) || late_count != 0) errors++;
      if (fail_count != (missing_cb ? 1 : 0)) errors++;
    end
    if (release_count != 2 * SYMBOLS || contexts_done != 2) errors++;
    $display("pattern banks flagged %b, selection %03x at bank %0d, %b at the end", used_seen,
             case_reserve, case_bank, pattern_used);
    if (pattern_used != '0 || (case_reserve != '0 && !used_seen[case_bank])) errors++;
    if (released_count != 7'(both_fed ? 2 * case_cbs : missing_cb ? case_cbs - 1 :
                             abort_slot ? 1 : link_reset ? 0 : case_cbs)) errors++;
    if (errors == 0) $display("PASS");
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
