// Symbol frame checker

`timescale 1ns/1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */

module frame_checker import fallow_tb_pkg::*; #(
  parameter int CARRIER = 0
) (
  input  logic        setup_done,
  input  logic [34:0] column,
  input  int          count,
  input  logic        core_reset,
  input  logic        board_reset,
  input  logic        link_reset,
  input  logic        finish,
  input  int          late_count,
  input  real         late_count_at,
  output logic        done
);

  localparam logic [2:0] DATA = 3'd0, IDLE0 = 3'd1, IDLE1 = 3'd2, START = 3'd3, FINISH = 3'd4;

  // A frame that waited for a busy channel carries LATE and is placed by its header, untimed.
  // It starts three columns after the end column of the frame before, with a column to spare.
  localparam int FLAG_LATE = 16;
  localparam real CHANNEL_GAP_NS = 4.0 * COLUMN_NS;

  // Of two frames released in one cycle on a channel, either may leave first and the other then
  // waits for it. Such a frame is checked on time as listed, or as a waiting frame with LATE.
  localparam int FLAG_MAY_WAIT = 32;

  // A frame that runs out of written words while it is sent keeps its header and goes on with
  // zeros to its trailer
  localparam int FLAG_INCOMPLETE = 64;
  localparam int HEADER_WORDS = 7;

  // The 150 us limit holds for an R0 of up to 97 us, the specification's derivation of R0
  localparam int LATENCY_R0_LIMIT = 8730;

  // A late frame is counted by the time its end column leaves, well within this margin
  localparam real LATE_COUNT_MARGIN_NS = 1000.0;

  // expected frames in file order
  logic [31:0] expect_words [$];
  int          expect_first [$];
  int          expect_length [$];
  int          expect_slot [$];
  int          expect_symbol [$];
  int          expect_flags [$];
  logic        expect_seen [$];
  int          entry_of [$];

  // frame being received
  logic [31:0] words [$];
  logic        in_frame;
  logic        corrupt;
  real         start_time;
  int          stray_columns;
  logic        core_cut, link_cut;
  int          core_cut_frames;

  // per-slot progress
  int          slot_passed [$];
  int          slot_failed [$];
  int          slot_skipped [$];
  int          passed, failed, skipped, marked, absent;
  int          first_frames;
  int          data_frames [11];

  // R0 that each slot started with
  int          slot_r0 [$];
  int          first_frames_beyond;

  // end column of the frame before, to see a frame that waited for the channel
  real         last_end;

  // frames that carry LATE since the last core reset, for the FRAME_LATE check
  real         core_released_at;
  real         late_end [$];
  logic        late_aborted [$];
  real         late_any_end [$];

  initial begin
    done = 1'b0;
    in_frame = 1'b0;
    corrupt = 1'b0;
    start_time = 0.0;
    stray_columns = 0;
    core_cut = 1'b0;
    link_cut = 1'b0;
    core_cut_frames = 0;
    passed = 0;
    failed = 0;
    skipped = 0;
    marked = 0;
    absent = 0;
    first_frames = 0;
    first_frames_beyond = 0;
    core_released_at = 0.0;
    last_end = -1.0;
    foreach (data_frames[i]) data_frames[i] = 0;
    wait (setup_done === 1'b1);
    load_expected();
  end

  // Take R0 at each slot start, where the board loads it, so that a slot keeps the R0 it
  // started with when the host writes a new one during the slot.
  initial begin
    wait (setup_done === 1'b1);
    foreach (slot_time[s]) begin
      if (slot_time[s] > $realtime) #(slot_time[s] - $realtime);
      slot_r0.push_back(r0_cycles);
    end
  end

  function automatic int r0_of(input int slot);
    if (slot >= 0 && slot < slot_r0.size()) r0_of = slot_r0[slot];
    else r0_of = r0_cycles;
  endfunction

  task automatic load_expected();
    string       path, word;
    int          fd, n, slot, symbol, length, flags, last_slot;
    logic [31:0] value;

    path = $sformatf("%s/expect%0d.txt", case_dir, CARRIER);
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "carrier %0d: cannot open %s", CARRIER, path);
    last_slot = -1;
    forever begin
      n = $fscanf(fd, "%s", word);
      if (n != 1) break;
      if (word != "frame") $fatal(1, "carrier %0d: unexpected token %s in %s", CARRIER, word, path);
      n = $fscanf(fd, "%d %d %d %d", slot, symbol, length, flags);
      if (n != 4 || slot < 0 || symbol < 0 || symbol > 13 || length < 0)
        $fatal(1, "carrier %0d: bad frame line in %s", CARRIER, path);
      expect_slot.push_back(slot);
      expect_symbol.push_back(symbol);
      expect_length.push_back(length);
      expect_flags.push_back(flags);
      expect_first.push_back(expect_words.size());
      expect_seen.push_back(1'b0);
      for (int j = 0; j < length; j++) begin
        n = $fscanf(fd, "%h", value);
        if (n != 1) $fatal(1, "carrier %0d: short frame in %s", CARRIER, path);
        expect_words.push_back(value);
      end
      if (slot > last_slot) last_slot = slot;
    end
    $fclose(fd);

    // index by slot and symbol
    for (int i = 0; i < (last_slot + 1) * 14; i++) entry_of.push_back(-1);
    for (int i = 0; i <= last_slot; i++) begin
      slot_passed.push_back(0);
      slot_failed.push_back(0);
      slot_skipped.push_back(0);
    end
    foreach (expect_slot[e]) begin
      if (entry_of[expect_slot[e] * 14 + expect_symbol[e]] >= 0)
        $fatal(1, "carrier %0d: slot %0d symbol %0d listed twice", CARRIER, expect_slot[e], expect_symbol[e]);
      entry_of[expect_slot[e] * 14 + expect_symbol[e]] = e;
    end
    $display("carrier %0d: %0d expected frames in %0d slots from %s", CARRIER, expect_slot.size(),
             last_slot + 1, path);
  endtask

  function automatic logic [31:0] frame_crc(input int length);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int j = 0; j < length; j++) crc = crc32_word(crc, words[j]);
    frame_crc = ~crc;
  endfunction

  // Check a whole frame's header by the interface rules alone, so that the model and the RTL
  // cannot agree on a wrong size.
  function automatic string header_problem(input int length);
    int          qm, layers, npos, ndw, prbs, bits;
    logic [31:0] format_word, sizes_word;
    format_word = words[1];
    sizes_word = words[6];
    qm = int'(format_word[23:16]);
    layers = int'(format_word[31:24]);
    npos = int'(sizes_word[15:0]);
    ndw = int'(sizes_word[31:16]);
    prbs = $countones(words[2]) + $countones(words[3]) + $countones(words[4]) + $countones(words[5]);
    bits = npos * layers * qm;
    header_problem = "";
    if (npos == 0) begin
      if (qm != 0 || layers != 0 || prbs != 0 || ndw != 0 || length != 9)
        header_problem = $sformatf("frame without data has Qm %0d, %0d layers, %0d PRBs, ndw %0d, %0d words",
                                   qm, layers, prbs, ndw, length);
    end else if (!(qm == 2 || qm == 4 || qm == 6 || qm == 8 || qm == 10) || layers < 1 || layers > 4) begin
      header_problem = $sformatf("Qm %0d with %0d layers", qm, layers);
    end else if (npos != 12 * prbs || bits > 40704) begin
      header_problem = $sformatf("npos %0d over %0d PRBs, %0d bits a symbol", npos, prbs, bits);
    end else if (ndw != (bits + 31) / 32 || length != 7 + (npos + 31) / 32 + ndw + 2) begin
      header_problem = $sformatf("ndw %0d and %0d words for npos %0d at W = %0d", ndw, length, npos,
                                 layers * qm);
    end else begin
      data_frames[qm]++;
    end
  endfunction

  task automatic fail_frame(input int slot, input int symbol, input string why);
    failed++;
    frames_failed++;
    if (slot >= 0 && slot < slot_failed.size()) slot_failed[slot]++;
    $display("%t FAIL carrier %0d slot %0d symbol %0d: %s", $realtime, CARRIER, slot, symbol, why);
  endtask

  task automatic report_slot(input int slot);
    $display("%t carrier %0d slot %0d: %0d passed, %0d failed, %0d not compared", $realtime, CARRIER,
             slot, slot_passed[slot], slot_failed[slot], slot_skipped[slot]);
  endtask

  // place the frame by its start time
  task automatic locate(output int slot, output int symbol, output real offset);
    real best, distance, relative;
    best = 1.0e12;
    slot = -1;
    symbol = -1;
    offset = 0.0;
    foreach (slot_time[s]) begin
      relative = start_time - slot_time[s];
      if (relative > 0.0 && relative < 2.0 * SLOT_NS) begin
        for (int k = 0; k < 14; k++) begin
          distance = relative - release_ns(r0_of(s), k);
          if ((distance < 0.0 ? -distance : distance) < best) begin
            best = distance < 0.0 ? -distance : distance;
            slot = s;
            symbol = k;
            offset = distance;
          end
        end
      end
    end
  endtask

  // frames that may be absent, are released early or wait for their channel are placed by their
  // header and not timed
  function automatic logic untimed(input int flags);
    untimed = (flags & (FLAG_ABSENT | FLAG_EARLY | FLAG_LATE)) != 0;
  endfunction

  function automatic logic placed_by_header(input int flags);
    placed_by_header = untimed(flags) || (flags & FLAG_MAY_WAIT) != 0;
  endfunction

  // expected word j of entry e, with the status word and CRC of a frame that waited
  function automatic logic [31:0] expected_word(input int e, input int j, input logic waited,
                                                input logic [31:0] status_word,
                                                input logic [31:0] crc);
    if (waited && j == expect_length[e] - 2)      expected_word = status_word;
    else if (waited && j == expect_length[e] - 1) expected_word = crc;
    else                                           expected_word = expect_words[expect_first[e] + j];
  endfunction

  task automatic check_frame(input string ending);
    int          slot, symbol, e, length, mismatch, named, other, declared, flags, zeros_from;
    real         offset, latency, late_delay;
    logic [31:0] header, listed, sizes;
    logic [31:0] trailer, crc, status_word;
    logic        waited;
    logic        crc_good, exact, acceptable, cut_short, well_formed;
    string       problem;

    length = words.size();
    locate(slot, symbol, offset);

    // Every frame at the pins must end with a CRC word over its words and an end column, at the
    // length that its H6 declares. Only a transmit reset may cut a frame short.
    cut_short = corrupt || ending != "";
    link_cut |= link_reset === 1'b1;
    sizes = (length >= 7) ? words[6] : 32'd0;
    declared = (length >= 7) ? 7 + (int'(sizes[15:0]) + 31) / 32 + int'(sizes[31:16]) + 2 : -1;
    crc_good = !corrupt && length >= 9 && frame_crc(length - 1) == words[length - 1];
    well_formed = !cut_short && crc_good && length == declared;
    trailer = (length >= 2) ? words[length - 2] : 32'd0;
    if (cut_short && !link_cut) begin
      other_failures++;
      $display("%t FAIL carrier %0d: frame cut after %0d words without a transmit reset%s", $realtime, CARRIER,
               length, ending);
    end else if (!cut_short && !well_formed) begin
      other_failures++;
      $display("%t FAIL carrier %0d: frame of %0d words, H6 declares %0d, CRC %s", $realtime, CARRIER, length,
               declared, crc_good ? "good" : "bad");
    end
    if (core_cut && !cut_short) begin
      core_cut_frames++;
      $display("%t carrier %0d: frame of %0d words in flight at the core reset, status %02h, CRC %s, H6 declares %0d",
               $realtime, CARRIER, length, trailer[7:0], crc_good ? "good" : "bad", declared);
    end
    // note every whole frame with LATE since the last core reset, and those the reset finished
    if (well_formed && trailer[3] && (start_time > core_released_at || (core_cut && trailer[4]))) begin
      late_end.push_back($realtime);
      late_aborted.push_back(core_cut && trailer[4]);
    end
    if (well_formed && trailer[3])
      late_any_end.push_back($realtime);

    e = (slot >= 0 && slot * 14 + symbol < entry_of.size()) ? entry_of[slot * 14 + symbol] : -1;

    // A slot cut short by a reset or a re-acquisition may release its frames early, so a frame
    // whose header names another symbol or slot than the nearest release is taken as the frame
    // it names in that slot, the one after or one of the two before. With an R0 above a tenth
    // of a slot the releases that a re-acquisition issues at once lie nearer to the releases of
    // the slot before their own.
    header = (length >= 1) ? words[0] : 32'hFFFFFFFF;
    named = int'(header[15:8]);
    listed = (e >= 0) ? expect_words[expect_first[e]] : 32'd0;
    if (header[7:0] == 8'(CARRIER) && named <= 13 && (named != symbol || header != listed) && slot >= 0) begin
      for (int s = slot + 1; s >= 0 && s >= slot - 2; s--) begin
        other = (s * 14 + named < entry_of.size()) ? entry_of[s * 14 + named] : -1;
        listed = (other >= 0) ? expect_words[expect_first[other]] : 32'd0;
        if (other >= 0 && placed_by_header(expect_flags[other]) && !expect_seen[other] &&
            header[23:16] == listed[23:16]) begin
          offset = start_time - slot_time[s] - release_ns(r0_of(s), named);
          $display("%t carrier %0d: frame of slot %0d symbol %0d came %0.1f us off its release", $realtime,
                   CARRIER, s, named, offset / 1000.0);
          slot = s;
          symbol = named;
          e = other;
          break;
        end
      end
    end

    if (e < 0) begin
      fail_frame(slot, symbol, $sformatf("extra frame of %0d words%s", length, ending));
      return;
    end
    if (expect_seen[e]) begin
      fail_frame(slot, symbol, "frame received twice");
      return;
    end
    expect_seen[e] = 1'b1;

    // take a frame that may wait as waiting when it carries LATE, and expect LATE with its CRC
    // The changed status word and CRC are kept apart from the expected words, because Icarus
    // does not run a queue local to this task.
    flags = expect_flags[e];
    waited = 1'b0;
    status_word = (expect_length[e] >= 9) ? expect_words[expect_first[e] + expect_length[e] - 2] : 32'd0;
    if ((flags & FLAG_MAY_WAIT) != 0 && trailer[3] && expect_length[e] >= 9 && !status_word[3]) begin
      flags |= FLAG_LATE;
      waited = 1'b1;
      status_word[3] = 1'b1;
      crc = 32'hFFFFFFFF;
      for (int j = 0; j < expect_length[e] - 2; j++) crc = crc32_word(crc, expect_words[expect_first[e] + j]);
      crc = ~crc32_word(crc, status_word);
    end

    // A frame that found its channel busy must leave after its release, as soon as the frame
    // before it and the two idle columns have gone.
    if ((flags & FLAG_LATE) != 0) begin
      late_delay = start_time - slot_time[slot] - release_ns(r0_of(slot), symbol);
      $display("%t carrier %0d slot %0d symbol %0d: frame left %0.3f us after its release, %0.0f ns after the end of the frame before",
               $realtime, CARRIER, slot, symbol, late_delay / 1000.0, start_time - last_end);
      if (late_delay <= RELEASE_TOLERANCE_NS + COLUMN_NS || last_end < 0.0 ||
          start_time - last_end > CHANNEL_GAP_NS)
        fail_frame(slot, symbol, "frame expected to wait for its busy channel did not leave as the channel freed");
    end

    // Time the end column of symbol 0 from its slot's strobe. A slot with an R0 above the range
    // of the 150 us limit is reported apart.
    if (symbol == 0 && ending == "" && !untimed(flags) && r0_of(slot) > LATENCY_R0_LIMIT) begin
      first_frames_beyond++;
      $display("%t carrier %0d slot %0d symbol 0: frame ends %0.3f us after the strobe with R0 %0d, limit not applied",
               $realtime, CARRIER, slot, ($realtime - slot_time[slot]) / 1000.0, r0_of(slot));
    end else if (symbol == 0 && ending == "" && !untimed(flags)) begin
      latency = $realtime - slot_time[slot];
      first_frames++;
      if (latency > first_frame_worst[CARRIER]) begin
        first_frame_worst[CARRIER] = latency;
        first_frame_slot[CARRIER] = slot;
      end
      if (latency > FIRST_FRAME_LIMIT_NS) begin
        other_failures++;
        $display("%t FAIL carrier %0d slot %0d symbol 0: frame ends %0.3f us after the strobe, limit %0.0f us",
                 $realtime, CARRIER, slot, latency / 1000.0, FIRST_FRAME_LIMIT_NS / 1000.0);
      end
    end

    // compare word by word
    mismatch = -1;
    for (int j = 0; j < expect_length[e] && j < length; j++)
      if (mismatch < 0 && words[j] !== expected_word(e, j, waited, status_word, crc)) mismatch = j;
    exact = !corrupt && mismatch < 0 && length == expect_length[e];

    // Accept a frame that may run out of words when it matches up to its first differing word
    // after the header, is zero from there to the trailer and carries the listed trailer. Its CRC
    // covers the words as sent.
    if ((flags & FLAG_INCOMPLETE) != 0 && exact) begin
      $display("%t carrier %0d slot %0d symbol %0d: frame that may run out of written words arrived whole",
               $realtime, CARRIER, slot, symbol);
    end else if ((flags & FLAG_INCOMPLETE) != 0 && well_formed && length == expect_length[e] &&
                 mismatch >= HEADER_WORDS && mismatch < length - 2) begin
      zeros_from = mismatch;
      for (int j = mismatch; j < length - 2; j++) if (words[j] !== 32'd0) zeros_from = -1;
      if (zeros_from >= 0 && words[length - 2] === expected_word(e, length - 2, waited, status_word, crc)) begin
        exact = 1'b1;
        $display("%t carrier %0d slot %0d symbol %0d: frame ran out of written words, zero from word %0d of %0d",
                 $realtime, CARRIER, slot, symbol, zeros_from, length);
      end
    end

    // A frame that the core reset met in flight is finished whole, with ABORTED unless it was
    // already complete
    if (core_cut && !cut_short && !exact && !trailer[4]) begin
      other_failures++;
      $display("%t FAIL carrier %0d slot %0d symbol %0d: frame in flight at the core reset differs and is not ABORTED",
               $realtime, CARRIER, slot, symbol);
    end

    // check the header by the interface rules, except in a frame the core reset finished
    problem = "";
    if (crc_good && ending == "" && !(core_cut && trailer[4]))
      problem = header_problem(length);

    if (problem != "") begin
      fail_frame(slot, symbol, {"header: ", problem});
    end else if (expect_flags[e] / 2 % 2 == 1) begin
      skipped++;
      slot_skipped[slot]++;
    end else begin
      // a marked frame may stand in where the flags allow it, and for an early frame only a short
      // one that carries CUT
      acceptable = expect_flags[e] % 2 == 1 && well_formed &&
                   words[0] == expect_words[expect_first[e]] && (trailer[7:0] & 8'h3B) != 8'h00;
      if ((expect_flags[e] & FLAG_EARLY) != 0)
        acceptable = acceptable && length == 9 && trailer[5];

      if (!untimed(flags)) begin
        residual.push_back(offset);
        residual_carrier.push_back(CARRIER);
        residual_slot.push_back(slot);
        residual_symbol.push_back(symbol);
        residual_passed.push_back(exact || acceptable);
      end

      if (cut_short && expect_flags[e] / 4 % 2 == 1) begin
        // a frame cut by a transmit reset counts as absent
        absent++;
        $display("%t carrier %0d slot %0d symbol %0d: frame cut after %0d words%s", $realtime,
                 CARRIER, slot, symbol, length, link_cut ? " by a transmit reset, allowed" : "");
      end else if (exact || acceptable) begin
        passed++;
        frames_passed++;
        slot_passed[slot]++;
        if (!exact) marked++;
      end else if (corrupt || ending != "") begin
        fail_frame(slot, symbol, $sformatf("corrupt frame (%0d words%s)", length, ending));
      end else if (mismatch >= 0) begin
        fail_frame(slot, symbol, $sformatf("word %0d is %08h, expected %08h (%0d words, %0d expected, CRC %s, status %02h)",
                   mismatch, words[mismatch], expected_word(e, mismatch, waited, status_word, crc), length,
                   expect_length[e], crc_good ? "good" : "bad", trailer[7:0]));
      end else begin
        fail_frame(slot, symbol, $sformatf("%0d words, expected %0d", length, expect_length[e]));
      end
    end
    if (symbol == 13) report_slot(slot);
  endtask

  // frame layer
  always @(count) begin
    if (setup_done === 1'b1 && !done && count != 0) begin
      case (column[34:32])
        START: begin
          if (in_frame) check_frame(", cut by a start column");
          in_frame = 1'b1;
          corrupt = 1'b0;
          core_cut = 1'b0;
          link_cut = link_reset === 1'b1;
          words.delete();
          start_time = $realtime;
        end
        DATA: begin
          if (in_frame) words.push_back(column[31:0]);
          else begin
            if (stray_columns == 0)
              $display("%t carrier %0d: data column %08h outside a frame", $realtime, CARRIER, column[31:0]);
            stray_columns++;
          end
        end
        FINISH: begin
          if (in_frame) check_frame("");
          in_frame = 1'b0;
          last_end = $realtime;
        end
        IDLE0, IDLE1: begin
          if (in_frame) check_frame(", cut by an idle column");
          in_frame = 1'b0;
        end
        default: begin
          if (in_frame) begin
            corrupt = 1'b1;
            words.push_back(32'd0);
          end
        end
      endcase
    end
  end

  // note the resets that meet a frame in flight
  always @(posedge core_reset) if (in_frame) core_cut = 1'b1;

  // Start the count of late frames again at the board reset, which alone clears FRAME_LATE.
  always @(posedge board_reset) begin
    late_end.delete();
    late_aborted.delete();
    late_any_end.delete();
  end

  always @(negedge core_reset) core_released_at = $realtime;
  always @(posedge link_reset) if (in_frame) link_cut = 1'b1;

  // Compare the late frames with the FRAME_LATE value that the host read at the end. Every whole
  // frame with LATE that left after the last core reset, and every frame that the reset finished
  // with ABORTED and LATE, must be counted by then. FRAME_LATE counts each frame once, so it may not
  // exceed the frames with LATE since the board reset that had left by then or within the margin,
  // together with the frames allowed to be absent, which an output test mode counts unseen.
  task automatic check_late_count();
    int needed, aborted, possible;
    needed = 0;
    aborted = 0;
    possible = absent;
    if (late_count_at < 0.0 || late_count_at < core_released_at) begin
      other_failures++;
      $display("FAIL carrier %0d: FRAME_LATE was not read after the last core reset, the late frames go unchecked",
               CARRIER);
      return;
    end
    foreach (late_end[i])
      if (late_end[i] < late_count_at - LATE_COUNT_MARGIN_NS) begin
        needed++;
        if (late_aborted[i]) aborted++;
      end
    foreach (late_any_end[i])
      if (late_any_end[i] < late_count_at + LATE_COUNT_MARGIN_NS)
        possible++;
    if (late_count < needed) begin
      other_failures++;
      $display("FAIL carrier %0d: %0d frames left with LATE since the last core reset (%0d of them ABORTED at it), FRAME_LATE reads %0d",
               CARRIER, needed, aborted, late_count);
    end else if (late_count > possible) begin
      other_failures++;
      $display("FAIL carrier %0d: FRAME_LATE reads %0d, more than the %0d frames that left with LATE since the board reset or were allowed to be absent",
               CARRIER, late_count, possible);
    end else begin
      $display("carrier %0d: FRAME_LATE reads %0d, covering the %0d frames that left with LATE since the last core reset (%0d of them ABORTED at it)",
               CARRIER, late_count, needed, aborted);
    end
  endtask

  // An output link enters and leaves test mode only between slots, so each slot whose frames
  // could meet a test mode of this carrier's link must arrive whole or not at all. A slot's
  // frames leave from its first release to its last release plus the longest frame.
  localparam real LONGEST_FRAME_NS = 60000.0;

  task automatic check_test_slots();
    int   slots, arrived, missing, partial;
    real  first, last, from, to;
    logic touched, reset;

    slots = 0;
    foreach (expect_slot[e]) if (expect_slot[e] + 1 > slots) slots = expect_slot[e] + 1;
    partial = 0;
    for (int s = 0; s < slots && s < slot_time.size(); s++) begin
      first = slot_time[s] + release_ns(r0_of(s), 0);
      last = slot_time[s] + release_ns(r0_of(s), 13) + LONGEST_FRAME_NS;
      touched = 1'b0;
      foreach (tx_test_link[i]) begin
        from = tx_test_from[i];
        to = (tx_test_to[i] < 0.0) ? $realtime : tx_test_to[i];
        if (tx_test_link[i] == CARRIER / 2 && first < to && last > from) touched = 1'b1;
      end
      if (!touched) continue;

      // a slot that a transmit reset met may lose frames to the reset as well
      reset = 1'b0;
      foreach (link_reset_from[i]) begin
        to = (link_reset_to[i] < 0.0) ? $realtime : link_reset_to[i];
        if (first < to && last > link_reset_from[i]) reset = 1'b1;
      end
      if (reset) begin
        test_slots_reset[CARRIER]++;
        $display("carrier %0d slot %0d: near an output test mode and a transmit reset, not judged", CARRIER, s);
        continue;
      end

      arrived = 0;
      missing = 0;
      foreach (expect_slot[e])
        if (expect_slot[e] == s && expect_flags[e] / 2 % 2 == 0) begin
          if (expect_seen[e]) arrived++;
          else                missing++;
        end
      test_slots_judged[CARRIER]++;
      test_slot_absent[CARRIER] += missing;
      if (arrived != 0 && missing != 0) begin
        partial++;
        $display("FAIL carrier %0d slot %0d: %0d of %0d frames arrived near an output test mode, a slot must arrive whole or not at all",
                 CARRIER, s, arrived, arrived + missing);
      end else if (missing == 0) begin
        $display("carrier %0d slot %0d: whole near an output test mode (%0d frames)", CARRIER, s, arrived);
      end else begin
        $display("carrier %0d slot %0d: absent near an output test mode (%0d frames)", CARRIER, s, missing);
      end
    end
    if (partial != 0) other_failures++;
  endtask

  // look for missing frames at the end
  always @(posedge finish) begin
    int missing;
    missing = 0;
    if (in_frame) check_frame(", cut by the end of the run");
    foreach (expect_slot[e]) begin
      if (!expect_seen[e] && expect_flags[e] / 4 % 2 == 1) begin
        absent++;
      end else if (!expect_seen[e] && expect_flags[e] / 2 % 2 == 0) begin
        missing++;
        failed++;
        frames_failed++;
        if (missing <= 10)
          $display("%t FAIL carrier %0d slot %0d symbol %0d: missing frame", $realtime, CARRIER,
                   expect_slot[e], expect_symbol[e]);
      end
    end
    if (stray_columns != 0) begin
      $display("%t FAIL carrier %0d: %0d data columns outside a frame", $realtime, CARRIER, stray_columns);
      other_failures++;
    end
    $display("carrier %0d: %0d passed (%0d marked), %0d failed, %0d missing, %0d absent as allowed, %0d not compared, %0d in flight at a core reset",
             CARRIER, passed, marked, failed, missing, absent, skipped, core_cut_frames);
    $display("carrier %0d: data frames by Qm: 2: %0d, 4: %0d, 6: %0d, 8: %0d, 10: %0d", CARRIER,
             data_frames[2], data_frames[4], data_frames[6], data_frames[8], data_frames[10]);
    if (first_frames != 0)
      $display("carrier %0d: strobe to end of symbol 0 at most %0.3f us (slot %0d) over %0d slots", CARRIER,
               first_frame_worst[CARRIER] / 1000.0, first_frame_slot[CARRIER], first_frames);
    if (first_frames_beyond != 0)
      $display("carrier %0d: %0d symbol 0 frames of slots with R0 above %0d cycles not held to the limit", CARRIER,
               first_frames_beyond, LATENCY_R0_LIMIT);
    check_late_count();
    check_test_slots();
    done = 1'b1;
  end

endmodule

// Symbol buffer write-before-read monitor

module buffer_monitor import fallow_tb_pkg::*; #(
  parameter int CARRIER = 0
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        fb_we,
  input  logic [12:0] fb_waddr,
  input  logic [31:0] fb_wdata,
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        tx_re,
  input  logic [12:0] tx_raddr,
  input  logic        frame_read,
  input  logic        reader_late,
  input  logic        finish,
  output logic        done
);

  localparam int SLOTS = 4;
  localparam int SLOT_WORDS = 1536;
  localparam int HEADER_WORDS = 7;

  // write side, per buffer word and frame slot
  real         written_at [SLOTS * SLOT_WORDS];
  real         claimed_at [SLOTS];
  int          trailer_index [SLOTS];
  logic [31:0] first_header [SLOTS];

  // frame being read, or discarded after its H6 alone
  int          read_slot;
  int          last_read;
  logic        reading;
  logic        late_seen;
  int          drop_slot;
  logic        dropping;

  // results
  int          frames_read, frames_dropped, late_frames, violations, late_reads;
  string       data_where;

  initial begin
    done = 1'b0;
    for (int a = 0; a < SLOTS * SLOT_WORDS; a++) written_at[a] = -1.0;
    for (int k = 0; k < SLOTS; k++) begin
      claimed_at[k] = -1.0;
      trailer_index[k] = -1;
      first_header[k] = 32'd0;
    end
    read_slot = 0;
    last_read = -1;
    reading = 1'b0;
    late_seen = 1'b0;
    drop_slot = 0;
    dropping = 1'b0;
    frames_read = 0;
    frames_dropped = 0;
    late_frames = 0;
    violations = 0;
    late_reads = 0;
    data_where = "";
  end

  function automatic string frame_name(input int slot);
    frame_name = $sformatf("slot number %0d symbol %0d", first_header[slot][19:16], first_header[slot][11:8]);
  endfunction

  function automatic string word_kind(input int slot, input int index);
    if (index < HEADER_WORDS) word_kind = "header";
    else if (index == trailer_index[slot]) word_kind = "trailer";
    else word_kind = "data";
  endfunction

  task automatic violation(input string what);
    violations++;
    if (violations <= 10) $display("%t FAIL carrier %0d symbol buffer: %s", $realtime, CARRIER, what);
  endtask

  // record every write, the frame claim with H0 and the frame length from H6
  always @(posedge core_clk) begin
    int slot, index;
    if (fb_we === 1'b1 && !$isunknown(fb_waddr) && int'(fb_waddr) < SLOTS * SLOT_WORDS) begin
      slot = int'(fb_waddr) / SLOT_WORDS;
      index = int'(fb_waddr) % SLOT_WORDS;
      written_at[fb_waddr] = $realtime;
      if (index == 0) begin
        claimed_at[slot] = $realtime;
        first_header[slot] = fb_wdata;
        trailer_index[slot] = -1;
      end
      if (index == HEADER_WORDS - 1)
        trailer_index[slot] = HEADER_WORDS + (int'(fb_wdata[10:0]) + 31) / 32 + int'(fb_wdata[26:16]);
    end
  end

  // Check every read against the writes of its own frame. A word that the reader takes before it
  // is written fails, unless the reader has already marked the frame late. A discarded frame is
  // read at H6 alone, which must be written for it, and may be retired only once its trailer is
  // written, because the reader sizes it from H6 and the next frame starts behind it.
  always @(posedge tx_clk) begin
    int    slot, index, trailer;
    real   lead;
    string kind;
    if (tx_rst !== 1'b0 || core_rst !== 1'b0) begin
      reading = 1'b0;
      dropping = 1'b0;
    end else begin
      if (reader_late === 1'b1 && reading && !late_seen) begin
        late_seen = 1'b1;
        late_frames++;
      end

      if (frame_read === 1'b1 && reading) begin
        frames_read++;
        if (!late_seen && last_read != trailer_index[read_slot])
          violation($sformatf("%s retired after word %0d of %0d without a late mark", frame_name(read_slot),
                              last_read, trailer_index[read_slot]));
        if (late_seen && last_read == trailer_index[read_slot])
          violation($sformatf("%s marked late although every word was read", frame_name(read_slot)));
        reading = 1'b0;
      end else if (frame_read === 1'b1 && dropping) begin
        frames_dropped++;
        trailer = drop_slot * SLOT_WORDS + trailer_index[drop_slot];
        if (trailer_index[drop_slot] < 0 || trailer_index[drop_slot] >= SLOT_WORDS ||
            written_at[trailer] < claimed_at[drop_slot])
          violation($sformatf("discarded %s retired before its trailer (word %0d) was written",
                              frame_name(drop_slot), trailer_index[drop_slot]));
        else
          $display("%t carrier %0d symbol buffer: discarded %s retired after its trailer", $realtime, CARRIER,
                   frame_name(drop_slot));
        dropping = 1'b0;
      end else if (frame_read === 1'b1) begin
        violation("frame retired without a read of its H0 or H6");
      end

      if (tx_re === 1'b1 && !$isunknown(tx_raddr) && int'(tx_raddr) < SLOTS * SLOT_WORDS) begin
        slot = int'(tx_raddr) / SLOT_WORDS;
        index = int'(tx_raddr) % SLOT_WORDS;
        if (index == 0) begin
          read_slot = slot;
          reading = 1'b1;
          late_seen = 1'b0;
        end
        kind = "";
        if (!reading && index == HEADER_WORDS - 1) begin
          drop_slot = slot;
          dropping = 1'b1;
          kind = "discarded ";
        end
        last_read = index;
        buffer_reads[CARRIER]++;
        lead = $realtime - written_at[tx_raddr];

        if (claimed_at[slot] < 0.0 || written_at[tx_raddr] < claimed_at[slot] || lead <= 0.0) begin
          if (late_seen && index >= HEADER_WORDS && index != trailer_index[slot])
            late_reads++;
          else
            violation($sformatf("%s%s word %0d (%s) read before it was written for this frame", kind,
                                frame_name(slot), index, word_kind(slot, index)));
        end else if (index < HEADER_WORDS) begin
          if (header_lead[CARRIER] < 0.0 || lead < header_lead[CARRIER]) header_lead[CARRIER] = lead;
        end else if (index == trailer_index[slot]) begin
          if (trailer_lead[CARRIER] < 0.0 || lead < trailer_lead[CARRIER]) trailer_lead[CARRIER] = lead;
        end else if (data_lead[CARRIER] < 0.0 || lead < data_lead[CARRIER]) begin
          data_lead[CARRIER] = lead;
          data_where = $sformatf("%s at %0.3f us", frame_name(slot), $realtime / 1000.0);
        end
      end
    end
  end

  always @(posedge finish) begin
    $display("carrier %0d symbol buffer: %0d frames read, %0d discarded, %0d marked late, %0d reads after a late mark, %0d violations",
             CARRIER, frames_read, frames_dropped, late_frames, late_reads, violations);
    $display("carrier %0d smallest lead of write over read: data %0.1f ns (%s), header %0.1f ns, trailer %0.1f ns",
             CARRIER, data_lead[CARRIER], data_where, header_lead[CARRIER], trailer_lead[CARRIER]);
    other_failures += violations;
    done = 1'b1;
  end

endmodule
