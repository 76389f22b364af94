// Bit selector unit testbench

`timescale 1ns / 1ps

module tb_bit_selector;

  parameter int ROWS = 8;

  localparam int MAX_CB     = 10;
  localparam int MAX_NCB    = 26112;
  localparam int MAX_GAP    = 24;
  localparam int STORE_SIZE = 8192;

  // clocks and reset
  logic clk = 1'b0;
  logic wclk = 1'b0;
  logic rst;
  logic power_on_reset = 1'b0;
  logic traffic_reset = 1'b0;

  // assert reset with an edge so that four-state simulators apply it
  initial #2 power_on_reset = 1'b1;

  assign rst = power_on_reset | traffic_reset;

  always #5.555 clk = ~clk;
  always #4 wclk = ~wclk;

  // store write port
  logic        we = 1'b0;
  logic [12:0] waddr = '0;
  logic [31:0] wdata = '0;

  // selector ports
  logic            flush;
  logic            flush_timed = 1'b0;
  bit              flush_on_accept = 1'b0;
  logic            job_valid = 1'b0;
  logic            job_ready;
  logic [12:0]     job_base = '0;
  logic [14:0]     job_ncbp = '0;
  logic [14:0]     job_k0p = '0;
  logic [14:0]     job_row_step = '0;
  logic [17:0]     job_groups = '0;
  logic [3:0]      job_qm = '0;
  logic            store_re;
  logic [11:0]     store_raddr_even, store_raddr_odd;
  logic [31:0]     store_rdata_even, store_rdata_odd;
  logic            grp_valid;
  logic            grp_ready = 1'b0;
  logic [ROWS-1:0] grp_bits;
  logic            grp_last;
  logic            job_done;

  cb_store store (
    .wclk       (wclk),
    .we         (we),
    .waddr      (waddr),
    .wdata      (wdata),
    .rclk       (clk),
    .re         (store_re),
    .raddr_even (store_raddr_even),
    .raddr_odd  (store_raddr_odd),
    .rdata_even (store_rdata_even),
    .rdata_odd  (store_rdata_odd)
  );

  bit_selector #(.ROWS(ROWS)) dut (
    .clk              (clk),
    .rst              (rst),
    .flush            (flush),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_base         (job_base),
    .job_ncbp         (job_ncbp),
    .job_k0p          (job_k0p),
    .job_row_step     (job_row_step),
    .job_groups       (job_groups),
    .job_qm           (job_qm),
    .store_re         (store_re),
    .store_raddr_even (store_raddr_even),
    .store_raddr_odd  (store_raddr_odd),
    .store_rdata_even (store_rdata_even),
    .store_rdata_odd  (store_rdata_odd),
    .grp_valid        (grp_valid),
    .grp_ready        (grp_ready),
    .grp_bits         (grp_bits),
    .grp_last         (grp_last),
    .job_done         (job_done)
  );

  // random numbers
  int unsigned seed = 1;
  int unsigned rng_state;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    int unsigned span = high - low + 1;
    return low + int'(rand32() % span);
  endfunction

  // codeblock table, d with fillers at [fs, fs+F)
  int cb_ncb    [MAX_CB];
  int cb_fs     [MAX_CB];
  int cb_fill   [MAX_CB];
  int cb_base   [MAX_CB];
  bit cb_d      [MAX_CB][MAX_NCB];
  int cb_count;
  int ring_next = 8000;

  typedef struct packed {
    int cb;
    int k0;
    int qm;
    int groups;
  } job_t;

  job_t job_list [256];
  int   job_count;
  int   job_index;

  // expected groups, oldest first
  logic [ROWS-1:0] expect_bits [$];
  bit              expect_last [$];

  int  errors;
  int  groups_checked;
  int  jobs_accepted;
  int  jobs_done;
  int  cycle;
  int  fullrate;
  int  ready_percent;
  int  flush_at;
  int  reset_at;
  int  flushes;
  int  max_job_gap;
  int  last_group_cycle;
  bit  last_was_end;
  int  corrupt_job;
  bit  running = 1'b0;

  function automatic bit is_filler(int c, int pos);
    return pos >= cb_fs[c] && pos < cb_fs[c] + cb_fill[c];
  endfunction

  function automatic int ncb_prime(int c);
    return cb_ncb[c] - cb_fill[c];
  endfunction

  // k0 less the fillers before it
  function automatic int k0_prime(int c, int k0);
    if (k0 <= cb_fs[c]) return k0;
    if (k0 < cb_fs[c] + cb_fill[c]) return cb_fs[c];
    return k0 - cb_fill[c];
  endfunction

  // Reference selection and interleaving: e follows the bit selection loop of 38.212 section
  // 5.4.2.1 over the full buffer with fillers, f the row-column interleaver of section 5.4.2.2.
  task automatic push_expected(job_t job);
    int e_length = job.qm * job.groups;
    bit e [] = new[e_length];
    bit f [] = new[e_length];
    int k = 0;
    int j = 0;
    while (k < e_length) begin
      int position = (job.k0 + j) % cb_ncb[job.cb];
      if (!is_filler(job.cb, position)) begin
        e[k] = cb_d[job.cb][position];
        k++;
      end
      j++;
    end
    for (int i = 0; i < job.qm; i++)
      for (int n = 0; n < job.groups; n++)
        f[i + n * job.qm] = e[i * job.groups + n];
    for (int n = 0; n < job.groups; n++) begin
      logic [ROWS-1:0] bits = '0;
      for (int i = 0; i < job.qm; i++) bits[i] = f[n * job.qm + i];
      if (jobs_accepted == corrupt_job && n == job.groups / 2) bits[0] = ~bits[0];
      expect_bits.push_back(bits);
      expect_last.push_back(n == job.groups - 1);
    end
  endtask

  // write one compacted codeblock with its repeated head
  task automatic write_codeblock(int c);
    int ncbp = ncb_prime(c);
    int words = (ncbp + 32 + 31) / 32;
    bit compact [] = new[ncbp + 32 + 32];
    int m = 0;
    for (int pos = 0; pos < cb_ncb[c]; pos++)
      if (!is_filler(c, pos)) begin
        compact[m] = cb_d[c][pos];
        m++;
      end
    for (int t = 0; t < 32; t++) compact[ncbp + t] = compact[t];
    for (int t = ncbp + 32; t < ncbp + 64; t++) compact[t] = 1'b0;
    for (int w = 0; w < words; w++) begin
      @(posedge wclk);
      we    <= 1'b1;
      waddr <= 13'((cb_base[c] + w) % STORE_SIZE);
      for (int b = 0; b < 32; b++) wdata[b] <= compact[32 * w + b];
    end
    @(posedge wclk);
    we <= 1'b0;
  endtask

  task automatic add_codeblock(int ncbp, int fill, int fs);
    int c = cb_count;
    cb_ncb[c]  = ncbp + fill;
    cb_fill[c] = fill;
    cb_fs[c]   = fs;
    cb_base[c] = ring_next;
    ring_next  = (ring_next + (ncbp + 63) / 32) % STORE_SIZE;
    for (int pos = 0; pos < cb_ncb[c]; pos++)
      cb_d[c][pos] = is_filler(c, pos) ? 1'b0 : 1'(rand32() >> 7);
    cb_count++;
  endtask

  // k0 inside the fillers, or anywhere outside them
  function automatic int pick_k0(int c, bit in_fillers);
    int k0;
    if (in_fillers && cb_fill[c] > 0) return rand_range(cb_fs[c], cb_fs[c] + cb_fill[c] - 1);
    do k0 = rand_range(0, cb_ncb[c] - 1); while (is_filler(c, k0));
    return k0;
  endfunction

  function automatic int pick_qm();
    int choices = (ROWS >= 10) ? 5 : 4;
    return 2 * rand_range(1, choices);
  endfunction

  task automatic add_job(int c, int k0, int qm, int groups);
    job_t job;
    job.cb = c;
    job.k0 = k0;
    job.qm = qm;
    job.groups = groups;
    job_list[job_count] = job;
    job_count++;
  endtask

  // check groups
  task automatic check_group();
    if (expect_bits.size() == 0) begin
      $display("ERROR cycle %0d: group with nothing expected", cycle);
      errors++;
      return;
    end
    if (grp_bits !== expect_bits[0] || grp_last !== expect_last[0]) begin
      if (errors < 10)
        $display("ERROR cycle %0d: group %0d got %b last %0b, expected %b last %0b", cycle,
                 groups_checked, grp_bits, grp_last, expect_bits[0], expect_last[0]);
      errors++;
    end
    if (fullrate != 0 && last_group_cycle >= 0) begin
      if (!last_was_end && cycle - last_group_cycle != 1) begin
        $display("ERROR cycle %0d: gap of %0d cycles inside a job", cycle,
                 cycle - last_group_cycle - 1);
        errors++;
      end
      if (last_was_end && cycle - last_group_cycle - 1 > max_job_gap)
        max_job_gap = cycle - last_group_cycle - 1;
    end
    last_group_cycle = cycle;
    last_was_end = expect_last[0];
    void'(expect_bits.pop_front());
    void'(expect_last.pop_front());
    groups_checked++;
  endtask

  // present the next job
  task automatic drive_job();
    job_t job;
    int ncbp;
    if (job_valid && !job_ready) return;
    if (running && job_index < job_count && (fullrate != 0 || rand_range(0, 3) != 0)) begin
      job = job_list[job_index];
      ncbp = ncb_prime(job.cb);
      job_valid    <= 1'b1;
      job_base     <= 13'(cb_base[job.cb]);
      job_ncbp     <= 15'(ncbp);
      job_k0p      <= 15'(k0_prime(job.cb, job.k0));
      job_row_step <= 15'(job.groups % ncbp);
      job_groups   <= 18'(job.groups);
      job_qm       <= 4'(job.qm);
    end else begin
      job_valid <= 1'b0;
    end
  endtask

  // Tie a flush to the third job handover of a run, which a registered drive cannot hit.
  assign flush = flush_timed | (flush_on_accept & (job_index == 2) & job_valid & job_ready);

  // One process samples every handshake, in the order the DUT sees them at the same edge:
  // groups out, job in, then the flush that drops both.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ((^{job_ready, grp_valid, grp_last, job_done, store_re}) === 1'bx ||
        (grp_valid && (^grp_bits) === 1'bx)) begin
      if (errors < 10)
        $display("ERROR cycle %0d: unknown control output, ready %b valid %b last %b done %b re %b",
                 cycle, job_ready, grp_valid, grp_last, job_done, store_re);
      errors++;
    end
    if (!rst) begin
      if (grp_valid && grp_ready) check_group();
      if (job_valid && job_ready) begin
        push_expected(job_list[job_index]);
        jobs_accepted++;
        job_index++;
      end
      if (job_done) begin
        jobs_done++;
        if (jobs_done > jobs_accepted) begin
          $display("ERROR cycle %0d: job_done without an open job", cycle);
          errors++;
        end
      end
      if (flush) begin
        flushes++;
        expect_bits.delete();
        expect_last.delete();
        last_group_cycle = -1;
        flush_on_accept = 1'b0;
      end
      drive_job();
      grp_ready   <= (fullrate != 0) || (rand_range(1, 100) <= ready_percent);
      flush_timed <= (cycle + 1 == flush_at) || (cycle + 1 == flush_at + 2);
    end else begin
      if (job_ready || grp_valid || job_done) begin
        if (errors < 10) $display("ERROR cycle %0d: handshake active in reset", cycle);
        errors++;
      end
      expect_bits.delete();
      expect_last.delete();
      last_group_cycle = -1;
      jobs_done = jobs_accepted;
    end
    traffic_reset <= (cycle + 1 >= reset_at) && (cycle + 1 < reset_at + 3);
  end

  // run the job list to completion
  task automatic run_jobs(string name, bit full, int percent, int flush_cycle, int reset_cycle = 0);
    int start;
    int groups_before = groups_checked;
    for (int c = 0; c < cb_count; c++) write_codeblock(c);
    @(posedge clk);
    start = cycle;
    fullrate = full;
    ready_percent = percent;
    flush_at = (flush_cycle > 0) ? cycle + flush_cycle : -1;
    reset_at = (reset_cycle > 0) ? cycle + reset_cycle : -10;
    last_group_cycle = -1;
    max_job_gap = 0;
    job_index = 0;
    running = 1'b1;
    while (job_index < job_count || expect_bits.size() != 0 || jobs_done != jobs_accepted) begin
      @(posedge clk);
      if (cycle - start > 2_000_000) begin
        $display("ERROR %s: timeout with %0d groups outstanding", name, expect_bits.size());
        errors++;
        break;
      end
    end
    running = 1'b0;
    repeat (4) @(posedge clk);
    if (flush_on_accept) begin
      $display("ERROR %s: the flush at a job handover never fired", name);
      errors++;
      flush_on_accept = 1'b0;
    end
    if (grp_valid) begin
      $display("ERROR %s: group left over after the last job", name);
      errors++;
    end
    $display("%-28s jobs %4d  groups %7d  cycles %7d  max gap at job change %0d  errors %0d",
             name, job_count, groups_checked - groups_before, cycle - start,
             max_job_gap, errors);
    if (full && max_job_gap > MAX_GAP) begin
      $display("ERROR %s: %0d idle cycles at a job change", name, max_job_gap);
      errors++;
    end
    job_count = 0;
    cb_count = 0;
  endtask

  initial begin
    int qm;
    int c;
    errors = 0;
    groups_checked = 0;
    jobs_accepted = 0;
    jobs_done = 0;
    cycle = 0;
    fullrate = 1;
    ready_percent = 100;
    flush_at = -1;
    reset_at = -10;
    flushes = 0;
    cb_count = 0;
    job_count = 0;
    corrupt_job = -1;
    // flip one reference bit with +corrupt to see the check fail
    if ($test$plusargs("corrupt")) corrupt_job = 3;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h1234_5678 ^ seed;
    $display("bit selector test, ROWS %0d, seed %0d", ROWS, seed);

    repeat (5) @(posedge clk);
    power_on_reset <= 1'b0;
    repeat (3) @(posedge clk);

    // k0 inside and outside the fillers
    add_codeblock(1000, 56, 900);
    add_codeblock(6000, 320, 5000);
    add_codeblock(3000, 200, 3000);
    add_codeblock(25344 - 704, 704, 12000);
    for (int n = 0; n < 24; n++) begin
      c = n % 4;
      add_job(c, pick_k0(c, n % 2 == 0), pick_qm(), rand_range(200, 1500));
    end
    run_jobs("k0 in and out of fillers", 1'b1, 100, 0);

    // repetition over the smallest buffer
    add_codeblock(64, 0, 64);
    add_codeblock(64, 24, 20);
    add_codeblock(97, 11, 50);
    for (int n = 0; n < 12; n++) begin
      c = n % 3;
      add_job(c, pick_k0(c, n % 4 == 1), pick_qm(), rand_range(300, 3000));
    end
    run_jobs("repetition, Ncb' 64", 1'b1, 100, 0);

    // puncturing of large buffers
    add_codeblock(25344, 0, 25344);
    add_codeblock(20000, 500, 10000);
    for (int n = 0; n < 12; n++) begin
      c = n % 2;
      add_job(c, pick_k0(c, n % 3 == 0), pick_qm(), rand_range(1, 700));
    end
    run_jobs("puncturing", 1'b1, 100, 0);

    // every Qm, short and long jobs back to back
    add_codeblock(500, 40, 100);
    add_codeblock(2100, 0, 2100);
    for (int n = 0; n < 40; n++) begin
      c = n % 2;
      qm = 2 * (1 + n % ((ROWS >= 10) ? 5 : 4));
      add_job(c, pick_k0(c, n % 5 == 0), qm, (n % 3 == 0) ? rand_range(1, 40) : rand_range(30, 400));
    end
    run_jobs("all Qm, back to back", 1'b1, 100, 0);

    // Qm 10 against every other Qm at each job change, jobs presented back to back
    if (ROWS >= 10) begin
      add_codeblock(1500, 60, 700);
      add_codeblock(400, 0, 400);
      for (int n = 0; n < 30; n++) begin
        c = n % 2;
        qm = (n % 2 == 0) ? 10 : 2 * rand_range(1, 4);
        add_job(c, pick_k0(c, n % 3 == 0), qm, (n % 4 == 0) ? 32 * rand_range(1, 3) + 1 : rand_range(1, 120));
      end
      run_jobs("Qm 10 changing every job", 1'b1, 100, 0);
    end

    // worst job change, one group in the last window
    add_codeblock(9000, 0, 9000);
    for (int n = 0; n < 16; n++) add_job(0, pick_k0(0, 1'b0), (ROWS >= 10) ? 10 : 8, 32 * (n % 4) + 1);
    run_jobs("one group in the last window", 1'b1, 100, 0);

    // random backpressure and job gaps
    add_codeblock(800, 64, 300);
    add_codeblock(4000, 100, 3900);
    add_codeblock(64, 8, 0);
    for (int n = 0; n < 30; n++) begin
      c = n % 3;
      add_job(c, pick_k0(c, n % 2 == 1), pick_qm(), rand_range(1, 900));
    end
    run_jobs("random grp_ready stalls", 1'b0, 60, 0);

    // long stalls
    add_codeblock(1200, 40, 600);
    for (int n = 0; n < 4; n++) add_job(0, pick_k0(0, n % 2 == 0), pick_qm(), rand_range(50, 150));
    run_jobs("grp_ready mostly low", 1'b0, 4, 0);

    // flush in the middle of a job, then carry on
    for (int trial = 0; trial < 10; trial++) begin
      add_codeblock(3000, 80, 1500);
      add_codeblock(150, 20, 70);
      for (int n = 0; n < 8; n++) begin
        c = n % 2;
        add_job(c, pick_k0(c, n % 2 == 0), pick_qm(), rand_range(100, 600));
      end
      run_jobs($sformatf("flush mid-job, trial %0d", trial), 1'b0, 80, rand_range(20, 1500));
    end

    // flush in the cycle a job is handed over
    for (int trial = 0; trial < 4; trial++) begin
      add_codeblock(700, 30, 200);
      for (int n = 0; n < 6; n++) add_job(0, pick_k0(0, n % 2 == 0), pick_qm(), rand_range(20, 300));
      flush_on_accept = 1'b1;
      run_jobs($sformatf("flush at job handover %0d", trial), 1'b1, 100, 0);
    end

    // reset in mid-traffic, a job waiting at release
    for (int trial = 0; trial < 3; trial++) begin
      add_codeblock(2500, 60, 1000);
      for (int n = 0; n < 6; n++) add_job(0, pick_k0(0, n % 2 == 1), pick_qm(), rand_range(100, 500));
      run_jobs($sformatf("reset mid-traffic %0d", trial), 1'b0, 90, 0, rand_range(50, 1200));
    end

    if (errors == 0 && jobs_done == jobs_accepted)
      $display("PASS: %0d groups and %0d jobs checked, %0d flushes", groups_checked, jobs_accepted,
               flushes);
    else
      $display("FAIL: %0d errors, %0d jobs accepted, %0d done", errors, jobs_accepted, jobs_done);
    $finish;
  end

endmodule
