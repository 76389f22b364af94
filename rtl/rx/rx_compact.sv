// Filler compaction and word packing

module rx_compact (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [14:0] filler_start,
  input  logic [14:0] filler_end,
  input  logic [14:0] buffer_length,
  input  logic        chunk_valid,
  input  logic [31:0] chunk_data,
  input  logic        chunk_last,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        busy
);

  // clip a boundary to the current chunk
  function automatic logic [5:0] clip(input logic signed [10:0] chunks, input logic [4:0] bits);
    if (chunks < 0)
      return 6'd0;
    else if (chunks == 0)
      return 6'(bits);
    return 6'd32;
  endfunction

  // mask the low bits
  function automatic logic [31:0] low_mask(input logic [5:0] count);
    return ~(32'hFFFFFFFF << count);
  endfunction

  // count chunks to each boundary
  // Every chunk is 32 bits, so only the chunk count of a boundary moves and its low bits stay.
  logic signed [10:0] start_chunks;
  logic signed [10:0] end_chunks;
  logic signed [10:0] length_chunks;
  logic [4:0]         start_bits;
  logic [4:0]         end_bits;
  logic [4:0]         length_bits;

  // clip the chunk against the three boundaries
  logic        s1_valid;
  logic        s1_last;
  logic [31:0] s1_data;
  logic [5:0]  s1_hole_low;
  logic [5:0]  s1_hole_high;
  logic [5:0]  s1_limit;

  always_ff @(posedge clk) begin
    s1_valid <= chunk_valid && !load && !rst;
    s1_last  <= chunk_last;
    s1_data  <= chunk_data;
    if (load) begin
      start_chunks  <= 11'(filler_start[14:5]);
      end_chunks    <= 11'(filler_end[14:5]);
      length_chunks <= 11'(buffer_length[14:5]);
      start_bits    <= filler_start[4:0];
      end_bits      <= filler_end[4:0];
      length_bits   <= buffer_length[4:0];
    end else if (chunk_valid) begin
      s1_hole_low   <= clip(start_chunks, start_bits);
      s1_hole_high  <= clip(end_chunks, end_bits);
      s1_limit      <= clip(length_chunks, length_bits);
      start_chunks  <= start_chunks - 11'sd1;
      end_chunks    <= end_chunks - 11'sd1;
      length_chunks <= length_chunks - 11'sd1;
    end
  end

  // split into the part below the fillers and the part above
  logic        s2_valid;
  logic        s2_last;
  logic [31:0] s2_below;
  logic [31:0] s2_above;
  logic [5:0]  s2_gap;
  logic [5:0]  s2_count;

  always_ff @(posedge clk) begin
    s2_valid <= s1_valid && !load && !rst;
    s2_last  <= s1_last;
    s2_below <= s1_data & low_mask(s1_hole_low);
    s2_above <= s1_data & low_mask(s1_limit) & ~low_mask(s1_hole_high);
    s2_gap   <= s1_hole_high - s1_hole_low;
    s2_count <= s1_hole_low + (s1_limit - s1_hole_high);
  end

  // close the gap and add the head and pad
  logic        s3_valid;
  logic        s3_head;
  logic        s3_emit;
  logic [31:0] s3_data;
  logic [4:0]  s3_offset;
  logic [4:0]  fill;
  logic        head_due;
  logic        pad_due;
  logic [31:0] head;

  always_ff @(posedge clk) begin
    s3_valid <= 1'b0;
    s3_head  <= 1'b0;
    if (rst || load) begin
      fill     <= '0;
      head_due <= 1'b0;
      pad_due  <= 1'b0;
    end else if (s2_valid) begin
      s3_valid  <= 1'b1;
      s3_data   <= s2_below | (s2_above >> s2_gap);
      s3_offset <= fill;
      s3_emit   <= 6'(fill) + s2_count >= 6'd32;
      fill      <= fill + s2_count[4:0];
      head_due  <= s2_last;
    end else if (head_due) begin
      s3_valid  <= 1'b1;
      s3_head   <= 1'b1;
      s3_offset <= fill;
      s3_emit   <= 1'b1;
      head_due  <= 1'b0;
      pad_due   <= fill != 5'd0;
    end else if (pad_due) begin
      s3_valid  <= 1'b1;
      s3_data   <= '0;
      s3_offset <= fill;
      s3_emit   <= 1'b1;
      fill      <= '0;
      pad_due   <= 1'b0;
    end
  end

  // shift into place behind the bits already held
  // The head word is taken here rather than at injection, because the word that sets it may
  // still be one stage ahead when the last chunk passes.
  logic        s4_valid;
  logic        s4_emit;
  logic [63:0] s4_shifted;

  always_ff @(posedge clk) begin
    s4_valid   <= s3_valid && !load && !rst;
    s4_emit    <= s3_emit;
    s4_shifted <= {32'd0, s3_head ? head : s3_data} << s3_offset;
  end

  // merge and write out whole words
  logic [31:0] held;
  logic        head_taken;

  always_ff @(posedge clk) begin
    word_valid <= 1'b0;
    if (rst || load) begin
      held       <= '0;
      head_taken <= 1'b0;
    end else if (s4_valid) begin
      if (s4_emit) begin
        word_valid <= 1'b1;
        word_data  <= held | s4_shifted[31:0];
        held       <= s4_shifted[63:32];
        if (!head_taken)
          head <= held | s4_shifted[31:0];
        head_taken <= 1'b1;
      end else begin
        held <= held | s4_shifted[31:0];
      end
    end
  end

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || word_valid
             || head_due || pad_due;

endmodule
