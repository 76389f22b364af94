// Symbol frame writer and release

module frame_writer
  import fallow_pkg::*;
#(
  parameter int CARRIER = 0,
  parameter int ROWS    = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             tx_xrst,
  input  logic             sym_tick,
  input  logic [3:0]       sym_index,
  input  logic             sym_second,
  input  logic             sym_flush,
  input  logic [1:0]       sym_in_alloc,

  input  slot_ctx_t [1:0]  ctx_entry,
  input  logic        fill_we,
  input  logic [5:0]  fill_addr,
  input  logic [31:0] fill_data,
  input  logic [1:0]       entry_valid,
  input  logic [1:0]       entry_free,
  input  logic [1:0]       entry_abandon,
  input  logic [1:0]       entry_aborted,
  input  logic [1:0][7:0]  abort_status,
  input  logic [1:0]       counted,
  input  logic [1:0]       too_few_res,
  input  logic [1:0][2:0]  dc_mod6,
  input  logic [1:0][10:0] npos,
  input  logic [1:0][5:0]  nmask,
  input  logic [1:0][10:0] ndw,
  output logic [1:0]       write_done,
  output logic [1:0]       release_done,
  output logic [1:0]       release_finish,

  input  logic             grp_valid,
  output logic             grp_ready,
  input  logic [ROWS-1:0]  grp_bits,

  output logic             fb_we,
  output logic [FRAME_ADDR_W-1:0] fb_waddr,
  output logic [31:0]      fb_wdata,
  output logic             fb_word_inc,
  output logic [1:0]       fb_word_slot,
  input  logic [FRAME_SLOTS-1:0] fb_slots_read,

  output logic             rel_valid,
  input  logic             rel_ready,
  output logic [RELEASE_W-1:0] rel_data
);

  localparam logic [7:0] STATUS_ABORTED_BIT = 8'(1 << STATUS_ABORTED);
  localparam logic [7:0] STATUS_LATE_BIT    = 8'(1 << STATUS_LATE);
  localparam logic [7:0] STATUS_CUT_BIT     = 8'(1 << STATUS_CUT);
  localparam logic [7:0] STATUS_BAD_SLOT    = 8'((1 << STATUS_EMPTY) | (1 << STATUS_BAD_DESC));
  localparam logic [7:0] STATUS_NO_CONTEXT  = 8'(1 << STATUS_EMPTY);

  typedef enum logic [2:0] {
    W_IDLE, W_FRAME, W_HEADER, W_SCATTER, W_STATUS, W_PAD
  } state_t;

  state_t      state;
  logic        wp, rp;
  logic [3:0]  symbol;
  logic [10:0] word_index;
  logic [10:0] frame_length;
  logic [1:0]  frame_slot;
  logic [FRAME_ADDR_W-1:0] frame_addr;
  logic        frame_claimed;
  logic        frame_lost;
  logic [13:0] claimed  [2];
  logic [13:0] released [2];
  logic [1:0]  claimed_slot [2][SYMBOLS];

  slot_ctx_t   wctx, rctx;
  logic        re;

  // Release the older slot's context, or the newer one's while both slots have releases to come
  assign re   = rp ^ sym_second;
  assign wctx = ctx_entry[wp];
  assign rctx = ctx_entry[re];

  // Detect a tick for the released context
  logic tick_hits;
  logic tick_writer;
  logic released_now;
  logic claim_ready;

  assign tick_hits    = sym_tick && entry_valid[re] && !release_done[re];
  logic [13:0] writer_released, release_claimed;

  assign writer_released = released[wp];
  assign release_claimed = claimed[re];
  assign tick_writer     = tick_hits && re == wp && sym_index == symbol;
  assign released_now    = writer_released[symbol] || tick_writer;

  // Track the frame slots
  // A slot is busy from its claim until the transmit link has read or dropped its frame, which
  // toggles the slot's read flag. The link reads each frame from the slot that its release names,
  // so frames of two slots whose releases interleave can wait in the buffer in any order.
  logic [FRAME_SLOTS-1:0] slot_claims, slot_busy;
  logic [1:0]             free_slot, claim_slot;
  logic                   any_free;
  logic [FRAME_ADDR_W-1:0] claim_addr;

  assign slot_busy = slot_claims ^ fb_slots_read;
  assign any_free  = slot_busy != '1;

  always_comb begin
    free_slot = '0;
    for (int k = FRAME_SLOTS - 1; k >= 0; k--)
      if (!slot_busy[k]) free_slot = 2'(k);
  end

  // Look up the release and the free frame slots a cycle ahead of the claim
  // This keeps the symbol lookup and the slot choice off the claim, which was the core clock's
  // critical path. A writer that stays in W_FRAME keeps its entry and symbol, the lookup of the
  // cycle before already includes that cycle's tick, and a transmit reset of that cycle blocks
  // the claim, so only a tick of the current cycle remains to be checked. A slot freed in the
  // cycle before is only taken a cycle later.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      claim_ready <= 1'b0;
      claim_slot  <= '0;
      claim_addr  <= '0;
    end else begin
      claim_ready <= state == W_FRAME && !released_now && any_free && !tx_xrst;
      claim_slot  <= free_slot;
      claim_addr  <= frame_slot_base(free_slot);
    end

  // Scatter one symbol
  logic        scatter_start, scatter_write, scatter_stop, scatter_done;
  logic        scatter_word_valid;
  logic [31:0] scatter_word;

  scatter #(.ROWS(ROWS)) scatter_unit (
    .clk, .rst,
    .start(scatter_start), .write_mode(scatter_write), .symbol, .ctx(wctx),
    .fill_we, .fill_addr, .fill_data,
    .dc_mod6(dc_mod6[wp]),
    .stop(scatter_stop), .done(scatter_done),
    .grp_valid, .grp_ready, .grp_bits,
    .word_valid(scatter_word_valid), .word_data(scatter_word)
  );

  // Build header words
  function automatic logic [31:0] header_word(input logic [2:0] index, input slot_ctx_t c,
                                              input logic [3:0] sym, input logic [10:0] positions,
                                              input logic [10:0] data_words);
    case (index)
      3'd0:    return {8'd0, 4'd0, c.slot, 4'd0, sym, 8'(CARRIER)};
      3'd1:    return {5'd0, c.layers, 4'd0, c.qm, 6'd0, c.frame};
      3'd2:    return c.prb[31:0];
      3'd3:    return c.prb[63:32];
      3'd4:    return c.prb[95:64];
      3'd5:    return {22'd0, c.prb[105:96]};
      default: return {5'd0, data_words, 5'd0, positions};
    endcase
  endfunction

  // Sequence the writer
  logic        write_request;
  logic [31:0] write_data;
  logic        leave_context;
  logic        next_symbol;
  logic        claim;
  logic [3:0]  last_symbol;
  logic        word_before_last, word_last, wrote_before, at_last_word;

  assign last_symbol = 4'(wctx.s_first + wctx.l_len - 4'd1);

  always_comb begin
    write_request = 1'b0;
    write_data    = '0;
    scatter_start = 1'b0;
    scatter_write = 1'b0;
    scatter_stop  = 1'b0;
    leave_context = 1'b0;
    next_symbol   = 1'b0;
    claim         = 1'b0;
    case (state)
      W_IDLE:
        if (entry_valid[wp] && !write_done[wp]) begin
          if (entry_abandon[wp] || !wctx.has_data || wctx.c == '0)
            leave_context = 1'b1;
          else if (counted[wp] && too_few_res[wp])
            leave_context = 1'b1;
        end
      W_FRAME:
        if (entry_abandon[wp]) begin
          leave_context = 1'b1;
        end else if (claim_ready && !tick_writer && !tx_xrst) begin
          // Claim the frame with its first header word. The release sees the claim from the next
          // cycle, and the remaining header words stay ahead of the reader at one a cycle.
          claim         = 1'b1;
          write_request = 1'b1;
          write_data    = header_word(3'd0, wctx, symbol, npos[wp], ndw[wp]);
        end else if (released_now) begin
          scatter_start = 1'b1;
        end
      W_HEADER:
        if (!entry_abandon[wp]) begin
          write_request = 1'b1;
          write_data    = header_word(word_index[2:0], wctx, symbol, npos[wp], ndw[wp]);
          if (word_index == 11'd6) begin
            scatter_start = 1'b1;
            scatter_write = 1'b1;
          end
        end
      W_SCATTER: begin
        write_request = scatter_word_valid;
        write_data    = scatter_word;
        if (entry_abandon[wp]) begin
          scatter_stop  = 1'b1;
          leave_context = !frame_claimed || frame_lost;
        end else if (scatter_done) begin
          next_symbol = !frame_claimed;
        end
      end
      W_STATUS: begin
        write_request = 1'b1;
        next_symbol   = 1'b1;
      end
      W_PAD:
        if (frame_lost) begin
          leave_context = 1'b1;
        end else begin
          // Finish the header first, because the reader sizes the frame from its last header word
          write_request = 1'b1;
          if (word_index < 11'd7)
            write_data = header_word(word_index[2:0], wctx, symbol, npos[wp], ndw[wp]);
          if (at_last_word) begin
            write_data    = {24'd0, STATUS_ABORTED_BIT};
            leave_context = 1'b1;
          end
        end
      default: ;
    endcase
  end

  // Find the last word of the frame a cycle ahead
  // The compare with the frame length is taken from the previous word index, with that cycle's
  // write, so the padding does not end behind an 11-bit compare. The length is set at the claim,
  // at least a cycle before the padding begins.
  always_ff @(posedge clk) begin
    word_before_last <= word_index == frame_length - 11'd2;
    word_last        <= word_index == frame_length - 11'd1;
    wrote_before     <= write_request;
  end

  assign at_last_word = wrote_before ? word_before_last : word_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= W_IDLE;
      wp            <= 1'b0;
      symbol        <= '0;
      word_index    <= '0;
      frame_length  <= '0;
      frame_slot    <= '0;
      frame_addr    <= '0;
      frame_claimed <= 1'b0;
      frame_lost    <= 1'b0;
    end else begin
      if (write_request) word_index <= word_index + 11'd1;

      // Keep a frame cut by a transmit reset unwritten, so the buffer restarts on a frame boundary
      if (tx_xrst && frame_claimed) frame_lost <= 1'b1;

      if (leave_context) begin
        state         <= W_IDLE;
        wp            <= ~wp;
        frame_claimed <= 1'b0;
      end else if (next_symbol) begin
        frame_claimed <= 1'b0;
        word_index    <= '0;
        if (symbol == last_symbol) begin
          state <= W_IDLE;
          wp    <= ~wp;
        end else begin
          state  <= W_FRAME;
          symbol <= symbol + 4'd1;
        end
      end else begin
        case (state)
          W_IDLE: begin
            word_index <= '0;
            if (entry_valid[wp] && !write_done[wp] && counted[wp]) begin
              state  <= W_FRAME;
              symbol <= wctx.s_first;
            end
          end
          W_FRAME:
            if (scatter_start) begin
              state <= W_SCATTER;
            end else if (claim) begin
              state         <= W_HEADER;
              frame_slot    <= claim_slot;
              frame_addr    <= claim_addr;
              frame_claimed <= 1'b1;
              frame_lost    <= 1'b0;
              frame_length  <= 11'd8 + 11'(nmask[wp]) + ndw[wp];
            end
          W_HEADER:
            if (entry_abandon[wp]) state <= W_PAD;
            else if (word_index == 11'd6) state <= W_SCATTER;
          W_SCATTER:
            if (entry_abandon[wp]) state <= W_PAD;
            else if (scatter_done) state <= W_STATUS;
          default: ;
        endcase
      end
    end

  // Mark contexts the writer has passed
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_done <= '0;
    end else begin
      for (int e = 0; e < 2; e++)
        if (entry_free[e]) write_done[e] <= 1'b0;
      if (leave_context || (next_symbol && symbol == last_symbol))
        write_done[wp] <= 1'b1;
    end

  // Toggle a slot's claim flag at each claim
  always_ff @(posedge clk or posedge rst)
    if (rst)          slot_claims <= '0;
    else if (tx_xrst) slot_claims <= '0;
    else if (claim)   slot_claims[claim_slot] <= !slot_claims[claim_slot];

  // Write the frame buffer
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fb_we        <= 1'b0;
      fb_word_inc  <= 1'b0;
      fb_word_slot <= '0;
      fb_waddr     <= '0;
      fb_wdata     <= '0;
    end else begin
      fb_we        <= write_request && !tx_xrst && !(frame_lost && !claim);
      fb_word_inc  <= write_request && !tx_xrst && !(frame_lost && !claim);
      fb_word_slot <= claim ? claim_slot : frame_slot;
      fb_waddr     <= claim ? claim_addr : frame_addr + FRAME_ADDR_W'(word_index);
      fb_wdata     <= write_data;
    end

  // Release one entry per symbol tick
  logic [1:0]  entry_kind;
  logic [7:0]  entry_status;
  logic        in_allocation;

  assign in_allocation = sym_in_alloc[re];

  // Send a release that a re-acquisition issues at once as a short CUT frame. A frame already
  // claimed in the buffer is discarded by the transmit link, so the cut slot never holds the
  // channel into the next slot.
  always_comb begin
    entry_kind   = KIND_SYNTH;
    entry_status = '0;
    if (!tick_hits)                           entry_status = STATUS_NO_CONTEXT;
    else if (release_claimed[sym_index])      entry_kind   = sym_flush ? KIND_DISCARD : KIND_BUFFERED;
    else if (!rctx.has_data)                  entry_status = rctx.status;
    else if (entry_aborted[re])               entry_status = abort_status[re];
    else if (counted[re] && too_few_res[re])  entry_status = STATUS_BAD_SLOT;
    else if (rctx.c == '0 || !in_allocation)  entry_status = '0;
    else if (!sym_flush)                      entry_status = STATUS_LATE_BIT;
    if (sym_flush) entry_status = entry_status | STATUS_CUT_BIT;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rel_valid      <= 1'b0;
      rel_data       <= '0;
      rp             <= 1'b0;
      release_done   <= '0;
      release_finish <= '0;
    end else begin
      release_finish <= '0;

      if (tx_xrst) begin
        rel_valid <= 1'b0;
      end else if (sym_tick) begin
        rel_valid <= 1'b1;
        if (tick_hits) rel_data <= {claimed_slot[re][sym_index], entry_kind, entry_status,
                                    rctx.frame, rctx.slot, sym_index};
        else           rel_data <= {2'd0, entry_kind, entry_status, 10'd0, 4'd0, sym_index};
      end else if (rel_ready) begin
        rel_valid <= 1'b0;
      end

      for (int e = 0; e < 2; e++)
        if (entry_free[e]) release_done[e] <= 1'b0;

      if (tick_hits && sym_index == 4'(SYMBOLS - 1)) begin
        release_done[re]   <= 1'b1;
        release_finish[re] <= 1'b1;
        rp                 <= ~re;
      end
    end

  // Track claimed and released frames
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int e = 0; e < 2; e++) begin
        claimed[e]  <= '0;
        released[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 2; e++)
        for (int k = 0; k < SYMBOLS; k++) begin
          if (entry_free[e])
            released[e][k] <= 1'b0;
          else if (tick_hits && re == 1'(e) && sym_index == 4'(k))
            released[e][k] <= 1'b1;
          if (entry_free[e] || tx_xrst)
            claimed[e][k] <= 1'b0;
          else if (claim && wp == 1'(e) && symbol == 4'(k))
            claimed[e][k] <= 1'b1;
        end
    end

  always_ff @(posedge clk)
    if (claim) claimed_slot[wp][symbol] <= claim_slot;

`ifndef SYNTHESIS
  // check the early claim against the direct condition, which it may trail by one cycle
  logic claim_direct, claim_direct_before;

  assign claim_direct = state == W_FRAME && !entry_abandon[wp] && !released_now && any_free &&
                        !tx_xrst;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      claim_direct_before <= 1'b0;
    end else begin
      claim_direct_before <= claim_direct;
      if (claim && !claim_direct)
        $error("frame_writer: claim of symbol %0d while released or without a free slot", symbol);
      if (claim_direct && claim_direct_before && !claim)
        $error("frame_writer: claim of symbol %0d held back for a second cycle", symbol);
      if (tick_hits && in_allocation != ((sym_index >= rctx.s_first) &&
                                         ({1'b0, sym_index} < {1'b0, rctx.s_first} + {1'b0, rctx.l_len})))
        $error("frame_writer: allocation flag of symbol %0d out of step with its context", sym_index);
      if (sym_tick && !tick_hits)
        $error("frame_writer: release of symbol %0d finds no context", sym_index);
      if (tick_hits && release_claimed[sym_index] && !slot_busy[claimed_slot[re][sym_index]])
        $error("frame_writer: release of symbol %0d names frame slot %0d, which holds no frame",
               sym_index, claimed_slot[re][sym_index]);
      if (claim && slot_busy[claim_slot])
        $error("frame_writer: claim of symbol %0d into busy frame slot %0d", symbol, claim_slot);
      if (tick_hits && sym_index == 4'(SYMBOLS - 1) && sym_second)
        $error("frame_writer: the newer slot ends its releases before the older one");
      if (state == W_PAD && at_last_word != (word_index == frame_length - 11'd1))
        $error("frame_writer: last-word flag %0d at word %0d of %0d", at_last_word, word_index,
               frame_length);
    end
`endif

endmodule
