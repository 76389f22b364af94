// Bit selector and interleaver

module bit_selector #(
  parameter int ROWS = 10
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            flush,

  input  logic            job_valid,
  output logic            job_ready,
  input  logic [12:0]     job_base,
  input  logic [14:0]     job_ncbp,
  input  logic [14:0]     job_k0p,
  input  logic [14:0]     job_row_step,
  input  logic [17:0]     job_groups,
  input  logic [3:0]      job_qm,

  output logic            store_re,
  output logic [11:0]     store_raddr_even,
  output logic [11:0]     store_raddr_odd,
  input  logic [31:0]     store_rdata_even,
  input  logic [31:0]     store_rdata_odd,

  output logic            grp_valid,
  input  logic            grp_ready,
  output logic [ROWS-1:0] grp_bits,
  output logic            grp_last,
  output logic            job_done
);

  // Each row has a 64-bit ring of two 32-bit halves, and window w of a row lands in half w[0].
  // Rows consume one bit per group in lockstep, so a single read index {out_win[0], out_offset}
  // serves all of them. Every job starts on a fresh window, which lets the next job land while
  // the current one drains its last window.

  localparam int QUEUE_DEPTH = 4;

  logic        alive;
  logic        accept;
  logic        finish;

  // fetch engine state
  logic        fetch_busy;
  logic        fetch_setup;
  logic [12:0] fetch_base;
  logic [14:0] fetch_ncbp;
  logic [14:0] fetch_k0p;
  logic [14:0] fetch_step;
  logic [17:0] fetch_groups;
  logic [3:0]  fetch_row_last;
  logic [15:0] step_wrap;
  logic [15:0] skip_wrap;
  logic [14:0] row_start;
  logic [13:0] rounds_left;
  logic        last_round;
  logic        first_round;
  logic [3:0]  row;
  logic [14:0] pointer [ROWS];
  logic [2:0]  win_issue;
  logic [2:0]  win_land;

  // output state
  logic [17:0]      queue_groups [QUEUE_DEPTH];
  logic             queue_single [QUEUE_DEPTH];
  logic [ROWS-1:0]  queue_mask [QUEUE_DEPTH];
  logic [1:0]       queue_rd;
  logic [1:0]       queue_wr;
  logic [2:0]       queue_count;
  logic             out_loaded;
  logic [17:0]      out_remaining;
  logic             out_last;
  logic [ROWS-1:0]  out_mask;
  logic [2:0]       out_win;
  logic [4:0]       out_offset;
  logic [3:0]       open_jobs;
  logic [3:0]       done_pending;

  logic [63:0] ring [ROWS];

  // accept jobs
  assign job_ready = alive && !fetch_busy && (queue_count < 3'(QUEUE_DEPTH)) && (done_pending == '0);
  assign accept    = job_valid && job_ready;
  assign finish    = grp_valid && grp_ready && grp_last;

  // Keep one flag per carrier, because synthesis merges the identical flags of the four
  // carriers into one flop whose fan-out crosses the device.
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) alive <= 1'b0;
    else     alive <= 1'b1;

  // decide window issue
  logic [2:0]  win_ahead;
  logic        issue;
  logic [14:0] issue_pointer;
  logic [14:0] skip_sum;
  logic [15:0] skip_wrap_sum;
  logic [14:0] next_pointer;
  logic [14:0] step_sum;
  logic [15:0] step_wrap_sum;
  logic        row_is_last;

  assign win_ahead     = win_issue - out_win;
  assign issue         = fetch_busy && !fetch_setup && (win_ahead <= 3'd1) && !flush;
  assign issue_pointer = first_round ? row_start : pointer[0];
  assign row_is_last   = (row == fetch_row_last);

  // Both the plain and the wrapped sum are formed and the sign of the wrapped one selects, so
  // the pointer loop holds a single carry chain.
  assign skip_sum      = issue_pointer + 15'd32;
  assign skip_wrap_sum = {1'b0, issue_pointer} + skip_wrap;
  assign next_pointer  = skip_wrap_sum[15] ? skip_sum : skip_wrap_sum[14:0];

  assign step_sum      = row_start + fetch_step;
  assign step_wrap_sum = {1'b0, row_start} + step_wrap;

  // step rows and rounds
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch_busy  <= 1'b0;
      fetch_setup <= 1'b0;
      first_round <= 1'b0;
      last_round  <= 1'b0;
      rounds_left <= '0;
      row         <= '0;
      win_issue   <= '0;
    end else if (flush) begin
      fetch_busy  <= 1'b0;
      fetch_setup <= 1'b0;
      win_issue   <= '0;
    end else if (accept) begin
      fetch_busy  <= 1'b1;
      fetch_setup <= 1'b1;
    end else if (fetch_setup) begin
      fetch_setup <= 1'b0;
      first_round <= 1'b1;
      row         <= '0;
      rounds_left <= 14'(({1'b0, fetch_groups} + 19'd31) >> 5);
      last_round  <= (fetch_groups <= 18'd32);
    end else if (issue) begin
      if (row_is_last) begin
        row         <= '0;
        first_round <= 1'b0;
        win_issue   <= win_issue + 3'd1;
        rounds_left <= rounds_left - 14'd1;
        last_round  <= (rounds_left == 14'd2);
        if (last_round) fetch_busy <= 1'b0;
      end else begin
        row <= row + 4'd1;
      end
    end

  // load job parameters
  always_ff @(posedge clk)
    if (accept) begin
      fetch_base     <= job_base;
      fetch_ncbp     <= job_ncbp;
      fetch_k0p      <= job_k0p;
      fetch_step     <= job_row_step;
      fetch_groups   <= job_groups;
      fetch_row_last <= job_qm - 4'd1;
    end

  // The first row start is reduced once, because k0' equals Ncb' when k0 falls among fillers
  // that end the buffer.
  always_ff @(posedge clk)
    if (fetch_setup) begin
      row_start <= (fetch_k0p >= fetch_ncbp) ? fetch_k0p - fetch_ncbp : fetch_k0p;
      step_wrap <= {1'b0, fetch_step} - {1'b0, fetch_ncbp};
      skip_wrap <= 16'd32 - {1'b0, fetch_ncbp};
    end else if (issue && first_round) begin
      row_start <= step_wrap_sum[15] ? step_sum : step_wrap_sum[14:0];
    end

  // rotate row pointers
  always_ff @(posedge clk)
    if (issue)
      for (int k = 0; k < ROWS; k++)
        if (4'(k) == fetch_row_last) pointer[k] <= next_pointer;
        else if (k < ROWS - 1)       pointer[k] <= pointer[(k + 1) % ROWS];

  // Only the valid bits of the window pipeline are reset. A flush clears them, which discards
  // reads already in flight.
  logic        word_valid, bank_valid, ram_valid, data_valid, raw_valid, coarse_valid;
  logic [12:0] word_addr;
  logic [4:0]  word_shift, bank_shift, ram_shift, data_shift, raw_shift;
  logic [2:0]  coarse_shift;
  logic        bank_swap, ram_swap, data_swap;
  logic [3:0]  word_row, bank_row, ram_row, data_row, raw_row, coarse_row;
  logic        word_half, bank_half, ram_half, data_half, raw_half, coarse_half;
  logic        word_end, bank_end, ram_end, data_end, raw_end, coarse_end;
  logic [63:0] raw_bits;
  logic [38:0] coarse_bits;
  logic [31:0] window;

  // track window valids
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_valid   <= 1'b0;
      bank_valid   <= 1'b0;
      store_re     <= 1'b0;
      ram_valid    <= 1'b0;
      data_valid   <= 1'b0;
      raw_valid    <= 1'b0;
      coarse_valid <= 1'b0;
    end else if (flush) begin
      word_valid   <= 1'b0;
      bank_valid   <= 1'b0;
      store_re     <= 1'b0;
      ram_valid    <= 1'b0;
      data_valid   <= 1'b0;
      raw_valid    <= 1'b0;
      coarse_valid <= 1'b0;
    end else begin
      word_valid   <= issue;
      bank_valid   <= word_valid;
      store_re     <= word_valid;
      ram_valid    <= bank_valid;
      data_valid   <= ram_valid;
      raw_valid    <= data_valid;
      coarse_valid <= raw_valid;
    end

  // split into bank addresses
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      store_raddr_even <= '0;
      store_raddr_odd  <= '0;
    end else if (word_valid) begin
      store_raddr_odd  <= word_addr[12:1];
      store_raddr_even <= word_addr[12:1] + {11'd0, word_addr[0]};
    end

  // form word address
  always_ff @(posedge clk) begin
    word_addr  <= fetch_base + {3'd0, issue_pointer[14:5]};
    word_shift <= issue_pointer[4:0];
    word_row   <= row;
    word_half  <= win_issue[0];
    word_end   <= row_is_last;
  end

  // carry window tags
  always_ff @(posedge clk) begin
    bank_swap  <= word_addr[0];
    bank_shift <= word_shift;
    bank_row   <= word_row;
    bank_half  <= word_half;
    bank_end   <= word_end;

    ram_swap   <= bank_swap;
    ram_shift  <= bank_shift;
    ram_row    <= bank_row;
    ram_half   <= bank_half;
    ram_end    <= bank_end;

    data_swap  <= ram_swap;
    data_shift <= ram_shift;
    data_row   <= ram_row;
    data_half  <= ram_half;
    data_end   <= ram_end;
  end

  // capture raw window
  always_ff @(posedge clk) begin
    raw_bits  <= data_swap ? {store_rdata_even, store_rdata_odd} : {store_rdata_odd, store_rdata_even};
    raw_shift <= data_shift;
    raw_row   <= data_row;
    raw_half  <= data_half;
    raw_end   <= data_end;
  end

  // shift by whole bytes
  always_ff @(posedge clk) begin
    coarse_bits  <= 39'(raw_bits >> {raw_shift[4:3], 3'b000});
    coarse_shift <= raw_shift[2:0];
    coarse_row   <= raw_row;
    coarse_half  <= raw_half;
    coarse_end   <= raw_end;
  end

  assign window = 32'(coarse_bits >> coarse_shift);

  // write row rings
  always_ff @(posedge clk)
    if (coarse_valid)
      for (int i = 0; i < ROWS; i++)
        if (coarse_row == 4'(i)) begin
          if (coarse_half) ring[i][63:32] <= window;
          else             ring[i][31:0]  <= window;
        end

  // count landed windows
  always_ff @(posedge clk or posedge rst)
    if (rst)                              win_land <= '0;
    else if (flush)                       win_land <= '0;
    else if (coarse_valid && coarse_end)  win_land <= win_land + 3'd1;

  // queue jobs for output
  logic        advance;
  logic        pop;
  logic [1:0]  queue_next;

  assign advance    = out_loaded && (win_land != out_win) && (!grp_valid || grp_ready);
  assign pop        = advance && out_last;
  assign queue_next = queue_rd + 2'd1;

  always_ff @(posedge clk)
    if (accept) begin
      queue_groups[queue_wr] <= job_groups;
      queue_single[queue_wr] <= (job_groups == 18'd1);
      for (int i = 0; i < ROWS; i++)
        queue_mask[queue_wr][i] <= (4'(i) < job_qm);
    end

  // move queue pointers
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_rd    <= '0;
      queue_wr    <= '0;
      queue_count <= '0;
    end else if (flush) begin
      queue_rd    <= '0;
      queue_wr    <= '0;
      queue_count <= '0;
    end else begin
      if (accept) queue_wr <= queue_wr + 2'd1;
      if (pop)    queue_rd <= queue_rd + 2'd1;
      queue_count <= queue_count + {2'd0, accept} - {2'd0, pop};
    end

  // step output position
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_loaded    <= 1'b0;
      out_remaining <= '0;
      out_last      <= 1'b0;
      out_mask      <= '0;
      out_win       <= '0;
      out_offset    <= '0;
    end else if (flush) begin
      out_loaded    <= 1'b0;
      out_win       <= '0;
      out_offset    <= '0;
    end else if (pop) begin
      out_win    <= out_win + 3'd1;
      out_offset <= '0;
      out_loaded <= (queue_count >= 3'd2);
      out_remaining <= queue_groups[queue_next];
      out_last      <= queue_single[queue_next];
      out_mask      <= queue_mask[queue_next];
    end else if (advance) begin
      {out_win, out_offset} <= {out_win, out_offset} + 8'd1;
      out_remaining <= out_remaining - 18'd1;
      out_last      <= (out_remaining == 18'd2);
    end else if (!out_loaded && queue_count != '0) begin
      out_loaded    <= 1'b1;
      out_remaining <= queue_groups[queue_rd];
      out_last      <= queue_single[queue_rd];
      out_mask      <= queue_mask[queue_rd];
    end

  // present group
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      grp_valid <= 1'b0;
      grp_last  <= 1'b0;
      grp_bits  <= '0;
    end else if (flush) begin
      grp_valid <= 1'b0;
    end else if (advance) begin
      grp_valid <= 1'b1;
      grp_last  <= out_last;
      for (int i = 0; i < ROWS; i++)
        grp_bits[i] <= ring[i][{out_win[0], out_offset}] & out_mask[i];
    end else if (grp_ready) begin
      grp_valid <= 1'b0;
    end

  // Each accepted job gets one done pulse. Jobs dropped by a flush, including one accepted in
  // the flush cycle, get theirs one per cycle afterwards.
  logic [3:0] dropped;
  logic [3:0] owed;

  assign dropped = flush ? open_jobs + {3'd0, accept} - {3'd0, finish} : 4'd0;
  assign owed    = done_pending + dropped;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      open_jobs    <= '0;
      done_pending <= '0;
      job_done     <= 1'b0;
    end else begin
      open_jobs <= flush ? 4'd0 : open_jobs + {3'd0, accept} - {3'd0, finish};
      if (finish) begin
        job_done     <= 1'b1;
        done_pending <= owed;
      end else if (owed != '0) begin
        job_done     <= 1'b1;
        done_pending <= owed - 4'd1;
      end else begin
        job_done     <= 1'b0;
        done_pending <= '0;
      end
    end

endmodule
