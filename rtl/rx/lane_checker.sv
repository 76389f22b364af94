// Lane error checker

module lane_checker (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic [3:0]  bits,
  input  logic        code_error,
  input  logic        clear,
  input  logic        snapshot,
  output logic [15:0] snap_errors,
  output logic        snap_locked,
  output logic        snap_dropped,
  output logic        snap_no_pattern
);

  typedef enum logic [1:0] {SEED, VERIFY, LOCKED} check_t;

  // register the lane bits
  logic [3:0] word;

  always_ff @(posedge clk)
    word <= bits;

  // predict four bits from the own generator
  // s[0] is the most recent bit and the next one is s[5] ^ s[6], so a word of four bits needs
  // only the state at its start. word[0] is the earliest bit.
  check_t     check;
  logic       seed_full;
  logic [6:0] state;
  logic [3:0] predicted;
  logic [6:0] seeded;
  logic [6:0] advanced;
  logic       seed_taken;

  always_comb begin
    predicted  = {state[3] ^ state[2], state[4] ^ state[3], state[5] ^ state[4], state[6] ^ state[5]};
    seeded     = {state[2:0], word[0], word[1], word[2], word[3]};
    advanced   = {state[2:0], predicted[0], predicted[1], predicted[2], predicted[3]};
    seed_taken = check == SEED && seed_full && seeded != 7'd0;
  end

  always_ff @(posedge clk) begin
    if (rst || !test_mode)
      state <= '0;
    else
      state <= check == SEED ? seeded : advanced;
  end

  // count the wrong bits a cycle later
  // The decisions act on the word before, so a word compared in VERIFY or LOCKED is judged by
  // the state of the next cycle, and a word judged after a return to SEED is ignored.
  logic [2:0] wrong_count;
  logic       compared;

  always_ff @(posedge clk) begin
    wrong_count <= 3'($countones(word ^ predicted));
    compared    <= check != SEED;
  end

  // seed, verify and track the pattern
  // Normal mode holds the checker in SEED, so a change of the mode always seeds again. The word
  // count runs on from the last verified word into the 8-word windows of the lock, and a lock is
  // dropped at the word that brings the errors of its window to four.
  check_t     check_next;
  logic [2:0] words;
  logic [1:0] window_errors;
  logic [3:0] window_sum;
  logic       judged;
  logic       drop;

  assign judged     = compared && check != SEED;
  assign window_sum = {2'b00, window_errors} + {1'b0, wrong_count};
  assign drop       = judged && check == LOCKED && window_sum >= 4'd4;

  always_comb begin
    check_next = check;
    if (rst || !test_mode)
      check_next = SEED;
    else if (seed_taken)
      check_next = VERIFY;
    else if (judged && check == VERIFY && wrong_count != 3'd0)
      check_next = SEED;
    else if (judged && check == VERIFY && words == 3'd7)
      check_next = LOCKED;
    else if (drop)
      check_next = SEED;
  end

  always_ff @(posedge clk) begin
    check <= check_next;
    if (rst || !test_mode || check != SEED)
      seed_full <= 1'b0;
    else
      seed_full <= 1'b1;
    if (seed_taken)
      words <= '0;
    else if (judged)
      words <= words + 3'd1;
    if (check != LOCKED || (judged && words == 3'd7))
      window_errors <= '0;
    else if (judged)
      window_errors <= window_sum[1:0];
  end

  // count errors of the mode
  logic [2:0] increment;

  always_ff @(posedge clk)
    if (rst)
      increment <= '0;
    else if (test_mode)
      increment <= judged && check == LOCKED ? wrong_count : 3'd0;
    else
      increment <= {2'b00, code_error};

  // keep the counters and flags between clears
  // Events of a clearing edge count after the clear.
  logic [15:0] errors;
  logic [16:0] errors_sum;
  logic        dropped;
  logic        ever_locked;

  assign errors_sum = {1'b0, errors} + {14'd0, increment};

  always_ff @(posedge clk) begin
    if (rst) begin
      errors      <= '0;
      dropped     <= 1'b0;
      ever_locked <= 1'b0;
    end else begin
      if (clear)
        errors <= {13'd0, increment};
      else
        errors <= errors_sum[16] ? 16'hFFFF : errors_sum[15:0];
      dropped     <= (dropped && !clear) || drop;
      ever_locked <= (ever_locked && !clear) || check_next == LOCKED;
    end
  end

  // copy the counters at the snapshot
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_errors     <= '0;
      snap_locked     <= 1'b0;
      snap_dropped    <= 1'b0;
      snap_no_pattern <= 1'b1;
    end else if (snapshot) begin
      snap_errors     <= errors;
      snap_locked     <= check == LOCKED;
      snap_dropped    <= dropped;
      snap_no_pattern <= !ever_locked;
    end
  end

endmodule
