// Line code and CRC of the output link for the transmit testbenches

// CRC-32 of zlib
function automatic logic [31:0] crc32_words(input logic [31:0] words[$], input int count);
  logic [31:0] c = 32'hFFFFFFFF;
  for (int w = 0; w < count; w++)
    for (int b = 0; b < 32; b++)
      c = (c >> 1) ^ ((c[0] ^ words[w][b]) ? 32'hEDB88320 : 32'd0);
  return ~c;
endfunction

// 8b/10b tables, abcdei and fghj written left to right as transmitted
function automatic bit [5:0] six_code(input int x, input bit plus);
  bit [5:0] minus_table[32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  bit [5:0] plus_table[32] = '{
    6'b011000, 6'b100010, 6'b010010, 6'b110001, 6'b001010, 6'b101001, 6'b011001, 6'b000111,
    6'b000110, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b101000,
    6'b100100, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b000101,
    6'b001100, 6'b100110, 6'b010110, 6'b001001, 6'b001110, 6'b010001, 6'b100001, 6'b010100};
  return plus ? plus_table[x] : minus_table[x];
endfunction

function automatic bit [3:0] four_code(input int y, input bit plus, input bit alternate);
  bit [3:0] minus_table[8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  bit [3:0] plus_table[8]  = '{4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b0001};
  if (alternate)
    return plus ? 4'b1000 : 4'b0111;
  return plus ? plus_table[y] : minus_table[y];
endfunction

// Decode one character and check its disparity against the running one
function automatic bit decode_char(input bit [9:0] code, inout bit rd, output bit k,
                                   output logic [7:0] value);
  bit [9:0] transmitted;
  bit [9:0] k_minus[12] = '{
    10'b0011110100, 10'b0011111001, 10'b0011110101, 10'b0011110011, 10'b0011110010,
    10'b0011111010, 10'b0011110110, 10'b0011111000, 10'b1110101000, 10'b1101101000,
    10'b1011101000, 10'b0111101000};
  logic [7:0] k_value[12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                              8'hF7, 8'hFB, 8'hFD, 8'hFE};
  bit [5:0] six;
  bit [3:0] four;
  bit mid;
  int x = -1, y = -1;

  for (int i = 0; i < 10; i++)
    transmitted[9 - i] = code[i];
  k = 1'b0;
  value = 'x;

  for (int i = 0; i < 12; i++)
    if (transmitted == (rd ? ~k_minus[i] : k_minus[i])) begin
      k = 1'b1;
      value = k_value[i];
      if ($countones(transmitted) != 5)
        rd = !rd;
      return 1'b1;
    end

  six = transmitted[9:4];
  four = transmitted[3:0];
  for (int i = 0; i < 32; i++)
    if (six == six_code(i, rd))
      x = i;
  if (x < 0)
    return 1'b0;
  mid = ($countones(six) != 3) ? !rd : rd;
  for (int i = 0; i < 8; i++)
    if (four == four_code(i, mid, 1'b0))
      y = i;
  if (y < 0 && four == four_code(7, mid, 1'b1))
    y = 8;
  if (y < 0)
    return 1'b0;

  // A7 is legal exactly where P7 would make e, i, f, g and h equal
  if (y >= 7) begin
    if ((y == 8) != (six[1] == six[0] && six[1] == !mid))
      return 1'b0;
    y = 7;
  end
  rd = ($countones(four) != 2) ? !mid : mid;
  value = {3'(y), 5'(x)};
  return 1'b1;
endfunction
