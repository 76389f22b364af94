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

  // A slot with data carries at most this many bits in one symbol.
  localparam int MAX_SYMBOL_BITS = 40704;

  // Tabulate the largest PRB count for each Qm and layer count
  function automatic logic [1023:0] prb_limits();
    logic [1023:0] table_bits;
    int            limit;
    table_bits = '0;
    for (int qm = 0; qm < 16; qm++)
      for (int layers = 0; layers < 8; layers++) begin
        limit = (qm == 0 || layers == 0) ? 255 : MAX_SYMBOL_BITS / (12 * layers * qm);
        table_bits[8 * (8 * qm + layers) +: 8] = 8'(limit > 255 ? 255 : limit);
      end
    return table_bits;
  endfunction

  localparam logic [1023:0] PRB_LIMITS = prb_limits();

  // Count the ones of a 16-bit slice as a tree
  function automatic logic [4:0] ones16(input logic [15:0] bits);
    logic [2:0] nibble [4];
    for (int i = 0; i < 4; i++)
      nibble[i] = 3'(bits[4*i]) + 3'(bits[4*i+1]) + 3'(bits[4*i+2]) + 3'(bits[4*i+3]);
    return 5'(4'(nibble[0]) + 4'(nibble[1])) + 5'(4'(nibble[2]) + 4'(nibble[3]));
  endfunction

  // The descriptor and header stay put for several cycles after the frame ends, so every stage
  // recomputes from them each cycle and the outputs are settled three cycles after start.
  // Only the header check waits for start. The payload is complete at least six cycles before
  // start (CRC and end columns at least two cycles apart, then the verdict), and the PRB bitmap
  // four cycles before that, so the symbol-size check may sample the bitmap two cycles before start.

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
  logic [4:0]  slice_prbs [7];
  logic [7:0]  prb_limit;
  logic [6:0]  pair_prbs [4];
  logic [6:0]  prb_count;
  logic        too_many_bits;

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
                || descriptor[151:146] != 6'd0 || descriptor[255:252] != 4'd0;
    bad_symbols <= s > 8'd13 || l == 8'd0 || 9'(s) + 9'(l) > 9'd14;
    bad_coding  <= !(qm == 8'd2 || qm == 8'd4 || qm == 8'd6 || qm == 8'd8 || qm == 8'd10)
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
    bad               <= bad_fields || bad_sizes || ncb_compact < 16'd64 || too_many_bits;
  end

  // Count the allocated PRBs in three stages
  always_ff @(posedge clk) begin
    for (int i = 0; i < 7; i++)
      slice_prbs[i] <= ones16(16'(descriptor[105:0] >> (16 * i)));
    for (int i = 0; i < 3; i++)
      pair_prbs[i] <= 7'(slice_prbs[2*i]) + 7'(slice_prbs[2*i+1]);
    pair_prbs[3] <= 7'(slice_prbs[6]);
    prb_count    <= (pair_prbs[0] + pair_prbs[1]) + (pair_prbs[2] + pair_prbs[3]);
  end

  // Check nPRB x 12 x Nl x Qm against the symbol size
  // The product is compared as nPRB against floor(40,704 / (12 x Nl x Qm)) from a table, so no
  // multiplier is needed. A descriptor with C = 0 has no data and is exempt.
  always_ff @(posedge clk) begin
    logic [3:0] qm;
    logic [2:0] layers;
    qm            = 4'(payload_byte(19));
    layers        = 3'(payload_byte(20));
    prb_limit     <= PRB_LIMITS[8 * {qm, layers} +: 8];
    too_many_bits <= payload_byte(29) != 8'd0 && 8'(prb_count) > prb_limit;
  end

endmodule
