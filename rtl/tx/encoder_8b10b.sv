// 8b/10b character encoder

module encoder_8b10b (
  input  logic       clk,
  input  logic       k,
  input  logic [7:0] data,
  output logic [9:0] code_minus,  // code at RD-, code[0] = a, sent first
  output logic [9:0] code_plus,   // code at RD+
  output logic       flip         // the character inverts the running disparity
);

  // Sub-block classes by x and y. D.7 and D.x.3 are balanced but still follow the running
  // disparity, and A7 follows these x where P7 would make a run of five equal bits.
  localparam logic [31:0] SIX_UNBALANCED        = 32'hE981_8117;
  localparam logic [31:0] SIX_COMPLEMENTED      = 32'hE981_8197;
  localparam logic [31:0] ALTERNATE_AFTER_MINUS = 32'h0016_0000;
  localparam logic [31:0] ALTERNATE_AFTER_PLUS  = 32'h0000_6800;
  localparam logic [7:0]  FOUR_UNBALANCED       = 8'h91;
  localparam logic [7:0]  FOUR_COMPLEMENTED     = 8'h99;

  logic [4:0] x;
  logic [2:0] y;
  logic [5:0] six_table;          // abcdei for D.x at RD-, a in bit 5
  logic [3:0] four_table;         // fghj for D.x.y at RD-, primary 7, f in bit 3

  logic [5:0] six_minus;
  logic [3:0] four_minus;
  logic       k28, six_unbalanced, six_complemented, four_unbalanced, four_complemented;
  logic       alternate_minus, alternate_plus, control_alternate, y_seven;

  assign x = data[4:0];
  assign y = data[7:5];

  always_comb begin
    case (x)
      5'd0:  six_table = 6'b100111;
      5'd1:  six_table = 6'b011101;
      5'd2:  six_table = 6'b101101;
      5'd3:  six_table = 6'b110001;
      5'd4:  six_table = 6'b110101;
      5'd5:  six_table = 6'b101001;
      5'd6:  six_table = 6'b011001;
      5'd7:  six_table = 6'b111000;
      5'd8:  six_table = 6'b111001;
      5'd9:  six_table = 6'b100101;
      5'd10: six_table = 6'b010101;
      5'd11: six_table = 6'b110100;
      5'd12: six_table = 6'b001101;
      5'd13: six_table = 6'b101100;
      5'd14: six_table = 6'b011100;
      5'd15: six_table = 6'b010111;
      5'd16: six_table = 6'b011011;
      5'd17: six_table = 6'b100011;
      5'd18: six_table = 6'b010011;
      5'd19: six_table = 6'b110010;
      5'd20: six_table = 6'b001011;
      5'd21: six_table = 6'b101010;
      5'd22: six_table = 6'b011010;
      5'd23: six_table = 6'b111010;
      5'd24: six_table = 6'b110011;
      5'd25: six_table = 6'b100110;
      5'd26: six_table = 6'b010110;
      5'd27: six_table = 6'b110110;
      5'd28: six_table = 6'b001110;
      5'd29: six_table = 6'b101110;
      5'd30: six_table = 6'b011110;
      default: six_table = 6'b101011;
    endcase
  end

  always_comb begin
    case (y)
      3'd0: four_table = 4'b1011;
      3'd1: four_table = 4'b1001;
      3'd2: four_table = 4'b0101;
      3'd3: four_table = 4'b1100;
      3'd4: four_table = 4'b1101;
      3'd5: four_table = 4'b1010;
      3'd6: four_table = 4'b0110;
      default: four_table = 4'b1110;
    endcase
  end

  // Look up the sub-blocks of x and y apart. Every K character takes A7, and K28 differs from
  // D.28 in its 6b sub-block.
  always_ff @(posedge clk) begin
    six_minus <= six_table;
    six_unbalanced <= SIX_UNBALANCED[x];
    six_complemented <= SIX_COMPLEMENTED[x];
    alternate_minus <= ALTERNATE_AFTER_MINUS[x];
    alternate_plus <= ALTERNATE_AFTER_PLUS[x];
    k28 <= k && x == 5'd28;
    four_minus <= four_table;
    four_unbalanced <= FOUR_UNBALANCED[y];
    four_complemented <= FOUR_COMPLEMENTED[y];
    control_alternate <= y == 3'd7 && k;
    y_seven <= y == 3'd7;
  end

  // Code of the character when it starts at the given running disparity
  function automatic logic [9:0] encode(input logic rd_in);
    logic       rd_mid, four_flip;
    logic [5:0] six;
    logic [3:0] four;

    six = {six_minus[5:1], six_minus[0] || k28};
    six = rd_in && (six_complemented || k28) ? ~six : six;
    rd_mid = rd_in ^ (six_unbalanced || k28);
    four = control_alternate || y_seven && (rd_mid ? alternate_plus : alternate_minus) ?
           4'b0111 : four_minus;

    // K28 at RD+ also inverts its balanced 4b sub-blocks, unlike data
    four_flip = k28 ? rd_mid == four_complemented : rd_mid && four_complemented;
    four = four_flip ? ~four : four;
    return {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  // Form both codes a cycle ahead of the disparity that picks one
  always_ff @(posedge clk) begin
    code_minus <= encode(1'b0);
    code_plus <= encode(1'b1);
    flip <= (six_unbalanced || k28) ^ four_unbalanced;
  end

endmodule
