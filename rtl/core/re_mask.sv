// RE availability scan

module re_mask
  import fallow_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [3:0]  symbol,
  input  slot_ctx_t   ctx,
  input  logic [2:0]  dc_mod6,
  input  logic        step,
  output logic        out_valid,
  output logic        out_alloc,
  output logic [11:0] out_mask,
  output logic        out_last
);

  logic         running;
  logic [6:0]   prb_index;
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

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running   <= 1'b0;
      prb_index <= '0;
    end else if (start) begin
      running   <= 1'b1;
      prb_index <= '0;
    end else if (running && step) begin
      prb_index <= prb_index + 7'd1;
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

  // Compare positions against the LTE band edges and DC
  logic        stage_valid, stage_alloc, stage_last;
  logic [11:0] at_or_above_low, below_dc, at_dc, below_high;

  always_ff @(posedge clk or posedge rst)
    if (rst)        stage_valid <= 1'b0;
    else if (start) stage_valid <= 1'b0;
    else            stage_valid <= running && step;

  always_ff @(posedge clk) begin
    stage_alloc <= prb_left[0];
    stage_last  <= (prb_index == 7'(MAX_PRB - 1));
    for (int sc = 0; sc < 12; sc++) begin
      at_or_above_low[sc] <= ($signed(15'(sc)) >= d_low);
      below_dc[sc]        <= ($signed(15'(sc)) < d_dc);
      at_dc[sc]           <= ($signed(15'(sc)) == d_dc);
      below_high[sc]      <= ($signed(15'(sc)) < d_high);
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
    out_mask  <= stage_alloc ? ~(crs_positions | dmrs_positions) : 12'h000;
  end

endmodule
