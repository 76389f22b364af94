// Receive lane

module rx_lane (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] bits,
  output logic       locked,
  output logic       char_valid,
  output logic [7:0] char_data,
  output logic       char_k,
  output logic       char_error
);

  // list the 5b/6b groups
  // Groups are written abcdei with a as the MSB, in the negative running disparity column.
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

  // list the 3b/4b groups
  // Groups are written fghj with f as the MSB, negative column, primary x.7.
  function automatic logic [3:0] code4(input logic [2:0] y);
    case (y)
      3'd0: code4 = 4'b1011;  3'd1: code4 = 4'b1001;
      3'd2: code4 = 4'b0101;  3'd3: code4 = 4'b1100;
      3'd4: code4 = 4'b1101;  3'd5: code4 = 4'b1010;
      3'd6: code4 = 4'b0110;  default: code4 = 4'b1110;
    endcase
  endfunction

  // tabulate sub-block weights
  // Class 0 ends a sub-block positive, class 1 ends it negative and class 2 is unbalanced.
  function automatic logic [63:0] six_class(input int want);
    logic [63:0] table_bits;
    for (int v = 0; v < 64; v++) begin
      case (want)
        0: table_bits[v] = $countones(6'(v)) > 3 || 6'(v) == 6'b000111;
        1: table_bits[v] = $countones(6'(v)) < 3 || 6'(v) == 6'b111000;
        default: table_bits[v] = $countones(6'(v)) != 3;
      endcase
    end
    return table_bits;
  endfunction

  function automatic logic [15:0] four_class(input int want);
    logic [15:0] table_bits;
    for (int v = 0; v < 16; v++) begin
      case (want)
        0: table_bits[v] = $countones(4'(v)) > 2 || 4'(v) == 4'b0011;
        1: table_bits[v] = $countones(4'(v)) < 2 || 4'(v) == 4'b1100;
        default: table_bits[v] = $countones(4'(v)) != 2;
      endcase
    end
    return table_bits;
  endfunction

  localparam logic [63:0] SIX_ENDS_POSITIVE  = six_class(0);
  localparam logic [63:0] SIX_ENDS_NEGATIVE  = six_class(1);
  localparam logic [63:0] SIX_UNBALANCED     = six_class(2);
  localparam logic [15:0] FOUR_ENDS_POSITIVE = four_class(0);
  localparam logic [15:0] FOUR_ENDS_NEGATIVE = four_class(1);
  localparam logic [15:0] FOUR_UNBALANCED    = four_class(2);

  // tabulate the groups allowed in each column
  function automatic logic [63:0] six_column(input logic positive);
    logic [63:0] table_bits;
    logic [5:0]  group;
    table_bits = '0;
    for (int x = 0; x < 32; x++) begin
      group = code6(5'(x));
      if (positive && ($countones(group) != 3 || group == 6'b111000))
        group = ~group;
      table_bits[group] = 1'b1;
    end
    table_bits[positive ? 6'b110000 : 6'b001111] = 1'b1;
    return table_bits;
  endfunction

  function automatic logic [15:0] four_column(input logic positive);
    logic [15:0] table_bits;
    logic [3:0]  group;
    table_bits = '0;
    for (int y = 0; y < 7; y++) begin
      group = code4(3'(y));
      if (positive && ($countones(group) != 2 || group == 4'b1100))
        group = ~group;
      table_bits[group] = 1'b1;
    end
    return table_bits;
  endfunction

  // mark the 6b groups of a set of x values, in both columns
  function automatic logic [63:0] six_set(input logic [31:0] members);
    logic [63:0] table_bits;
    table_bits = '0;
    for (int x = 0; x < 32; x++) begin
      if (members[x]) begin
        table_bits[code6(5'(x))] = 1'b1;
        if ($countones(code6(5'(x))) != 3 || x == 7)
          table_bits[~code6(5'(x))] = 1'b1;
      end
    end
    return table_bits;
  endfunction

  // The alternate x.7 follows x = 17, 18, 20 in the negative column and x = 11, 13, 14 in the
  // positive one, and K23.7, K27.7, K29.7 and K30.7 always use it.
  localparam logic [63:0] SIX_IN_NEGATIVE          = six_column(1'b0);
  localparam logic [63:0] SIX_IN_POSITIVE          = six_column(1'b1);
  localparam logic [15:0] FOUR_IN_NEGATIVE         = four_column(1'b0);
  localparam logic [15:0] FOUR_IN_POSITIVE         = four_column(1'b1);
  localparam logic [63:0] ALTERNATE_AFTER_NEGATIVE = six_set(32'h0016_0000);
  localparam logic [63:0] ALTERNATE_AFTER_POSITIVE = six_set(32'h0000_6800);
  localparam logic [63:0] CONTROL_X7               = six_set(32'h6880_0000);

  // update the running disparity
  function automatic logic disparity_after(input logic [9:0] code, input logic rd);
    logic mid;
    mid = SIX_ENDS_POSITIVE[code[9:4]] ? 1'b1 : SIX_ENDS_NEGATIVE[code[9:4]] ? 1'b0 : rd;
    return FOUR_ENDS_POSITIVE[code[3:0]] ? 1'b1 : FOUR_ENDS_NEGATIVE[code[3:0]] ? 1'b0 : mid;
  endfunction

  // invert both 5b/6b columns
  function automatic logic [4:0] decode6(input logic [5:0] v);
    case (v)
      6'b000101: decode6 = 5'd23;
      6'b000110: decode6 = 5'd8;
      6'b000111: decode6 = 5'd7;
      6'b001001: decode6 = 5'd27;
      6'b001010: decode6 = 5'd4;
      6'b001011: decode6 = 5'd20;
      6'b001100: decode6 = 5'd24;
      6'b001101: decode6 = 5'd12;
      6'b001110: decode6 = 5'd28;
      6'b001111: decode6 = 5'd28;
      6'b010001: decode6 = 5'd29;
      6'b010010: decode6 = 5'd2;
      6'b010011: decode6 = 5'd18;
      6'b010100: decode6 = 5'd31;
      6'b010101: decode6 = 5'd10;
      6'b010110: decode6 = 5'd26;
      6'b010111: decode6 = 5'd15;
      6'b011000: decode6 = 5'd0;
      6'b011001: decode6 = 5'd6;
      6'b011010: decode6 = 5'd22;
      6'b011011: decode6 = 5'd16;
      6'b011100: decode6 = 5'd14;
      6'b011101: decode6 = 5'd1;
      6'b011110: decode6 = 5'd30;
      6'b100001: decode6 = 5'd30;
      6'b100010: decode6 = 5'd1;
      6'b100011: decode6 = 5'd17;
      6'b100100: decode6 = 5'd16;
      6'b100101: decode6 = 5'd9;
      6'b100110: decode6 = 5'd25;
      6'b100111: decode6 = 5'd0;
      6'b101000: decode6 = 5'd15;
      6'b101001: decode6 = 5'd5;
      6'b101010: decode6 = 5'd21;
      6'b101011: decode6 = 5'd31;
      6'b101100: decode6 = 5'd13;
      6'b101101: decode6 = 5'd2;
      6'b101110: decode6 = 5'd29;
      6'b110000: decode6 = 5'd28;
      6'b110001: decode6 = 5'd3;
      6'b110010: decode6 = 5'd19;
      6'b110011: decode6 = 5'd24;
      6'b110100: decode6 = 5'd11;
      6'b110101: decode6 = 5'd4;
      6'b110110: decode6 = 5'd27;
      6'b111000: decode6 = 5'd7;
      6'b111001: decode6 = 5'd8;
      6'b111010: decode6 = 5'd23;
      default:    decode6 = 5'd0;
    endcase
  endfunction

  function automatic logic [2:0] decode4(input logic [3:0] v);
    case (v)
      4'b1011, 4'b0100: decode4 = 3'd0;
      4'b1001:          decode4 = 3'd1;
      4'b0101:          decode4 = 3'd2;
      4'b1100, 4'b0011: decode4 = 3'd3;
      4'b1101, 4'b0010: decode4 = 3'd4;
      4'b1010:          decode4 = 3'd5;
      4'b0110:          decode4 = 3'd6;
      default:          decode4 = 3'd7;
    endcase
  endfunction

  // shift in the lane bits
  logic [19:0] history;

  always_ff @(posedge clk)
    history <= {bits, history[19:4]};

  // search new bit positions for a comma
  logic [3:0] comma_at;
  logic [4:0] comma_pointer;

  always_comb begin
    for (int q = 0; q < 4; q++)
      comma_at[q] = history[10+q +: 7] == 7'b1111100 || history[10+q +: 7] == 7'b0000011;
    comma_pointer = 5'd9;
    for (int q = 3; q >= 1; q--)
      if (comma_at[q])
        comma_pointer = 5'(6 + q);
  end

  // cut code groups
  // A comma found at bit 10 is skipped and the lane picks up at the next group, so groups are
  // only ever cut at bits 7 to 10 and the low two pointer bits select among them.
  logic [4:0] pointer;
  logic [9:0] group;
  logic       group_valid;
  logic       lose_lock;
  logic       realign;

  assign realign = !locked && comma_at != 4'd0;

  always_ff @(posedge clk) begin
    group_valid <= 1'b0;
    if (rst) begin
      pointer <= 5'd16;
      locked  <= 1'b0;
    end else if (realign) begin
      locked  <= 1'b1;
      pointer <= comma_at[0] ? 5'd16 : comma_pointer;
    end else begin
      if (pointer <= 5'd10) begin
        pointer     <= pointer + 5'd6;
        group_valid <= locked;
      end else begin
        pointer <= pointer - 5'd4;
      end
      if (lose_lock)
        locked <= 1'b0;
    end

    case (pointer[1:0])
      2'd3:    group <= history[7 +: 10];
      2'd0:    group <= history[8 +: 10];
      2'd1:    group <= history[9 +: 10];
      default: group <= history[10 +: 10];
    endcase
  end

  // mark the first group after realignment
  logic first_pending;

  always_ff @(posedge clk) begin
    if (rst)
      first_pending <= 1'b0;
    else if (!locked && comma_at != 4'd0)
      first_pending <= 1'b1;
    else if (group_valid)
      first_pending <= 1'b0;
  end

  // look up the sub-blocks
  logic [9:0] code_d;
  logic [4:0] x_d;
  logic [2:0] y_d;
  logic       k_d;
  logic       valid_d;
  logic       first_d;

  always_ff @(posedge clk) begin
    logic [5:0] six;
    logic [3:0] four;
    six  = {group[0], group[1], group[2], group[3], group[4], group[5]};
    four = {group[6], group[7], group[8], group[9]};
    valid_d <= group_valid && !rst && locked;
    first_d <= first_pending;
    code_d  <= {six, four};
    x_d     <= decode6(six);
    // K28 from the positive column carries its balanced fghj inverted
    y_d     <= decode4((six == 6'b110000 && !FOUR_UNBALANCED[four]) ? ~four : four);
    k_d     <= six == 6'b001111 || six == 6'b110000
            || ((four == 4'b0111 || four == 4'b1000)
                && (decode6(six) == 5'd23 || decode6(six) == 5'd27
                    || decode6(six) == 5'd29 || decode6(six) == 5'd30));
  end

  // classify the sub-blocks for both columns
  logic [9:0] code_e;
  logic [7:0] data_e;
  logic       k_e;
  logic       valid_e;
  logic       first_e;
  logic       six_negative;
  logic       six_positive;
  logic       six_unbalanced;
  logic       six_k28;
  logic       alternate_negative;
  logic       alternate_positive;
  logic       control_x7;
  logic       four_negative;
  logic       four_positive;

  always_ff @(posedge clk) begin
    valid_e            <= valid_d && locked;
    first_e            <= first_d;
    code_e             <= code_d;
    data_e             <= {y_d, x_d};
    k_e                <= k_d;
    six_negative       <= SIX_IN_NEGATIVE[code_d[9:4]];
    six_positive       <= SIX_IN_POSITIVE[code_d[9:4]];
    six_unbalanced     <= SIX_UNBALANCED[code_d[9:4]];
    six_k28            <= code_d[9:4] == 6'b001111 || code_d[9:4] == 6'b110000;
    alternate_negative <= ALTERNATE_AFTER_NEGATIVE[code_d[9:4]];
    alternate_positive <= ALTERNATE_AFTER_POSITIVE[code_d[9:4]];
    control_x7         <= CONTROL_X7[code_d[9:4]];
    four_negative      <= FOUR_IN_NEGATIVE[code_d[3:0]];
    four_positive      <= FOUR_IN_POSITIVE[code_d[3:0]];
  end

  // check the group against the running disparity
  // A group is valid when its 6b block is in the current column and its 4b block is in the
  // column after it, with x.7 taking the alternate form where the code requires it or for K.
  logic rd;
  logic mid;
  logic alternate_needed;
  logic group_ok;

  always_comb begin
    mid              = rd ^ six_unbalanced;
    alternate_needed = mid ? alternate_positive : alternate_negative;
    group_ok = (rd ? six_positive : six_negative)
            && ((mid ? four_positive : four_negative)
                || (code_e[3:0] == (mid ? 4'b0001 : 4'b1110) && !alternate_needed && !six_k28)
                || (code_e[3:0] == (mid ? 4'b1000 : 4'b0111)
                    && (alternate_needed || control_x7 || six_k28)));
  end

  // report and track disparity
  always_ff @(posedge clk) begin
    char_valid <= valid_e && locked && !rst;
    char_data  <= data_e;
    char_k     <= k_e;
    char_error <= !group_ok && !first_e;
    if (rst)
      rd <= 1'b0;
    else if (valid_e)
      rd <= disparity_after(code_e, rd);
  end

  // drop lock on an error burst
  // Lock is lost at the 4th code error within 16 characters, counted from the first error.
  logic [1:0] burst;
  logic [3:0] span;

  always_ff @(posedge clk) begin
    lose_lock <= 1'b0;
    if (rst || !locked) begin
      burst <= 2'd0;
      span  <= 4'd0;
    end else if (char_valid) begin
      if (burst == 2'd0) begin
        if (char_error) begin
          burst <= 2'd1;
          span  <= 4'd0;
        end
      end else begin
        span <= span + 4'd1;
        if (char_error && burst == 2'd3) begin
          lose_lock <= 1'b1;
          burst     <= 2'd0;
        end else if (span == 4'd14) begin
          burst <= 2'd0;
        end else if (char_error) begin
          burst <= burst + 2'd1;
        end
      end
    end
  end

endmodule
