// Pattern tables of one carrier

module pattern_tables
  import fallow_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // admitted host writes
  input  logic        commit,
  input  logic        write,
  input  logic [4:0]  write_word,
  input  logic [31:0] write_data,
  output logic        refused,
  output logic [31:0] written,

  // bank use by the carrier core, and the bank switch
  input  logic [1:0]  used,
  output logic        current,
  output logic        pending,
  output logic        take,
  output logic        filling,
  output logic        switching,

  // bank fill towards both mask units
  output logic        fill_we,
  output logic [5:0]  fill_addr,
  output logic [31:0] fill_data
);

  // A bind in the last cycle of a fill still records the old bank, and its use flag shows here only
  // in the fourth cycle after it (slot_ctrl's context register, the carrier core's flag register,
  // then the two flops below). The old bank is held for those cycles.
  localparam int SWITCH_GUARD = 4;

  // The fill sends BANK_WORDS words, and the switch comes in the cycle after the last of them has
  // been written into the mask units' memories, FILL_LAST + 1 cycles after the take.
  localparam int BANK_WORDS = 29;
  localparam logic [4:0] FILL_LAST = 5'd30;

  // retime the use flags twice
  // The flags reset with the core, so only the first flop can see one clear part way through a cycle.
  (* async_reg = "true" *) logic [1:0] used_meta, used_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      used_meta <= '0;
      used_seen <= '0;
    end else begin
      used_meta <= used;
      used_seen <= used_meta;
    end

  // decide when the COMMIT is taken
  logic [2:0] guard;
  logic       blocked;
  logic [4:0] fill_count;

  assign blocked   = used_seen[!current] || guard != '0 || filling;
  assign take      = (commit || pending) && !blocked;
  assign refused   = write && pending;
  assign switching = filling && fill_count == FILL_LAST;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending    <= 1'b0;
      current    <= 1'b0;
      guard      <= '0;
      filling    <= 1'b0;
      fill_count <= '0;
    end else begin
      pending <= (commit || pending) && blocked;
      if (take) begin
        filling    <= 1'b1;
        fill_count <= '0;
      end else if (filling) begin
        fill_count <= fill_count + 5'd1;
        if (switching) filling <= 1'b0;
      end
      if (switching) begin
        current <= !current;
        guard   <= 3'(SWITCH_GUARD);
      end else if (guard != '0) begin
        guard   <= guard - 3'd1;
      end
    end

  // write the shadow
  logic shadow_write;

  assign shadow_write = write && !pending;

  // Register the write beside the tables, and hold it while a fill reads the shadow
  // The word and data are the same for every carrier, and the keep stops synthesis from merging
  // the four copies. A write held by a fill is applied in the switch cycle. A second write cannot
  // arrive before then, because a fill is shorter than one QSPI write transaction.
  logic        stored_write, stored_apply;
  logic [4:0]  stored_word;
  logic [31:0] stored_data;

  assign stored_apply = stored_write && !filling;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stored_write <= 1'b0;
      stored_word  <= '0;
      stored_data  <= '0;
    end else if (shadow_write) begin
      stored_write <= 1'b1;
      stored_word  <= write_word;
      stored_data  <= write_data;
    end else if (!filling) begin
      stored_write <= 1'b0;
    end

  // flag the words written since the board reset, and those applied to the shadow
  // LUT RAM cannot be cleared, so a shadow word reads as 0 until a write has been applied to it.
  logic [31:0] applied;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      written <= '0;
      applied <= '0;
    end else begin
      if (shadow_write) written[write_word]  <= 1'b1;
      if (stored_apply) applied[stored_word] <= 1'b1;
    end

  // Keep the PRB bitmaps and RE fields in LUT RAM
  // Each memory reads at the fill's word count, so no wide multiplexer of shadow flops forms the
  // bank words. Bank word w takes byte w mod 4 of each PRB pattern's word w / 4, and RE word r
  // its two halves.
  logic [PRB_PATTERNS-1:0][31:0] prb_read;
  logic [PRB_PATTERNS-1:0][13:0] prb_symbols;
  logic [2:0]                    re_index;
  logic [17:0]                   re_low_read;
  logic [11:0]                   re_high_read;
  logic [RE_PATTERNS-1:0][13:0]  re_symbols;

  for (genvar p = 0; p < PRB_PATTERNS; p++) begin : g_prb
    (* ram_style = "distributed" *) logic [31:0] words [4];

    always_ff @(posedge clk)
      if (stored_apply && stored_word[4:2] == 3'(p))
        words[stored_word[1:0]] <= (stored_word[1:0] == 2'd3) ? {22'h0, stored_data[9:0]} :
                                                                stored_data;

    always_ff @(posedge clk or posedge rst)
      if (rst)
        prb_symbols[p] <= '0;
      else if (stored_apply && stored_word == 5'(4 * p + 3))
        prb_symbols[p] <= stored_data[29:16];

    assign prb_read[p] = applied[4 * p + 32'(fill_count[3:2])] ? words[fill_count[3:2]] : '0;
  end

  (* ram_style = "distributed" *) logic [17:0] re_low [RE_PATTERNS];
  (* ram_style = "distributed" *) logic [11:0] re_high [RE_PATTERNS];

  always_ff @(posedge clk)
    if (stored_apply && stored_word[4]) begin
      if (!stored_word[0]) re_low[stored_word[3:1]]  <= stored_data[17:0];
      else                 re_high[stored_word[3:1]] <= stored_data[11:0];
    end

  for (genvar r = 0; r < RE_PATTERNS; r++) begin : g_re
    always_ff @(posedge clk or posedge rst)
      if (rst)
        re_symbols[r] <= '0;
      else if (stored_apply && stored_word == 5'(16 + 2 * r + 1))
        re_symbols[r] <= stored_data[29:16];
  end

  assign re_index     = 3'(fill_count - 5'd21);
  assign re_low_read  = applied[{1'b1, re_index, 1'b0}] ? re_low[re_index] : '0;
  assign re_high_read = applied[{1'b1, re_index, 1'b1}] ? re_high[re_index] : '0;

  // Arrange the shadow as bank words
  // Words 0 to 13 hold PRBs 8w to 8w + 7 of the four PRB patterns, a nibble a PRB. Words 14 to 20
  // hold the symbol bits of two symbols each, in the order of the descriptor's reserve bits, and
  // words 21 to 28 the RE patterns' PRB ranges, steps and subcarrier masks.
  logic [31:0] prb_word, symbol_word, re_word, bank_word;
  logic [6:0][31:0] symbol_words;

  for (genvar i = 0; i < 8; i++) begin : g_prb_index
    for (genvar p = 0; p < PRB_PATTERNS; p++) begin : g_prb_pattern
      assign prb_word[4 * i + p] = prb_read[p][8 * fill_count[1:0] + i];
    end
  end

  for (genvar j = 0; j < 7; j++) begin : g_symbol_word
    for (genvar h = 0; h < 2; h++) begin : g_half
      for (genvar p = 0; p < PRB_PATTERNS; p++) begin : g_prb_symbol
        assign symbol_words[j][16 * h + p] = prb_symbols[p][2 * j + h];
      end
      for (genvar r = 0; r < RE_PATTERNS; r++) begin : g_re_symbol
        assign symbol_words[j][16 * h + PRB_PATTERNS + r] = re_symbols[r][2 * j + h];
      end
      assign symbol_words[j][16 * h + 12 +: 4] = 4'h0;
    end
  end

  assign symbol_word = symbol_words[3'(fill_count - 5'd14)];
  assign re_word     = {re_high_read, 2'b00, re_low_read};
  assign bank_word   = (fill_count < 5'd14) ? prb_word :
                       (fill_count < 5'd21) ? symbol_word :
                       (fill_count < 5'(BANK_WORDS)) ? re_word : '0;

  // Send the words to the bank that is not current
  always_ff @(posedge clk or posedge rst)
    if (rst) fill_we <= 1'b0;
    else     fill_we <= filling && fill_count < 5'(BANK_WORDS);

  always_ff @(posedge clk) begin
    fill_addr <= {!current, fill_count};
    fill_data <= bank_word;
  end

`ifndef SYNTHESIS
  // check that a held write is never overwritten
  always_ff @(posedge clk)
    if (shadow_write && stored_write && filling)
      $error("pattern_tables: second pattern write during a fill");

  // check that no context shows the bank being filled
  always_ff @(posedge clk)
    if (filling && (used[!current] || used_meta[!current] || used_seen[!current]))
      $error("pattern_tables: bank %0d filled while a context uses it", !current);
`endif

endmodule
