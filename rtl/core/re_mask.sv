// RE availability scan

module re_mask
  import fallow_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        stop,
  input  logic [3:0]  symbol,
  input  slot_ctx_t   ctx,
  input  logic        fill_we,
  input  logic [5:0]  fill_addr,
  input  logic [31:0] fill_data,
  input  logic [2:0]  dc_mod6,
  input  logic        step,
  output logic        out_valid,
  output logic        out_alloc,
  output logic [11:0] out_mask,
  output logic        out_last
);

  logic         running;
  logic [6:0]   prb_index, prb_next;
  logic [105:0] prb_left;
  logic signed [14:0] d_low, d_dc, d_high;

  logic         crs_symbol;
  logic [11:0]  dmrs_positions;
  logic [11:0]  crs_below, crs_above;

  // Mark CRS hits over LTE subcarrier k mod 6
  function automatic logic [5:0] hit_set(input logic [2:0] ports, input logic [2:0] vshift,
                                         input logic [3:0] sym);
    logic [2:0] v3;
    logic [2:0] shifted;
    logic [5:0] hits;
    v3      = (vshift >= 3'd3) ? vshift - 3'd3 : vshift;
    shifted = (vshift >= 3'd3) ? vshift - 3'd3 : vshift + 3'd3;
    hits    = '0;
    if (ports == 3'd1) begin
      if (sym == 4'd4 || sym == 4'd11) hits[shifted] = 1'b1;
      else if (vshift < 3'd6)          hits[vshift]  = 1'b1;
    end else begin
      hits[v3]       = 1'b1;
      hits[v3 + 3'd3] = 1'b1;
    end
    return hits;
  endfunction

  // Spread the hit set over one PRB, rotated by the DC offset
  function automatic logic [11:0] spread(input logic [5:0] hits, input logic [2:0] offset);
    logic [11:0] bits;
    for (int sc = 0; sc < 12; sc++)
      bits[sc] = hits[((sc % 6) + 6 - int'(offset)) % 6];
    return bits;
  endfunction

  function automatic logic is_crs_symbol(input logic [2:0] ports, input logic mbsfn,
                                         input logic [3:0] sym);
    logic four;
    four = (ports == 3'd4);
    if (ports == 3'd0)
      return 1'b0;
    else if (mbsfn)
      return (sym == 4'd0) || (four && sym == 4'd1);
    else
      return (sym == 4'd0) || (sym == 4'd4) || (sym == 4'd7) || (sym == 4'd11) ||
             (four && (sym == 4'd1 || sym == 4'd8));
  endfunction

  // Load the scan
  logic [13:0] lte_half;
  logic [5:0]  hits;
  logic [2:0]  dc_plus1;

  logic [13:0] dmrs_symbols;

  assign dmrs_symbols = ctx.dmrs;
  assign lte_half = (14'(ctx.lte_rbs) << 2) + (14'(ctx.lte_rbs) << 1);
  assign hits     = hit_set(ctx.crs_ports, ctx.vshift, symbol);
  assign dc_plus1 = (dc_mod6 == 3'd5) ? 3'd0 : dc_mod6 + 3'd1;

  // Register the bank writes
  // The fill bus reaches the lower carriers from the register file, so it gets a whole cycle. It
  // has no reset because a fill runs on through a core reset.
  logic        write_enable;
  logic [5:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    write_enable <= fill_we;
    write_addr   <= fill_addr;
    write_data   <= fill_data;
  end

  // Hold both banks
  (* ram_style = "block" *) logic [31:0] bank_mem [64];
  logic [4:0]  read_word;
  logic [31:0] read_data;
  logic        bank_q;

  always_ff @(posedge clk)
    if (write_enable) bank_mem[write_addr] <= write_data;

  // Register the read data once more, because the block RAM's output is slow
  logic [31:0] word_q;

  always_ff @(posedge clk) begin
    read_data <= bank_mem[{bank_q, read_word}];
    word_q    <= read_data;
  end

  // Sequence the load and the scan
  // Each symbol first reads its symbol word, the eight RE words and PRB words 0 and 1. The load
  // counter runs from 1 to LOAD_LAST, and the scan starts in the cycle after.
  localparam logic [4:0] SYMBOL_WORD = 5'd14;
  localparam logic [4:0] RE_WORD     = 5'd21;
  localparam logic [3:0] LOAD_LAST   = 4'd13;

  logic [3:0]  load_count;
  logic [3:0]  symbol_q;
  logic [11:0] reserve_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      load_count <= '0;
      running    <= 1'b0;
      prb_index  <= '0;
      prb_next   <= 7'd1;
    end else if (start) begin
      load_count <= 4'd1;
      running    <= 1'b0;
      prb_index  <= '0;
      prb_next   <= 7'd1;
    end else if (stop) begin
      // End the scan of an abandoned symbol at once, because its bank may be refilled next
      load_count <= '0;
      running    <= 1'b0;
    end else if (load_count != '0) begin
      load_count <= (load_count == LOAD_LAST) ? 4'd0 : load_count + 4'd1;
      running    <= (load_count == LOAD_LAST);
    end else if (running && step) begin
      prb_index <= prb_next;
      prb_next  <= prb_next + 7'd1;
      if (prb_index == 7'(MAX_PRB - 1)) running <= 1'b0;
    end

  always_ff @(posedge clk)
    if (start) begin
      bank_q         <= ctx.bank;
      symbol_q       <= symbol;
      reserve_q      <= ctx.reserve;
      prb_left       <= ctx.prb;
      d_low          <= 15'(signed'({3'b0, ctx.lte_dc})) - 15'(signed'({1'b0, lte_half}));
      d_dc           <= 15'(signed'({3'b0, ctx.lte_dc}));
      d_high         <= 15'(signed'({3'b0, ctx.lte_dc})) + 15'(signed'({1'b0, lte_half})) + 15'sd1;
      crs_symbol     <= is_crs_symbol(ctx.crs_ports, ctx.mbsfn, symbol);
      dmrs_positions <= !dmrs_symbols[symbol] ? 12'h000 : ctx.cdm2 ? 12'hFFF : 12'h555;
      crs_below      <= spread(hits, dc_mod6);
      crs_above      <= spread(hits, dc_plus1);
    end else if (running && step) begin
      prb_left <= prb_left >> 1;
      d_low    <= d_low - 15'sd12;
      d_dc     <= d_dc - 15'sd12;
      d_high   <= d_high - 15'sd12;
    end

  // Address the bank memory
  // Load cycle n reads the word that is in word_q in cycle n + 2: the symbol word in cycle 1, RE
  // words in cycles 2 to 9, PRB words 0 and 1 in cycles 10 and 11. In the scan the memory reads
  // word fetch_word, which is always the word after the held one, and the held next word is
  // replaced in the cycle after each word boundary.
  logic [3:0] fetch_word;
  logic       fetch_now, fetch_take;

  always_comb
    if (load_count == 4'd1)
      read_word = SYMBOL_WORD + 5'(symbol_q[3:1]);
    else if (load_count >= 4'd2 && load_count <= 4'd9)
      read_word = RE_WORD + 5'(load_count - 4'd2);
    else if (load_count == 4'd10 || load_count == 4'd11)
      read_word = 5'(load_count - 4'd10);
    else
      read_word = 5'(fetch_word);

  assign fetch_now = running && step && prb_index[2:0] == 3'd7 && fetch_word <= 4'd13;

  always_ff @(posedge clk or posedge rst)
    if (rst)             fetch_word <= '0;
    else if (start)      fetch_word <= 4'd2;
    else if (fetch_take) fetch_word <= fetch_word + 4'd1;

  // A start on a boundary step of the scan before it must not advance the new scan's fetch.
  always_ff @(posedge clk or posedge rst)
    if (rst) fetch_take <= 1'b0;
    else     fetch_take <= fetch_now && !start;

  // Gate the patterns of this symbol
  logic [11:0] symbol_on;
  logic [PRB_PATTERNS-1:0] prb_gate;
  logic [RE_PATTERNS-1:0]  re_gate;

  assign symbol_on = symbol_q[0] ? word_q[27:16] : word_q[11:0];

  always_ff @(posedge clk)
    if (load_count == 4'd3) begin
      prb_gate <= reserve_q[PRB_PATTERNS-1:0] & symbol_on[PRB_PATTERNS-1:0];
      re_gate  <= reserve_q[PRB_PATTERNS +: RE_PATTERNS] & symbol_on[PRB_PATTERNS +: RE_PATTERNS];
    end

  // Hold the current PRB word and the next one
  // Each nibble of a word holds one PRB's four pattern bits, already gated, so the blocked flag of
  // the current PRB is the OR of the low nibble.
  logic [31:0] prb_word, next_word, gated_word;

  assign gated_word = word_q & {8{prb_gate}};

  always_ff @(posedge clk) begin
    if (load_count == 4'd12)
      prb_word <= gated_word;
    else if (running && step)
      prb_word <= (prb_index[2:0] == 3'd7) ? next_word : prb_word >> 4;

    if (load_count == 4'd13 || fetch_take)
      next_word <= gated_word;
  end

  // Track each RE pattern's PRB range
  // The flag for the next PRB is formed a step ahead from compares against prb_next, a registered
  // copy of prb_index + 1, to keep the incrementer out of the compare paths.
  logic [RE_PATTERNS-1:0][11:0] re_subcarriers;
  logic [RE_PATTERNS-1:0]       re_inside;
  logic                         next_odd;

  assign next_odd = !prb_index[0];

  function automatic logic on_step(input logic [1:0] pattern_step, input logic odd);
    case (pattern_step)
      STEP_EVERY: return 1'b1;
      STEP_EVEN:  return !odd;
      STEP_ODD:   return odd;
      default:    return 1'b0;
    endcase
  endfunction

  logic [6:0]  record_first, record_count;
  logic [1:0]  record_step;
  logic [11:0] record_subcarriers;

  assign record_first       = word_q[6:0];
  assign record_count       = word_q[14:8];
  assign record_step        = word_q[17:16];
  assign record_subcarriers = word_q[31:20];

  for (genvar r = 0; r < RE_PATTERNS; r++) begin : g_track
    logic        even_on, odd_on;
    logic [6:0]  range_first;
    logic [7:0]  range_end;
    logic        range_next;

    assign range_next = prb_next >= range_first && 8'(prb_next) < range_end;

    always_ff @(posedge clk)
      if (load_count == 4'(4 + r)) begin
        re_subcarriers[r] <= re_gate[r] ? record_subcarriers : 12'h000;
        even_on           <= re_gate[r] && on_step(record_step, 1'b0);
        odd_on            <= re_gate[r] && on_step(record_step, 1'b1);
        range_first       <= record_first;
        range_end         <= 8'(record_first) + 8'(record_count);
        re_inside[r]      <= re_gate[r] && record_first == '0 && record_count != '0 &&
                             on_step(record_step, 1'b0);
      end else if (running && step) begin
        re_inside[r] <= range_next && (next_odd ? odd_on : even_on);
      end
  end

`ifndef SYNTHESIS
  // name the memory accesses for testbench checks
  logic       mem_write, mem_read;
  logic [5:0] mem_write_addr, mem_read_addr;
  slot_ctx_t  scan_ctx;

  assign mem_write      = write_enable;
  assign mem_write_addr = write_addr;
  assign mem_read       = (load_count >= 4'd1 && load_count <= 4'd11) || fetch_now;
  assign mem_read_addr  = {bank_q, read_word};

  always_ff @(posedge clk)
    if (start) scan_ctx <= ctx;

  // check that no scan reads its bank while that bank is written
  always_ff @(posedge clk)
    if ((load_count != '0 || running) && write_enable && write_addr[5] == bank_q &&
        scan_ctx.reserve != '0)
      $error("re_mask: bank %0d written during a scan that reads it", bank_q);
`endif

  // Compare positions against the LTE band edges and DC
  logic        stage_valid, stage_alloc, stage_last;
  logic [11:0] at_or_above_low, below_dc, at_dc, below_high;

  always_ff @(posedge clk or posedge rst)
    if (rst)        stage_valid <= 1'b0;
    else if (start) stage_valid <= 1'b0;
    else            stage_valid <= running && step;

  // Compare only the low four bits when an edge lies in 0 to 15
  // Full-width signed compares were mapped to carry chains with deep LUT cones behind them.
  logic low_near, dc_near, high_near;

  assign low_near  = d_low[14:4] == '0;
  assign dc_near   = d_dc[14:4] == '0;
  assign high_near = d_high[14:4] == '0;

  logic [11:0] reserved_now, stage_reserved;

  always_comb begin
    reserved_now = (prb_word[3:0] != '0) ? 12'hFFF : 12'h000;
    for (int r = 0; r < RE_PATTERNS; r++)
      if (re_inside[r]) reserved_now = reserved_now | re_subcarriers[r];
  end

  always_ff @(posedge clk) begin
    stage_alloc    <= prb_left[0];
    stage_last     <= (prb_index == 7'(MAX_PRB - 1));
    stage_reserved <= reserved_now;
    for (int sc = 0; sc < 12; sc++) begin
      at_or_above_low[sc] <= d_low[14] || (low_near && d_low[3:0] <= 4'(sc));
      below_dc[sc]        <= !d_dc[14] && (!dc_near || d_dc[3:0] > 4'(sc));
      at_dc[sc]           <= dc_near && d_dc[3:0] == 4'(sc);
      below_high[sc]      <= !d_high[14] && (!high_near || d_high[3:0] > 4'(sc));
    end
  end

  // Form the mask
  logic [11:0] in_band, crs_positions;

  assign in_band       = at_or_above_low & below_high & ~at_dc;
  assign crs_positions = crs_symbol ?
                         in_band & ((below_dc & crs_below) | (~below_dc & ~at_dc & crs_above)) : '0;

  always_ff @(posedge clk or posedge rst)
    if (rst)        out_valid <= 1'b0;
    else if (start) out_valid <= 1'b0;
    else            out_valid <= stage_valid;

  always_ff @(posedge clk) begin
    out_alloc <= stage_alloc;
    out_last  <= stage_last;
    out_mask  <= stage_alloc ? ~(crs_positions | dmrs_positions | stage_reserved) : 12'h000;
  end

endmodule
