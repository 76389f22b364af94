// Testbench shared state and codecs

`timescale 1ns/1ps

/* verilator lint_off PROCASSINIT */

package fallow_tb_pkg;

  // core clock and slot geometry
  localparam real CORE_PERIOD_NS = 1000.0 / 90.0;
  localparam real TX_WORD_PERIOD_NS = 8.0;
  localparam real COLUMN_NS      = 5.0 * TX_WORD_PERIOD_NS;
  localparam real SLOT_NS        = 1.0e6;

  // Release spread of one carrier, as the specification's Timing section derives it. The strobe
  // synchronizer moves a release by up to one core cycle, and the release crossing together with
  // the wait for the channel's next column by up to one column.
  localparam real RELEASE_TOLERANCE_NS = CORE_PERIOD_NS + COLUMN_NS;

  // strobe to the end of the symbol 0 frame
  localparam real FIRST_FRAME_LIMIT_NS = 150000.0;

  // expected frame flags placed by their header
  localparam int FLAG_ABSENT = 4;
  localparam int FLAG_EARLY  = 8;

  // symbol start offsets in core cycles, floor(samples * 375 / 128)
  function automatic int symbol_start(input int symbol);
    case (symbol)
      0: symbol_start = 0;          1: symbol_start = 6468;
      2: symbol_start = 12890;      3: symbol_start = 19312;
      4: symbol_start = 25734;      5: symbol_start = 32156;
      6: symbol_start = 38578;      7: symbol_start = 45000;
      8: symbol_start = 51468;      9: symbol_start = 57890;
      10: symbol_start = 64312;     11: symbol_start = 70734;
      12: symbol_start = 77156;     default: symbol_start = 83578;
    endcase
  endfunction

  // special characters
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_1 = 8'h3C;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

  // case settings
  string case_dir;
  int    window_cycles = 90;

  // R0 as the board's register holds it and as the sender uses it, with their changes
  // The board takes an admitted write and returns to its default at the board reset alone. The
  // sender takes a value only from a read of the register, and its default at the board reset.
  localparam int R0_DEFAULT = 7650;

  localparam bit R0_BOARD = 1'b0, R0_SENDER = 1'b1;

  int    r0_cycles = R0_DEFAULT;
  int    sender_r0_cycles = R0_DEFAULT;
  real   r0_change_time [$];
  int    r0_change_value [$];
  bit    r0_change_owner [$];
  real   ppm0 = 0.0;
  real   ppm1 = 0.0;
  int    lane_skew_seed = 1;

  // lock loss of PLL A (core) and PLL B (transmit), driven by the event list
  logic [1:0] pll_unlock = 2'b00;

  // PLL outputs stopped on request, and the oscillator's offset from its nominal frequency
  logic [1:0] pll_stop = 2'b00;
  real   oscg_percent = 0.0;

  // Start taps of the centred DELAYF modes, ECLK_CENTERED (link 0) and ECLKBRIDGE_CENTERED
  // (link 1), as the cell models report them. The testbench delays each input link's forwarded
  // clock by as much, which stands for the edge-clock insertion that the mode compensates.
  localparam real TAP_NS = 0.025;

  int    centred_start_taps [2] = '{0, 0};

  // The DELAYF of an input lane hands its delay to the IDDRX2F of the same lane, found by their
  // instance names, which count themselves here.
  int    lane_delay_ps [2][8] = '{'{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}};
  int    lane_delay_cells [2][8] = '{'{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}};
  int    lane_samplers [2][8] = '{'{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}};

  // eye mode of the IDDRX2F model, with each input lane's eye in ps
  localparam int UI_PS = 2000;
  localparam int EYE_DEFAULT_PS = 1100;

  bit    eye_model = 1'b0;
  int    lane_eye_ps [2][8] = '{'{1100, 1100, 1100, 1100, 1100, 1100, 1100, 1100},
                                '{1100, 1100, 1100, 1100, 1100, 1100, 1100, 1100}};
  int    eye_unplaced = 0;

  // Smallest distance of a data edge from a sampling edge, per lane, within the frame on the
  // link and over the frames without a sample in the closed part of the eye
  bit    eye_frame_open [2] = '{1'b0, 1'b0};
  int    eye_frame_closed [2] = '{0, 0};
  int    eye_frame_min_ps [2][8] = '{'{UI_PS, UI_PS, UI_PS, UI_PS, UI_PS, UI_PS, UI_PS, UI_PS},
                                   '{UI_PS, UI_PS, UI_PS, UI_PS, UI_PS, UI_PS, UI_PS, UI_PS}};
  int    eye_passed_min_ps [2][8] = '{'{UI_PS, UI_PS, UI_PS, UI_PS, UI_PS, UI_PS, UI_PS, UI_PS},
                                    '{UI_PS, UI_PS, UI_PS, UI_PS, UI_PS, UI_PS, UI_PS, UI_PS}};
  int    eye_passed_frames [2] = '{0, 0};
  int    eye_closed_frames [2] = '{0, 0};

  // input lane events of the senders
  real   offset_at [$];
  int    offset_link [$];
  int    offset_lane [$];
  int    offset_ps [$];
  int    test_link [$];
  real   test_at [$];
  real   test_length [$];
  int    error_link [$];
  int    error_lane [$];
  real   error_at [$];
  int    error_period [$];
  int    error_count [$];
  int    stuck_link [$];
  int    stuck_lane [$];
  real   stuck_at [$];
  real   stuck_length [$];
  logic  stuck_level [$];

  // test modes of the output links as the testbench saw them, and the host's reads of
  // TX_DISCARDED
  int    tx_test_link [$];
  real   tx_test_from [$];
  real   tx_test_to [$];
  int    discarded_link [$];
  real   discarded_at [$];
  int    discarded_value [$];
  int    test_slot_absent [4] = '{0, 0, 0, 0};
  int    test_slots_judged [4] = '{0, 0, 0, 0};
  int    test_slots_reset [4] = '{0, 0, 0, 0};

  // times of the resets that may cut or drop output frames: transmit reset, reset pin, PLL B and
  // the reference
  real   link_reset_from [$];
  real   link_reset_to [$];

  // bursts of invalid code groups on one input lane
  int    burst_link [$];
  int    burst_lane [$];
  real   burst_at [$];
  int    burst_count [$];

  // slot starts in ns, as the flywheel sees them
  real   slot_time [$];

  // release residuals of compared frames
  real   residual [$];
  int    residual_carrier [$];
  int    residual_slot [$];
  int    residual_symbol [$];
  logic  residual_passed [$];

  // largest strobe to end of symbol 0 per carrier
  real   first_frame_worst [4] = '{-1.0, -1.0, -1.0, -1.0};
  int    first_frame_slot [4] = '{-1, -1, -1, -1};

  // smallest lead of a symbol buffer write over its read, per carrier and word kind
  real   data_lead [4] = '{-1.0, -1.0, -1.0, -1.0};
  real   header_lead [4] = '{-1.0, -1.0, -1.0, -1.0};
  real   trailer_lead [4] = '{-1.0, -1.0, -1.0, -1.0};
  int    buffer_reads [4] = '{0, 0, 0, 0};

  // run totals
  int    frames_passed = 0;
  int    frames_failed = 0;
  int    other_failures = 0;

  // 5b/6b code for RD-, written abcdei with a in the MSB
  function automatic logic [5:0] code6(input logic [4:0] x);
    case (x)
      5'd0:  code6 = 6'b100111;  5'd1:  code6 = 6'b011101;
      5'd2:  code6 = 6'b101101;  5'd3:  code6 = 6'b110001;
      5'd4:  code6 = 6'b110101;  5'd5:  code6 = 6'b101001;
      5'd6:  code6 = 6'b011001;  5'd7:  code6 = 6'b111000;
      5'd8:  code6 = 6'b111001;  5'd9:  code6 = 6'b100101;
      5'd10: code6 = 6'b010101;  5'd11: code6 = 6'b110100;
      5'd12: code6 = 6'b001101;  5'd13: code6 = 6'b101100;
      5'd14: code6 = 6'b011100;  5'd15: code6 = 6'b010111;
      5'd16: code6 = 6'b011011;  5'd17: code6 = 6'b100011;
      5'd18: code6 = 6'b010011;  5'd19: code6 = 6'b110010;
      5'd20: code6 = 6'b001011;  5'd21: code6 = 6'b101010;
      5'd22: code6 = 6'b011010;  5'd23: code6 = 6'b111010;
      5'd24: code6 = 6'b110011;  5'd25: code6 = 6'b100110;
      5'd26: code6 = 6'b010110;  5'd27: code6 = 6'b110110;
      5'd28: code6 = 6'b001110;  5'd29: code6 = 6'b101110;
      5'd30: code6 = 6'b011110;  default: code6 = 6'b101011;
    endcase
  endfunction

  function automatic int ones(input logic [5:0] v);
    ones = 0;
    for (int i = 0; i < 6; i++) ones += int'(v[i]);
  endfunction

  // Encode one character, rd = 1 for RD+. Returns {rd_out, cw} with cw[0] = a, sent first.
  function automatic logic [10:0] encode_8b10b(input logic [7:0] value, input logic k, input logic rd);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] c6;
    logic [3:0] c4;
    logic       disparity;
    logic [9:0] cw;

    x = value[4:0];
    y = value[7:5];
    disparity = rd;

    // 6b part
    c6 = (k && x == 5'd28) ? 6'b001111 : code6(x);
    if (disparity && (ones(c6) != 3 || x == 5'd7)) c6 = ~c6;
    if (ones(c6) != 3) disparity = ~disparity;

    // 4b part
    if (k) begin
      case (y)
        3'd0: c4 = 4'b1011;  3'd1: c4 = 4'b0110;
        3'd2: c4 = 4'b1010;  3'd3: c4 = 4'b1100;
        3'd4: c4 = 4'b1101;  3'd5: c4 = 4'b0101;
        3'd6: c4 = 4'b1001;  default: c4 = 4'b0111;
      endcase
      if (disparity) c4 = ~c4;
    end else begin
      case (y)
        3'd0: c4 = 4'b1011;  3'd1: c4 = 4'b1001;
        3'd2: c4 = 4'b0101;  3'd3: c4 = 4'b1100;
        3'd4: c4 = 4'b1101;  3'd5: c4 = 4'b1010;
        3'd6: c4 = 4'b0110;  default: c4 = 4'b1110;
      endcase
      if (y == 3'd7 && ((!disparity && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                        (disparity && (x == 5'd11 || x == 5'd13 || x == 5'd14))))
        c4 = 4'b0111;
      if (disparity && (ones({2'b00, c4}) != 2 || y == 3'd3)) c4 = ~c4;
    end
    if (ones({2'b00, c4}) != 2) disparity = ~disparity;

    cw = {c4[0], c4[1], c4[2], c4[3], c6[0], c6[1], c6[2], c6[3], c6[4], c6[5]};
    encode_8b10b = {disparity, cw};
  endfunction

  // CRC-32 as zlib, one byte at a time
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] c;
    c = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    crc32_byte = c;
  endfunction

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 4; i++) c = crc32_byte(c, word[8*i +: 8]);
    crc32_word = c;
  endfunction

  // PRBS-7, x^7 + x^6 + 1: state[0] is the latest bit and the next bit is state[5] ^ state[6]
  function automatic logic prbs7_bit(input logic [6:0] state);
    prbs7_bit = state[5] ^ state[6];
  endfunction

  function automatic logic [6:0] prbs7_step(input logic [6:0] state, input logic value);
    prbs7_step = {state[5:0], value};
  endfunction

  // index in the first "key[N]" of a hierarchical name, or -1
  function automatic int bracket_index(input string path, input string key);
    int value, i;
    bracket_index = -1;
    for (int start = 0; start + key.len() <= path.len(); start++) begin
      if (path.substr(start, start + key.len() - 1) == key) begin
        value = 0;
        i = start + key.len();
        while (i < path.len() && path[i] >= "0" && path[i] <= "9") begin
          value = 10 * value + int'(path[i] - "0");
          i++;
        end
        if (i > start + key.len()) return value;
      end
    end
  endfunction

  // xorshift generator, the same in every simulator
  function automatic int next_random(input int state);
    logic [31:0] x;
    x = (state == 0) ? 32'h2545F491 : state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    next_random = x;
  endfunction

  function automatic int random_below(input int state, input int range);
    logic [31:0] value, limit;
    value = state;
    limit = range;
    random_below = int'(value % limit);
  endfunction

  // number of slots started by a given time
  function automatic int slots_started(input real now);
    int started;
    started = 0;
    foreach (slot_time[s]) if (slot_time[s] <= now) started = s + 1;
    slots_started = started;
  endfunction

  // record a change of the board's or the sender's R0
  function automatic void set_r0(input bit owner, input real now, input int value);
    if (owner == R0_SENDER) sender_r0_cycles = value;
    else                    r0_cycles = value;
    r0_change_time.push_back(now);
    r0_change_value.push_back(value);
    r0_change_owner.push_back(owner);
  endfunction

  // R0 of the board's register or of the sender at a given time
  function automatic int r0_at(input bit owner, input real at);
    int value;
    value = R0_DEFAULT;
    foreach (r0_change_time[i])
      if (r0_change_owner[i] == owner && r0_change_time[i] <= at) value = r0_change_value[i];
    r0_at = value;
  endfunction

  // release offset of symbol k in ns
  function automatic real release_ns(input int r0, input int symbol);
    release_ns = real'(r0 + symbol_start(symbol)) * CORE_PERIOD_NS;
  endfunction

endpackage
