// 8b/10b character encoder

module encoder_8b10b (
  input  logic       clk,
  input  logic       load,
  input  logic       k,
  input  logic [7:0] data,
  input  logic       rd_in,      // 1 = RD+
  output logic [9:0] code,       // code[0] = a, sent first
  output logic       rd_out
);

  logic [4:0] x;
  logic [2:0] y;
  logic [5:0] six_table;         // abcdei for RD-, a in bit 5
  logic [3:0] four_table;        // fghj for RD-, f in bit 3

  // Registered lookup, independent of the running disparity
  logic [5:0] six_minus;
  logic [3:0] four_minus, four_alternate;
  logic       k28, six_unbalanced, six_signed, four_unbalanced, four_signed;
  logic       alternate_minus, alternate_plus;

  logic       rd_mid, four_flip;
  logic [5:0] six;
  logic [3:0] four_pick, four;

  assign x = data[4:0];
  assign y = data[7:5];

  // 5b/6b sub-block for RD-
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
      5'd28: six_table = k ? 6'b001111 : 6'b001110;
      5'd29: six_table = 6'b101110;
      5'd30: six_table = 6'b011110;
      default: six_table = 6'b101011;
    endcase
  end

  // 3b/4b sub-block for RD-, primary 7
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

  // D.7 and D.x.3 are balanced but still follow the running disparity. A7 replaces P7
  // where P7 would make a run of five equal bits, and in every K character.
  always_ff @(posedge clk) begin
    if (load) begin
      six_minus <= six_table;
      four_minus <= four_table;
      four_alternate <= y == 3'd7 ? 4'b0111 : four_table;
      k28 <= k && x == 5'd28;
      six_unbalanced <= $countones(six_table) != 3;
      six_signed <= $countones(six_table) != 3 || x == 5'd7;
      four_unbalanced <= $countones(four_table) != 2;
      four_signed <= $countones(four_table) != 2 || y == 3'd3 || y == 3'd7;
      alternate_minus <= k || x == 5'd17 || x == 5'd18 || x == 5'd20;
      alternate_plus <= k || x == 5'd11 || x == 5'd13 || x == 5'd14;
    end
  end

  // Apply running disparity
  assign rd_mid = rd_in ^ six_unbalanced;
  assign six = rd_in && six_signed ? ~six_minus : six_minus;
  assign four_pick = (rd_mid ? alternate_plus : alternate_minus) ? four_alternate : four_minus;

  // K28 at RD+ also inverts its balanced 4b sub-blocks, unlike data
  assign four_flip = k28 ? rd_mid == four_signed : rd_mid && four_signed;
  assign four = four_flip ? ~four_pick : four_pick;
  assign rd_out = rd_mid ^ four_unbalanced;

  assign code = {four[0], four[1], four[2], four[3],
                 six[0], six[1], six[2], six[3], six[4], six[5]};

endmodule
