// Transmit test mode testbench

`timescale 1ps / 1ps

module tb_tx_test_mode;
  import fallow_pkg::*;

  localparam int LINK = 0;
  localparam int CORE_HALF = 5556;
  localparam int TX_HALF = 4000;

  // Releases follow the slot pattern with a shorter symbol: 14 symbols a slot, one release a
  // symbol. Channel 1 releases CHANNEL_OFFSET core cycles after channel 0, so the two channels
  // close their slots at different times.
  localparam int SYMBOL_CYCLES = 240;
  localparam int CHANNEL_OFFSET = 97;
  localparam int FIRST_RELEASE = 400;
  localparam int SLOTS = 34;
  localparam int RELEASES = 14 * SLOTS;

  logic core_clk = 1'b0, tx_clk = 1'b0;
  logic core_rst = 1'b1, tx_rst = 1'b1;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(TX_HALF) tx_clk = !tx_clk;

  // Crossing resets of each carrier as the top level makes them
  logic [1:0] core_end_rst, buffer_tx_rst;

  for (genvar ch = 0; ch < 2; ch++) begin : crossing
    tx_reset_bridge bridge (
      .a_clk(core_clk), .a_rst(core_rst), .b_clk(tx_clk), .b_rst(tx_rst),
      .a_rst_x(core_end_rst[ch]), .b_rst_x(buffer_tx_rst[ch])
    );
  end

  // Core-side writer signals
  logic [1:0]                    fb_we, fb_word_inc, rel_valid, rel_ready;
  logic [1:0][FRAME_ADDR_W-1:0]  fb_waddr;
  logic [1:0][31:0]              fb_wdata;
  logic [1:0][1:0]               fb_word_slot;
  logic [1:0][FRAME_SLOTS-1:0]   fb_slots_read;
  logic [1:0][RELEASE_W-1:0]     rel_data;

  // Link-side signals
  logic [1:0]                    tx_re, tx_frame_read, rel_rvalid, rel_rready;
  logic [1:0][FRAME_ADDR_W-1:0]  tx_raddr;
  logic [1:0][FRAME_SLOTS-1:0][11:0] tx_words_written;
  logic [1:0][1:0]               tx_read_slot;
  logic [1:0][31:0]              tx_rdata;
  logic [1:0][RELEASE_W-1:0]     rel_rdata;
  logic [15:0]                   lane_bits;
  logic [1:0]                    late_pulse;
  logic                          test_request = 1'b0;
  logic                          test_active, discard_pulse;

  for (genvar ch = 0; ch < 2; ch++) begin : buffer
    frame_buffer dut_buffer (
      .core_clk, .core_rst(core_end_rst[ch]), .tx_clk, .tx_rst(buffer_tx_rst[ch]),
      .fb_we(fb_we[ch]), .fb_waddr(fb_waddr[ch]), .fb_wdata(fb_wdata[ch]),
      .fb_word_inc(fb_word_inc[ch]), .fb_word_slot(fb_word_slot[ch]),
      .fb_slots_read(fb_slots_read[ch]),
      .rel_valid(rel_valid[ch]), .rel_ready(rel_ready[ch]), .rel_data(rel_data[ch]),
      .tx_re(tx_re[ch]), .tx_raddr(tx_raddr[ch]), .tx_rdata(tx_rdata[ch]),
      .tx_words_written(tx_words_written[ch]), .tx_frame_read(tx_frame_read[ch]),
      .tx_read_slot(tx_read_slot[ch]),
      .rel_rvalid(rel_rvalid[ch]), .rel_rready(rel_rready[ch]), .rel_rdata(rel_rdata[ch])
    );
  end

  tx_link #(.LINK(LINK)) dut_link (
    .clk(tx_clk), .rst(tx_rst), .channel_rst(buffer_tx_rst),
    .fb_re(tx_re), .fb_raddr(tx_raddr), .fb_rdata(tx_rdata),
    .fb_words_written(tx_words_written), .fb_frame_read(tx_frame_read), .fb_read_slot(tx_read_slot),
    .rel_rvalid, .rel_rready, .rel_rdata,
    .lane_bits, .late_pulse,
    .test_request, .test_active, .discard_pulse
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("FAIL %0t ps: %s", $time, message);
  endtask

  `include "frame_slots.svh"

  `include "line_code.svh"

  int core_cycle = 0;
  always @(posedge core_clk)
    core_cycle++;

  task automatic wait_core(input int cycle);
    while (core_cycle < cycle)
      @(posedge core_clk);
  endtask

  function automatic int release_cycle(input int ch, input int slot_index, input int symbol);
    return FIRST_RELEASE + (14 * slot_index + symbol) * SYMBOL_CYCLES + ch * CHANNEL_OFFSET;
  endfunction

  // Released frames of each channel in order, with the words the receiver must see
  int          released_slot[2][$];
  int          released_symbol[2][$];
  int          released_start[2][$];
  int          released_length[2][$];
  bit          received[2][$];
  logic [31:0] released_words[2][$];
  int          buffered_written[2] = '{0, 0};

  // Slot index n goes out as frame 300 + n / 10 and slot n mod 10
  function automatic logic [31:0] header_h0(input int ch, input int slot_index, input int symbol);
    return {8'd0, 8'(slot_index % 10), 8'(symbol), 8'(2 * LINK + ch)};
  endfunction

  // Build a buffered frame with nPRB PRBs and one byte per RE
  function automatic void build_frame(input int ch, input int slot_index, input int symbol,
                                      input int prbs, output logic [31:0] words[$]);
    int npos = 12 * prbs;
    int nmask = (npos + 31) / 32;
    int ndw = (npos * 8 + 31) / 32;
    words = {};
    words.push_back(header_h0(ch, slot_index, symbol));
    words.push_back({8'd1, 8'd4, 16'(300 + slot_index / 10)});
    for (int i = 0; i < 4; i++)
      words.push_back(i == 0 ? (32'h1 << prbs) - 1 : 32'd0);
    words.push_back({16'(ndw), 16'(npos)});
    for (int i = 0; i < nmask; i++)
      words.push_back($urandom);
    for (int i = 0; i < ndw; i++)
      words.push_back($urandom);
    words.push_back(32'd0);
  endfunction

  task automatic write_words(input int ch, input int slot, input logic [31:0] words[$]);
    for (int i = 0; i < words.size(); i++) begin
      @(negedge core_clk);
      fb_we[ch] = 1'b1;
      fb_waddr[ch] = FRAME_ADDR_W'(slot * FRAME_SLOT_WORDS + i);
      fb_wdata[ch] = words[i];
      fb_word_inc[ch] = 1'b1;
      fb_word_slot[ch] = 2'(slot);
    end
    @(negedge core_clk);
    fb_we[ch] = 1'b0;
    fb_word_inc[ch] = 1'b0;
  endtask

  task automatic push_entry(input int ch, input int frame_slot, input logic [1:0] kind,
                            input logic [7:0] status, input int slot_index, input int symbol);
    @(negedge core_clk);
    rel_valid[ch] = 1'b1;
    rel_data[ch] = {2'(frame_slot), kind, status, 10'(300 + slot_index / 10), 4'(slot_index % 10),
                    4'(symbol)};
    while (!rel_ready[ch])
      @(negedge core_clk);
    @(negedge core_clk);
    rel_valid[ch] = 1'b0;
  endtask

  // Release every symbol of every slot on one channel. Two of three frames come from the buffer,
  // whose frame slots the writer reuses once the link has read them, so the framers must keep
  // retiring frames in test mode. The frames take the free slots in turn, so every slot is
  // reused. Keep this a single loop, because Verilator drops local writes in a nested loop that
  // waits.
  task automatic run_sender(input int ch);
    logic [31:0] words[$];
    logic [FRAME_SLOTS-1:0] busy;
    int slot_index, symbol, frame_slot;
    bit buffered;
    frame_slot = 0;
    for (int r = 0; r < RELEASES; r++) begin
      slot_index = r / 14;
      symbol = r % 14;
      buffered = symbol % 3 != 2;
      wait_core(release_cycle(ch, slot_index, symbol));
      if (buffered) begin
        build_frame(ch, slot_index, symbol, 1 + (r * 7 + ch) % 6, words);
        while ((slot_claims[ch] ^ fb_slots_read[ch]) == '1)
          @(posedge core_clk);
        busy = slot_claims[ch] ^ fb_slots_read[ch];
        while (busy[frame_slot])
          frame_slot = (frame_slot + 1) % FRAME_SLOTS;
        @(negedge core_clk);
        slot_claims[ch][frame_slot] = !slot_claims[ch][frame_slot];
        write_words(ch, frame_slot, words);
        buffered_written[ch]++;
      end else begin
        words = {};
        words.push_back(header_h0(ch, slot_index, symbol));
        words.push_back(32'(300 + slot_index / 10));
        repeat (5) words.push_back(32'd0);
        words.push_back(32'h01);
      end
      released_slot[ch].push_back(slot_index);
      released_symbol[ch].push_back(symbol);
      released_start[ch].push_back(released_words[ch].size());
      released_length[ch].push_back(words.size());
      received[ch].push_back(1'b0);
      foreach (words[i])
        released_words[ch].push_back(words[i]);
      push_entry(ch, frame_slot, buffered ? KIND_BUFFERED : KIND_SYNTH, buffered ? 8'h00 : 8'h01,
                 slot_index, symbol);
      if (buffered)
        frame_slot = (frame_slot + 1) % FRAME_SLOTS;
    end
  endtask

  // Receiver. The lanes carry the pattern in the cycle after test_active, and the receiver
  // checks every bit of it against its own PRBS-7 generators. Every other bit must decode.
  bit [9:0]    lane_window[4];
  bit [9:0]    lane_pattern[4];
  int          lane_count[4];
  bit          lane_rd[4];
  bit [6:0]    generator[4];
  bit          aligned = 0;
  bit          active_before = 0, pattern_before = 0;
  bit [1:0]    request_edges = '0;
  int          column_phase = -1;
  bit          in_frame[2] = '{0, 0};
  bit          after_window[2] = '{0, 0};
  int          last_symbol[2] = '{-1, -1};
  int          next_release[2] = '{0, 0};
  logic [31:0] frame_words[2][$];
  int          windows = 0, pattern_bits = 0, pattern_errors = 0, frames_received = 0;
  int          discard_count = 0, last_discard = -100, tx_cycle = 0;
  typedef struct {bit k; logic [7:0] value;} character_t;
  character_t  column[4];

  localparam bit [6:0] SEED [4] = '{7'h01, 7'h22, 7'h44, 7'h08};

  // Match a received frame with the next releases of its channel. Releases passed over were not
  // sent, which only test mode may do.
  task automatic receive_frame(input int ch);
    logic [31:0] got[$];
    int index, symbol, slot_index, start;
    logic [31:0] crc;

    got = frame_words[ch];
    frames_received++;
    if (got.size() < 9) begin
      fail($sformatf("channel %0d frame of %0d words", ch, got.size()));
      return;
    end
    crc = crc32_words(got, got.size() - 1);
    if (crc !== got[got.size() - 1])
      fail($sformatf("channel %0d CRC %08h, computed %08h", ch, got[got.size() - 1], crc));

    symbol = int'(got[0][15:8]);
    index = -1;
    for (int i = next_release[ch]; i < released_slot[ch].size() && index < 0; i++)
      if (header_h0(ch, released_slot[ch][i], released_symbol[ch][i]) == got[0] &&
          32'(300 + released_slot[ch][i] / 10) == {16'd0, got[1][15:0]})
        index = i;
    if (index < 0) begin
      fail($sformatf("channel %0d frame H0 %08h H1 %08h was not released or came twice", ch, got[0], got[1]));
      return;
    end
    slot_index = released_slot[ch][index];

    // The first frame after the pattern opens a slot
    if (after_window[ch] && symbol != 0)
      fail($sformatf("channel %0d first frame after the pattern is symbol %0d of slot %0d", ch, symbol, slot_index));
    after_window[ch] = 1'b0;

    // Compare the words
    start = released_start[ch][index];
    if (got.size() != released_length[ch][index] + 1)
      fail($sformatf("channel %0d slot %0d symbol %0d frame of %0d words, expected %0d", ch, slot_index,
                     symbol, got.size(), released_length[ch][index] + 1));
    for (int i = 0; i < released_length[ch][index] && i < got.size() - 1; i++)
      if (got[i] !== released_words[ch][start + i])
        fail($sformatf("channel %0d slot %0d symbol %0d word %0d is %08h, expected %08h", ch, slot_index,
                       symbol, i, got[i], released_words[ch][start + i]));
    received[ch][index] = 1'b1;
    next_release[ch] = index + 1;
    last_symbol[ch] = symbol;
  endtask

  task automatic receive_column(input character_t col[4]);
    int ch;
    for (int i = 1; i < 4; i++)
      if (col[i].k !== col[0].k || (col[0].k && col[i].value !== col[0].value))
        fail("lanes of a control column differ");

    // Find the column parity from the first idle column
    if (column_phase < 0) begin
      if (col[0].k && col[0].value == 8'hBC) column_phase = 0;
      else if (col[0].k && col[0].value == 8'h3C) column_phase = 1;
      else return;
    end
    ch = column_phase;
    column_phase = 1 - column_phase;

    if (col[0].k) begin
      case (col[0].value)
        8'hBC, 8'h3C: begin
          if (col[0].value != (ch == 0 ? 8'hBC : 8'h3C))
            fail($sformatf("channel %0d idle character %02h", ch, col[0].value));
          if (in_frame[ch])
            fail($sformatf("channel %0d idle inside a frame", ch));
        end
        8'hFB: begin
          if (in_frame[ch])
            fail($sformatf("channel %0d start inside a frame", ch));
          in_frame[ch] = 1'b1;
          frame_words[ch] = {};
        end
        8'hFD: begin
          if (!in_frame[ch])
            fail($sformatf("channel %0d end outside a frame", ch));
          else
            receive_frame(ch);
          in_frame[ch] = 1'b0;
        end
        default: fail($sformatf("channel %0d control character %02h", ch, col[0].value));
      endcase
    end else if (in_frame[ch]) begin
      frame_words[ch].push_back({col[3].value, col[2].value, col[1].value, col[0].value});
    end else begin
      fail($sformatf("channel %0d data outside a frame", ch));
    end
  endtask

  // Skip a column pair of the pattern, keeping the parity
  task automatic skip_column();
    if (column_phase >= 0)
      column_phase = 1 - column_phase;
  endtask

  always @(negedge tx_clk) begin
    logic [15:0] bits;
    bit b, expected, pattern;

    if (tx_rst) begin
      aligned = 1'b0;
      column_phase = -1;
      in_frame = '{0, 0};
    end
    bits = lane_bits;
    pattern = active_before;
    tx_cycle++;

    // Check the mode change against the request that the link saw two edges before
    if (test_active !== active_before) begin
      if (test_active !== request_edges[1])
        fail($sformatf("test mode became %0d while the request was %0d", test_active, request_edges[1]));
      $display("%0t ps: test mode %s, channel 0 last symbol %0d, channel 1 last symbol %0d", $time,
               test_active ? "entered" : "left", last_symbol[0], last_symbol[1]);
    end
    if (pattern && !pattern_before) begin
      windows++;
      for (int i = 0; i < 4; i++)
        generator[i] = SEED[i];
      for (int ch = 0; ch < 2; ch++) begin
        if (in_frame[ch])
          fail($sformatf("channel %0d pattern started inside a frame", ch));
        if (last_symbol[ch] != 13 && last_symbol[ch] != -1)
          fail($sformatf("channel %0d pattern started after symbol %0d", ch, last_symbol[ch]));
      end
    end
    if (!pattern && pattern_before)
      after_window = '{1, 1};

    // Every pattern bit must be the next bit of that lane's generator
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 4; i++) begin
        b = bits[4 * i + n];
        if (pattern) begin
          expected = generator[i][5] ^ generator[i][6];
          generator[i] = {generator[i][5:0], expected};
          pattern_bits++;
          if (b != expected) begin
            pattern_errors++;
            if (pattern_errors <= 4)
              fail($sformatf("lane %0d pattern bit %0d, expected %0d", i, b, expected));
          end
        end
        lane_window[i] = {b, lane_window[i][9:1]};
        lane_pattern[i] = {pattern, lane_pattern[i][9:1]};
        lane_count[i]++;
      end

      // Lock all lanes on the first comma, since they share one gearbox
      if (!aligned && !tx_rst && lane_pattern[0] == '0 &&
          (lane_window[0][6:0] == 7'b1111100 || lane_window[0][6:0] == 7'b0000011)) begin
        aligned = 1'b1;
        for (int i = 0; i < 4; i++) begin
          lane_count[i] = 10;
          lane_rd[i] = lane_window[i][0];
        end
        $display("%0t ps: lanes aligned", $time);
      end

      if (aligned && lane_count[0] == 10) begin
        if (lane_pattern[0] == '1) begin
          for (int i = 0; i < 4; i++)
            lane_count[i] = 0;
          skip_column();
        end else if (lane_pattern[0] != '0) begin
          fail("the pattern starts or ends inside a character");
          for (int i = 0; i < 4; i++)
            lane_count[i] = 0;
          skip_column();
        end else begin
          for (int i = 0; i < 4; i++) begin
            bit rd, k;
            logic [7:0] value;
            lane_count[i] = 0;
            rd = lane_rd[i];
            if (!decode_char(lane_window[i], rd, k, value))
              fail($sformatf("lane %0d invalid code %010b", i, lane_window[i]));
            lane_rd[i] = rd;
            column[i].k = k;
            column[i].value = value;
          end
          receive_column(column);
        end
      end
    end

    // Count discard pulses, which come only in test mode and stay apart
    if (discard_pulse === 1'b1) begin
      discard_count++;
      if (test_active !== 1'b1)
        fail("discard pulse outside test mode");
      if (tx_cycle - last_discard < 3)
        fail($sformatf("discard pulses %0d cycles apart", tx_cycle - last_discard));
      last_discard = tx_cycle;
    end

    pattern_before = pattern;
    active_before = test_active;
  end

  // The request changes just after a falling edge, so every rising edge sees one value
  always @(posedge tx_clk)
    request_edges <= {request_edges[0], test_request};

  // Request changes at points of a slot: slot, symbol, core cycles after channel 0's release of
  // that symbol, and the new level. Each change that the next one leaves a slot and two symbols
  // after must have been taken by then.
  localparam int CHANGES = 21;
  localparam int SLOT_CYCLES = 14 * SYMBOL_CYCLES;
  int change_slot[CHANGES]   = '{1,  3, 5,  7,                 8, 10,                  11,                13, 13, 15, 15,
                                 17, 19, 19, 21, 23, 24, 25,  27, 29,  30};
  int change_symbol[CHANGES] = '{5,  0, 13, 13,                7, 13,                  13,                2,  9,  12, 13,
                                 4,  3,  8,  1,  6,  0,  13,  10, 0,   13};
  int change_delay[CHANGES]  = '{10, 0, 0,  SYMBOL_CYCLES / 2, 5, CHANNEL_OFFSET + 10, SYMBOL_CYCLES - 3, 0,  0,  50, SYMBOL_CYCLES - 1,
                                 0,  0,  0,  0,  0,  1,  150, 0,  -20, 0};
  bit change_level[CHANGES]  = '{0,  1, 0,  1,                 0, 1,                   0,                 1,  0,  1,  0,
                                 1,  0,  1,  0,  1,  0,  1,   0,  1,   0};

  task automatic run_requests();
    int due, next;
    for (int c = 0; c < CHANGES; c++) begin
      wait_core(release_cycle(0, change_slot[c], change_symbol[c]) + change_delay[c]);
      @(negedge tx_clk);
      #1;
      test_request = change_level[c];
      $display("%0t ps: test request %0d at slot %0d symbol %0d + %0d cycles", $time, change_level[c],
               change_slot[c], change_symbol[c], change_delay[c]);
      due = core_cycle + SLOT_CYCLES + 2 * SYMBOL_CYCLES;
      next = c + 1 < CHANGES ? release_cycle(0, change_slot[c + 1], change_symbol[c + 1]) + change_delay[c + 1]
                             : due + 1;
      if (next > due) begin
        while (core_cycle < due && test_active !== test_request)
          @(posedge core_clk);
        if (test_active !== test_request)
          fail($sformatf("test mode still %0d a slot after the request changed", test_active));
      end
    end
  endtask

  initial begin
    int sent, skipped, discarded_slots, sent_slots, count;
    fb_we = '0;
    fb_word_inc = '0;
    fb_word_slot = '0;
    fb_waddr = '0;
    fb_wdata = '0;
    rel_valid = '0;
    rel_data = '0;

    // Request test mode before the reset ends, so the link enters it before its first frame
    test_request = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst = 1'b0;
    @(negedge tx_clk);
    tx_rst = 1'b0;

    fork
      run_sender(0);
      run_sender(1);
      run_requests();
      begin
        wait_core(FIRST_RELEASE);
        if (test_active !== 1'b1)
          fail("test mode requested from the reset was not taken before the first frame");
      end
    join
    wait_core(release_cycle(1, SLOTS, 0) + 2 * SYMBOL_CYCLES);

    // Every slot is sent whole or not at all, on both channels alike
    count = 0;
    sent = 0;
    skipped = 0;
    discarded_slots = 0;
    sent_slots = 0;
    for (int s = 0; s < SLOTS; s++) begin
      int got[2];
      got = '{0, 0};
      for (int ch = 0; ch < 2; ch++)
        for (int k = 0; k < 14; k++)
          got[ch] += received[ch][14 * s + k];
      for (int ch = 0; ch < 2; ch++)
        if (got[ch] != 0 && got[ch] != 14)
          fail($sformatf("channel %0d sent %0d of the 14 frames of slot %0d", ch, got[ch], s));
      if (got[0] != got[1])
        fail($sformatf("slot %0d: channel 0 sent %0d frames, channel 1 %0d", s, got[0], got[1]));
      sent += got[0] + got[1];
      skipped += 28 - got[0] - got[1];
      if (got[0] == 0) discarded_slots++;
      if (got[0] == 14) sent_slots++;
    end
    $display("%0d slots sent, %0d slots in test mode, %0d pattern windows, %0d pattern bits",
             sent_slots, discarded_slots, windows, pattern_bits);

    // Count the discarded frames, and check that the framers kept reading the buffer
    if (discard_count != skipped)
      fail($sformatf("%0d discard pulses for %0d frames not sent", discard_count, skipped));
    for (int ch = 0; ch < 2; ch++) begin
      if (slot_reads[ch] != buffered_written[ch])
        fail($sformatf("channel %0d read %0d buffered frames of %0d", ch, slot_reads[ch],
                       buffered_written[ch]));
      if ((slot_claims[ch] ^ fb_slots_read[ch]) != '0)
        fail($sformatf("channel %0d frame slots %04b still busy", ch, slot_claims[ch] ^ fb_slots_read[ch]));
    end
    if (windows < 8 || discarded_slots < 8 || sent_slots < 8)
      fail("the trials met too few windows or slots");
    if (frames_received != sent)
      fail($sformatf("%0d frames received, %0d matched", frames_received, sent));

    if (errors == 0)
      $display("PASS: %0d frames sent, %0d discarded and counted", sent, discard_count);
    else
      $display("FAILED with %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd3_000_000_000);
    $display("FAIL: simulation timeout");
    $finish;
  end

endmodule
