// Symbol scatter

module scatter
  import fallow_pkg::*;
#(
  parameter int ROWS = 10
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            start,
  input  logic            write_mode,
  input  logic [3:0]      symbol,
  input  slot_ctx_t       ctx,
  input  logic        fill_we,
  input  logic [5:0]  fill_addr,
  input  logic [31:0] fill_data,
  input  logic [2:0]      dc_mod6,
  input  logic            stop,
  output logic            done,

  input  logic            grp_valid,
  output logic            grp_ready,
  input  logic [ROWS-1:0] grp_bits,

  output logic            word_valid,
  output logic [31:0]     word_data
);

  typedef enum logic [2:0] {
    IDLE, MASK, MASK_FLUSH, DATA_START, DATA, DATA_FLUSH, DATA_DRAIN
  } state_t;

  state_t      state;
  logic        writing;
  logic        begin_symbol;
  logic        begin_write;
  logic [3:0]  qm;
  logic [1:0]  last_layer;

  // Take the start a cycle late
  // The writer forms start several logic levels deep from its release decision. Registering it
  // here keeps that logic off the paths into the fill, pack and queue registers.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      begin_symbol <= 1'b0;
      begin_write  <= 1'b0;
    end else begin
      begin_symbol <= start && !stop;
      begin_write  <= write_mode;
    end

  // Scan the symbol
  logic        scan_start, scan_step, scan_done;
  logic        scan_valid, scan_alloc, scan_last;
  logic [11:0] scan_mask;

  re_mask scan (
    .clk, .rst, .start(scan_start), .stop, .symbol, .ctx, .fill_we, .fill_addr, .fill_data,
    .dc_mod6,
    .step(scan_step),
    .out_valid(scan_valid), .out_alloc(scan_alloc), .out_mask(scan_mask), .out_last(scan_last)
  );

  // Queue allocated PRB masks
  logic [11:0] queue [8];
  logic [2:0]  queue_rd, queue_wr;
  logic [3:0]  queue_count;
  logic        queue_push, queue_pop;
  logic [11:0] queue_head;

  assign queue_push = scan_valid && scan_alloc;
  assign queue_head = queue[queue_rd];
  // Stop stepping at four entries because two scan results can still be in flight.
  assign scan_step  = (queue_count < 4'd4);

  always_ff @(posedge clk)
    if (queue_push) queue[queue_wr] <= scan_mask;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_rd    <= '0;
      queue_wr    <= '0;
      queue_count <= '0;
    end else if (scan_start || stop) begin
      queue_rd    <= '0;
      queue_wr    <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) queue_wr <= queue_wr + 3'd1;
      if (queue_pop)  queue_rd <= queue_rd + 3'd1;
      queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)                          scan_done <= 1'b0;
    else if (scan_start)              scan_done <= 1'b0;
    else if (scan_valid && scan_last) scan_done <= 1'b1;

  // Walk the positions of one PRB
  logic        have_prb, have_next;
  logic [11:0] position_mask, mask_next;
  logic [3:0]  subcarrier;
  logic [1:0]  layer;
  logic        allowed, take_group, skip_layer, next_position, reload;
  logic        ready_q;

  assign allowed       = position_mask[0];
  assign take_group    = ready_q && grp_valid && !stop;
  assign skip_layer    = (state == DATA) && have_prb && !allowed && !stop;
  assign next_position = (take_group || skip_layer) && layer == last_layer;
  assign reload        = (state == DATA) && !stop && queue_count != '0 &&
                         (!have_prb || (next_position && subcarrier == 4'd11));

  always_comb begin
    have_next = have_prb;
    mask_next = position_mask;
    if (state != DATA || stop) begin
      have_next = 1'b0;
    end else if (reload) begin
      have_next = 1'b1;
      mask_next = queue_head;
    end else if (next_position) begin
      mask_next = position_mask >> 1;
      if (subcarrier == 4'd11) have_next = 1'b0;
    end
  end

  // Register the ready so that the selector sees no path through this walk. A group taken in
  // the cycle of a stop belongs to the abandoned slot and is dropped.
  assign grp_ready = ready_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      have_prb   <= 1'b0;
      subcarrier <= '0;
      layer      <= '0;
      ready_q    <= 1'b0;
    end else begin
      have_prb <= have_next;
      ready_q  <= have_next && mask_next[0];
      if (state != DATA || stop) begin
        subcarrier <= '0;
        layer      <= '0;
      end else begin
        if (take_group || skip_layer) layer <= (layer == last_layer) ? 2'd0 : layer + 2'd1;
        if (reload)             subcarrier <= '0;
        else if (next_position) subcarrier <= subcarrier + 4'd1;
      end
    end

  always_ff @(posedge clk)
    position_mask <= mask_next;

  // Choose what to pack
  logic        pack_valid;
  logic [31:0] pack_bits;
  logic [5:0]  pack_count;
  logic        pack_flush;
  logic [ROWS-1:0] qm_mask;

  always_comb
    for (int i = 0; i < ROWS; i++) qm_mask[i] = (4'(i) < qm);

  assign queue_pop = (state == MASK && queue_count != '0) || reload;

  always_comb begin
    pack_valid = 1'b0;
    pack_bits  = '0;
    pack_count = '0;
    if (state == MASK && queue_count != '0) begin
      pack_valid = 1'b1;
      pack_bits  = {20'd0, queue_head};
      pack_count = 6'd12;
    end else if (take_group) begin
      pack_valid = 1'b1;
      pack_bits  = 32'(grp_bits & qm_mask);
      pack_count = {2'd0, qm};
    end else if (skip_layer) begin
      pack_valid = 1'b1;
      pack_count = {2'd0, qm};
    end
  end

  assign pack_flush = (state == MASK_FLUSH) || (state == DATA_FLUSH);

  // Place each field at the running fill level
  logic        op_valid, op_emit;
  logic [31:0] op_bits;
  logic [4:0]  op_shift;
  logic [4:0]  fill;
  logic [5:0]  total;

  assign total = {1'b0, fill} + pack_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill     <= '0;
      op_valid <= 1'b0;
    end else if (stop || begin_symbol) begin
      fill     <= '0;
      op_valid <= 1'b0;
    end else if (pack_valid) begin
      op_valid <= 1'b1;
      fill     <= total[4:0];
    end else if (pack_flush && fill != '0) begin
      op_valid <= 1'b1;
      fill     <= '0;
    end else begin
      op_valid <= 1'b0;
    end

  always_ff @(posedge clk) begin
    op_bits  <= pack_valid ? pack_bits : '0;
    op_shift <= fill;
    op_emit  <= pack_valid ? total[5] : 1'b1;
  end

  // Pack into 32-bit words, low bits first
  logic [31:0] pack_acc;
  logic [63:0] merged;

  assign merged = {32'd0, pack_acc} | ({32'd0, op_bits} << op_shift);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pack_acc   <= '0;
      word_valid <= 1'b0;
    end else if (stop || begin_symbol) begin
      pack_acc   <= '0;
      word_valid <= 1'b0;
    end else if (op_valid) begin
      word_valid <= writing && op_emit;
      pack_acc   <= op_emit ? merged[63:32] : merged[31:0];
    end else begin
      word_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    word_data <= merged[31:0];

  // Sequence the phases
  assign scan_start = (begin_symbol && begin_write && !stop) || (state == DATA_START);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (stop) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE:
            if (begin_symbol && begin_write) state <= MASK;
            else if (begin_symbol)           state <= DATA_START;
          MASK:
            if (scan_done && queue_count == '0 && !scan_valid) state <= MASK_FLUSH;
          MASK_FLUSH:
            state <= DATA_START;
          DATA_START:
            state <= DATA;
          DATA:
            if (scan_done && queue_count == '0 && !scan_valid && !have_prb) state <= DATA_FLUSH;
          DATA_FLUSH:
            state <= DATA_DRAIN;
          DATA_DRAIN: begin
            state <= IDLE;
            done  <= 1'b1;
          end
          default:
            state <= IDLE;
        endcase
      end
    end

  always_ff @(posedge clk)
    if (stop) begin
      writing <= 1'b0;
    end else if (begin_symbol) begin
      writing       <= begin_write;
      qm            <= ctx.qm;
      last_layer    <= 2'(ctx.layers - 3'd1);
    end

endmodule
