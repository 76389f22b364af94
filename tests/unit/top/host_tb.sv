// Host interface testbench

module host_tb;
  import fallow_pkg::*;

  localparam real CORE_HALF = 5.555;
  localparam real SCK_HALF  = 10.0;

  // read path delays of the I/O timing budget, in ns
  localparam real FLIGHT_MIN      = 0.0;
  localparam real FLIGHT_MAX      = 0.5;
  localparam real SCK_TREE_MIN    = 1.0;
  localparam real SCK_TREE_MAX    = 3.5;
  localparam real FLOP_TO_IO_MIN  = 2.46;
  localparam real FLOP_TO_IO_MAX  = 2.86;
  localparam real OUT_BUFFER_MIN  = 1.0;
  localparam real OUT_BUFFER_MAX  = 3.0;
  localparam real CS_TO_LOGIC_MIN = 1.5;
  localparam real CS_TO_LOGIC_MAX = 3.5;
  localparam real HOST_SETUP      = 2.0;
  localparam real HOST_HOLD       = 1.0;

  logic clk = 1'b0;
  logic board_rst = 1'b0;
  logic core_rst = 1'b0;
  logic sck = 1'b0;
  logic cs_n = 1'b1;
  logic [3:0] master_out = '0;
  logic master_oe = 1'b0;
  wire  [3:0] io;

  always #(CORE_HALF) clk = !clk;

  // pick the delay corner
  // +corner=min or +corner=max selects the budget's ends, and +extra=NS adds a delay
  // beyond the budget to the output path.
  string corner;
  real   extra = 0.0;
  real   sck_delay, cs_delay, out_delay, flight;

  initial begin
    if (!$value$plusargs("corner=%s", corner)) corner = "max";
    if (!$value$plusargs("extra=%f", extra)) extra = 0.0;
    if (corner == "min") begin
      sck_delay = FLIGHT_MIN + SCK_TREE_MIN;
      cs_delay  = FLIGHT_MIN + CS_TO_LOGIC_MIN;
      out_delay = FLOP_TO_IO_MIN + OUT_BUFFER_MIN + extra;
      flight    = FLIGHT_MIN;
    end else begin
      sck_delay = FLIGHT_MAX + SCK_TREE_MAX;
      cs_delay  = FLIGHT_MAX + CS_TO_LOGIC_MAX;
      out_delay = FLOP_TO_IO_MAX + OUT_BUFFER_MAX + extra;
      flight    = FLIGHT_MAX;
    end
  end

  // board side of SCK, CS_n and the IO pads
  logic       board_sck = 1'b0;
  logic       board_cs_n = 1'b1;
  logic [3:0] slave_out, pad_out = '0;
  logic       slave_oe, pad_oe = 1'b0;

  always @(sck)       board_sck  <= #(sck_delay) sck;
  always @(cs_n)      board_cs_n <= #(cs_delay) cs_n;
  always @(slave_out) pad_out    <= #(out_delay) slave_out;
  always @(slave_oe)  pad_oe     <= #(out_delay) slave_oe;

  assign io = master_oe ? master_out : 4'bzzzz;
  assign io = pad_oe ? pad_out : 4'bzzzz;

  // pass the board's drive to the host and note when it last changed there
  logic [3:0] host_in = '0;
  logic       host_in_driven = 1'b0;
  realtime    host_in_changed = 0.0;

  always @(pad_out or pad_oe) begin
    host_in         <= #(flight) pad_out;
    host_in_driven  <= #(flight) pad_oe;
    host_in_changed <= #(flight) $realtime + flight;
  end

  // device under test
  logic        req_toggle, req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata, read_data;

  carrier_events_t [3:0] events = '0;
  logic [3:0] tx_late = '0;
  logic [3:0] rx_dropped = '0;
  logic [1:0] code_error = '0, align_loss = '0, clock_loss = '0;
  logic       tx_clock_loss = 1'b0;
  logic       strobe_missing = 1'b0, strobe_stray = 1'b0, reacquire = 1'b0;
  logic [1:0] rx_aligned = 2'b10, rx_clock_present = 2'b01;
  logic       timing_locked = 1'b1, tx_running = 1'b0;

  crs_cfg_t [3:0] crs_active;
  logic [3:0] configured;
  logic [15:0] r0, window;
  logic irq;

  pattern_bank_t [3:0][1:0] patterns;
  logic [3:0]      pattern_current;
  logic [3:0][1:0] pattern_used;

  qspi_slave spi (
    .sck(board_sck),
    .cs_n(board_cs_n),
    .io_in(io),
    .io_out(slave_out),
    .io_oe(slave_oe),
    .rst(board_rst),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .read_data(read_data)
  );

  host_regs regs (
    .clk(clk),
    .board_rst(board_rst),
    .core_rst(core_rst),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .read_data(read_data),
    .events(events),
    .tx_late(tx_late),
    .rx_dropped(rx_dropped),
    .code_error(code_error),
    .align_loss(align_loss),
    .clock_loss(clock_loss),
    .tx_clock_loss(tx_clock_loss),
    .strobe_missing(strobe_missing),
    .strobe_stray(strobe_stray),
    .reacquire(reacquire),
    .rx_aligned(rx_aligned),
    .rx_clock_present(rx_clock_present),
    .timing_locked(timing_locked),
    .tx_running(tx_running),
    .crs_active(crs_active),
    .configured(configured),
    .patterns(patterns),
    .pattern_current(pattern_current),
    .pattern_used(pattern_used),
    .r0(r0),
    .window(window),
    .irq(irq)
  );

  // count the requests that the QSPI slave hands to the register file
  int core_writes = 0;
  always @(req_toggle) begin
    #0.01;
    if (req_write) core_writes++;
  end

  int errors = 0;

  task automatic check(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %08h, want %08h", what, got, want);
      errors++;
    end else begin
      $display("ok   %s = %08h", what, got);
    end
  endtask

  // flag two drivers on the bus
  always @(master_oe or pad_oe)
    if (master_oe && pad_oe) begin
      $display("FAIL bus contention at %0t", $realtime);
      errors++;
    end

  // sample on the rising edge and check the host's setup and hold there
  // A nibble that misses either window reads as X, so the register check fails as well.
  task automatic sample(output logic [3:0] nibble);
    realtime edge_time;
    edge_time = $realtime;
    nibble = host_in_driven ? host_in : 'x;
    if (!host_in_driven) begin
      $display("FAIL read at %0t: the board does not drive the bus", edge_time);
      errors++;
    end else if (edge_time - host_in_changed < HOST_SETUP) begin
      $display("FAIL read setup at %0t: data changed %.2f ns before the edge", edge_time,
               edge_time - host_in_changed);
      errors++;
      nibble = 'x;
    end
    fork
      begin
        #(HOST_HOLD);
        if (host_in_changed > edge_time) begin
          $display("FAIL read hold at %0t: data changed %.2f ns after the edge", edge_time,
                   host_in_changed - edge_time);
          errors++;
        end
      end
    join_none
  endtask

  `include "qspi_host.svh"

  // register addresses of the pattern tests
  localparam logic [15:0] ADDR_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_STATUS    = 16'h0010;
  localparam logic [15:0] ADDR_COMMIT_STATUS = 16'h0030;
  localparam logic [31:0] CONFIGURED_BIT     = 32'h8000_0000;
  localparam logic [31:0] REFUSED_BIT        = 32'h80;
  localparam real         CORE_PERIOD        = 2.0 * CORE_HALF;

  // offsets of the guard sweep, in core cycles from the start of the second COMMIT's transaction
  localparam int SWEEP_FIRST = 16;
  localparam int SWEEP_LAST  = 31;

  // offsets of the copy sweep, in core cycles from the start of the pattern write's transaction
  localparam int COPY_FIRST = 22;
  localparam int COPY_LAST  = 28;

  function automatic logic [15:0] pattern_address(input int carrier, input int word);
    pattern_address = 16'h0400 + 16'(128 * carrier + 4 * word);
  endfunction

  function automatic logic [15:0] crs_address(input int carrier);
    crs_address = 16'h0100 + 16'(64 * carrier);
  endfunction

  // bits that a pattern word keeps
  function automatic logic [31:0] word_mask(input int word);
    if (word < 16)
      word_mask = (word % 4 == 3) ? 32'h3FFF_03FF : 32'hFFFF_FFFF;
    else
      word_mask = (word % 2 == 0) ? 32'h0003_7F7F : 32'h3FFF_0FFF;
  endfunction

  // test contents of a carrier's tables, seed 0 being the cleared tables
  function automatic logic [31:0] test_word(input int carrier, input int word, input int seed);
    logic [31:0] x;
    x = 32'(seed) * 32'h85EB_CA77 ^ 32'(carrier * 32 + word + 1) * 32'h9E37_79B1;
    x = x ^ (x >> 13) ^ (x << 7);
    test_word = seed == 0 ? 32'h0 : x;
  endfunction

  function automatic pattern_bank_t expected_bank(input int carrier, input int seed);
    logic [31:0] w [32];
    for (int i = 0; i < 32; i++) w[i] = test_word(carrier, i, seed);
    for (int p = 0; p < 4; p++) begin
      expected_bank.prb[p].prb     = {w[4*p + 3][9:0], w[4*p + 2], w[4*p + 1], w[4*p]};
      expected_bank.prb[p].symbols = w[4*p + 3][29:16];
    end
    for (int r = 0; r < 8; r++) begin
      expected_bank.re[r].first       = w[16 + 2*r][6:0];
      expected_bank.re[r].count       = w[16 + 2*r][14:8];
      expected_bank.re[r].step        = w[16 + 2*r][17:16];
      expected_bank.re[r].subcarriers = w[17 + 2*r][11:0];
      expected_bank.re[r].symbols     = w[17 + 2*r][29:16];
    end
  endfunction

  function automatic logic [31:0] test_crs(input int carrier, input int seed);
    test_crs = (32'(seed) * 32'h9E37_79B1 ^ 32'(carrier)) & 32'h0FFF_7F77;
  endfunction

  // The planted fault removes carrier 2's switch guard.
  initial
    if ($test$plusargs("plant_no_guard")) force regs.g_pattern[2].tables.guard = '0;

  // model the carrier cores' use of the banks
  // A bind records the current bank in the context register and the use flag is registered from
  // it, as slot control and the carrier core do. The held flags stand for older live contexts.
  logic [3:0]      bind_at_switch = '0, context_end = '0;
  logic [3:0]      context_live = '0, context_bank = '0;
  logic [3:0][1:0] model_used = '0, held_used = '0;

  assign pattern_used = model_used | held_used;

  always @(posedge clk or posedge core_rst)
    if (core_rst) begin
      context_live <= '0;
      model_used   <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (context_end[c]) begin
          context_live[c] <= 1'b0;
        end else if (bind_at_switch[c] && regs.commit_take[c]) begin
          context_live[c] <= 1'b1;
          context_bank[c] <= pattern_current[c];
        end
        model_used[c] <= context_live[c] ? 2'b01 << context_bank[c] : 2'b00;
      end
    end

  // watch the bank switches and the CRS changes
  pattern_bank_t [3:0][1:0] bank_expect = '0;
  int      shadow_seed [4] = '{0, 0, 0, 0};
  realtime commit_edge = -1.0;
  realtime pattern_edge = -1.0;
  realtime bank_time [4] = '{-1.0, -1.0, -1.0, -1.0};
  realtime crs_time [4] = '{-1.0, -1.0, -1.0, -1.0};
  int      switches [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (regs.commit) commit_edge = $realtime;
    if (regs.write && regs.pattern_space) pattern_edge = $realtime;
    for (int c = 0; c < 4; c++)
      if (regs.commit_take[c]) begin
        if (context_live[c] && context_bank[c] != pattern_current[c]) begin
          $display("FAIL carrier %0d copied into bank %0d under a live context at %0t", c, !pattern_current[c],
                   $realtime);
          errors++;
        end
        if (held_used[c][!pattern_current[c]]) begin
          $display("FAIL carrier %0d copied into bank %0d under a held use flag at %0t", c, !pattern_current[c],
                   $realtime);
          errors++;
        end
        bank_expect[c][!pattern_current[c]] <= expected_bank(c, shadow_seed[c]);
      end
  end

  for (genvar c = 0; c < 4; c++) begin : g_watch
    always @(pattern_current[c]) begin
      bank_time[c] = $realtime;
      switches[c]++;
    end

    // CRS_ACTIVE and CONFIGURED change only with the current bank
    always @(crs_active[c] or configured[c]) begin
      crs_time[c] = $realtime;
      #0.01;
      if (!board_rst && bank_time[c] != crs_time[c]) begin
        $display("FAIL carrier %0d CRS changed at %0t, current bank at %0t", c, crs_time[c], bank_time[c]);
        errors++;
      end
    end
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic write_tables(input int carrier, input int seed);
    for (int w = 0; w < 32; w++) qspi_write(pattern_address(carrier, w), test_word(carrier, w, seed));
    shadow_seed[carrier] = seed;
  endtask

  // read back a carrier's tables and count the words that differ
  task automatic check_tables(input string what, input int carrier, input int seed);
    logic [31:0] word;
    int          wrong;
    wrong = 0;
    for (int w = 0; w < 32; w++) begin
      qspi_read(pattern_address(carrier, w), word);
      if (word !== (test_word(carrier, w, seed) & word_mask(w))) begin
        if (wrong < 4)
          $display("     word %0d of carrier %0d: %08h, want %08h", w, carrier, word,
                   test_word(carrier, w, seed) & word_mask(w));
        wrong++;
      end
    end
    check($sformatf("%s, words wrong in carrier %0d", what, carrier), 32'(wrong), 32'd0);
  endtask

  task automatic check_banks(input string what);
    for (int c = 0; c < 4; c++)
      for (int b = 0; b < 2; b++)
        check($sformatf("%s, carrier %0d bank %0d matches", what, c, b), 32'(patterns[c][b] === bank_expect[c][b]),
              32'd1);
  endtask

  task automatic check_commit_status(input string what, input logic [3:0] pending);
    logic [31:0] word;
    qspi_read(ADDR_COMMIT_STATUS, word);
    check($sformatf("COMMIT_STATUS %s", what), word, {20'h0, pattern_current, 4'h0, pending});
  endtask

  task automatic check_crs(input string what, input int carrier, input int seed);
    logic [31:0] word;
    qspi_read(crs_address(carrier) + 16'h4, word);
    check($sformatf("CRS_ACTIVE %0d %s", carrier, what), word, test_crs(carrier, seed) | CONFIGURED_BIT);
  endtask

  task automatic write_crs(input int carrier, input int seed);
    qspi_write(crs_address(carrier), test_crs(carrier, seed));
  endtask

  task automatic clear_irq_status();
    qspi_write(ADDR_IRQ_STATUS, 32'hFF);
  endtask

  // One COMMIT held by a use flag is released in cycle S, where a bind takes the bank that stops
  // being current, while a second COMMIT lands in cycle W. Returns W - S.
  task automatic guard_trial(input int offset, output int distance);
    int      switches_before;
    realtime switch_edge;
    logic [31:0] word;

    held_used[2][!pattern_current[2]] = 1'b1;
    wait_cycles(4);
    write_crs(2, 100 + offset);
    qspi_write(ADDR_CONTROL, 32'h1);
    write_crs(2, 200 + offset);

    switches_before = switches[2];
    @(posedge clk);
    bind_at_switch[2] = 1'b1;
    fork
      qspi_write(ADDR_CONTROL, 32'h1);
      begin
        repeat (offset) @(posedge clk);
        #1 held_used[2] = '0;
      end
      begin
        wait (switches[2] != switches_before);
        switch_edge = bank_time[2];
        #0.1 bind_at_switch[2] = 1'b0;
      end
    join
    distance = int'((commit_edge - switch_edge) / CORE_PERIOD);
    $display("     offset %0d: COMMIT %0d cycles after the switch", offset, distance);

    // a COMMIT after the switch waits for the bound context to end
    wait_cycles(8);
    qspi_read(ADDR_COMMIT_STATUS, word);
    if (word[2] !== (distance > 0)) begin
      $display("FAIL guard trial at offset %0d: COMMIT %0d cycles after the switch, pending %0b", offset, distance,
               word[2]);
      errors++;
    end
    @(negedge clk) context_end[2] = 1'b1;
    @(negedge clk) context_end[2] = 1'b0;
    wait_cycles(8);
    qspi_read(crs_address(2) + 16'h4, word);
    if (word !== (test_crs(2, 200 + offset) | CONFIGURED_BIT) || switches[2] != switches_before + (distance > 0 ? 2 : 1)) begin
      $display("FAIL guard trial at offset %0d: CRS_ACTIVE %08h after %0d switches", offset, word,
               switches[2] - switches_before);
      errors++;
    end
  endtask

  // A pending COMMIT of carrier 0 is released in cycle S while a pattern write of carrier 0 lands
  // in cycle W. A write up to cycle S is refused, a later one reaches the shadow but not the bank
  // copied from it. Returns W - S.
  task automatic copy_trial(input int offset, output int distance);
    int          switches_before;
    logic [31:0] word, want;
    logic        accepted;

    held_used[0][!pattern_current[0]] = 1'b1;
    wait_cycles(4);
    qspi_write(ADDR_CONTROL, 32'h1);
    clear_irq_status();
    switches_before = switches[0];
    fork
      qspi_write(pattern_address(0, 7), ~test_word(0, 7, shadow_seed[0]));
      begin
        repeat (offset) @(posedge clk);
        #1 held_used[0] = '0;
      end
    join
    wait (switches[0] != switches_before);
    wait_cycles(4);
    distance = int'((pattern_edge - bank_time[0]) / CORE_PERIOD);
    accepted = distance > 0;
    $display("     offset %0d: pattern write %0d cycles after the take", offset, distance);

    qspi_read(ADDR_IRQ_STATUS, word);
    if (word !== (accepted ? 32'h0 : REFUSED_BIT)) begin
      $display("FAIL copy trial at offset %0d: IRQ_STATUS %08h after a write %0d cycles after the take",
               offset, word, distance);
      errors++;
    end
    want = accepted ? ~test_word(0, 7, shadow_seed[0]) : test_word(0, 7, shadow_seed[0]);
    qspi_read(pattern_address(0, 7), word);
    if (word !== (want & word_mask(7))) begin
      $display("FAIL copy trial at offset %0d: shadow word reads %08h after a write %0d cycles after the take",
               offset, word, distance);
      errors++;
    end
    if (patterns[0][pattern_current[0]] !== bank_expect[0][pattern_current[0]]) begin
      $display("FAIL copy trial at offset %0d: a write %0d cycles after the take reached the copied bank",
               offset, distance);
      errors++;
    end
    qspi_write(pattern_address(0, 7), test_word(0, 7, shadow_seed[0]));
  endtask

  task automatic pattern_tests();
    logic [31:0] word;
    int          distance;
    logic [7:0]  distances_seen;

    // write and read back every word
    $display("-- pattern shadows");
    for (int w = 0; w < 32; w++) qspi_write(pattern_address(3, w), 32'hFFFF_FFFF);
    for (int w = 0; w < 32; w++) begin
      qspi_read(pattern_address(3, w), word);
      if (word !== word_mask(w)) begin
        $display("FAIL all-ones word %0d of carrier 3 reads %08h, want %08h", w, word, word_mask(w));
        errors++;
      end
    end
    for (int c = 0; c < 4; c++) write_tables(c, 1);
    for (int c = 0; c < 4; c++) check_tables("written tables", c, 1);
    qspi_read(16'h0600, word);
    check("word after the pattern region", word, 32'h0);
    check_banks("banks before any COMMIT");
    check_commit_status("before any COMMIT", 4'h0);

    // a COMMIT with both banks free is taken in its write cycle
    $display("-- COMMIT with no bank in use");
    for (int c = 0; c < 4; c++) write_crs(c, 1);
    qspi_write(ADDR_CONTROL, 32'h1);
    check_commit_status("after the COMMIT", 4'h0);
    check("current banks", 32'(pattern_current), 32'hF);
    for (int c = 0; c < 4; c++) begin
      check($sformatf("carrier %0d switched in the write cycle", c), 32'(bank_time[c] == commit_edge), 32'd1);
      check($sformatf("carrier %0d CRS changed with the bank", c), 32'(crs_time[c] == bank_time[c]), 32'd1);
      check_crs("after the COMMIT", c, 1);
    end
    check_banks("banks after the first COMMIT");

    // a use flag on the bank to be written holds carrier 1's COMMIT, one on the current bank does not
    $display("-- COMMIT held by a bank in use");
    write_tables(1, 2);
    write_crs(1, 2);
    held_used[1] = 2'b11;
    wait_cycles(4);
    qspi_write(ADDR_CONTROL, 32'h1);
    check_commit_status("with carrier 1 held", 4'b0010);
    check("current banks, carrier 1 held", 32'(pattern_current), 32'h2);
    check_crs("while held", 1, 1);
    check_banks("banks while carrier 1 is held");

    // pattern writes of the held carrier are refused and flagged, those of the others accepted
    $display("-- pattern writes while a COMMIT is pending");
    clear_irq_status();
    qspi_write(pattern_address(1, 5), 32'hDEAD_BEEF);
    qspi_write(pattern_address(1, 22), 32'h0000_7F7F);
    qspi_read(ADDR_IRQ_STATUS, word);
    check("IRQ_STATUS after refused pattern writes", word, REFUSED_BIT);
    check_tables("tables after refused writes", 1, 2);
    clear_irq_status();
    qspi_write(pattern_address(0, 5), 32'h1234_5678);
    qspi_read(pattern_address(0, 5), word);
    check("pattern word of a carrier with no COMMIT pending", word, 32'h1234_5678);
    qspi_write(pattern_address(0, 5), test_word(0, 5, 1));
    qspi_read(ADDR_IRQ_STATUS, word);
    check("IRQ_STATUS after accepted pattern writes", word, 32'h0);

    // a CRS write is accepted, and the pending COMMIT applies the value taken at its write
    $display("-- CRS write while a COMMIT is pending");
    write_crs(1, 3);
    qspi_read(crs_address(1), word);
    check("CRS_SHADOW 1 written while pending", word, test_crs(1, 3));
    qspi_read(ADDR_IRQ_STATUS, word);
    check("IRQ_STATUS after the CRS write", word, 32'h0);
    held_used[1] = 2'b01;
    wait_cycles(8);
    check_commit_status("with carrier 1 still held by the bank to be written", 4'b0010);
    held_used[1] = 2'b00;
    wait_cycles(6);
    check_commit_status("after the release", 4'h0);
    check_crs("after the release", 1, 2);
    check("carrier 1 CRS changed with the bank", 32'(crs_time[1] == bank_time[1]), 32'd1);
    check("carrier 1 switched after its write cycle", 32'(bank_time[1] > commit_edge), 32'd1);
    qspi_read(crs_address(1), word);
    check("CRS_SHADOW 1 after the release", word, test_crs(1, 3));
    check_banks("banks after the release");

    // a second COMMIT while pending replaces the CRS value and stays pending
    $display("-- second COMMIT while pending");
    held_used[1] = 2'b10;
    wait_cycles(4);
    qspi_write(ADDR_CONTROL, 32'h1);
    write_crs(1, 4);
    distance = switches[1];
    qspi_write(ADDR_CONTROL, 32'h1);
    check_commit_status("after the second COMMIT", 4'b0010);
    check_crs("after the second COMMIT", 1, 2);
    held_used[1] = 2'b00;
    wait_cycles(6);
    check_commit_status("after the release", 4'h0);
    check_crs("after the release", 1, 4);
    check("carrier 1 switches for two COMMITs", 32'(switches[1] - distance), 32'd1);
    check_banks("banks after the second COMMIT");

    // a COMMIT landing a few cycles after a switch must not take the bank that a bind in the
    // switch cycle recorded
    $display("-- COMMIT a few cycles after a switch, offsets %0d to %0d", SWEEP_FIRST, SWEEP_LAST);
    distances_seen = '0;
    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
      guard_trial(offset, distance);
      if (distance >= 0 && distance < 8) distances_seen[distance] = 1'b1;
    end
    check("COMMITs seen 0 to 7 cycles after a switch", 32'(distances_seen), 32'hFF);
    check_banks("banks after the guard trials");

    // the bank is copied a cycle after the take, from the shadow as it was at the take
    $display("-- pattern write around a pending take, offsets %0d to %0d", COPY_FIRST, COPY_LAST);
    distances_seen = '0;
    for (int offset = COPY_FIRST; offset <= COPY_LAST; offset++) begin
      copy_trial(offset, distance);
      if (distance >= -1 && distance < 3) distances_seen[distance + 1] = 1'b1;
    end
    check("pattern writes seen 1 cycle before to 2 cycles after a take", 32'(distances_seen), 32'hF);
    check_banks("banks after the copy trials");

    // A core reset keeps the tables, and the pending COMMIT is taken once the carrier core's
    // flags clear. Pattern writes in the reset are refused.
    $display("-- core reset with a COMMIT pending");
    write_tables(3, 5);
    write_crs(3, 5);
    held_used[3][!pattern_current[3]] = 1'b1;
    wait_cycles(4);
    qspi_write(ADDR_CONTROL, 32'h1);
    check_commit_status("before the core reset", 4'b1000);
    clear_irq_status();
    core_rst = 1'b1;
    held_used = '0;
    wait_cycles(8);
    check_commit_status("in the core reset", 4'h0);
    check_crs("in the core reset", 3, 5);
    qspi_write(pattern_address(3, 0), 32'h5555_AAAA);
    @(negedge clk) core_rst = 1'b0;
    wait_cycles(4);
    qspi_read(ADDR_IRQ_STATUS, word);
    check("IRQ_STATUS after a pattern write in the core reset", word, REFUSED_BIT | 32'h20);
    for (int c = 0; c < 4; c++) check_tables("tables after the core reset", c, shadow_seed[c]);
    check_banks("banks after the core reset");

    // the board reset clears everything, a pending COMMIT included
    $display("-- board reset with a COMMIT pending");
    held_used[0][!pattern_current[0]] = 1'b1;
    wait_cycles(4);
    qspi_write(ADDR_CONTROL, 32'h1);
    check_commit_status("before the board reset", 4'b0001);
    board_rst = 1'b1;
    core_rst = 1'b1;
    held_used = '0;
    bank_expect = '0;
    #200;
    @(negedge clk);
    board_rst = 1'b0;
    core_rst = 1'b0;
    for (int c = 0; c < 4; c++) shadow_seed[c] = 0;
    check_commit_status("after the board reset", 4'h0);
    check("current banks after the board reset", 32'(pattern_current), 32'h0);
    for (int c = 0; c < 4; c++) check_tables("tables after the board reset", c, 0);
    check_banks("banks after the board reset");
  endtask

  `define PULSE(signal) begin @(negedge clk) signal = 1'b1; @(negedge clk) signal = 1'b0; end

  logic [31:0] value;
  int writes_before;

  initial begin
    #0;
    $display("host interface test, %s corner: SCK %.2f ns, CS_n %.2f ns, output %.2f ns, board %.2f ns",
             corner, sck_delay, cs_delay, out_delay, flight);
    #1;
    board_rst = 1'b1;
    core_rst = 1'b1;
    #200;
    @(negedge clk);
    board_rst = 1'b0;
    core_rst = 1'b0;

    // access in the first cycle after reset
    $display("-- first access after reset");
    qspi_read(16'h0000, value);
    check("ID", value, 32'h4652_4D31);

    // plain register access
    $display("-- read and write");
    qspi_read(16'h0008, value);
    check("R0 reset value", value, 32'd7650);
    qspi_write(16'h0008, 32'd9000);
    qspi_read(16'h0008, value);
    check("R0 after write", value, 32'd9000);
    qspi_write(16'h0008, 32'd500);
    qspi_read(16'h0008, value);
    check("R0 after illegal write", value, 32'd9000);
    check("R0 port", 32'(r0), 32'd9000);
    qspi_write(16'h000C, 32'd120);
    check("WINDOW port", 32'(window), 32'd120);
    qspi_read(16'h0018, value);
    check("LINK_STATUS", value, 32'h0000_0056);

    // CRS shadow and commit
    $display("-- CRS commit");
    qspi_write(16'h0180, 32'h0123_6452);
    qspi_read(16'h0180, value);
    check("CRS_SHADOW 2", value, 32'h0123_6452);
    qspi_read(16'h0184, value);
    check("CRS_ACTIVE 2 before commit", value, 32'h0);
    qspi_write(16'h0004, 32'h1);
    qspi_read(16'h0184, value);
    check("CRS_ACTIVE 2 after commit", value, 32'h8123_6452);
    check("CRS port lte_dc", 32'(crs_active[2].lte_dc), 32'h123);

    // CS_n raised right after the last edge
    $display("-- CS_n rise after the last edge");
    writes_before = core_writes;
    qspi_write(16'h0014, 32'h0000_0003, 1);
    #200;
    check("writes for an early CS_n rise", 32'(core_writes - writes_before), 32'd1);
    qspi_read(16'h0014, value);
    check("IRQ_MASK", value, 32'h3);
    #200;
    check("writes after the read", 32'(core_writes - writes_before), 32'd1);
    qspi_read(16'h0000, value, 1);
    check("ID with CS_n rising at the last edge", value, 32'h4652_4D31);
    qspi_read(16'h0008, value, 1);
    check("R0 with CS_n rising at the last edge", value, 32'd9000);

    // counters and interrupt
    $display("-- counters and interrupt");
    repeat (3) `PULSE(events[1].crc_error)
    `PULSE(tx_late[1])
    `PULSE(events[1].frame_late)
    qspi_read(16'h0164, value);
    check("CRC_ERROR carrier 1", value, 32'd3);
    qspi_read(16'h0160, value);
    check("FRAME_LATE carrier 1", value, 32'd2);
    repeat (5) `PULSE(rx_dropped[2])
    `PULSE(events[2].cb_dropped)
    qspi_read(16'h01B0, value);
    check("RX_CB_DROPPED carrier 2", value, 32'd5);
    qspi_read(16'h0190, value);
    check("CB_DROPPED carrier 2", value, 32'd1);
    qspi_read(16'h0130, value);
    check("RX_CB_DROPPED carrier 0", value, 32'd0);
    qspi_read(16'h01B4, value);
    check("word after RX_CB_DROPPED", value, 32'd0);
    repeat (2) `PULSE(code_error[1])
    qspi_read(16'h0210, value);
    check("CODE_ERROR link 1", value, 32'd2);
    check("irq after late frames", 32'(irq), 32'd1);
    qspi_read(16'h0010, value);
    check("IRQ_STATUS", value, 32'h2);
    qspi_write(16'h0010, 32'h2);
    #50;
    check("irq after clear", 32'(irq), 32'd0);
    `PULSE(events[3].slot_error)
    #50;
    check("irq after slot error", 32'(irq), 32'd1);
    qspi_write(16'h0010, 32'h1);
    #50;
    check("irq after second clear", 32'(irq), 32'd0);

    // A core reset alone keeps the registers: reads return them and writes are refused and flagged.
    $display("-- core reset");
    core_rst = 1'b1;
    qspi_read(16'h0000, value);
    check("ID read in a core reset", value, 32'h4652_4D31);
    qspi_read(16'h0008, value);
    check("R0 read in a core reset", value, 32'd9000);
    qspi_write(16'h0008, 32'd4000);
    @(negedge clk) core_rst = 1'b0;
    qspi_read(16'h0008, value);
    check("R0 after a write in the core reset", value, 32'd9000);
    qspi_read(16'h0010, value);
    check("IRQ_STATUS after the core reset", value, 32'hA0);
    qspi_read(16'h002C, value);
    check("CORE_RESET", value, 32'd1);
    qspi_read(16'h0184, value);
    check("CRS_ACTIVE 2 after the core reset", value, 32'h8123_6452);
    qspi_write(16'h0008, 32'd4000);
    qspi_read(16'h0008, value);
    check("R0 written after the core reset", value, 32'd4000);

    // the board reset clears them
    $display("-- board reset");
    board_rst = 1'b1;
    core_rst = 1'b1;
    #200;
    @(negedge clk);
    board_rst = 1'b0;
    core_rst = 1'b0;
    qspi_read(16'h0008, value);
    check("R0 after the board reset", value, 32'd7650);
    qspi_read(16'h0184, value);
    check("CRS_ACTIVE 2 after the board reset", value, 32'h0);
    qspi_read(16'h002C, value);
    check("CORE_RESET after the board reset", value, 32'd0);
    qspi_read(16'h001C, value);
    check("VERSION", value, 32'h0001_0003);

    pattern_tests();

    if (errors != 0) $fatal(1, "FAIL host interface, %0d errors", errors);
    $display("PASS host interface");
    $finish;
  end

endmodule
