// Descriptor field checks

module rx_descriptor_check (
  input  logic         clk,
  input  logic         start,
  input  logic [255:0] descriptor,
  input  logic [15:0]  header_frame,
  input  logic [7:0]   header_slot,
  input  logic [15:0]  header_length,
  output logic         bad,
  output logic [14:0]  filler_start,
  output logic [14:0]  filler_end,
  output logic [14:0]  buffer_length,
  output logic [14:0]  compact_length,
  output logic [9:0]   codeblock_words,
  output logic [9:0]   codeblock_columns,
  output logic [6:0]   codeblocks
);

  function automatic logic [7:0] payload_byte(input int b);
    return descriptor[8*b +: 8];
  endfunction

  // The descriptor and header stay put for several cycles after the frame ends, so every stage
  // recomputes from them each cycle and the outputs are settled three cycles after start.
  logic        header_bad;
  logic        bad_layout;
  logic        bad_symbols;
  logic        bad_coding;
  logic        bad_lifting;
  logic        bad_fields;
  logic [15:0] kp;
  logic [15:0] ncb;
  logic [15:0] k_bits;
  logic [15:0] n_bits;
  logic [15:0] two_zc;
  logic [15:0] fillers;
  logic [15:0] data_end;
  logic        bad_order;
  logic        bad_sizes;
  logic [15:0] ncb_compact;

  always_ff @(posedge clk) begin
    logic [7:0]  s;
    logic [7:0]  l;
    logic [7:0]  qm;
    logic [7:0]  layers;
    logic [7:0]  bg;
    logic [15:0] zc_field;
    logic [15:0] zc;

    // check the header
    if (start)
      header_bad <= header_length != 16'd4 || header_frame > 16'd1023 || header_slot > 8'd9;

    // check every field range
    s        = payload_byte(14);
    l        = payload_byte(15);
    qm       = payload_byte(19);
    layers   = payload_byte(20);
    bg       = payload_byte(21);
    zc_field = {payload_byte(23), payload_byte(22)};
    zc       = {7'd0, zc_field[8:0]};
    bad_layout  <= descriptor[111:106] != 6'd0 || descriptor[143:142] != 2'd0
                || descriptor[151:146] != 6'd0 || descriptor[255:240] != 16'd0;
    bad_symbols <= s > 8'd13 || l == 8'd0 || 9'(s) + 9'(l) > 9'd14;
    bad_coding  <= !(qm == 8'd2 || qm == 8'd4 || qm == 8'd6 || qm == 8'd8)
                || layers == 8'd0 || layers > 8'd4 || !(bg == 8'd1 || bg == 8'd2)
                || payload_byte(28) > 8'd3 || payload_byte(29) > 8'd64;
    bad_lifting <= zc_field < 16'd2 || zc_field > 16'd384;
    bad_fields  <= header_bad || bad_layout || bad_symbols || bad_coding || bad_lifting;
    two_zc <= zc << 1;
    kp     <= {payload_byte(25), payload_byte(24)};
    ncb    <= {payload_byte(27), payload_byte(26)};
    k_bits <= bg == 8'd1 ? (zc << 4) + (zc << 2) + (zc << 1) : (zc << 3) + (zc << 1);
    n_bits <= bg == 8'd1 ? (zc << 6) + (zc << 1) : (zc << 5) + (zc << 4) + (zc << 1);

    // locate the fillers
    fillers       <= k_bits - kp;
    data_end      <= k_bits - two_zc;
    filler_start  <= 15'(kp - two_zc);
    bad_order     <= kp > k_bits || kp < two_zc || ncb > n_bits;
    filler_end    <= data_end[14:0];
    buffer_length <= ncb[14:0];
    ncb_compact   <= ncb - fillers;
    bad_sizes     <= bad_order || ncb < data_end;
    codeblocks    <= 7'(payload_byte(29));

    // size the buffer
    compact_length    <= ncb_compact[14:0];
    codeblock_words   <= 10'((ncb_compact + 16'd63) >> 5);
    codeblock_columns <= 10'((buffer_length + 15'd63) >> 6);
    bad               <= bad_fields || bad_sizes || ncb_compact < 16'd64;
  end

endmodule
