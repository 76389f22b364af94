// RE availability scan

module re_mask
  import fallow_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [3:0]  symbol,
  input  slot_ctx_t   ctx,
  input  pattern_bank_t [1:0] patterns,
  input  logic [2:0]  dc_mod6,
  input  logic        step,
  output logic        out_valid,
  output logic        out_alloc,
  output logic [11:0] out_mask,
  output logic        out_last
);

  logic         loading;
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

  // Sequence the scan
  // The pattern registers are loaded in the cycle after start, so the scan begins a cycle later.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      loading   <= 1'b0;
      running   <= 1'b0;
      prb_index <= '0;
      prb_next  <= 7'd1;
    end else if (start) begin
      loading   <= 1'b1;
      running   <= 1'b0;
      prb_index <= '0;
      prb_next  <= 7'd1;
    end else if (loading) begin
      loading   <= 1'b0;
      running   <= 1'b1;
    end else if (running && step) begin
      prb_index <= prb_next;
      prb_next  <= prb_next + 7'd1;
      if (prb_index == 7'(MAX_PRB - 1)) running <= 1'b0;
    end

  always_ff @(posedge clk)
    if (start) begin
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

  // Pick out each pattern's symbol bit
  logic [1:0][PRB_PATTERNS-1:0] prb_on_symbol;
  logic [1:0][RE_PATTERNS-1:0]  re_on_symbol;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar p = 0; p < PRB_PATTERNS; p++) begin : g_prb
      logic [13:0] symbols;
      assign symbols             = patterns[b].prb[p].symbols;
      assign prb_on_symbol[b][p] = symbols[symbol];
    end
    for (genvar r = 0; r < RE_PATTERNS; r++) begin : g_re
      logic [13:0] symbols;
      assign symbols            = patterns[b].re[r].symbols;
      assign re_on_symbol[b][r] = symbols[symbol];
    end
  end

  // Gate the selected patterns by symbol and bank
  // The PRB gates are cleared after the load cycle, so the blocked register can OR the gated
  // bitmaps into its shifted value on every step.
  logic [1:0][PRB_PATTERNS-1:0] prb_gate;
  logic [RE_PATTERNS-1:0]       re_gate;
  logic                         gate_bank;

  always_ff @(posedge clk)
    if (start) begin
      gate_bank   <= ctx.bank;
      prb_gate[0] <= ctx.bank ? '0 : ctx.reserve[PRB_PATTERNS-1:0] & prb_on_symbol[0];
      prb_gate[1] <= ctx.bank ? ctx.reserve[PRB_PATTERNS-1:0] & prb_on_symbol[1] : '0;
      re_gate     <= ctx.reserve[PRB_PATTERNS +: RE_PATTERNS] &
                     (ctx.bank ? re_on_symbol[1] : re_on_symbol[0]);
    end else begin
      prb_gate    <= '0;
    end

  // Load the blocked PRBs and shift them with the allocation
  // The register is cleared at start, so the load cycle ORs in no shifted bits.
  logic [105:0] blocked;
  logic [105:0] blocked_load;
  logic [2*PRB_PATTERNS-1:0][105:0] blocked_terms;

  for (genvar b = 0; b < 2; b++) begin : g_blocked_bank
    for (genvar p = 0; p < PRB_PATTERNS; p++) begin : g_blocked_prb
      assign blocked_terms[PRB_PATTERNS*b + p] = prb_gate[b][p] ? patterns[b].prb[p].prb : '0;
    end
  end

  assign blocked_load = blocked_terms[0] | blocked_terms[1] | blocked_terms[2] | blocked_terms[3] |
                        blocked_terms[4] | blocked_terms[5] | blocked_terms[6] | blocked_terms[7];

  always_ff @(posedge clk)
    if (start)                             blocked <= '0;
    else if (loading || (running && step)) blocked <= blocked_load | (blocked >> 1);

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

  for (genvar r = 0; r < RE_PATTERNS; r++) begin : g_track
    re_pattern_t loaded;
    logic        even_on, odd_on;
    logic [6:0]  range_first;
    logic [7:0]  range_end;
    logic        starts_at_zero, range_next;

    assign loaded         = gate_bank ? patterns[1].re[r] : patterns[0].re[r];
    assign starts_at_zero = loaded.first == '0 && loaded.count != '0;
    assign range_next     = prb_next >= range_first && 8'(prb_next) < range_end;

    always_ff @(posedge clk)
      if (loading) begin
        re_subcarriers[r] <= re_gate[r] ? loaded.subcarriers : 12'h000;
        even_on           <= on_step(loaded.step, 1'b0);
        odd_on            <= on_step(loaded.step, 1'b1);
        range_first       <= loaded.first;
        range_end         <= 8'(loaded.first) + 8'(loaded.count);
        re_inside[r]      <= starts_at_zero && on_step(loaded.step, 1'b0);
      end else if (running && step) begin
        re_inside[r] <= range_next && (next_odd ? odd_on : even_on);
      end
  end

`ifndef SYNTHESIS
  // check that a bank in use does not change between start and load
  pattern_bank_t started_bank;

  always_ff @(posedge clk)
    if (start) started_bank <= patterns[ctx.bank];

  always_ff @(posedge clk)
    if (loading && (prb_gate != '0 || re_gate != '0) && patterns[gate_bank] != started_bank)
      $error("re_mask: pattern bank %0d changed between start and load", gate_bank);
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
    reserved_now = blocked[0] ? 12'hFFF : 12'h000;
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
