// RE count and codeblock jobs

module re_mapper
  import fallow_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  slot_ctx_t [1:0]  ctx_entry,
  input  logic        fill_we,
  input  logic [5:0]  fill_addr,
  input  logic [31:0] fill_data,
  input  logic [1:0]       entry_valid,
  input  logic [1:0]       entry_free,
  input  logic [1:0]       entry_abandon,
  input  logic [1:0]       entry_cut,
  input  logic [1:0]       entry_aborted,
  output logic [1:0]       counted,
  output logic [1:0]       too_few_res,
  output logic [1:0][2:0]  dc_mod6,
  output logic [1:0][10:0] npos,
  output logic [1:0][5:0]  nmask,
  output logic [1:0][10:0] ndw,
  output logic [1:0]       feed_done,
  output logic             too_few_fail,
  output logic             bound,

  input  logic             cb_valid,
  output logic             cb_ready,
  input  logic [12:0]      cb_base,
  input  logic [14:0]      cb_ncbp,
  input  logic             abort,
  output logic             cb_done,
  output logic             dp_fail,
  output logic             dp_fail_input,

  output logic             job_valid,
  input  logic             job_ready,
  output logic [12:0]      job_base,
  output logic [14:0]      job_ncbp,
  output logic [14:0]      job_k0p,
  output logic [14:0]      job_row_step,
  output logic [17:0]      job_groups,
  output logic [3:0]       job_qm,
  output logic             flush,
  input  logic             job_done
);

  // Divide, one quotient bit a cycle
  logic        div_start, div_busy, div_done;
  logic [23:0] div_dividend, div_quotient;
  logic [15:0] div_divisor, divisor;
  logic [15:0] div_remainder;
  logic [16:0] div_shifted;
  logic [4:0]  div_count;

  assign div_shifted = {div_remainder, div_quotient[23]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      div_busy  <= 1'b0;
      div_done  <= 1'b0;
      div_count <= '0;
    end else begin
      div_done <= 1'b0;
      if (div_start) begin
        div_busy  <= 1'b1;
        div_count <= 5'd24;
      end else if (div_busy) begin
        div_count <= div_count - 5'd1;
        if (div_count == 5'd1) begin
          div_busy <= 1'b0;
          div_done <= 1'b1;
        end
      end
    end

  always_ff @(posedge clk)
    if (div_start) begin
      div_quotient  <= div_dividend;
      div_remainder <= '0;
      divisor       <= div_divisor;
    end else if (div_busy) begin
      if (div_shifted >= {1'b0, divisor}) begin
        div_remainder <= 16'(div_shifted - {1'b0, divisor});
        div_quotient  <= {div_quotient[22:0], 1'b1};
      end else begin
        div_remainder <= div_shifted[15:0];
        div_quotient  <= {div_quotient[22:0], 1'b0};
      end
    end

  // Multiply, shared by the derivation steps
  logic [15:0] mul_a;
  logic [7:0]  mul_b;
  logic [23:0] mul_p;

  assign mul_p = mul_a * mul_b;

  // Sequence the count
  typedef enum logic [4:0] {
    C_IDLE, C_MOD6, C_SCAN_START, C_SCAN, C_PREP, C_FILLERS, C_NCBP, C_K0_DIV, C_K0,
    C_K0_PRIME, C_Q_DIV, C_GROUPS, C_STEP_START, C_STEP_DIV, C_STEP, C_FRAME, C_SIZE, C_DONE
  } count_state_t;

  count_state_t count_state;
  logic         cp;
  slot_ctx_t    cctx;
  logic [3:0]   scan_symbol;
  logic [3:0]   last_symbol;
  logic         first_scan;
  logic [14:0]  q_total;
  logic [6:0]   prb_count;

  logic [14:0]  k_bits, buffer_bits, filler_start, fillers, ncbp_calc, k0, k0p_calc;
  logic [20:0]  numerator;
  logic [6:0]   split_calc;
  logic [17:0]  groups_floor;
  logic [14:0]  step_floor, step_ceil;
  logic [10:0]  positions;
  logic [5:0]   position_bits;
  logic [16:0]  frame_bits;

  logic [14:0]  zc_wide;

  assign cctx        = ctx_entry[cp];
  assign zc_wide     = 15'(cctx.zc);
  assign last_symbol = 4'(cctx.s_first + cctx.l_len - 4'd1);

  // Scan symbols for the count
  logic        scan_start, scan_valid, scan_alloc, scan_last;
  logic [11:0] scan_mask;
  logic [2:0]  scan_dc_mod6;

  re_mask scan (
    .clk, .rst, .start(scan_start), .stop(1'b0), .symbol(scan_symbol), .ctx(cctx),
    .fill_we, .fill_addr, .fill_data,
    .dc_mod6(scan_dc_mod6), .step(1'b1), .out_valid(scan_valid), .out_alloc(scan_alloc),
    .out_mask(scan_mask), .out_last(scan_last)
  );

  assign scan_start = (count_state == C_SCAN_START);

  function automatic logic [3:0] popcount12(input logic [11:0] bits);
    logic [3:0] sum;
    sum = '0;
    for (int i = 0; i < 12; i++) sum = sum + {3'd0, bits[i]};
    return sum;
  endfunction

  // Multiply Qm by the layer count
  function automatic logic [5:0] group_product(input logic [3:0] qm, input logic [2:0] layers);
    return (layers[0] ? 6'(qm) : 6'd0) + (layers[1] ? 6'(qm) << 1 : 6'd0) +
           (layers[2] ? 6'(qm) << 2 : 6'd0);
  endfunction

  // Pick the rv factor of 38.212 section 5.4.2.1
  function automatic logic [5:0] rv_numerator(input logic bg2, input logic [1:0] rv);
    case ({bg2, rv})
      3'b001:  return 6'd17;
      3'b010:  return 6'd33;
      3'b011:  return 6'd56;
      3'b101:  return 6'd13;
      3'b110:  return 6'd25;
      3'b111:  return 6'd43;
      default: return 6'd0;
    endcase
  endfunction

  // Keep job parameters per entry
  logic [1:0][14:0] entry_k0p;
  logic [1:0][17:0] entry_groups_floor;
  logic [1:0][14:0] entry_step_floor;
  logic [1:0][14:0] entry_step_ceil;
  logic [1:0][6:0]  entry_split;

  logic skip_count;
  assign skip_count = !cctx.has_data || cctx.c == '0 || entry_aborted[cp];

  always_comb begin
    div_start    = 1'b0;
    div_dividend = '0;
    div_divisor  = '0;
    case (count_state)
      C_IDLE: begin
        div_start    = entry_valid[cp] && !counted[cp] && !skip_count;
        div_dividend = 24'(cctx.lte_dc);
        div_divisor  = 16'd6;
      end
      C_NCBP: begin
        div_start    = 1'b1;
        div_dividend = 24'(numerator);
        div_divisor  = 16'(buffer_bits);
      end
      C_K0_PRIME: begin
        div_start    = 1'b1;
        div_dividend = 24'(q_total);
        div_divisor  = 16'(cctx.c);
      end
      C_STEP_START: begin
        div_start    = 1'b1;
        div_dividend = 24'(groups_floor);
        div_divisor  = 16'(ncbp_calc);
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count_state <= C_IDLE;
      cp          <= 1'b0;
      counted     <= '0;
      too_few_res <= '0;
      bound       <= 1'b0;
    end else begin
      bound <= 1'b0;

      for (int e = 0; e < 2; e++)
        if (entry_free[e]) counted[e] <= 1'b0;

      case (count_state)
        C_IDLE:
          if (entry_valid[cp] && !counted[cp]) begin
            // Count a bound descriptor once its REs are known, because one with Q below C is bad
            if (skip_count) begin
              counted[cp]     <= 1'b1;
              too_few_res[cp] <= 1'b0;
              bound           <= cctx.has_data;
              cp              <= ~cp;
            end else begin
              count_state <= C_MOD6;
            end
          end
        C_MOD6:
          if (div_done) count_state <= C_SCAN_START;
        C_SCAN_START:
          count_state <= C_SCAN;
        C_SCAN:
          if (scan_valid && scan_last) begin
            if (scan_symbol == last_symbol) count_state <= C_PREP;
            else                            count_state <= C_SCAN_START;
          end
        C_PREP:       count_state <= C_FILLERS;
        C_FILLERS:    count_state <= C_NCBP;
        C_NCBP:       count_state <= C_K0_DIV;
        C_K0_DIV:     if (div_done) count_state <= C_K0;
        C_K0:         count_state <= C_K0_PRIME;
        C_K0_PRIME:   count_state <= C_Q_DIV;
        C_Q_DIV:      if (div_done) count_state <= C_GROUPS;
        C_GROUPS:     count_state <= C_STEP_START;
        C_STEP_START: count_state <= C_STEP_DIV;
        C_STEP_DIV:   if (div_done) count_state <= C_STEP;
        C_STEP:       count_state <= C_FRAME;
        C_FRAME:      count_state <= C_SIZE;
        C_SIZE:       count_state <= C_DONE;
        C_DONE: begin
          counted[cp]     <= 1'b1;
          too_few_res[cp] <= (q_total < 15'(cctx.c));
          bound           <= !(q_total < 15'(cctx.c));
          cp              <= ~cp;
          count_state     <= C_IDLE;
        end
        default: count_state <= C_IDLE;
      endcase
    end

  // Accumulate the RE count
  always_ff @(posedge clk) begin
    case (count_state)
      C_MOD6:
        if (div_done) begin
          scan_dc_mod6 <= div_remainder[2:0];
          scan_symbol  <= cctx.s_first;
          first_scan   <= 1'b1;
          q_total      <= '0;
          prb_count    <= '0;
        end
      C_SCAN:
        if (scan_valid) begin
          q_total <= q_total + 15'(popcount12(scan_mask));
          if (first_scan) prb_count <= prb_count + 7'(scan_alloc);
          if (scan_last) begin
            first_scan  <= 1'b0;
            scan_symbol <= scan_symbol + 4'd1;
          end
        end
      default: ;
    endcase
  end

  // Derive E, k0 and the row steps
  always_ff @(posedge clk) begin
    case (count_state)
      C_PREP: begin
        k_bits       <= cctx.bg2 ? (zc_wide << 3) + (zc_wide << 1) :
                                   (zc_wide << 4) + (zc_wide << 2) + (zc_wide << 1);
        buffer_bits  <= cctx.bg2 ? (zc_wide << 5) + (zc_wide << 4) + (zc_wide << 1) :
                                   (zc_wide << 6) + (zc_wide << 1);
        filler_start <= 15'(cctx.kp) - {5'd0, cctx.zc, 1'b0};
        mul_a        <= 16'(cctx.ncb);
        mul_b        <= 8'(rv_numerator(cctx.bg2, cctx.rv));
      end
      C_FILLERS: begin
        fillers   <= k_bits - 15'(cctx.kp);
        numerator <= 21'(mul_p);
      end
      C_NCBP:
        ncbp_calc <= cctx.ncb - fillers;
      C_K0_DIV:
        if (div_done) begin
          mul_a <= 16'(cctx.zc);
          mul_b <= div_quotient[7:0];
        end
      C_K0:
        k0 <= 15'(mul_p);
      C_K0_PRIME:
        if (k0 <= filler_start)                k0p_calc <= k0;
        else if (k0 < filler_start + fillers) k0p_calc <= filler_start;
        else                                   k0p_calc <= k0 - fillers;
      C_Q_DIV:
        if (div_done) begin
          split_calc <= cctx.c - div_remainder[6:0];
          mul_a      <= 16'(div_quotient[14:0]);
          mul_b      <= 8'(cctx.layers);
        end
      C_GROUPS:
        groups_floor <= 18'(mul_p);
      C_STEP_DIV:
        if (div_done) step_floor <= div_remainder[14:0];
      C_STEP: begin
        step_ceil     <= ({1'b0, step_floor} + 16'(cctx.layers) >= {1'b0, ncbp_calc}) ?
                         step_floor + 15'(cctx.layers) - ncbp_calc : step_floor + 15'(cctx.layers);
        positions     <= (11'(prb_count) << 3) + (11'(prb_count) << 2);
        position_bits <= group_product(cctx.qm, cctx.layers);
      end
      C_FRAME: begin
        mul_a <= 16'(positions);
        mul_b <= 8'(position_bits);
      end
      C_SIZE:
        frame_bits <= 17'(mul_p);
      default: ;
    endcase
  end

  // Store the results
  always_ff @(posedge clk)
    if (count_state == C_DONE) begin
      dc_mod6[cp]            <= scan_dc_mod6;
      npos[cp]               <= positions;
      nmask[cp]              <= 6'((positions + 11'd31) >> 5);
      ndw[cp]                <= 11'((frame_bits + 17'd31) >> 5);
      entry_k0p[cp]          <= k0p_calc;
      entry_groups_floor[cp] <= groups_floor;
      entry_step_floor[cp]   <= step_floor;
      entry_step_ceil[cp]    <= step_ceil;
      entry_split[cp]        <= split_calc;
    end else if (count_state == C_IDLE && entry_valid[cp] && !counted[cp] && skip_count) begin
      dc_mod6[cp] <= '0;
      npos[cp]    <= '0;
      nmask[cp]   <= '0;
      ndw[cp]     <= '0;
    end

  // Feed one selector job per codeblock
  typedef enum logic [1:0] {F_IDLE, F_POP, F_DRAIN} feed_state_t;

  feed_state_t feed_state;
  logic        fp;
  slot_ctx_t   fctx;
  logic [6:0]  popped;
  logic [6:0]  outstanding;
  logic        flushed;
  logic        pop;
  logic        ceil_share;

  assign fctx       = ctx_entry[fp];
  assign ceil_share = (popped >= entry_split[fp]);
  assign cb_ready   = (feed_state == F_POP) && !job_valid && !entry_abandon[fp] && !abort;
  assign pop        = cb_valid && cb_ready;

  // Hold each job in a register so that no path runs from the selector back to the codeblock queue.
  // A job still held when its slot is abandoned is dropped here and its done pulse paid locally,
  // because the selector would not take it while its output is stalled.
  logic       drop_job;
  logic [6:0] owed_done;

  assign drop_job = job_valid && !job_ready && entry_abandon[fp] && feed_state != F_IDLE;
  assign cb_done  = job_done || owed_done != '0;

  always_ff @(posedge clk or posedge rst)
    if (rst)                         job_valid <= 1'b0;
    else if (pop)                    job_valid <= 1'b1;
    else if (job_ready || drop_job)  job_valid <= 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst) owed_done <= '0;
    else     owed_done <= owed_done + 7'(drop_job) - 7'(owed_done != '0 && !job_done);

  always_ff @(posedge clk)
    if (pop) begin
      job_base     <= cb_base;
      job_ncbp     <= cb_ncbp;
      job_k0p      <= entry_k0p[fp];
      job_qm       <= fctx.qm;
      job_groups   <= ceil_share ? entry_groups_floor[fp] + 18'(fctx.layers) : entry_groups_floor[fp];
      job_row_step <= ceil_share ? entry_step_ceil[fp] : entry_step_floor[fp];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      feed_state   <= F_IDLE;
      fp           <= 1'b0;
      feed_done    <= '0;
      popped       <= '0;
      outstanding  <= '0;
      flushed      <= 1'b0;
      flush        <= 1'b0;
      dp_fail      <= 1'b0;
      dp_fail_input <= 1'b0;
      too_few_fail <= 1'b0;
    end else begin
      flush        <= 1'b0;
      dp_fail      <= 1'b0;
      dp_fail_input <= 1'b0;
      too_few_fail <= 1'b0;
      outstanding  <= outstanding + 7'(pop) - 7'(cb_done);

      for (int e = 0; e < 2; e++)
        if (entry_free[e]) feed_done[e] <= 1'b0;

      case (feed_state)
        F_IDLE:
          if (entry_valid[fp] && !feed_done[fp]) begin
            popped  <= '0;
            flushed <= 1'b0;
            if (!fctx.has_data || fctx.c == '0 || entry_aborted[fp]) begin
              feed_done[fp] <= 1'b1;
              fp            <= ~fp;
            end else if (entry_abandon[fp]) begin
              dp_fail       <= 1'b1;
              dp_fail_input <= !entry_cut[fp];
              feed_done[fp] <= 1'b1;
              fp            <= ~fp;
            end else if (counted[fp]) begin
              if (too_few_res[fp]) begin
                dp_fail       <= 1'b1;
                too_few_fail  <= 1'b1;
                feed_done[fp] <= 1'b1;
                fp            <= ~fp;
              end else begin
                feed_state <= F_POP;
              end
            end
          end
        F_POP:
          if (entry_abandon[fp]) begin
            dp_fail       <= !entry_aborted[fp];
            dp_fail_input <= !entry_aborted[fp] && !entry_cut[fp];
            feed_state    <= F_DRAIN;
          end else if (pop) begin
            popped <= popped + 7'd1;
            if (popped + 7'd1 == fctx.c) feed_state <= F_DRAIN;
          end
        F_DRAIN:
          if (entry_abandon[fp] && !flushed && !job_valid && outstanding != '0) begin
            flush   <= 1'b1;
            flushed <= 1'b1;
          end else if (outstanding == '0 && !job_valid && !flush) begin
            feed_done[fp] <= 1'b1;
            fp            <= ~fp;
            feed_state    <= F_IDLE;
          end
        default: feed_state <= F_IDLE;
      endcase
    end

endmodule
