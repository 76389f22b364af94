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
  input  logic        finish,
  output logic        done
);

  localparam logic [2:0] DATA = 3'd0, IDLE0 = 3'd1, IDLE1 = 3'd2, START = 3'd3, FINISH = 3'd4;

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

  // per-slot progress
  int          slot_passed [$];
  int          slot_failed [$];
  int          slot_skipped [$];
  int          passed, failed, skipped, marked, absent;

  initial begin
    done = 1'b0;
    in_frame = 1'b0;
    corrupt = 1'b0;
    start_time = 0.0;
    stray_columns = 0;
    passed = 0;
    failed = 0;
    skipped = 0;
    marked = 0;
    absent = 0;
    wait (setup_done === 1'b1);
    load_expected();
  end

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
          distance = relative - release_ns(r0_cycles, k);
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

  task automatic check_frame(input string ending);
    int          slot, symbol, e, length, mismatch, named, other;
    real         offset;
    logic [31:0] header, listed;
    logic [31:0] trailer;
    logic        crc_good, exact, acceptable;

    length = words.size();
    locate(slot, symbol, offset);
    e = (slot >= 0 && slot * 14 + symbol < entry_of.size()) ? entry_of[slot * 14 + symbol] : -1;

    // A slot cut short by a reset or a re-acquisition may release its frames early, so a frame
    // whose header names another symbol of such a slot, or of the slot before, is taken as that one.
    header = (length >= 1) ? words[0] : 32'hFFFFFFFF;
    named = int'(header[15:8]);
    if (header[7:0] == 8'(CARRIER) && named <= 13 && named != symbol && slot >= 0) begin
      for (int s = slot; s >= 0 && s >= slot - 1; s--) begin
        other = (s * 14 + named < entry_of.size()) ? entry_of[s * 14 + named] : -1;
        listed = (other >= 0) ? expect_words[expect_first[other]] : 32'd0;
        if (other >= 0 && expect_flags[other] / 4 % 2 == 1 && !expect_seen[other] &&
            header[23:16] == listed[23:16]) begin
          $display("%t carrier %0d: frame of slot %0d symbol %0d came %0.1f us off its release", $realtime,
                   CARRIER, s, named, (start_time - slot_time[s] - release_ns(r0_cycles, named)) / 1000.0);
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

    if (expect_flags[e] / 2 % 2 == 1) begin
      skipped++;
      slot_skipped[slot]++;
    end else begin
      crc_good = !corrupt && length >= 9 && frame_crc(length - 1) == words[length - 1];
      trailer = (length >= 2) ? words[length - 2] : 32'd0;

      // compare word by word
      mismatch = -1;
      for (int j = 0; j < expect_length[e] && j < length; j++)
        if (mismatch < 0 && words[j] !== expect_words[expect_first[e] + j]) mismatch = j;
      exact = !corrupt && mismatch < 0 && length == expect_length[e];

      // a marked frame may stand in where the flags allow it
      acceptable = expect_flags[e] % 2 == 1 && crc_good && length >= 9 &&
                   words[0] == expect_words[expect_first[e]] && (trailer[7:0] & 8'h1B) != 8'h00;

      // frames that may be absent are not timed
      if (expect_flags[e] / 4 % 2 == 0) begin
        residual.push_back(offset);
        residual_carrier.push_back(CARRIER);
        residual_slot.push_back(slot);
        residual_symbol.push_back(symbol);
        residual_passed.push_back(exact || acceptable);
      end

      if ((corrupt || ending != "") && expect_flags[e] / 4 % 2 == 1) begin
        // a frame cut by a reset counts as absent
        absent++;
        $display("%t carrier %0d slot %0d symbol %0d: frame cut after %0d words, allowed", $realtime,
                 CARRIER, slot, symbol, length);
      end else if (exact || acceptable) begin
        passed++;
        frames_passed++;
        slot_passed[slot]++;
        if (!exact) marked++;
      end else if (corrupt || ending != "") begin
        fail_frame(slot, symbol, $sformatf("corrupt frame (%0d words%s)", length, ending));
      end else if (mismatch >= 0) begin
        fail_frame(slot, symbol, $sformatf("word %0d is %08h, expected %08h (%0d words, %0d expected, CRC %s, status %02h)",
                   mismatch, words[mismatch], expect_words[expect_first[e] + mismatch], length,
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
    $display("carrier %0d: %0d passed (%0d marked), %0d failed, %0d missing, %0d absent as allowed, %0d not compared",
             CARRIER, passed, marked, failed, missing, absent, skipped);
    done = 1'b1;
  end

endmodule
