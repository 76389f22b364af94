// Transmit path unit testbench

`timescale 1ps / 1ps

module tb_tx_link;
  import fallow_pkg::*;

  localparam int LINK = 1;
  localparam int CORE_HALF = 5556;
  localparam int TX_HALF = 4000;

  logic core_clk = 1'b0, tx_clk = 1'b0;
  logic core_rst = 1'b1, tx_rst = 1'b1;

  // Crossing resets of each carrier as the top level makes them. With +late_cut the buffer's read
  // side clears at once with the core reset instead, two cycles ahead of the framer's cut flag.
  bit         late_cut = 0;
  logic [1:0] core_end_rst, buffer_tx_rst, read_side_rst;

  for (genvar ch = 0; ch < 2; ch++) begin : crossing
    tx_reset_bridge bridge (
      .a_clk(core_clk), .a_rst(core_rst), .b_clk(tx_clk), .b_rst(tx_rst),
      .a_rst_x(core_end_rst[ch]), .b_rst_x(buffer_tx_rst[ch])
    );

    assign read_side_rst[ch] = late_cut ? core_rst || tx_rst : buffer_tx_rst[ch];
  end

  always #(CORE_HALF) core_clk = !core_clk;
  always #(TX_HALF) tx_clk = !tx_clk;

  // Core-side writer signals
  logic [1:0]                    fb_we, fb_word_inc, rel_valid, rel_ready;
  logic [1:0][FRAME_ADDR_W-1:0]  fb_waddr;
  logic [1:0][31:0]              fb_wdata;
  logic [1:0][1:0]               fb_word_slot;
  logic [1:0][FRAME_SLOTS-1:0]   fb_slots_read;
  logic [1:0][RELEASE_W-1:0]     rel_data;

  // Tx-side signals
  logic [1:0]                    tx_re, tx_frame_read, rel_rvalid, rel_rready;
  logic [1:0][FRAME_ADDR_W-1:0]  tx_raddr;
  logic [1:0][FRAME_SLOTS-1:0][11:0] tx_words_written;
  logic [1:0][1:0]               tx_read_slot;
  logic [1:0][31:0]              tx_rdata;
  logic [1:0][RELEASE_W-1:0]     rel_rdata;
  logic [15:0]                   lane_bits;
  logic [1:0]                    late_pulse;

  for (genvar ch = 0; ch < 2; ch++) begin : buffer
    frame_buffer dut_buffer (
      .core_clk, .core_rst(core_end_rst[ch]), .tx_clk, .tx_rst(read_side_rst[ch]),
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
    .test_request(1'b0), .test_active(), .discard_pulse()
  );

  // Plant a line bit error (+flip_cycle=N), a wrong expected word (+bad_expect) or an early
  // clear of the buffer's read side (+late_cut) to see the checks fail
  int errors = 0;
  int flip_cycle = -1;
  bit bad_expect = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t ps: %s", $time, message);
  endtask

  // check the release order of each bridge
  // The core end of an output crossing may leave reset only after the word-clock end has left it.
  for (genvar ch = 0; ch < 2; ch++) begin : bridge_order
    always @(negedge core_end_rst[ch])
      if (buffer_tx_rst[ch] !== 1'b0)
        fail($sformatf("channel %0d: core end of the crossing released before its word-clock end", ch));
  end

  `include "frame_slots.svh"

  function automatic logic [FRAME_SLOTS-1:0] busy_slots(input int ch);
    return slot_claims[ch] ^ fb_slots_read[ch];
  endfunction

  // Claim a frame slot once the link has read or dropped its last frame
  task automatic claim_slot(input int ch, input int slot);
    logic [FRAME_SLOTS-1:0] busy = busy_slots(ch);
    int timeout = 0;
    while (busy[slot] && timeout < 20000) begin
      @(negedge core_clk);
      busy = busy_slots(ch);
      timeout++;
    end
    if (busy[slot])
      fail($sformatf("channel %0d frame slot %0d still busy", ch, slot));
    slot_claims[ch][slot] = !slot_claims[ch][slot];
  endtask

  // Check the frames read since the last reset and the slots still busy
  task automatic check_slots(input int ch, input int reads, input logic [FRAME_SLOTS-1:0] busy,
                             input string when);
    if (slot_reads[ch] != reads)
      fail($sformatf("channel %0d frames read %0d %s, expected %0d", ch, slot_reads[ch], when, reads));
    if (busy_slots(ch) !== busy)
      fail($sformatf("channel %0d frame slots %04b busy %s, expected %04b", ch, busy_slots(ch), when, busy));
  endtask

  `include "line_code.svh"

  // Expected frames and release times per channel
  logic [31:0] expect_words[2][$];
  int          expect_length[2][$];
  int          expect_late[2][$];     // 0 not late, 1 late, 2 late only if the data ran out first
  bit          expect_abort[2][$];    // a core reset comes while the frame leaves
  logic [7:0]  expect_status[2][$];
  longint      push_time[2][$];
  bit          push_timed[2][$];
  bit          hold_next[2] = '{0, 0};
  int          frames_checked[2] = '{0, 0};
  longint      latency_min[2] = '{64'h7FFFFFFFFFFFFFFF, 64'h7FFFFFFFFFFFFFFF};
  longint      latency_max[2] = '{0, 0};

  // Release spread of one channel, one core cycle and one column (specification, Release spread)
  localparam longint RELEASE_SPREAD_PS = 51100;

  // Frames as the framer takes them: when, the late pulses and the buffer reads of each
  localparam longint COLUMN_PS = 10 * TX_HALF;
  longint      take_time[2][$];
  int          take_pulses[2][$];
  int          take_last_read[2][$];  // highest word read before the core reset, -1 for none
  longint      core_reset_at = -1;
  int          abort_reports[2] = '{0, 0};
  int          late_aborts[2] = '{0, 0};
  bit          sweeping = 0;

  always @(posedge tx_clk)
    for (int ch = 0; ch < 2; ch++) begin
      int last;
      last = take_time[ch].size() - 1;
      if (late_pulse[ch] && last >= 0)
        take_pulses[ch][last]++;
      if (tx_re[ch] && last >= 0 && core_reset_at < take_time[ch][last] &&
          int'(tx_raddr[ch]) % FRAME_SLOT_WORDS > take_last_read[ch][last])
        take_last_read[ch][last] = int'(tx_raddr[ch]) % FRAME_SLOT_WORDS;
      if (rel_rready[ch]) begin
        take_time[ch].push_back($time);
        take_pulses[ch].push_back(0);
        take_last_read[ch].push_back(-1);
      end
    end

  // Receiver
  bit [9:0]    lane_window[4];
  int          lane_count[4];
  int          lane_run[4];
  bit          lane_last[4];
  bit          lane_rd[4];
  bit          aligned = 0;
  int          column_phase = -1;
  int          tx_cycle = 0;
  bit          in_frame[2];
  logic [31:0] frame_words[2][$];
  longint      frame_start[2];
  typedef struct {bit k; logic [7:0] value;} character_t;
  character_t  column[4];

  task automatic receive_frame(input int ch);
    logic [31:0] got[$];
    logic [31:0] want[$];
    int length, declared, late_mode, pulses, last_read;
    bit abort_expected, aborted, marked_late;
    logic [31:0] crc;
    logic [31:0] status;
    logic [7:0]  entry_status;
    longint latency, taken, trailer_step;

    got = frame_words[ch];
    if (got.size() < 9) begin
      fail($sformatf("channel %0d frame of %0d words", ch, got.size()));
      return;
    end
    crc = crc32_words(got, got.size() - 1);
    if (crc !== got[got.size() - 1])
      fail($sformatf("channel %0d CRC %08h, computed %08h", ch, got[got.size() - 1], crc));
    if (expect_length[ch].size() == 0 || take_time[ch].size() == 0) begin
      fail($sformatf("channel %0d unexpected frame", ch));
      return;
    end

    length = expect_length[ch].pop_front();
    late_mode = expect_late[ch].pop_front();
    abort_expected = expect_abort[ch].pop_front();
    entry_status = expect_status[ch].pop_front();
    for (int i = 0; i < length; i++)
      want.push_back(expect_words[ch].pop_front());
    taken = take_time[ch].pop_front();
    pulses = take_pulses[ch].pop_front();
    last_read = take_last_read[ch].pop_front();
    latency = frame_start[ch] - push_time[ch].pop_front();
    if (push_timed[ch].pop_front()) begin
      if (latency < latency_min[ch]) latency_min[ch] = latency;
      if (latency > latency_max[ch]) latency_max[ch] = latency;
    end

    // LATE goes with exactly the frames for which the framer pulsed the late count, once each
    status = got[got.size() - 2];
    aborted = abort_expected && status[STATUS_ABORTED];
    marked_late = status[STATUS_LATE];
    if (pulses != int'(marked_late))
      fail($sformatf("channel %0d frame marked LATE %0d after %0d late pulses", ch, marked_late, pulses));
    if (late_mode == 0 && pulses > 0)
      fail($sformatf("channel %0d frame with every word written pulsed late %0d times", ch, pulses));
    if (late_mode == 1 && pulses == 0)
      fail($sformatf("channel %0d late frame without a late pulse", ch));

    // A core reset that begins a column or more before the trailer's step must set ABORTED, and
    // one from the trailer's step on must leave the frame as it was
    trailer_step = taken + longint'(length) * COLUMN_PS;
    if (abort_expected && !aborted && core_reset_at < trailer_step - COLUMN_PS)
      fail($sformatf("channel %0d frame without ABORTED, core reset %0d ns after the take", ch,
                     (core_reset_at - taken) / 1000));
    if (abort_expected && aborted && core_reset_at >= trailer_step)
      fail($sformatf("channel %0d frame ABORTED by a core reset after its trailer", ch));

    if (!aborted) begin
      if (got.size() != length + 1)
        fail($sformatf("channel %0d frame of %0d words, expected %0d", ch, got.size(), length + 1));
      for (int i = 0; i < length && i < got.size(); i++)
        if (got[i] !== want[i])
          fail($sformatf("channel %0d word %0d is %08h, expected %08h", ch, i, got[i], want[i]));
    end else begin
      // The words read before the reset go out as read, except that the last of them and the one
      // read next may also go out as zeros. Every later word is zero, and a zero H6 ends the frame
      // after it. Frames that a reset can cut carry a writer status of zero, so their trailer holds
      // the release status alone.
      declared = got[HEADER_WORDS - 1] === 32'd0 && last_read < HEADER_WORDS ? HEADER_WORDS + 1 : length;
      if (got.size() != declared + 1)
        fail($sformatf("channel %0d aborted frame of %0d words, declared %0d", ch, got.size(), declared + 1));
      for (int i = 0; i < declared - 1 && i < got.size(); i++) begin
        if (i < last_read && got[i] !== want[i])
          fail($sformatf("channel %0d word %0d is %08h, read before the reset as %08h", ch, i, got[i], want[i]));
        if ((i == last_read || i == last_read + 1) && got[i] !== want[i] && got[i] !== 32'd0)
          fail($sformatf("channel %0d word %0d is %08h, expected %08h or zero", ch, i, got[i], want[i]));
        if (i > last_read + 1 && got[i] !== 32'd0)
          fail($sformatf("channel %0d word %0d is %08h after the reset, expected zero", ch, i, got[i]));
      end
      if (status !== {24'd0, entry_status | 8'(1 << STATUS_ABORTED) | (marked_late ? 8'(1 << STATUS_LATE) : 8'd0)})
        fail($sformatf("channel %0d aborted frame status %08h", ch, status));
      abort_reports[ch]++;
      late_aborts[ch] += marked_late;
      if (abort_reports[ch] <= 4 || !sweeping)
        $display("%0t ps: channel %0d aborted frame, %0d words read before the reset, %0d words",
                 $time, ch, last_read + 1, got.size());
    end
    if (!sweeping)
      $display("%0t ps: channel %0d frame H0 %08h, %0d words, status %02h%s, latency %0d ns",
               $time, ch, got[0], got.size(), status[7:0], marked_late ? " (late)" : "", latency / 1000);
    frames_checked[ch]++;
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
          frame_start[ch] = $time;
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

  // Deserialize, align on commas and decode each lane
  always @(negedge tx_clk) begin
    logic [15:0] bits;
    bit b;
    if (tx_rst) begin
      aligned = 1'b0;
      column_phase = -1;
      in_frame = '{0, 0};
    end
    bits = lane_bits;
    if (tx_cycle == flip_cycle)
      bits[5] = !bits[5];
    tx_cycle++;

    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 4; i++) begin
        b = bits[4 * i + n];
        lane_window[i] = {b, lane_window[i][9:1]};
        if (aligned) begin
          lane_run[i] = (b == lane_last[i]) ? lane_run[i] + 1 : 1;
          if (lane_run[i] > 5)
            fail($sformatf("lane %0d run of %0d equal bits", i, lane_run[i]));
        end
        lane_last[i] = b;
        lane_count[i]++;
      end

      // Lock all lanes on the first comma after reset, since they share one gearbox
      if (!aligned && !tx_rst && (lane_window[0][6:0] == 7'b1111100 || lane_window[0][6:0] == 7'b0000011)) begin
        aligned = 1'b1;
        for (int i = 0; i < 4; i++) begin
          lane_count[i] = 10;
          lane_rd[i] = lane_window[i][0];
        end
        $display("%0t ps: lanes aligned", $time);
      end

      if (aligned && lane_count[0] == 10) begin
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

  // Frame contents
  function automatic void build_frame(input int ch, input int symbol, input int slot, input int frame,
                                      input int prbs, input int bits_per_re, input logic [7:0] status,
                                      output logic [31:0] words[$]);
    int npos = 12 * prbs;
    int nmask = (npos + 31) / 32;
    int ndw = (npos * bits_per_re + 31) / 32;
    words = {};
    words.push_back({8'd0, 8'(slot), 8'(symbol), 8'(2 * LINK + ch)});
    words.push_back({8'(bits_per_re / 4), 8'd4, 16'(frame)});
    for (int i = 0; i < 4; i++)
      words.push_back(i == 0 ? (32'h1 << prbs) - 1 : 32'd0);
    words.push_back({16'(ndw), 16'(npos)});
    for (int i = 0; i < nmask; i++)
      words.push_back($urandom);
    for (int i = 0; i < ndw; i++)
      words.push_back($urandom);
    words.push_back({24'd0, status});
  endfunction

  // Write words of a frame into its frame slot, claiming the slot with the first word as the
  // writer does with H0
  task automatic write_words(input int ch, input int slot, input logic [31:0] words[$],
                             input int first, input int count, input bit publish, input int spacing);
    if (first == 0)
      claim_slot(ch, slot);
    for (int i = first; i < first + count; i++) begin
      @(negedge core_clk);
      fb_we[ch] = 1'b1;
      fb_waddr[ch] = FRAME_ADDR_W'(slot * FRAME_SLOT_WORDS + i);
      fb_wdata[ch] = words[i];
      fb_word_inc[ch] = publish;
      fb_word_slot[ch] = 2'(slot);
      repeat (spacing) begin
        @(negedge core_clk);
        fb_we[ch] = 1'b0;
        fb_word_inc[ch] = 1'b0;
      end
    end
    @(negedge core_clk);
    fb_we[ch] = 1'b0;
    fb_word_inc[ch] = 1'b0;
  endtask

  task automatic publish_words(input int ch, input int slot, input int count);
    repeat (count) begin
      @(negedge core_clk);
      fb_word_inc[ch] = 1'b1;
      fb_word_slot[ch] = 2'(slot);
    end
    @(negedge core_clk);
    fb_word_inc[ch] = 1'b0;
  endtask

  task automatic push_entry(input int ch, input int frame_slot, input logic [1:0] kind,
                            input logic [7:0] status, input int frame, input int slot, input int symbol);
    @(negedge core_clk);
    rel_valid[ch] = 1'b1;
    rel_data[ch] = {2'(frame_slot), kind, status, 10'(frame), 4'(slot), 4'(symbol)};
    while (!rel_ready[ch])
      @(negedge core_clk);
    @(posedge core_clk);
    push_time[ch].push_back($time);
    push_timed[ch].push_back(!hold_next[ch]);
    hold_next[ch] = 1'b0;
    @(negedge core_clk);
    rel_valid[ch] = 1'b0;
  endtask

  // Queue the expected frame, zeros from the first word that was not published
  task automatic expect_frame(input int ch, input logic [31:0] words[$], input int published,
                              input logic [7:0] entry_status, input bit is_late);
    int last = words.size() - 1;
    logic [7:0] status = entry_status;
    for (int i = 0; i < last; i++) begin
      logic [31:0] w = (i < published) ? words[i] : 32'd0;
      if (bad_expect && ch == 1 && i == 9)
        w = ~w;
      expect_words[ch].push_back(w);
    end
    if (is_late)
      status |= 8'h08;
    else
      status |= words[last][7:0];
    expect_words[ch].push_back({24'd0, status});
    expect_length[ch].push_back(words.size());
    expect_late[ch].push_back(is_late || entry_status[STATUS_LATE] ? 1 : 0);
    expect_abort[ch].push_back(1'b0);
    expect_status[ch].push_back(entry_status);
  endtask

  // Queue a frame that a core reset will meet while it leaves. It is late only if the framer
  // reaches its first unpublished word before the reset.
  task automatic expect_reset_frame(input int ch, input logic [31:0] words[$], input int published);
    expect_frame(ch, words, published, 8'h00, published < words.size());
    void'(expect_late[ch].pop_back());
    void'(expect_abort[ch].pop_back());
    expect_late[ch].push_back(published < words.size() ? 2 : 0);
    expect_abort[ch].push_back(1'b1);
  endtask

  task automatic wait_frames(input int ch, input int count);
    int timeout = 0;
    while (frames_checked[ch] < count && timeout < 20000) begin
      @(posedge core_clk);
      timeout++;
    end
    if (frames_checked[ch] < count)
      fail($sformatf("channel %0d timed out waiting for frame %0d", ch, count));
  endtask

  // Encoder under test on its own, against the decode tables above
  logic       check_k = 1'b0, check_rd = 1'b0;
  logic [7:0] check_data = '0;
  logic [9:0] check_minus, check_plus, check_code;
  logic       check_flip, check_rd_out;

  encoder_8b10b check_encoder (
    .clk(tx_clk), .k(check_k), .data(check_data),
    .code_minus(check_minus), .code_plus(check_plus), .flip(check_flip)
  );

  assign check_code = check_rd ? check_plus : check_minus;
  assign check_rd_out = check_rd ^ check_flip;

  function automatic int longest_run(input logic [9:0] code);
    int run = 1, longest = 1;
    for (int i = 1; i < 10; i++) begin
      run = code[i] == code[i - 1] ? run + 1 : 1;
      if (run > longest) longest = run;
    end
    return longest;
  endfunction

  task automatic check_encoder_table();
    logic [7:0] k_chars[12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                                8'hF7, 8'hFB, 8'hFD, 8'hFE};
    bit decoded_rd, k;
    logic [7:0] value;
    int checked, rd, n;
    checked = 0;

    // Keep this a single loop, because Verilator drops local writes in a nested loop that waits
    for (int count = 0; count < 2 * (256 + 12); count++) begin
      rd = count / (256 + 12);
      n = count % (256 + 12);
      @(negedge tx_clk);
      check_k = n >= 256;
      check_data = n >= 256 ? k_chars[n - 256] : 8'(n);
      check_rd = 1'(rd);
      repeat (2) @(negedge tx_clk);
      decoded_rd = 1'(rd);
      if (!decode_char(check_code, decoded_rd, k, value) || k != check_k ||
          value != check_data || decoded_rd != check_rd_out || longest_run(check_code) > 5)
        fail($sformatf("encoder %s%02h at RD%s gives %010b", check_k ? "K" : "D", check_data,
                       rd ? "+" : "-", check_code));
      checked = checked + 1;
    end
    $display("%0t ps: encoder checked on %0d characters", $time, checked);
  endtask

  int late_count[2] = '{0, 0};
  always @(posedge tx_clk)
    for (int ch = 0; ch < 2; ch++)
      if (late_pulse[ch])
        late_count[ch]++;

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic expect_cut(input int ch, input int symbol);
    logic [31:0] words[$];
    words.push_back({8'd0, 8'd4, 8'(symbol), 8'(2 * LINK + ch)});
    words.push_back(32'd517);
    repeat (6) words.push_back(32'd0);
    expect_frame(ch, words, words.size(), 8'h20, 1'b0);
  endtask

  task automatic run_channel(input int ch);
    logic [31:0] words[$];
    logic [7:0] writer_status = (ch == 0) ? 8'h00 : 8'h10;
    int published;

    // Send one buffered frame, fully written before release
    build_frame(ch, 3, 4, 517, 5 + ch, 8 + 8 * ch, writer_status, words);
    write_words(ch, 0, words, 0, words.size(), 1'b1, 0);
    expect_frame(ch, words, words.size(), 8'h00, 1'b0);
    push_entry(ch, 0, KIND_BUFFERED, 8'h00, 517, 4, 3);
    wait_frames(ch, 1);
    $display("%0t ps: channel %0d buffered frame done", $time, ch);

    // Send one synthesized frame with an empty status
    words = {};
    words.push_back({8'd0, 8'd9, 8'd13, 8'(2 * LINK + ch)});
    words.push_back(32'd1023);
    repeat (5) words.push_back(32'd0);
    words.push_back(32'd0);
    expect_frame(ch, words, words.size(), 8'h03 - 8'(ch), 1'b0);
    push_entry(ch, 0, KIND_SYNTH, 8'h03 - 8'(ch), 1023, 9, 13);
    wait_frames(ch, 2);
    $display("%0t ps: channel %0d synthesized frame done", $time, ch);

    // Send a late frame from frame slot 1, published up to a word in the third bank
    published = 600 + ch;
    build_frame(ch, 4, 4, 517, 106, 16, 8'h00, words);
    write_words(ch, 1, words, 0, published, 1'b1, 0);
    write_words(ch, 1, words, published, words.size() - published, 1'b0, 0);
    repeat (20) @(posedge core_clk);
    expect_frame(ch, words, published, 8'h00, 1'b1);
    push_entry(ch, 1, KIND_BUFFERED, 8'h00, 517, 4, 4);
    wait_frames(ch, 3);
    publish_words(ch, 1, words.size() - published);
    $display("%0t ps: channel %0d late frame done", $time, ch);

    // Send a cut-through frame from frame slot 0 again, released once its header is written
    build_frame(ch, 5, 4, 517, 106, 32, 8'h00, words);
    expect_frame(ch, words, words.size(), 8'h00, 1'b0);
    write_words(ch, 0, words, 0, HEADER_WORDS, 1'b1, 0);
    fork
      push_entry(ch, 0, KIND_BUFFERED, 8'h00, 517, 4, 5);
      write_words(ch, 0, words, HEADER_WORDS, words.size() - HEADER_WORDS, 1'b1, 1);
    join
    wait_frames(ch, 4);
    $display("%0t ps: channel %0d cut-through frame done", $time, ch);

  endtask

  task automatic run_discard(input int ch);
    logic [31:0] words[$];
    logic [31:0] discarded[$];

    // Discard a frame of frame slot 1 whose header alone is written, send two short CUT frames for
    // it and the next symbol, and queue the next buffered frame, from frame slot 0, before the
    // discarded one is finished. That frame waits, so it goes out whole with a late mark. The
    // CUT entry names frame slot 2, which holds nothing, as the writer's field may for a
    // synthesized frame, and the drop must still follow frame slot 1.
    build_frame(ch, 6, 4, 517, 40, 16, 8'h00, discarded);
    write_words(ch, 1, discarded, 0, HEADER_WORDS, 1'b1, 0);
    expect_cut(ch, 6);
    expect_cut(ch, 7);
    build_frame(ch, 0, 5, 518, 20, 32, 8'h00, words);
    expect_frame(ch, words, words.size(), 8'h08, 1'b0);
    push_entry(ch, 1, KIND_DISCARD, 8'h20, 517, 4, 6);
    hold_next[ch] = 1'b1;
    push_entry(ch, 2, KIND_SYNTH, 8'h20, 517, 4, 7);
    hold_next[ch] = 1'b1;
    push_entry(ch, 0, KIND_BUFFERED, 8'h00, 518, 5, 0);
    wait_frames(ch, 6);
    wait_cycles(200);
    if (frames_checked[ch] != 6)
      fail($sformatf("channel %0d sent a buffered frame before the discarded one was finished", ch));
    write_words(ch, 1, discarded, HEADER_WORDS, discarded.size() - HEADER_WORDS, 1'b1, 0);
    write_words(ch, 0, words, 0, words.size(), 1'b1, 0);
    wait_frames(ch, 7);
    $display("%0t ps: channel %0d discarded frame dropped", $time, ch);
  endtask

  // Claim frame slot 2 for symbol 13 of slot 4 and write part of its frame, then claim frame
  // slot 3 for symbol 0 of slot 5, write that frame whole and release it first, as when two
  // slots' releases interleave. Each frame must leave whole with its own words, and the first
  // read must free frame slot 3 alone. Both frames reach into bank 4, and the second into bank 5.
  task automatic run_out_of_order(input int ch);
    logic [31:0] older[$], newer[$];
    int written = 700 + ch;

    build_frame(ch, 13, 4, 520, 106, 32, 8'h00, older);
    build_frame(ch, 0, 5, 520, 106 - ch, 32, 8'h00, newer);
    write_words(ch, 2, older, 0, written, 1'b1, 0);
    write_words(ch, 3, newer, 0, newer.size(), 1'b1, 0);
    expect_frame(ch, newer, newer.size(), 8'h00, 1'b0);
    push_entry(ch, 3, KIND_BUFFERED, 8'h00, 520, 5, 0);
    wait_frames(ch, 8);
    wait_cycles(20);
    check_slots(ch, 6, 4'b0100, "after the newer frame");

    write_words(ch, 2, older, written, older.size() - written, 1'b1, 0);
    expect_frame(ch, older, older.size(), 8'h00, 1'b0);
    push_entry(ch, 2, KIND_BUFFERED, 8'h00, 520, 4, 13);
    wait_frames(ch, 9);
    $display("%0t ps: channel %0d frames read out of claim order", $time, ch);
  endtask

  // Release a frame with part of its words written while another frame is sent, and a
  // synthesized LATE entry behind it. The first of the two waits for the channel and then runs
  // out of words, the second waits and carries LATE from the writer, and each must pulse the
  // late count exactly once.
  task automatic run_late_once(input int ch);
    logic [31:0] sent[$], partial[$], words[$];
    int published = 30 + ch;

    build_frame(ch, 1, 5, 520, 40, 16, 8'h00, sent);
    build_frame(ch, 2, 5, 520, 20, 16, 8'h00, partial);
    write_words(ch, 1, sent, 0, sent.size(), 1'b1, 0);
    write_words(ch, 2, partial, 0, published, 1'b1, 0);
    write_words(ch, 2, partial, published, partial.size() - published, 1'b0, 0);
    expect_frame(ch, sent, sent.size(), 8'h00, 1'b0);
    expect_frame(ch, partial, published, 8'h00, 1'b1);
    words.push_back({8'd0, 8'd5, 8'd3, 8'(2 * LINK + ch)});
    words.push_back(32'd520);
    repeat (6) words.push_back(32'd0);
    expect_frame(ch, words, words.size(), 8'h08, 1'b0);

    push_entry(ch, 1, KIND_BUFFERED, 8'h00, 520, 5, 1);
    hold_next[ch] = 1'b1;
    push_entry(ch, 2, KIND_BUFFERED, 8'h00, 520, 5, 2);
    hold_next[ch] = 1'b1;
    push_entry(ch, 0, KIND_SYNTH, 8'h08, 520, 5, 3);
    wait_frames(ch, 12);
    publish_words(ch, 2, partial.size() - published);
    $display("%0t ps: channel %0d waiting late frames counted once", $time, ch);
  endtask

  task automatic start_long_frame(input int ch);
    logic [31:0] words[$];
    build_frame(ch, 6, 4, 517, 106, 32, 8'h00, words);
    write_words(ch, 1, words, 0, words.size(), 1'b1, 0);
    expect_frame(ch, words, words.size(), 8'h00, 1'b0);
    push_entry(ch, 1, KIND_BUFFERED, 8'h00, 517, 4, 6);
  endtask

  task automatic start_aborted_frame(input int ch);
    logic [31:0] words[$];
    build_frame(ch, 6, 5, 518, 106, 32, 8'h00, words);
    write_words(ch, 1, words, 0, words.size(), 1'b1, 0);
    expect_reset_frame(ch, words, words.size());
    push_entry(ch, 1, KIND_BUFFERED, 8'h00, 518, 5, 6);
  endtask

  // Cut a frame before its H6 has left, so it ends after H6 with npos and ndw zero
  task automatic start_short_aborted_frame(input int ch);
    logic [31:0] words[$];
    build_frame(ch, 7, 5, 518, 106, 32, 8'h00, words);
    write_words(ch, 1, words, 0, words.size(), 1'b1, 0);
    expect_reset_frame(ch, words, words.size());
    push_entry(ch, 1, KIND_BUFFERED, 8'h00, 518, 5, 7);
  endtask

  // Wait until both ends of both crossings have left reset
  task automatic wait_crossings();
    while (core_end_rst !== 2'b00 || buffer_tx_rst !== 2'b00)
      @(negedge core_clk);
  endtask

  task automatic reset_core_alone();
    @(negedge core_clk);
    core_reset_at = $time;
    core_rst = 1'b1;
    repeat (10) @(negedge core_clk);
    core_rst = 1'b0;
    wait_crossings();
  endtask

  // Send a 22-word frame on both channels, published up to the given word, and begin a core
  // reset the given number of word-clock cycles and picoseconds after the framers take it
  task automatic reset_trial(input int cycles, input int offset_ps, input int published);
    logic [31:0] words[2][$];
    int done[2];
    longint taken;

    for (int ch = 0; ch < 2; ch++) begin
      build_frame(ch, 2, 6, 519, 4, 8, 8'h00, words[ch]);
      expect_reset_frame(ch, words[ch], published);
      done[ch] = frames_checked[ch] + 1;
    end
    fork
      write_words(0, 0, words[0], 0, published, 1'b1, 0);
      write_words(1, 0, words[1], 0, published, 1'b1, 0);
    join
    fork
      write_words(0, 0, words[0], published, words[0].size() - published, 1'b0, 0);
      write_words(1, 0, words[1], published, words[1].size() - published, 1'b0, 0);
    join
    fork
      push_entry(0, 0, KIND_BUFFERED, 8'h00, 519, 6, 2);
      push_entry(1, 0, KIND_BUFFERED, 8'h00, 519, 6, 2);
      begin
        // take is high for the cycle that ends at the take edge
        do @(negedge tx_clk); while (!rel_rready[0] && !rel_rready[1]);
        if (!rel_rready[0] || !rel_rready[1])
          fail("the two channels took their frames in different columns");
        taken = $time + TX_HALF;
        #(taken + longint'(cycles) * 2 * TX_HALF + offset_ps - $time);
        core_reset_at = $time;
        core_rst = 1'b1;
      end
    join
    // hold the reset for one to four core cycles
    repeat (2 + cycles % 4) @(negedge core_clk);
    core_rst = 1'b0;
    wait_crossings();
    fork
      wait_frames(0, done[0]);
      wait_frames(1, done[1]);
    join
  endtask

  // Move a core reset over every word-clock cycle of a frame in flight and past its end, at
  // three points of the cycle, with the frame fully written and with its data ending at word 12
  task automatic sweep_core_reset();
    int offsets[3] = '{500, 3900, 7500};
    int trials = 0;
    int aborted_before[2], late_before[2], aborted;
    sweeping = 1'b1;
    aborted_before = abort_reports;
    late_before = late_aborts;
    for (int published = 22; published >= 12; published -= 10) begin
      $display("%0t ps: sweeping a core reset over frames published up to word %0d of 22", $time, published);
      for (int cycles = 0; cycles < 5 * 22 + 15; cycles++)
        for (int point = 0; point < 3; point++) begin
          reset_trial(cycles, offsets[point], published);
          trials++;
        end
    end
    sweeping = 1'b0;

    // Check that the sweep met frames both in flight and after their trailer, and late ones
    for (int ch = 0; ch < 2; ch++) begin
      aborted = abort_reports[ch] - aborted_before[ch];
      $display("%0t ps: channel %0d core reset swept over %0d frames, %0d finished ABORTED, %0d of them LATE",
               $time, ch, trials, aborted, late_aborts[ch] - late_before[ch]);
      if (aborted == 0 || aborted == trials || late_aborts[ch] == late_before[ch])
        fail($sformatf("channel %0d sweep missed a kind of frame", ch));
    end
  endtask

  task automatic run_after_reset(input int ch, input int done);
    logic [31:0] words[$];
    build_frame(ch, 0, 5, 518, 2, 8, 8'h00, words);
    expect_frame(ch, words, words.size(), 8'h00, 1'b0);
    fork
      write_words(ch, 0, words, 0, words.size(), 1'b1, 0);
      push_entry(ch, 0, KIND_BUFFERED, 8'h00, 518, 5, 0);
    join
    wait_frames(ch, done + 1);
    $display("%0t ps: channel %0d buffered frame after reset done", $time, ch);

    words = {};
    words.push_back({8'd0, 8'd5, 8'd1, 8'(2 * LINK + ch)});
    words.push_back(32'd518);
    repeat (6) words.push_back(32'd0);
    expect_frame(ch, words, words.size(), 8'h01, 1'b0);
    push_entry(ch, 0, KIND_SYNTH, 8'h01, 518, 5, 1);
    wait_frames(ch, done + 2);
    $display("%0t ps: channel %0d synthesized frame after reset done", $time, ch);
  endtask

  initial begin
    logic [31:0] check[$];
    void'($value$plusargs("flip_cycle=%d", flip_cycle));
    bad_expect = $test$plusargs("bad_expect");
    late_cut = $test$plusargs("late_cut");
    fb_we = '0;
    fb_word_inc = '0;
    fb_word_slot = '0;
    fb_waddr = '0;
    fb_wdata = '0;
    rel_valid = '0;
    rel_data = '0;

    // Check the CRC routine on the usual test string
    check = '{32'h34333231, 32'h38373635};
    if (crc32_words(check, 2) != 32'h9AE0DAAF)
      fail("CRC-32 of \"12345678\"");

    check_encoder_table();

    repeat (4) @(negedge core_clk);
    core_rst = 1'b0;
    @(negedge tx_clk);
    tx_rst = 1'b0;
    repeat (50) @(posedge core_clk);

    fork
      run_channel(0);
      run_channel(1);
    join
    fork
      run_discard(0);
      run_discard(1);
    join

    repeat (100) @(posedge core_clk);
    for (int ch = 0; ch < 2; ch++) begin
      if (frames_checked[ch] != 7)
        fail($sformatf("channel %0d checked %0d frames", ch, frames_checked[ch]));
      check_slots(ch, 5, 4'b0000, "after the first frames");
      if (late_count[ch] != 2)
        fail($sformatf("channel %0d late pulses %0d, expected 2", ch, late_count[ch]));
    end

    // Read two frames out of claim order, then count waiting late frames
    fork
      run_out_of_order(0);
      run_out_of_order(1);
    join
    fork
      run_late_once(0);
      run_late_once(1);
    join
    repeat (100) @(posedge core_clk);
    for (int ch = 0; ch < 2; ch++) begin
      if (frames_checked[ch] != 12)
        fail($sformatf("channel %0d checked %0d frames", ch, frames_checked[ch]));
      check_slots(ch, 9, 4'b0000, "after the frames out of claim order");
      if (late_count[ch] != 4)
        fail($sformatf("channel %0d late pulses %0d, expected 4", ch, late_count[ch]));
    end

    // Reset both ends in the middle of a frame
    fork
      start_long_frame(0);
      start_long_frame(1);
    join
    repeat (1000) @(posedge core_clk);
    @(negedge core_clk);
    core_rst = 1'b1;
    tx_rst = 1'b1;
    for (int ch = 0; ch < 2; ch++) begin
      void'(expect_length[ch].pop_front());
      void'(expect_late[ch].pop_front());
      void'(expect_abort[ch].pop_front());
      void'(expect_status[ch].pop_front());
      void'(push_time[ch].pop_front());
      void'(push_timed[ch].pop_front());
      void'(take_time[ch].pop_front());
      void'(take_pulses[ch].pop_front());
      void'(take_last_read[ch].pop_front());
      expect_words[ch] = {};
    end
    repeat (10) @(negedge core_clk);
    core_rst = 1'b0;
    repeat (3) @(negedge tx_clk);
    tx_rst = 1'b0;
    wait_crossings();
    $display("%0t ps: reset released in mid-frame", $time);
    for (int ch = 0; ch < 2; ch++) begin
      check_slots(ch, 0, 4'b0000, "after reset");
      if (fb_slots_read[ch] !== 4'b0000)
        fail($sformatf("channel %0d read flags %04b after reset", ch, fb_slots_read[ch]));
    end

    // Resume from frame slot 0 with a count of zero
    fork
      run_after_reset(0, 12);
      run_after_reset(1, 12);
    join
    repeat (100) @(posedge core_clk);
    for (int ch = 0; ch < 2; ch++) begin
      if (frames_checked[ch] != 14)
        fail($sformatf("channel %0d checked %0d frames", ch, frames_checked[ch]));
      check_slots(ch, 1, 4'b0000, "after reset");
      if (fb_slots_read[ch] !== 4'b0001)
        fail($sformatf("channel %0d read flags %04b after reset, expected 0001", ch, fb_slots_read[ch]));
    end

    // Reset the core alone in the middle of a frame. The link keeps running, so the frame must
    // end at its declared length with zeros, ABORTED, a good CRC and an end column.
    fork
      start_aborted_frame(0);
      start_aborted_frame(1);
    join
    repeat (1000) @(posedge core_clk);
    reset_core_alone();
    $display("%0t ps: core reset alone released in mid-frame", $time);
    for (int ch = 0; ch < 2; ch++) begin
      check_slots(ch, 0, 4'b0000, "after the core reset");
      if (fb_slots_read[ch] !== 4'b0000)
        fail($sformatf("channel %0d read flags %04b after the core reset", ch, fb_slots_read[ch]));
    end
    fork
      wait_frames(0, 15);
      wait_frames(1, 15);
    join

    // Resume from frame slot 0 once the aborted frame has left
    fork
      run_after_reset(0, 15);
      run_after_reset(1, 15);
    join
    repeat (100) @(posedge core_clk);
    for (int ch = 0; ch < 2; ch++) begin
      if (frames_checked[ch] != 17)
        fail($sformatf("channel %0d checked %0d frames", ch, frames_checked[ch]));
      check_slots(ch, 1, 4'b0000, "after the core reset");
      if (fb_slots_read[ch] !== 4'b0001)
        fail($sformatf("channel %0d read flags %04b after the core reset, expected 0001", ch,
                       fb_slots_read[ch]));
    end

    // Reset the core alone 20 core cycles after the release, before H6 has left
    fork
      start_short_aborted_frame(0);
      start_short_aborted_frame(1);
    join
    repeat (20) @(posedge core_clk);
    reset_core_alone();
    $display("%0t ps: core reset alone released before H6", $time);
    fork
      wait_frames(0, 18);
      wait_frames(1, 18);
    join
    for (int ch = 0; ch < 2; ch++)
      if (frames_checked[ch] != 18)
        fail($sformatf("channel %0d checked %0d frames", ch, frames_checked[ch]));

    // Move the core reset across a frame in flight
    sweep_core_reset();

    // Check each channel's release spread on its own
    for (int ch = 0; ch < 2; ch++) begin
      $display("channel %0d release latency %0.1f to %0.1f ns, spread %0.1f ns, bound %0.1f ns", ch,
               real'(latency_min[ch]) / 1000.0, real'(latency_max[ch]) / 1000.0,
               real'(latency_max[ch] - latency_min[ch]) / 1000.0, real'(RELEASE_SPREAD_PS) / 1000.0);
      if (latency_max[ch] - latency_min[ch] > RELEASE_SPREAD_PS)
        fail($sformatf("channel %0d release latency spread above %0.1f ns", ch,
                       real'(RELEASE_SPREAD_PS) / 1000.0));
    end

    if (errors == 0)
      $display("PASS: %0d frames on 2 channels", frames_checked[0] + frames_checked[1]);
    else
      $display("FAILED with %0d errors", errors);
    $finish;
  end

  initial begin
    #(10_000_000_000);
    $display("FAIL: simulation timeout");
    $finish;
  end

endmodule
