// Output link transmitter

module tx_link
  import fallow_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic             clk, rst,
  input  logic [1:0]       channel_rst,
  output logic [1:0]       fb_re,
  output logic [1:0][FRAME_ADDR_W-1:0] fb_raddr,
  input  logic [1:0][31:0] fb_rdata,
  input  logic [1:0][FRAME_SLOTS-1:0][11:0] fb_words_written,
  output logic [1:0]       fb_frame_read,
  output logic [1:0][1:0]  fb_read_slot,
  input  logic [1:0]       rel_rvalid,
  output logic [1:0]       rel_rready,
  input  logic [1:0][RELEASE_W-1:0] rel_rdata,
  output logic [15:0]      lane_bits,
  output logic [1:0]       late_pulse,
  input  logic             test_request,
  output logic             test_active,
  output logic             discard_pulse
);

  localparam int LANES = 4;
  localparam logic [7*LANES-1:0] SEED = {7'h08, 7'h44, 7'h22, 7'h01};

  logic [4:0]           phase;
  logic [1:0]           col_k;
  logic [1:0][31:0]     col_data;
  logic [LANES-1:0]     disparity;
  logic [LANES-1:0][9:0] first_code, second_code;
  logic [LANES-1:0][19:0] shift;
  logic [1:0]           frame_done, between_slots;
  logic                 test_mode, test_next;
  logic [2:0]           second_done;

  // Five cycles carry two columns, one of each channel. A channel steps in phase 0 and
  // captures its read data in phase 3.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      phase <= 5'b00001;
    else
      phase <= {phase[3:0], phase[4]};
  end

  // Channel 1 idles with K28.1 so the receiver can tell the column parity. Each framer resets
  // with the link, and its buffer side with the transmit end of its carrier's crossing, which a
  // core reset asserts while the lanes keep running.
  for (genvar ch = 0; ch < 2; ch++) begin : channel
    tx_channel #(.CARRIER(8'(2 * LINK + ch)), .IDLE_CHAR(ch == 0 ? 8'hBC : 8'h3C)) framer (
      .clk, .rst, .buffer_rst(channel_rst[ch]),
      .step(phase[0]), .capture(phase[3]), .length_step(phase[4]),
      .fb_re(fb_re[ch]), .fb_raddr(fb_raddr[ch]), .fb_rdata(fb_rdata[ch]),
      .fb_words_written(fb_words_written[ch]), .fb_frame_read(fb_frame_read[ch]),
      .fb_read_slot(fb_read_slot[ch]),
      .rel_rvalid(rel_rvalid[ch]), .rel_rready(rel_rready[ch]), .rel_rdata(rel_rdata[ch]),
      .col_k(col_k[ch]), .col_data(col_data[ch]), .late_pulse(late_pulse[ch]),
      .frame_done(frame_done[ch]), .between_slots(between_slots[ch])
    );
  end

  // Decide the mode of each column pair in phase 3, once both of its columns are known. The
  // mode changes only while both channels are between slots, so the pair is idle and every
  // frame is either sent whole or not at all. The lanes follow at the pair's first bits.
  // The request comes from the margin control at the other end of the device, so it is taken
  // into a flop here first.
  logic test_wanted;

  assign test_next = phase[3] && &between_slots ? test_wanted : test_mode;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      test_wanted <= 1'b0;
      test_mode <= 1'b0;
      test_active <= 1'b0;
    end else begin
      test_wanted <= test_request;
      test_mode <= test_next;
      if (phase[4])
        test_active <= test_mode;
    end
  end

  // Count frames ended in test mode, channel 1's three cycles after channel 0's so that the
  // two pulses of one column stay apart
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      discard_pulse <= 1'b0;
      second_done <= '0;
    end else begin
      discard_pulse <= test_active && frame_done[0] || second_done[2];
      second_done <= {second_done[1:0], test_active && frame_done[1]};
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : lane
    logic [1:0][9:0] code_minus, code_plus;
    logic [1:0]      flip;

    // Look both characters up for either disparity in phases 1 and 2
    for (genvar ch = 0; ch < 2; ch++) begin : character
      encoder_8b10b encoder (
        .clk, .k(col_k[ch]), .data(col_data[ch][8*i +: 8]),
        .code_minus(code_minus[ch]), .code_plus(code_plus[ch]), .flip(flip[ch])
      );
    end

    // Pick both codes with the running disparity in phase 3. A pair that is not sent leaves
    // the disparity alone, so the code stream resumes after test mode as if never cut.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        disparity[i] <= 1'b0;
        first_code[i] <= '0;
        second_code[i] <= '0;
      end else if (phase[3]) begin
        first_code[i] <= disparity[i] ? code_plus[0] : code_minus[0];
        second_code[i] <= disparity[i] ^ flip[0] ? code_plus[1] : code_minus[1];
        if (!test_next)
          disparity[i] <= disparity[i] ^ flip[0] ^ flip[1];
      end
    end

    // Gear two characters out as five 4-bit words, earliest bit in D0, or send the pattern
    logic [6:0] pattern;
    logic [6:0] pattern_step;
    logic [3:0] pattern_bits;

    assign {pattern_step, pattern_bits} = prbs_next(pattern);

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        shift[i] <= '0;
        pattern <= SEED[7*i +: 7];
        lane_bits[4*i +: 4] <= '0;
      end else begin
        shift[i] <= phase[4] ? {second_code[i], first_code[i]} : shift[i] >> 4;
        pattern <= test_active ? pattern_step : SEED[7*i +: 7];
        lane_bits[4*i +: 4] <= test_active ? pattern_bits : shift[i][3:0];
      end
    end
  end

  // Advance PRBS-7 (x^7 + x^6 + 1) by four bits. The state holds the last seven bits, the
  // latest in bit 0, and the first bit out goes to bit 0 of the word.
  function automatic logic [10:0] prbs_next(input logic [6:0] state);
    logic [6:0] s;
    logic [3:0] bits;
    s = state;
    for (int n = 0; n < 4; n++) begin
      bits[n] = s[5] ^ s[6];
      s = {s[5:0], bits[n]};
    end
    return {s, bits};
  endfunction

endmodule
