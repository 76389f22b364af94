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

  // The core clock can be stopped, low, as a gated clock stops.
  logic clk = 1'b0;
  logic clk_run = 1'b1;
  logic board_rst = 1'b0;
  logic core_rst = 1'b0;
  logic sck = 1'b0;
  logic cs_n = 1'b1;
  logic [3:0] master_out = '0;
  logic master_oe = 1'b0;
  wire  [3:0] io;

  always #(CORE_HALF) if (clk_run || clk) clk = !clk;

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

  logic [3:0]       fill_we;
  logic [3:0][5:0]  fill_addr;
  logic [3:0][31:0] fill_data;
  logic [3:0]       pattern_current;
  logic [3:0][1:0]  pattern_used;

  // link margining ports, driven by hand
  logic [1:0][66:0]      rx_margin_data, rx_margin_taken = '0;
  logic [1:0][18:0]      rx_margin_status = '0;
  logic [17:0]           tx_margin_data, tx_margin_taken = '0;
  logic [7:0]            tx_margin_status = '0;
  logic [1:0][7:0][18:0] rx_snap_lane = '0;
  logic [1:0][31:0]      rx_snap_bits = '0;
  logic [1:0]            tx_discard = '0;

  // clock monitor request
  logic        mon_rst = 1'b0;
  logic        mon_req_toggle, mon_req_write, mon_irq;
  logic [7:0]  mon_req_addr;
  logic [31:0] mon_req_wdata, mon_read_data;

  qspi_slave spi (.*, .sck(board_sck), .cs_n(board_cs_n), .io_in(io), .io_out(slave_out), .io_oe(slave_oe),
                  .rst(board_rst));

  host_regs regs (.*);

  // The oscillator runs +osc_percent=P percent off its nominal 77.5 MHz. The reference and the
  // core clock each drive a free counter whose bit 3 the monitor watches.
  localparam real OSC_NOMINAL_HALF = 1000.0 / 77.5 / 2.0;
  localparam real REF_HALF         = 20.0;

  real  osc_percent = 0.0;
  real  osc_half = OSC_NOMINAL_HALF;
  logic osc_clk = 1'b0;
  logic clk_ref = 1'b0, ref_run = 1'b1;
  logic [3:0] ref_count = '0, core_count = '0;
  logic pll_a_lock = 1'b1, pll_b_lock = 1'b1;

  initial begin
    if ($value$plusargs("osc_percent=%f", osc_percent)) osc_half = OSC_NOMINAL_HALF / (1.0 + osc_percent / 100.0);
  end

  always #(osc_half) osc_clk = !osc_clk;
  always #(REF_HALF) if (ref_run || clk_ref) clk_ref = !clk_ref;
  always @(posedge clk_ref) ref_count <= ref_count + 4'd1;
  always @(posedge clk) core_count <= core_count + 4'd1;

  clock_monitor monitor (
    .osc_clk(osc_clk),
    .osc_rst(mon_rst),
    .ref_toggle(ref_count[3]),
    .core_toggle(core_count[3]),
    .pll_a_lock(pll_a_lock),
    .pll_b_lock(pll_b_lock),
    .mon_req_toggle(mon_req_toggle),
    .mon_req_write(mon_req_write),
    .mon_req_addr(mon_req_addr),
    .mon_req_wdata(mon_req_wdata),
    .read_data(mon_read_data),
    .irq(mon_irq)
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

  // fill timing: bank words, first bus cycle after the take, the switch and the guard
  localparam int BANK_WORDS   = 29;
  localparam int FIRST_WORD   = 2;
  localparam int SWITCH_AFTER = 32;
  localparam int GUARD_CYCLES = 4;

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

  function automatic logic [31:0] test_crs(input int carrier, input int seed);
    test_crs = (32'(seed) * 32'h9E37_79B1 ^ 32'(carrier)) & 32'h0FFF_7F77;
  endfunction

  // print a cycle offset with its sign
  function automatic string signed_text(input int value);
    if (value < 0) signed_text = $sformatf("%0d", value);
    else           signed_text = $sformatf("+%0d", value);
  endfunction

  function automatic crs_cfg_t crs_from_word(input logic [31:0] word);
    crs_from_word = {word[2:0], word[6:4], word[14:8], word[27:16]};
  endfunction

  function automatic logic [31:0] crs_to_word(input crs_cfg_t value);
    crs_to_word = {4'h0, value.lte_dc, 1'b0, value.lte_rbs, 1'b0, value.vshift, 1'b0, value.ports};
  endfunction

  // Form bank word k from a pattern shadow in the host's layout. The patterns are decoded to
  // their fields first and then packed in the mask units' layout.
  function automatic logic [31:0] bank_word(input logic [31:0][31:0] shadow, input int k);
    logic [105:0]    prb_map [4];
    logic [13:0]     prb_symbols [4];
    logic [13:0]     re_symbols [8];
    logic [6:0]      first [8], count [8];
    logic [1:0]      step [8];
    logic [11:0]     subcarriers [8];
    logic [31:0]     word;
    int              prb, symbol;

    for (int p = 0; p < 4; p++) begin
      prb_map[p]     = {shadow[4 * p + 3][9:0], shadow[4 * p + 2], shadow[4 * p + 1], shadow[4 * p]};
      prb_symbols[p] = shadow[4 * p + 3][29:16];
    end
    for (int r = 0; r < 8; r++) begin
      first[r]       = shadow[16 + 2 * r][6:0];
      count[r]       = shadow[16 + 2 * r][14:8];
      step[r]        = shadow[16 + 2 * r][17:16];
      subcarriers[r] = shadow[17 + 2 * r][11:0];
      re_symbols[r]  = shadow[17 + 2 * r][29:16];
    end

    word = '0;
    if (k < 14) begin
      for (int i = 0; i < 8; i++) begin
        prb = 8 * k + i;
        if (prb < 106)
          for (int p = 0; p < 4; p++) word[4 * i + p] = prb_map[p][prb];
      end
    end else if (k < 21) begin
      for (int half = 0; half < 2; half++) begin
        symbol = 2 * (k - 14) + half;
        for (int p = 0; p < 4; p++) word[16 * half + p] = prb_symbols[p][symbol];
        for (int r = 0; r < 8; r++) word[16 * half + 4 + r] = re_symbols[r][symbol];
      end
    end else if (k < BANK_WORDS) begin
      word[6:0]   = first[k - 21];
      word[14:8]  = count[k - 21];
      word[17:16] = step[k - 21];
      word[31:20] = subcarriers[k - 21];
    end
    bank_word = word;
  endfunction

  // count core cycles, which stop with the clock
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Model each carrier's COMMIT control from the interface's rules. The monitor below compares
  // the register file's outputs with the model in the middle of every cycle, and then steps the
  // model with the admitted host writes and the use flags of that cycle.
  logic        m_current [4], m_configured [4], m_pending [4], m_filling [4], m_fill_bank [4], m_held [4];
  crs_cfg_t    m_crs_shadow [4], m_crs_pending [4], m_crs_fill [4], m_crs_active [4];
  int          m_fill_take [4], m_guard [4], m_held_word [4];
  logic [31:0] m_held_data [4];
  logic [1:0]  m_used_meta [4], m_used_seen [4];
  logic [31:0][31:0] m_shadow [4], m_readback [4], m_fill_words [4];

  // events of the model, for the tests
  int   commit_at = -1, commits = 0;
  int   take_at [4] = '{-1, -1, -1, -1};
  int   takes [4] = '{0, 0, 0, 0};
  int   switch_at [4] = '{-1, -1, -1, -1};
  int   write_at [4] = '{-1, -1, -1, -1};

  // model of the read data, captured in the read's access cycle
  logic        read_modelled = 1'b0;
  logic [31:0] read_model;
  int          read_at = -1;

  int mismatches = 0;
  int cycles_compared = 0;
  int words_compared = 0;

  task automatic mismatch(input int c, input string what, input logic [63:0] got, input logic [63:0] want);
    mismatches++;
    errors++;
    if (mismatches <= 40)
      $display("FAIL cycle %0d carrier %0d (T+%0d of take %0d): %s %0h, model %0h", cycle, c, cycle - take_at[c],
               take_at[c], what, got, want);
  endtask

  task automatic model_reset();
    for (int c = 0; c < 4; c++) begin
      m_current[c]     = 1'b0;
      m_configured[c]  = 1'b0;
      m_pending[c]     = 1'b0;
      m_filling[c]     = 1'b0;
      m_fill_bank[c]   = 1'b0;
      m_held[c]        = 1'b0;
      m_crs_shadow[c]  = '0;
      m_crs_pending[c] = '0;
      m_crs_fill[c]    = '0;
      m_crs_active[c]  = '0;
      m_fill_take[c]   = -1000;
      m_guard[c]       = 0;
      m_used_meta[c]   = '0;
      m_used_seen[c]   = '0;
      m_shadow[c]      = '0;
      m_readback[c]    = '0;
    end
  endtask

  initial model_reset();

  function automatic logic [31:0] model_read_value(input logic [15:0] address, output logic modelled);
    int c;
    modelled = 1'b1;
    model_read_value = '0;
    c = int'(address[7:6]);
    if (address == ADDR_COMMIT_STATUS) begin
      for (int k = 0; k < 4; k++) begin
        model_read_value[k]     = m_pending[k] || m_filling[k];
        model_read_value[8 + k] = m_current[k];
      end
    end else if (address[15:8] == 8'h01 && address[5:0] == 6'h00) begin
      model_read_value = crs_to_word(m_crs_shadow[c]);
    end else if (address[15:8] == 8'h01 && address[5:0] == 6'h04) begin
      model_read_value = crs_to_word(m_crs_active[c]) | (m_configured[c] ? CONFIGURED_BIT : 32'h0);
    end else if (address[15:9] == 7'h02 && address[1:0] == 2'd0) begin
      model_read_value = m_readback[address[8:7]][address[6:2]];
    end else begin
      modelled = 1'b0;
    end
  endfunction

  // compare one carrier's outputs with the model
  task automatic model_compare(input int c);
    int   k;
    logic want_we;
    k = cycle - m_fill_take[c] - FIRST_WORD;
    want_we = m_filling[c] && k >= 0 && k < BANK_WORDS;
    if (fill_we[c] !== want_we) mismatch(c, "fill_we", 64'(fill_we[c]), 64'(want_we));
    if (want_we) begin
      words_compared++;
      if (fill_addr[c] !== {m_fill_bank[c], 5'(k)}) mismatch(c, "fill_addr", 64'(fill_addr[c]), 64'({m_fill_bank[c], 5'(k)}));
      if (fill_data[c] !== m_fill_words[c][k])
        mismatch(c, $sformatf("fill_data of word %0d", k), 64'(fill_data[c]), 64'(m_fill_words[c][k]));
    end
    if (pattern_current[c] !== m_current[c]) mismatch(c, "current bank", 64'(pattern_current[c]), 64'(m_current[c]));
    if (configured[c] !== m_configured[c]) mismatch(c, "CONFIGURED", 64'(configured[c]), 64'(m_configured[c]));
    if (crs_active[c] !== m_crs_active[c])
      mismatch(c, "CRS_ACTIVE", 64'(crs_to_word(crs_active[c])), 64'(crs_to_word(m_crs_active[c])));
  endtask

  // step one carrier's model over the current cycle
  task automatic model_step(input int c, input logic commit_now);
    logic        crs_write, pattern_write, blocked, take;
    int          word;
    logic [31:0] data;

    crs_write     = regs.write && regs.access_addr == crs_address(c);
    pattern_write = regs.write && regs.access_addr[15:9] == 7'h02 && regs.access_addr[1:0] == 2'd0 &&
                    int'(regs.access_addr[8:7]) == c;
    word          = int'(regs.access_addr[6:2]);
    data          = regs.access_data & word_mask(word);

    blocked = m_filling[c] || m_guard[c] != 0 || m_used_seen[c][!m_current[c]];
    take    = (commit_now || m_pending[c]) && !blocked;

    // apply a held write at the end of the switch cycle
    if (m_held[c] && !m_filling[c]) begin
      m_shadow[c][m_held_word[c]] = m_held_data[c];
      m_held[c] = 1'b0;
    end

    // pattern writes: refused while pending, held while filling
    if (pattern_write) begin
      write_at[c] = cycle;
      if (!m_pending[c]) begin
        m_readback[c][word] = data;
        if (m_filling[c]) begin
          if (m_held[c]) mismatch(c, "second pattern write during one fill", 64'(word), 64'(m_held_word[c]));
          m_held[c]      = 1'b1;
          m_held_word[c] = word;
          m_held_data[c] = data;
        end else begin
          m_shadow[c][word] = data;
        end
      end
    end

    // take, fill and switch
    if (take) begin
      take_at[c]     = cycle;
      takes[c]++;
      m_fill_take[c] = cycle;
      m_fill_bank[c] = !m_current[c];
      m_crs_fill[c]  = commit_now ? m_crs_shadow[c] : m_crs_pending[c];
      for (int k = 0; k < BANK_WORDS; k++) m_fill_words[c][k] = bank_word(m_shadow[c], k);
      m_filling[c]   = 1'b1;
    end else if (m_filling[c] && cycle == m_fill_take[c] + SWITCH_AFTER - 1) begin
      m_filling[c]     = 1'b0;
      m_current[c]     = !m_current[c];
      m_crs_active[c]  = m_crs_fill[c];
      m_configured[c]  = 1'b1;
      m_guard[c]       = GUARD_CYCLES;
      switch_at[c]     = cycle + 1;
    end else if (m_guard[c] != 0) begin
      m_guard[c]--;
    end
    m_pending[c] = (commit_now || m_pending[c]) && !take;

    // CRS copies
    if (commit_now) m_crs_pending[c] = m_crs_shadow[c];
    if (crs_write) m_crs_shadow[c] = crs_from_word(regs.access_data);

    // use flags through the register file's two flops
    m_used_seen[c] = m_used_meta[c];
    m_used_meta[c] = pattern_used[c];
  endtask

  // model the carrier cores' use of the banks
  // A bind samples the current bank, the CRS and CONFIGURED in its cycle into the context
  // register, and the use flag is registered from it, as slot control and the carrier core do.
  // A context that selects patterns on a configured carrier flags its bank until it ends.
  localparam int CONTEXTS = 4;

  logic [3:0]      bind_request = '0, bind_uses = '0, end_request = '0;
  int              bind_id [4], end_id [4];
  logic [3:0]      bind_bank, bind_configured;
  crs_cfg_t [3:0]  bind_crs;
  logic            context_live [4][CONTEXTS];
  logic            context_bank [4][CONTEXTS];
  logic [3:0][1:0] context_flags = '0, held_used = '0;

  assign pattern_used = context_flags | held_used;

  initial
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < CONTEXTS; i++) context_live[c][i] = 1'b0;

  always @(posedge clk or posedge core_rst)
    if (core_rst) begin
      context_flags <= '0;
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < CONTEXTS; i++) context_live[c][i] = 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic [1:0] flags;
        flags = '0;
        for (int i = 0; i < CONTEXTS; i++)
          if (context_live[c][i]) flags[context_bank[c][i]] = 1'b1;
        context_flags[c] <= flags;
        if (bind_request[c] && bind_uses[c] && bind_configured[c]) begin
          context_live[c][bind_id[c]] = 1'b1;
          context_bank[c][bind_id[c]] = bind_bank[c];
        end
        if (end_request[c]) context_live[c][end_id[c]] = 1'b0;
      end
    end

  // The mask units' memories, written from the bus as a unit does: the bus is registered once
  // and the memory written at the end of the registered cycle, so a word is readable two cycles
  // after it was on the bus.
  logic [63:0][31:0] memory [4];
  logic [3:0]        stage_we [2];
  logic [3:0][5:0]   stage_addr [2];
  logic [3:0][31:0]  stage_data [2];
  logic [3:0]        last_we = '0;
  int                check_memory_at [4] = '{-1, -1, -1, -1};

  // bus words of each carrier's latest fill, as seen
  int          seen_count [4] = '{0, 0, 0, 0};
  int          seen_cycle [4][32];
  logic [5:0]  seen_addr [4][32];
  logic [31:0] seen_data [4][32];

  // cycles in which the outputs last changed
  logic [3:0]     last_current = '0, last_configured = '0;
  crs_cfg_t [3:0] last_crs = '0;
  int             bank_changed_at [4] = '{-1, -1, -1, -1};
  int             crs_changed_at [4] = '{-1, -1, -1, -1};

  initial begin
    stage_we[0] = '0;
    stage_we[1] = '0;
  end

  always @(negedge clk) begin
    logic commit_now, modelled;
    logic [31:0] value;

    // write the memories and record the bus
    for (int c = 0; c < 4; c++) begin
      if (stage_we[1][c]) memory[c][stage_addr[1][c]] = stage_data[1][c];
      if (fill_we[c] === 1'b1) begin
        if (!last_we[c]) seen_count[c] = 0;
        if (seen_count[c] < 32) begin
          seen_cycle[c][seen_count[c]] = cycle;
          seen_addr[c][seen_count[c]]  = fill_addr[c];
          seen_data[c][seen_count[c]]  = fill_data[c];
        end
        seen_count[c]++;

        // no fill writes a bank that a live context holds
        for (int i = 0; i < CONTEXTS; i++)
          if (context_live[c][i] && context_bank[c][i] == fill_addr[c][5]) begin
            $display("FAIL cycle %0d carrier %0d: bank %0d filled under a live context", cycle, c, fill_addr[c][5]);
            errors++;
          end
      end
      last_we[c] = fill_we[c] === 1'b1;
    end
    stage_we[1]   = stage_we[0];
    stage_addr[1] = stage_addr[0];
    stage_data[1] = stage_data[0];
    stage_we[0]   = fill_we;
    stage_addr[0] = fill_addr;
    stage_data[0] = fill_data;

    // note when the outputs change
    for (int c = 0; c < 4; c++) begin
      if (pattern_current[c] !== last_current[c]) bank_changed_at[c] = cycle;
      if (crs_active[c] !== last_crs[c] || configured[c] !== last_configured[c]) crs_changed_at[c] = cycle;
      last_current[c]    = pattern_current[c];
      last_crs[c]        = crs_active[c];
      last_configured[c] = configured[c];
    end

    // sample the binds
    for (int c = 0; c < 4; c++)
      if (bind_request[c]) begin
        bind_bank[c]       = pattern_current[c];
        bind_crs[c]        = crs_active[c];
        bind_configured[c] = configured[c];
      end

    if (board_rst) begin
      model_reset();
      for (int c = 0; c < 4; c++) begin
        if (fill_we[c] !== 1'b0) mismatch(c, "fill_we in the board reset", 64'(fill_we[c]), 64'd0);
        if (pattern_current[c] !== 1'b0 || configured[c] !== 1'b0 || crs_active[c] !== '0)
          mismatch(c, "bank, CONFIGURED or CRS_ACTIVE in the board reset", 64'({pattern_current[c], configured[c]}), 64'd0);
      end
    end else begin
      cycles_compared++;
      commit_now = regs.write && regs.access_addr == ADDR_CONTROL && regs.access_data[0];
      if (commit_now) begin
        commit_at = cycle;
        commits++;
      end
      if (regs.access && !regs.access_write) begin
        value         = model_read_value(regs.access_addr, modelled);
        read_modelled = modelled;
        read_model    = value;
        read_at       = cycle;
      end
      for (int c = 0; c < 4; c++) begin
        model_compare(c);

        // the bank a bind takes in the switch cycle holds every word of the fill
        if (cycle == check_memory_at[c]) begin
          for (int k = 0; k < BANK_WORDS; k++)
            if (memory[c][{m_current[c], 5'(k)}] !== m_fill_words[c][k])
              mismatch(c, $sformatf("memory word %0d of bank %0d in the switch cycle", k, m_current[c]),
                       64'(memory[c][{m_current[c], 5'(k)}]), 64'(m_fill_words[c][k]));
        end

        model_step(c, commit_now);
        if (switch_at[c] == cycle + 1) check_memory_at[c] = cycle + 1;
      end
    end
  end

  // Test sequencing. Stimulus changes one time unit after a rising edge, so the monitor sees it
  // settled in the middle of the cycle.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) next_cycle();
  endtask

  task automatic at_cycle(input int n);
    if (cycle > n) begin
      $display("FAIL test sequence: cycle %0d wanted, now %0d", n, cycle);
      errors++;
    end
    while (cycle < n) next_cycle();
  endtask

  // wait until no carrier has a COMMIT pending, a fill running or a guard counting
  task automatic wait_idle(input string what);
    int quiet, waited;
    quiet = 0;
    waited = 0;
    while (quiet < 8 && waited < 4000) begin
      next_cycle();
      waited++;
      quiet++;
      for (int c = 0; c < 4; c++)
        if (m_pending[c] || m_filling[c] || m_guard[c] != 0) quiet = 0;
    end
    if (quiet < 8) begin
      $display("FAIL %s: a COMMIT still pending or filling after %0d cycles", what, waited);
      errors++;
    end
  endtask

  // bind a slot on a carrier in the current cycle
  task automatic bind_slot(input int c, input int id, input logic uses);
    bind_request[c] = 1'b1;
    bind_uses[c]    = uses;
    bind_id[c]      = id;
    next_cycle();
    bind_request[c] = 1'b0;
  endtask

  task automatic end_slot(input int c, input int id);
    end_request[c] = 1'b1;
    end_id[c]      = id;
    next_cycle();
    end_request[c] = 1'b0;
  endtask

  // the shadow that the tests expect, as written
  logic [31:0][31:0] expect_shadow [4];

  initial
    for (int c = 0; c < 4; c++) expect_shadow[c] = '0;

  task automatic write_pattern(input int carrier, input int word, input logic [31:0] value);
    qspi_write(pattern_address(carrier, word), value);
    expect_shadow[carrier][word] = value & word_mask(word);
  endtask

  task automatic write_tables(input int carrier, input int seed);
    for (int w = 0; w < 32; w++) write_pattern(carrier, w, test_word(carrier, w, seed));
  endtask

  task automatic write_crs(input int carrier, input int seed);
    qspi_write(crs_address(carrier), test_crs(carrier, seed));
  endtask

  task automatic clear_irq_status();
    qspi_write(ADDR_IRQ_STATUS, 32'hFF);
  endtask

  task automatic commit();
    qspi_write(ADDR_CONTROL, 32'h1);
  endtask

  // read a register and check it against the model in the read's access cycle
  task automatic read_modelled_register(input string what, input logic [15:0] address, output logic [31:0] value);
    qspi_read(address, value);
    if (!read_modelled) begin
      $display("FAIL %s: address %04h is not modelled", what, address);
      errors++;
    end else if (value !== read_model) begin
      $display("FAIL %s: read %08h in cycle %0d, model %08h", what, value, read_at, read_model);
      errors++;
    end
  endtask

  // read back a carrier's tables and count the words that differ from the expected shadow
  task automatic check_tables(input string what, input int carrier);
    logic [31:0] word;
    int          wrong;
    wrong = 0;
    for (int w = 0; w < 32; w++) begin
      qspi_read(pattern_address(carrier, w), word);
      if (word !== expect_shadow[carrier][w]) begin
        if (wrong < 4)
          $display("     word %0d of carrier %0d: %08h, want %08h", w, carrier, word, expect_shadow[carrier][w]);
        wrong++;
      end
    end
    check($sformatf("%s, words wrong in carrier %0d", what, carrier), 32'(wrong), 32'd0);
  endtask

  // Check the latest fill of a carrier against the bank formed here from a shadow: every word
  // on the bus to bank `bank` in cycles take + 2 to take + 30, and nothing else.
  task automatic check_fill(input string what, input int c, input int take, input logic bank,
                            input logic [31:0][31:0] shadow);
    int wrong;
    wrong = 0;
    if (seen_count[c] != BANK_WORDS) begin
      $display("     carrier %0d: %0d words on the bus, want %0d", c, seen_count[c], BANK_WORDS);
      wrong++;
    end
    for (int k = 0; k < BANK_WORDS && k < seen_count[c]; k++)
      if (seen_cycle[c][k] != take + FIRST_WORD + k || seen_addr[c][k] !== {bank, 5'(k)} ||
          seen_data[c][k] !== bank_word(shadow, k)) begin
        if (wrong < 4)
          $display("     carrier %0d word %0d: cycle T+%0d address %02h data %08h, want T+%0d %02h %08h", c, k,
                   seen_cycle[c][k] - take, seen_addr[c][k], seen_data[c][k], FIRST_WORD + k, {bank, 5'(k)},
                   bank_word(shadow, k));
        wrong++;
      end
    check($sformatf("%s, carrier %0d fill words wrong", what, c), 32'(wrong), 32'd0);
  endtask

  // check that the bank, CRS_ACTIVE and CONFIGURED last changed in cycle T + 32
  task automatic check_switch(input string what, input int c, input int take);
    check($sformatf("%s, carrier %0d bank switch cycle after the take", what, c), 32'(bank_changed_at[c] - take),
          32'(SWITCH_AFTER));
    check($sformatf("%s, carrier %0d CRS_ACTIVE change cycle after the take", what, c),
          32'(crs_changed_at[c] - take), 32'(SWITCH_AFTER));
  endtask

  // First fill and switch: binds in S - 1, S and S + 1 see the old, the new and the new state.
  task automatic fill_test();
    logic [31:0][31:0] source [4];
    logic [3:0]        old_bank, old_configured;
    crs_cfg_t [3:0]    old_crs;
    int                take;

    $display("-- COMMIT with no bank in use: fill and switch");
    for (int c = 0; c < 4; c++) write_crs(c, 1);
    for (int c = 0; c < 4; c++) source[c] = expect_shadow[c];
    old_bank = pattern_current;
    old_configured = configured;
    old_crs = crs_active;
    commit();
    take = commit_at;
    for (int offset = -1; offset <= 1; offset++) begin
      at_cycle(take + SWITCH_AFTER + offset);
      for (int c = 0; c < 4; c++) bind_request[c] = 1'b1;
      bind_uses = '0;
      next_cycle();
      bind_request = '0;
      for (int c = 0; c < 4; c++)
        check($sformatf("bind in S%s, carrier %0d bank, CONFIGURED, CRS", signed_text(offset), c),
              {30'(crs_to_word(bind_crs[c])), bind_configured[c], bind_bank[c]},
              offset < 0 ? {30'(crs_to_word(old_crs[c])), old_configured[c], old_bank[c]}
                         : {30'(crs_to_word(crs_from_word(test_crs(c, 1)))), 1'b1, !old_bank[c]});
    end
    wait_idle("first COMMIT");
    for (int c = 0; c < 4; c++) begin
      check($sformatf("carrier %0d took the COMMIT in its write cycle", c), 32'(take_at[c] - take), 32'd0);
      check_fill("first COMMIT", c, take, !old_bank[c], source[c]);
      check_switch("first COMMIT", c, take);
    end
  endtask

  // COMMIT_STATUS read across the switch of a pending COMMIT taken when the use flag clears
  task automatic status_trial(input int offset, output int distance);
    logic [31:0] word;
    int          takes_before;

    next_cycle();
    held_used[1][!pattern_current[1]] = 1'b1;
    wait_cycles(4);
    commit();
    takes_before = takes[1];
    fork
      begin
        repeat (offset + 1) next_cycle();
        held_used[1] = '0;
      end
      begin
        wait_cycles(40);
        read_modelled_register("COMMIT_STATUS around the switch", ADDR_COMMIT_STATUS, word);
      end
    join
    wait_idle("status trial");
    distance = read_at - switch_at[1];
    if (takes[1] != takes_before + 1) begin
      $display("FAIL status trial at offset %0d: %0d takes", offset, takes[1] - takes_before);
      errors++;
    end
    if (word[1] !== (distance < 0) || word[9] !== (distance < 0 ? !pattern_current[1] : pattern_current[1])) begin
      $display("FAIL status trial at offset %0d: COMMIT_STATUS %08h read in S%s", offset, word, signed_text(distance));
      errors++;
    end
    $display("     offset %0d: COMMIT_STATUS %08h read in S%s", offset, word, signed_text(distance));
  endtask

  // Carrier 2's first COMMIT is held pending by a use flag and taken when it clears (cycle T1);
  // a second COMMIT with another CRS lands in cycle W = T1 + distance. The variants hold the
  // bank that the second COMMIT fills (release `delay` cycles after S1 + 4), or bind a slot that
  // selects patterns in S1 - 1, which records the bank that stops being current (DR-20).
  localparam int V_PLAIN = 0, V_FLAGGED = 1, V_BOUND = 2;

  task automatic second_trial(input int offset, input int lead, input int variant, input int delay,
                              output int distance);
    int       takes_before, first_take, first_switch, second_take;
    int       release_at, trial_seed;
    crs_cfg_t first_crs, second_crs, crs_at_first_switch;
    logic [31:0] word;

    trial_seed = 1000 + 100 * variant + offset;
    first_crs  = crs_from_word(test_crs(2, trial_seed));
    second_crs = crs_from_word(test_crs(2, trial_seed + 5000));
    next_cycle();
    held_used[2][!pattern_current[2]] = 1'b1;
    wait_cycles(4);
    write_crs(2, trial_seed);
    commit();
    write_crs(2, trial_seed + 5000);
    takes_before = takes[2];
    release_at = -1;
    first_take = -1;
    fork
      begin
        wait_cycles(lead);
        commit();
      end
      begin
        repeat (offset + 1) next_cycle();
        held_used[2] = '0;
      end
      begin
        wait (takes[2] != takes_before);
        first_take = take_at[2];
        first_switch = first_take + SWITCH_AFTER;
        if (variant == V_FLAGGED) begin
          next_cycle();
          held_used[2][pattern_current[2]] = 1'b1;
        end else if (variant == V_BOUND) begin
          at_cycle(first_switch - 1);
          bind_slot(2, 0, 1'b1);
        end
        at_cycle(first_switch);
        crs_at_first_switch = crs_active[2];
        if (variant == V_FLAGGED) begin
          at_cycle(first_switch + GUARD_CYCLES + delay);
          release_at = cycle;
          held_used[2] = '0;
        end
      end
    join
    distance = commit_at - first_take;

    // the bound slot holds the second COMMIT until it ends
    if (variant == V_BOUND) begin
      wait_cycles(8);
      qspi_read(ADDR_COMMIT_STATUS, word);
      if (word[2] !== (distance > 0)) begin
        $display("FAIL second COMMIT in T1%s under a slot bound in S1-1: COMMIT_STATUS %08h", signed_text(distance), word);
        errors++;
      end
      end_slot(2, 0);
      release_at = cycle - 1;
    end
    wait_idle("second COMMIT trial");

    // first switch applies the first COMMIT's CRS, unless both COMMITs met before the take
    second_take = take_at[2];
    if (distance > 0) begin
      if (crs_at_first_switch !== first_crs || takes[2] != takes_before + 2) begin
        $display("FAIL second COMMIT in T1%s: CRS_ACTIVE %08h at the first switch, want %08h, %0d takes", signed_text(distance),
                 crs_to_word(crs_at_first_switch), crs_to_word(first_crs), takes[2] - takes_before);
        errors++;
      end
      if (distance < SWITCH_AFTER + GUARD_CYCLES && second_take < first_switch + GUARD_CYCLES) begin
        $display("FAIL second COMMIT in T1%s taken at S1%s", signed_text(distance), signed_text(second_take - first_switch));
        errors++;
      end
      if (variant != V_PLAIN && release_at >= 0 && second_take <= release_at) begin
        $display("FAIL second COMMIT in T1%s taken at S1%s while its bank was in use until S1%s", signed_text(distance),
                 signed_text(second_take - first_switch), signed_text(release_at - first_switch));
        errors++;
      end
    end else if (takes[2] != takes_before + 1) begin
      $display("FAIL second COMMIT in T1%s: %0d takes, want one", signed_text(distance), takes[2] - takes_before);
      errors++;
    end
    if (crs_active[2] !== second_crs || bank_changed_at[2] != second_take + SWITCH_AFTER) begin
      $display("FAIL second COMMIT in T1%s: CRS_ACTIVE %08h, want %08h, last switch at T%s", signed_text(distance),
               crs_to_word(crs_active[2]), crs_to_word(second_crs), signed_text(bank_changed_at[2] - second_take));
      errors++;
    end
    $display("     offset %0d: second COMMIT in T1%s, taken at S1%s", offset, signed_text(distance),
             signed_text(second_take - first_switch));
  endtask

  // Carrier 0's COMMIT is pending and taken at T when its use flag clears, while a pattern write
  // issued right after the COMMIT lands in cycle W = T + distance. A write up to T is refused; a
  // later one is accepted, reads back at once, stays out of the fill under way and goes into the
  // next COMMIT's fill (DR-29).
  localparam int HELD_WORD = 7;

  task automatic write_trial(input int offset, output int distance);
    logic [31:0][31:0] old_shadow;
    logic [31:0]       word, value;
    logic              accepted;
    int                take;

    next_cycle();
    held_used[0][!pattern_current[0]] = 1'b1;
    wait_cycles(4);
    clear_irq_status();
    old_shadow = expect_shadow[0];
    value  = ~old_shadow[HELD_WORD] & word_mask(HELD_WORD);
    fork
      begin
        commit();
        qspi_write(pattern_address(0, HELD_WORD), value);
      end
      begin
        repeat (offset + 1) next_cycle();
        held_used[0] = '0;
      end
    join
    wait_idle("pattern write trial");
    take     = take_at[0];
    distance = write_at[0] - take;
    accepted = distance > 0;
    if (accepted) expect_shadow[0][HELD_WORD] = value;

    qspi_read(ADDR_IRQ_STATUS, word);
    if (word !== (accepted ? 32'h0 : REFUSED_BIT)) begin
      $display("FAIL pattern write in T%s: IRQ_STATUS %08h", signed_text(distance), word);
      errors++;
    end
    read_modelled_register($sformatf("pattern word read back after a write in T%s", signed_text(distance)),
                           pattern_address(0, HELD_WORD), word);
    if (word !== expect_shadow[0][HELD_WORD]) begin
      $display("FAIL pattern write in T%s: word reads %08h, want %08h", signed_text(distance), word, expect_shadow[0][HELD_WORD]);
      errors++;
    end
    check_fill($sformatf("fill with a pattern write in T%s", signed_text(distance)), 0, take, pattern_current[0], old_shadow);

    // the next COMMIT's fill carries the write
    commit();
    wait_idle("COMMIT after the pattern write trial");
    check_fill($sformatf("next fill after a pattern write in T%s", signed_text(distance)), 0, take_at[0], pattern_current[0],
               expect_shadow[0]);
    if (accepted) $display("     offset %0d: pattern write in T%s accepted", offset, signed_text(distance));
    else          $display("     offset %0d: pattern write in T%s refused", offset, signed_text(distance));
  endtask

  // A core reset in cycle T + k of a fill, short or past the switch, with or without the core
  // clock stopped, stops neither the fill nor the switch at T + 32 (DR-28).
  task automatic core_reset_trial(input int k, input int length, input logic stop_clock);
    logic [31:0][31:0] source [4];
    logic [3:0]        old_bank;
    int                take;
    realtime           take_time;
    string             what;

    what = $sformatf("core reset in T+%0d for %0d cycles", k, length);
    if (stop_clock) what = {what, " with the clock stopped"};

    for (int c = 0; c < 4; c++) begin
      write_crs(c, 3000 + 10 * k + c + length);
      write_pattern(c, (k + c) % 32, test_word(c, k, 3000 + length));
      source[c] = expect_shadow[c];
    end
    old_bank = pattern_current;
    fork
      commit();
      begin
        wait (commits != 0 && cycle == commit_at && !board_rst);
        take = cycle;
        take_time = $realtime;
        at_cycle(take + k);
        core_rst = 1'b1;
        if (stop_clock) begin
          clk_run = 1'b0;
          #(300.0);
          clk_run = 1'b1;
        end
        wait_cycles(length);
        core_rst = 1'b0;
      end
    join
    wait_idle("core reset trial");
    for (int c = 0; c < 4; c++) begin
      check_fill(what, c, take, !old_bank[c], source[c]);
      check_switch(what, c, take);
      check($sformatf("%s, carrier %0d CRS_ACTIVE", what, c), crs_to_word(crs_active[c]),
            test_crs(c, 3000 + 10 * k + c + length));
    end
    if (stop_clock)
      check("clock stopped during the fill, switch later than 32 periods",
            32'(bank_changed_at[0] - take == SWITCH_AFTER && $realtime - take_time > 300.0), 32'd1);
  endtask

  // A board reset in cycle T + k of a carrier's first fill stops it; the carriers stay
  // unconfigured and the bus quiet.
  task automatic board_reset();
    next_cycle();
    board_rst = 1'b1;
    core_rst = 1'b1;
    #200;
    next_cycle();
    board_rst = 1'b0;
    core_rst = 1'b0;
    for (int c = 0; c < 4; c++) begin
      expect_shadow[c] = '0;
      seen_count[c] = 0;
    end
  endtask

  task automatic board_reset_trial(input int k);
    logic [31:0] word;
    int          take, words_before;

    board_reset();
    for (int c = 0; c < 4; c++) begin
      write_crs(c, 4000 + k);
      write_pattern(c, c, test_word(c, 0, 4000 + k));
    end
    fork
      commit();
      begin
        wait (commits != 0 && cycle == commit_at);
        take = cycle;
        at_cycle(take + k);
        board_rst = 1'b1;
        core_rst = 1'b1;
        wait_cycles(3);
        board_rst = 1'b0;
        core_rst = 1'b0;
      end
    join
    for (int c = 0; c < 4; c++) expect_shadow[c] = '0;
    words_before = seen_count[0];
    wait_cycles(60);
    check($sformatf("board reset in T+%0d, bus words after the reset", k), 32'(seen_count[0] - words_before), 32'd0);
    check($sformatf("board reset in T+%0d, carriers configured", k), 32'(configured), 32'd0);
    check($sformatf("board reset in T+%0d, current banks", k), 32'(pattern_current), 32'd0);
    read_modelled_register("COMMIT_STATUS after a board reset in a fill", ADDR_COMMIT_STATUS, word);
    check($sformatf("board reset in T+%0d, COMMIT_STATUS", k), word, 32'h0);
    for (int c = 0; c < 4; c++) begin
      read_modelled_register("CRS_ACTIVE after a board reset in a fill", crs_address(c) + 16'h4, word);
      check($sformatf("board reset in T+%0d, CRS_ACTIVE %0d", k, c), word, 32'h0);
    end
  endtask

  // The first COMMIT after a board reset, with a bind in S - 1, S or S + 1 (DR-26)
  task automatic unconfigured_trial(input int offset);
    int take;

    board_reset();
    for (int c = 0; c < 4; c++) begin
      write_crs(c, 5000 + offset);
      write_pattern(c, 3, test_word(c, 3, 5000));
    end
    commit();
    take = commit_at;
    at_cycle(take + SWITCH_AFTER + offset);
    for (int c = 0; c < 4; c++) bind_request[c] = 1'b1;
    bind_uses = '1;
    bind_id = '{0, 0, 0, 0};
    next_cycle();
    bind_request = '0;
    for (int c = 0; c < 4; c++) begin
      check($sformatf("first COMMIT, bind in S%s, carrier %0d CONFIGURED", signed_text(offset), c), 32'(bind_configured[c]),
            32'(offset >= 0));
      check($sformatf("first COMMIT, bind in S%s, carrier %0d CRS_ACTIVE", signed_text(offset), c), crs_to_word(bind_crs[c]),
            offset >= 0 ? test_crs(c, 5000 + offset) : 32'h0);
      check($sformatf("first COMMIT, bind in S%s, carrier %0d bank", signed_text(offset), c), 32'(bind_bank[c]), 32'(offset >= 0));
    end
    wait_idle("first COMMIT after a board reset");
    for (int c = 0; c < 4; c++) check_switch("first COMMIT after a board reset", c, take);
    for (int c = 0; c < 4; c++) end_slot(c, 0);
  endtask

  // Two COMMITs between the same two slot starts on carrier 1, with the use flags of live slots.
  // Slot n is bound before the first COMMIT and ends after the next slot start.
  task automatic two_commit_test();
    logic [31:0][31:0] first_source, second_source;
    logic [31:0]       word;
    logic              bank_n, first_bank;
    int                first_take, second_take, slot_end, wrong;

    $display("-- two COMMITs between the same two slot starts");
    bank_n = pattern_current[1];
    bind_slot(1, 0, 1'b1);
    check("slot n binds the current bank", 32'(bind_bank[1]), 32'(bank_n));
    wait_cycles(8);

    write_tables(1, 21);
    write_crs(1, 21);
    first_source = expect_shadow[1];
    commit();
    first_take = commit_at;
    wait_idle("first of two COMMITs");
    first_bank = pattern_current[1];
    check("first COMMIT taken in its write cycle", 32'(take_at[1] - first_take), 32'd0);
    check_fill("first of two COMMITs", 1, first_take, !bank_n, first_source);
    check_switch("first of two COMMITs", 1, first_take);

    write_tables(1, 22);
    write_crs(1, 22);
    second_source = expect_shadow[1];
    commit();
    wait_cycles(40);
    read_modelled_register("COMMIT_STATUS with the second COMMIT held by slot n", ADDR_COMMIT_STATUS, word);
    check("second COMMIT pending before the next slot start", 32'(word[1]), 32'd1);

    // next slot start: the first COMMIT's bank and CRS
    bind_slot(1, 1, 1'b1);
    check("slot n + 1 binds the first COMMIT's bank", 32'(bind_bank[1]), 32'(first_bank));
    check("slot n + 1 binds the first COMMIT's CRS", crs_to_word(bind_crs[1]), test_crs(1, 21));
    wrong = 0;
    for (int k = 0; k < BANK_WORDS; k++)
      if (memory[1][{first_bank, 5'(k)}] !== bank_word(first_source, k)) wrong++;
    check("slot n + 1's bank words differing from the first COMMIT's tables", 32'(wrong), 32'd0);
    wait_cycles(20);
    read_modelled_register("COMMIT_STATUS after the next bind", ADDR_COMMIT_STATUS, word);
    check("second COMMIT still pending after the next bind", 32'(word[1]), 32'd1);

    // slot n ends, the second COMMIT is taken
    wait_cycles(100);
    slot_end = cycle;
    end_slot(1, 0);
    wait_idle("second of two COMMITs");
    second_take = take_at[1];
    check("second COMMIT taken after slot n ended", 32'(second_take > slot_end), 32'd1);
    check_fill("second of two COMMITs", 1, second_take, bank_n, second_source);
    check_switch("second of two COMMITs", 1, second_take);

    // a slot one later: the second COMMIT's bank and CRS
    bind_slot(1, 2, 1'b1);
    check("slot n + 2 binds the second COMMIT's bank", 32'(bind_bank[1]), 32'(bank_n));
    check("slot n + 2 binds the second COMMIT's CRS", crs_to_word(bind_crs[1]), test_crs(1, 22));
    wrong = 0;
    for (int k = 0; k < BANK_WORDS; k++)
      if (memory[1][{bank_n, 5'(k)}] !== bank_word(second_source, k)) wrong++;
    check("slot n + 2's bank words differing from the second COMMIT's tables", 32'(wrong), 32'd0);
    end_slot(1, 1);
    end_slot(1, 2);
    wait_cycles(8);
  endtask

  // link margining registers
  localparam logic [15:0] ADDR_LINK_TEST   = 16'h0600;
  localparam logic [15:0] ADDR_TEST_STATUS = 16'h0604;
  localparam logic [15:0] ADDR_SNAPSHOT    = 16'h0608;
  localparam logic [15:0] ADDR_TX_TRIM     = 16'h060C;
  localparam logic [15:0] ADDR_DISCARDED   = 16'h0610;
  localparam logic [15:0] ADDR_RX_TRIM     = 16'h0640;
  localparam logic [15:0] ADDR_SNAP_LANE   = 16'h0680;
  localparam logic [15:0] ADDR_SNAP_BITS   = 16'h06C0;

  // word `index` of a register array, 8 l + i for a lane
  function automatic logic [15:0] word_address(input logic [15:0] base, input int index);
    word_address = base + 16'(4 * index);
  endfunction

  // signed trims, different on every lane, seed 0 being the cleared trims
  function automatic logic [7:0] test_trim(input int link, input int lane, input int seed);
    test_trim = seed == 0 ? 8'h0 : 8'(37 * lane + 101 * link + 13 * seed - 90);
  endfunction

  // words of the block that hold no register, one unaligned
  localparam int UNMAPPED_WORDS = 6;
  localparam logic [15:0] UNMAPPED [UNMAPPED_WORDS] = '{16'h0618, 16'h063C, 16'h06C8, 16'h06FC, 16'h0641, 16'h07FC};

  // RX_TRIM as it reads back with the flags of the last round
  function automatic logic [31:0] trim_word(input int link, input int lane, input logic [7:0] trim);
    trim_word = {14'h0, rx_margin_status[link][8 + lane], rx_margin_status[link][lane], 8'h0, trim};
  endfunction

  // read every RX_TRIM word and its level towards the link, and count those that differ
  task automatic check_trims(input string what, input int seed);
    logic [31:0] word;
    int          wrong;
    wrong = 0;
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < 8; i++) begin
        qspi_read(word_address(ADDR_RX_TRIM, 8 * l + i), word);
        if (word !== trim_word(l, i, test_trim(l, i, seed)) || rx_margin_data[l][8 * i +: 8] !== test_trim(l, i, seed)) begin
          if (wrong < 4)
            $display("     link %0d lane %0d: RX_TRIM %08h, level %02h, want %08h", l, i, word, rx_margin_data[l][8 * i +: 8],
                     trim_word(l, i, test_trim(l, i, seed)));
          wrong++;
        end
      end
    check($sformatf("%s, RX_TRIM words wrong", what), 32'(wrong), 32'd0);
  endtask

  // let the level exchanges report a round that took the current levels
  task automatic take_round(input logic [1:0] rx_settled, input logic [1:0] tx_settled);
    rx_margin_taken        = rx_margin_data;
    rx_margin_status[0][17] = rx_settled[0];
    rx_margin_status[1][17] = rx_settled[1];
    tx_margin_taken        = tx_margin_data;
    tx_margin_status[7:6]  = tx_settled;
    wait_cycles(2);
  endtask

  task automatic check_status(input string what, input logic [31:0] want);
    logic [31:0] word;
    qspi_read(ADDR_TEST_STATUS, word);
    check($sformatf("LINK_TEST_STATUS %s", what), word, want);
  endtask

  task automatic check_snapshot(input string what, input logic [31:0] want, input logic [1:0] toggle,
                                input logic [1:0] clear);
    logic [31:0] word;
    qspi_read(ADDR_SNAPSHOT, word);
    check($sformatf("SNAPSHOT %s", what), word, want);
    check($sformatf("snapshot toggles %s", what), 32'({rx_margin_data[1][65], rx_margin_data[0][65]}), 32'(toggle));
    check($sformatf("snapshot clear bits %s", what), 32'({rx_margin_data[1][66], rx_margin_data[0][66]}), 32'(clear));
  endtask

  // check the writable margining registers, with the snapshot toggle and clear bits alike
  task automatic check_margin(input string what, input logic [31:0] link_test, input int trim_seed,
                              input logic [31:0] tx_trim, input logic [31:0] snapshot, input logic [1:0] toggle);
    logic [31:0] word;
    qspi_read(ADDR_LINK_TEST, word);
    check($sformatf("LINK_TEST %s", what), word, link_test);
    check_trims(what, trim_seed);
    qspi_read(ADDR_TX_TRIM, word);
    check($sformatf("TX_CLOCK_TRIM %s", what), word, tx_trim);
    check_snapshot(what, snapshot, toggle, toggle);
  endtask

  `define PULSE(signal) begin @(negedge clk) signal = 1'b1; @(negedge clk) signal = 1'b0; end

  task automatic margin_tests();
    logic [31:0] word;
    int          wrong;

    $display("-- margining registers after the board reset");
    qspi_read(ADDR_LINK_TEST, word);
    check("LINK_TEST after the board reset", word, 32'h0);
    check_status("after the board reset, both snapshots done", 32'h0003_0000);
    check_snapshot("after the board reset", 32'h100, 2'b00, 2'b00);

    // test modes
    $display("-- LINK_TEST");
    qspi_write(ADDR_LINK_TEST, 32'hFFFF_FFFF);
    qspi_read(ADDR_LINK_TEST, word);
    check("LINK_TEST after writing all ones", word, 32'h33);
    check("rx test-mode levels after all ones", 32'({rx_margin_data[1][64], rx_margin_data[0][64]}), 32'h3);
    check("tx test-mode levels after all ones", 32'(tx_margin_data[1:0]), 32'h3);
    qspi_write(ADDR_LINK_TEST, 32'h12);
    qspi_read(ADDR_LINK_TEST, word);
    check("LINK_TEST after writing rx1 and tx0", word, 32'h12);
    check("rx test-mode levels after rx1 and tx0", 32'({rx_margin_data[1][64], rx_margin_data[0][64]}), 32'h2);
    check("tx test-mode levels after rx1 and tx0", 32'(tx_margin_data[1:0]), 32'h1);

    // trims, with the bits above each field ignored
    $display("-- RX_TRIM and TX_CLOCK_TRIM");
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < 8; i++) qspi_write(word_address(ADDR_RX_TRIM, 8 * l + i), 32'hFFFF_FF00 | 32'(test_trim(l, i, 1)));
    check_trims("trims written", 1);
    qspi_write(ADDR_TX_TRIM, 32'hFFFF_9C5A);
    qspi_read(ADDR_TX_TRIM, word);
    check("TX_CLOCK_TRIM", word, 32'h0000_9C5A);
    check("tx clock trim levels", 32'(tx_margin_data[17:2]), 32'h9C5A);

    // reached and limit flags of the last round
    $display("-- reached and limit flags");
    rx_margin_status[0][15:0] = 16'h0FA5;
    rx_margin_status[1][15:0] = 16'hC03C;
    tx_margin_status[5:2] = 4'b1001;
    check_trims("trims with the flags of a round", 1);
    qspi_read(ADDR_TX_TRIM, word);
    check("TX_CLOCK_TRIM with the flags of a round", word, 32'h0021_9C5A);

    // applied: the round took the register's trims and the link reports settled
    $display("-- trims applied");
    rx_margin_status[0][16] = 1'b1;
    tx_margin_status[1:0] = 2'b10;
    check_status("before any round", 32'h0003_0021);
    take_round(2'b11, 2'b11);
    check_status("after a settled round", 32'h0003_3321);
    rx_margin_taken[0][8 * 5 +: 8] = rx_margin_taken[0][8 * 5 +: 8] + 8'd1;
    tx_margin_taken[10 +: 8] = tx_margin_taken[10 +: 8] - 8'd1;
    wait_cycles(2);
    check_status("with one rx0 lane and the tx1 trim taken off by one", 32'h0003_1221);
    take_round(2'b01, 2'b10);
    check_status("with rx1 and tx0 not settled", 32'h0003_2121);
    take_round(2'b11, 2'b11);
    rx_margin_taken[1][66:64] = ~rx_margin_taken[1][66:64];
    tx_margin_taken[1:0] = ~tx_margin_taken[1:0];
    wait_cycles(2);
    check_status("with the taken test modes and snapshot bits changed", 32'h0003_3321);
    qspi_write(word_address(ADDR_RX_TRIM, 10), 32'(test_trim(1, 2, 2)));
    check_status("after a new trim of rx1 lane 2", 32'h0003_3121);
    take_round(2'b11, 2'b11);
    check_status("after the round that took it", 32'h0003_3321);
    qspi_write(word_address(ADDR_RX_TRIM, 10), 32'(test_trim(1, 2, 1)));
    take_round(2'b11, 2'b11);

    // snapshot requests flip the link's toggle and set its clear bit
    $display("-- SNAPSHOT");
    qspi_write(ADDR_SNAPSHOT, 32'h3);
    check_snapshot("after link 1 with clear", 32'h003, 2'b10, 2'b10);
    check_status("with link 1's snapshot requested", 32'h0001_3321);
    rx_margin_status[1][18] = 1'b1;
    check_snapshot("after link 1 echoed", 32'h103, 2'b10, 2'b10);
    check_status("with link 1's snapshot echoed", 32'h0003_3321);
    qspi_write(ADDR_SNAPSHOT, 32'hFFFF_FF01);
    check_snapshot("after link 1 without clear", 32'h001, 2'b00, 2'b00);
    rx_margin_status[1][18] = 1'b0;
    check_snapshot("after link 1 echoed again", 32'h101, 2'b00, 2'b00);
    qspi_write(ADDR_SNAPSHOT, 32'h2);
    check_snapshot("after link 0 with clear", 32'h002, 2'b01, 2'b01);
    rx_margin_status[0][18] = 1'b1;
    check_snapshot("after link 0 echoed", 32'h102, 2'b01, 2'b01);

    // held snapshot data, read as they are
    $display("-- SNAP_LANE and SNAP_BITS");
    for (int l = 0; l < 2; l++) begin
      for (int i = 0; i < 8; i++) rx_snap_lane[l][i] = 19'(32'h9E37_79B1 * 32'(8 * l + i + 1) >> 7);
      rx_snap_bits[l] = 32'hF000_0001 + 32'(l);
    end
    wrong = 0;
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < 8; i++) begin
        qspi_read(word_address(ADDR_SNAP_LANE, 8 * l + i), word);
        if (word !== 32'(rx_snap_lane[l][i])) wrong++;
      end
    check("SNAP_LANE words wrong", 32'(wrong), 32'd0);
    qspi_read(word_address(ADDR_SNAP_BITS, 0), word);
    check("SNAP_BITS 0", word, 32'hF000_0001);
    qspi_read(word_address(ADDR_SNAP_BITS, 1), word);
    check("SNAP_BITS 1", word, 32'hF000_0002);

    // discarded frames, one pulse at a time and both together
    $display("-- TX_DISCARDED");
    repeat (3) `PULSE(tx_discard[0])
    repeat (4) `PULSE(tx_discard[1])
    repeat (2) begin
      @(negedge clk) tx_discard = 2'b11;
      @(negedge clk) tx_discard = 2'b00;
    end
    qspi_read(word_address(ADDR_DISCARDED, 0), word);
    check("TX_DISCARDED 0", word, 32'd5);
    qspi_read(word_address(ADDR_DISCARDED, 1), word);
    check("TX_DISCARDED 1", word, 32'd6);

    // words of the block that hold no register, and writes to the read-only ones
    $display("-- unmapped and read-only words of the margining block");
    qspi_write(ADDR_TEST_STATUS, 32'hFFFF_FFFF);
    qspi_write(word_address(ADDR_DISCARDED, 0), 32'h0);
    qspi_write(ADDR_RX_TRIM + 16'h2, 32'h0);
    qspi_write(ADDR_SNAP_LANE, 32'h0);
    check_status("after a write to it", 32'h0003_3321);
    qspi_read(word_address(ADDR_DISCARDED, 0), word);
    check("TX_DISCARDED 0 after a write to it", word, 32'd5);
    qspi_read(ADDR_RX_TRIM, word);
    check("RX_TRIM 0 lane 0 after an unaligned write", word, trim_word(0, 0, test_trim(0, 0, 1)));
    for (int k = 0; k < UNMAPPED_WORDS; k++) begin
      qspi_read(UNMAPPED[k], word);
      check($sformatf("unmapped word %04h", UNMAPPED[k]), word, 32'h0);
    end

    // every write is refused in a core reset, and a core reset alone keeps the registers
    $display("-- margining writes in a core reset");
    clear_irq_status();
    next_cycle();
    core_rst = 1'b1;
    qspi_write(ADDR_LINK_TEST, 32'h21);
    qspi_write(word_address(ADDR_RX_TRIM, 15), 32'h55);
    qspi_write(ADDR_TX_TRIM, 32'h1234);
    qspi_write(ADDR_SNAPSHOT, 32'h3);
    qspi_read(ADDR_LINK_TEST, word);
    check("LINK_TEST read in a core reset", word, 32'h12);
    next_cycle();
    core_rst = 1'b0;
    wait_cycles(4);
    check_margin("after writes in a core reset", 32'h12, 1, 32'h0021_9C5A, 32'h102, 2'b01);
    qspi_read(ADDR_IRQ_STATUS, word);
    check("IRQ_STATUS after margining writes in a core reset", word, REFUSED_BIT | 32'h20);
    qspi_write(ADDR_LINK_TEST, 32'h21);
    qspi_read(ADDR_LINK_TEST, word);
    check("LINK_TEST written after the core reset", word, 32'h21);

    // the board reset clears them, with the exchanges' source side
    $display("-- margining registers after the board reset");
    rx_margin_taken = '0;
    rx_margin_status = '0;
    tx_margin_taken = '0;
    tx_margin_status = '0;
    board_reset();
    check_margin("after a second board reset", 32'h0, 0, 32'h0, 32'h100, 2'b00);
    qspi_read(word_address(ADDR_DISCARDED, 1), word);
    check("TX_DISCARDED 1 after the board reset", word, 32'd0);
    check_status("after a second board reset", 32'h0003_0000);
  endtask

  // clock monitor registers
  localparam logic [15:0] ADDR_CLOCK_STATUS = 16'h0800;
  localparam logic [15:0] ADDR_CLOCK_EVENTS = 16'h0804;
  localparam logic [15:0] ADDR_CLOCK_MASK   = 16'h0808;
  localparam int          MONITOR_WINDOW    = 2048;
  localparam real         DETECT_LIMIT      = 100_000.0;

  // count the requests on each path
  int core_requests = 0, monitor_requests = 0;
  always @(req_toggle) core_requests++;
  always @(mon_req_toggle) monitor_requests++;

  // note a W1C write that meets a PLL B lock loss in one oscillator cycle
  int clear_meets_event = 0;
  always @(posedge osc_clk)
    if (monitor.write && monitor.mon_req_addr == 8'h04 && monitor.event_set[2]) clear_meets_event++;

  task automatic check_monitor(input string what, input logic [31:0] status, input logic [31:0] events);
    logic [31:0] word;
    qspi_read(ADDR_CLOCK_STATUS, word);
    check($sformatf("CLOCK_STATUS %s", what), word, status);
    qspi_read(ADDR_CLOCK_EVENTS, word);
    check($sformatf("CLOCK_EVENTS %s", what), word, events);
  endtask

  // wait for the monitor's irq, at most `limit` ns, and return the time it took
  task automatic wait_irq(input real limit, output real took);
    realtime start;
    start = $realtime;
    while (mon_irq !== 1'b1 && $realtime - start < limit) #10;
    took = $realtime - start;
  endtask

  task automatic monitor_tests();
    logic [31:0] word;
    real         window_time, took;
    int          core_before, monitor_before;

    window_time = 2.0 * osc_half * real'(MONITOR_WINDOW);
    $display("-- clock monitor, oscillator %.1f %% off nominal, window %.2f us", osc_percent, window_time / 1000.0);

    // running clocks are never flagged, and each path takes only its own addresses
    #(3.0 * window_time);
    core_before = core_requests;
    monitor_before = monitor_requests;
    check_monitor("with every clock running", 32'hF, 32'h0);
    qspi_write(ADDR_CLOCK_MASK, 32'hFFFF_FFF1);
    qspi_read(ADDR_CLOCK_MASK, word);
    check("CLOCK_MASK", word, 32'h1);
    qspi_read(16'h080C, word);
    check("monitor word after CLOCK_MASK", word, 32'h0);
    check("register file requests for monitor accesses", 32'(core_requests - core_before), 32'd0);
    check("monitor requests for monitor accesses", 32'(monitor_requests - monitor_before), 32'd5);
    monitor_before = monitor_requests;
    qspi_read(16'h0000, word);
    qspi_write(16'h0900, 32'h1);
    qspi_write(16'h0704, 32'h1);
    check("monitor requests for register file accesses", 32'(monitor_requests - monitor_before), 32'd0);

    // A stopped reference is flagged within the bound, and again every window while stopped.
    // It stops just after its last change opens a window, which is the slowest case.
    $display("-- reference stopped");
    do @(negedge osc_clk); while (monitor.window_end !== 1'b1);
    @(posedge osc_clk);
    @(ref_count[3]);
    ref_run = 1'b0;
    wait_irq(1.5 * DETECT_LIMIT, took);
    $display("     reference stop flagged after %.2f us, %.2f windows", took / 1000.0, took / window_time);
    check("reference stop flagged within 100 us", 32'(mon_irq === 1'b1 && took <= DETECT_LIMIT), 32'd1);
    check_monitor("with the reference stopped", 32'hE, 32'h1);
    qspi_write(ADDR_CLOCK_EVENTS, 32'h1);
    #(1.2 * window_time);
    check_monitor("a window after a clear with the reference stopped", 32'hE, 32'h1);
    ref_run = 1'b1;
    #(2.2 * window_time);
    check_monitor("with the reference back", 32'hF, 32'h1);
    qspi_write(ADDR_CLOCK_EVENTS, 32'hF);
    check_monitor("after a clear with the reference back", 32'hF, 32'h0);
    check("monitor irq after the clear", 32'(mon_irq), 32'd0);

    // lock losses, one of them in the cycle of a clear of its own bit
    $display("-- PLL lock losses");
    qspi_write(ADDR_CLOCK_MASK, 32'h4);
    pll_a_lock = 1'b0;
    #200;
    check_monitor("with PLL A unlocked", 32'hD, 32'h2);
    pll_a_lock = 1'b1;
    #200;
    check("monitor irq for a masked event", 32'(mon_irq), 32'd0);
    fork
      qspi_write(ADDR_CLOCK_EVENTS, 32'h4);
      begin
        @(mon_req_toggle);
        pll_b_lock = 1'b0;
      end
    join
    check("W1C writes meeting a lock loss in their cycle", 32'(clear_meets_event), 32'd1);
    check_monitor("after a lock loss in the cycle of its clear", 32'hB, 32'h6);
    check("monitor irq for an enabled event", 32'(mon_irq), 32'd1);
    pll_b_lock = 1'b1;
    qspi_write(ADDR_CLOCK_EVENTS, 32'h6);
    check_monitor("after the lock losses cleared", 32'hF, 32'h0);
    check("monitor irq after the lock losses", 32'(mon_irq), 32'd0);

    // the core clock stops: flagged, and the monitor still answers
    $display("-- core clock stopped");
    qspi_write(ADDR_CLOCK_MASK, 32'h8);
    @(negedge clk);
    clk_run = 1'b0;
    wait_irq(1.5 * DETECT_LIMIT, took);
    $display("     core clock stop flagged after %.2f us", took / 1000.0);
    check("core clock stop flagged within 100 us", 32'(mon_irq === 1'b1 && took <= DETECT_LIMIT), 32'd1);
    check_monitor("with the core clock stopped", 32'h7, 32'h8);
    clk_run = 1'b1;
    #(2.2 * window_time);
    qspi_write(ADDR_CLOCK_EVENTS, 32'hF);
    check_monitor("with the core clock back", 32'hF, 32'h0);

    // Power-up without the reference: the board stays in reset and the core clock never runs,
    // while the monitor leaves its own reset and answers (DR-30).
    $display("-- monitor reset without the reference, the board in reset");
    next_cycle();
    board_rst = 1'b1;
    core_rst = 1'b1;
    ref_run = 1'b0;
    pll_a_lock = 1'b0;
    pll_b_lock = 1'b0;
    @(negedge clk);
    clk_run = 1'b0;
    #100;
    mon_rst = 1'b1;
    #100;
    mon_rst = 1'b0;
    check_monitor("in the first window after the monitor reset", 32'h0, 32'h0);
    qspi_read(ADDR_CLOCK_MASK, word);
    check("CLOCK_MASK after the monitor reset", word, 32'h0);
    #(2.2 * window_time);
    check_monitor("two windows after the monitor reset without the reference", 32'h0, 32'h1);
    qspi_read(16'h0000, word);
    check("ID read in the board reset", word, 32'hFFFF_FFFF);
    ref_run = 1'b1;
    clk_run = 1'b1;
    pll_a_lock = 1'b1;
    pll_b_lock = 1'b1;
    board_reset();
    #(2.2 * window_time);
    qspi_write(ADDR_CLOCK_EVENTS, 32'hF);
    check_monitor("once the reference and the core clock run", 32'hF, 32'h0);
  endtask

  // offsets of the sweeps, in core cycles
  localparam int STATUS_FIRST = 0;
  localparam int STATUS_LAST  = 56;
  localparam int SECOND_FIRST = 0;
  localparam int SECOND_LAST  = 60;
  localparam int WRITE_FIRST  = 25;
  localparam int WRITE_LAST   = 66;

  // cycles after the take at which the resets of the fill trials assert
  localparam int CORE_RESET_AT [8]  = '{0, 1, 2, 10, 20, 29, 30, 31};
  localparam int BOARD_RESET_AT [7] = '{0, 1, 2, 10, 20, 30, 31};

  // Run one kind of trial at each offset and mark the distances from its reference cycle that
  // the trials reached, distance d at bit SEEN_ZERO + d.
  localparam int SEEN_ZERO = 64;

  typedef enum {SWEEP_STATUS, SWEEP_SECOND, SWEEP_FLAGGED, SWEEP_BOUND, SWEEP_WRITE} sweep_t;

  task automatic sweep(input sweep_t kind, input int first, input int last, input int step, output logic [127:0] seen);
    int distance;
    seen = '0;
    for (int offset = first; offset <= last; offset += step) begin
      case (kind)
        SWEEP_STATUS:  status_trial(offset, distance);
        SWEEP_SECOND:  second_trial(offset, 16, V_PLAIN, 0, distance);
        SWEEP_FLAGGED: second_trial(offset, 16, V_FLAGGED, offset % 7, distance);
        SWEEP_BOUND:   second_trial(offset, 16, V_BOUND, 0, distance);
        default:       write_trial(offset, distance);
      endcase
      if (distance >= -SEEN_ZERO && distance < SEEN_ZERO) seen[distance + SEEN_ZERO] = 1'b1;
    end
  endtask

  task automatic pattern_tests();
    logic [31:0]  word;
    int           takes_before;
    logic [127:0] seen;

    // write and read back every word
    $display("-- pattern shadows");
    for (int w = 0; w < 32; w++) write_pattern(3, w, 32'hFFFF_FFFF);
    for (int w = 0; w < 32; w++) begin
      qspi_read(pattern_address(3, w), word);
      if (word !== word_mask(w)) begin
        $display("FAIL all-ones word %0d of carrier 3 reads %08h, want %08h", w, word, word_mask(w));
        errors++;
      end
    end
    for (int c = 0; c < 4; c++) write_tables(c, 1);
    for (int c = 0; c < 4; c++) check_tables("written tables", c);
    qspi_read(16'h0600, word);
    check("LINK_TEST, the word after the pattern region", word, 32'h0);
    check("bus words before any COMMIT", 32'(seen_count[0] + seen_count[1] + seen_count[2] + seen_count[3]), 32'd0);
    read_modelled_register("COMMIT_STATUS before any COMMIT", ADDR_COMMIT_STATUS, word);

    fill_test();

    // a use flag on the bank to be written holds carrier 1's COMMIT, one on the current bank does not
    $display("-- COMMIT held by a bank in use");
    write_tables(1, 2);
    write_crs(1, 2);
    next_cycle();
    held_used[1] = 2'b11;
    wait_cycles(4);
    commit();
    wait_cycles(60);
    read_modelled_register("COMMIT_STATUS with carrier 1 held", ADDR_COMMIT_STATUS, word);
    check("COMMIT_STATUS pending bits with carrier 1 held", 32'(word[3:0]), 32'b0010);
    read_modelled_register("CRS_ACTIVE 1 while held", crs_address(1) + 16'h4, word);
    check("CRS_ACTIVE 1 while held", word, test_crs(1, 1) | CONFIGURED_BIT);

    // pattern writes of the held carrier are refused and flagged, those of the others accepted
    $display("-- pattern writes while a COMMIT is pending");
    clear_irq_status();
    qspi_write(pattern_address(1, 5), 32'hDEAD_BEEF);
    qspi_write(pattern_address(1, 22), 32'h0000_7F7F);
    qspi_read(ADDR_IRQ_STATUS, word);
    check("IRQ_STATUS after refused pattern writes", word, REFUSED_BIT);
    check_tables("tables after refused writes", 1);
    clear_irq_status();
    write_pattern(0, 5, 32'h1234_5678);
    qspi_read(pattern_address(0, 5), word);
    check("pattern word of a carrier with no COMMIT pending", word, 32'h1234_5678);
    write_pattern(0, 5, test_word(0, 5, 1));
    qspi_read(ADDR_IRQ_STATUS, word);
    check("IRQ_STATUS after accepted pattern writes", word, 32'h0);

    // a CRS write is accepted, and the pending COMMIT applies the value taken at its write
    $display("-- CRS write while a COMMIT is pending");
    write_crs(1, 3);
    qspi_read(crs_address(1), word);
    check("CRS_SHADOW 1 written while pending", word, test_crs(1, 3));
    qspi_read(ADDR_IRQ_STATUS, word);
    check("IRQ_STATUS after the CRS write", word, 32'h0);
    next_cycle();
    held_used[1] = 2'b01;
    wait_cycles(8);
    read_modelled_register("COMMIT_STATUS with carrier 1 held by the bank to be written", ADDR_COMMIT_STATUS, word);
    check("carrier 1 still pending", 32'(word[1]), 32'd1);
    takes_before = takes[1];
    next_cycle();
    held_used[1] = 2'b00;
    wait_idle("held COMMIT");
    read_modelled_register("COMMIT_STATUS after the release", ADDR_COMMIT_STATUS, word);
    read_modelled_register("CRS_ACTIVE 1 after the release", crs_address(1) + 16'h4, word);
    check("CRS_ACTIVE 1 after the release", word, test_crs(1, 2) | CONFIGURED_BIT);
    check("carrier 1 took the held COMMIT once", 32'(takes[1] - takes_before), 32'd1);
    check("carrier 1 took it after its write cycle", 32'(take_at[1] > commit_at), 32'd1);
    check_fill("held COMMIT", 1, take_at[1], pattern_current[1], expect_shadow[1]);
    check_switch("held COMMIT", 1, take_at[1]);
    qspi_read(crs_address(1), word);
    check("CRS_SHADOW 1 after the release", word, test_crs(1, 3));

    // a second COMMIT while pending replaces the CRS value and is taken once
    $display("-- second COMMIT while pending");
    next_cycle();
    held_used[1] = 2'b01 << !pattern_current[1];
    wait_cycles(4);
    commit();
    write_crs(1, 4);
    takes_before = takes[1];
    commit();
    read_modelled_register("COMMIT_STATUS after the second COMMIT", ADDR_COMMIT_STATUS, word);
    check("carrier 1 pending after the second COMMIT", 32'(word[1]), 32'd1);
    next_cycle();
    held_used[1] = 2'b00;
    wait_idle("second COMMIT while pending");
    read_modelled_register("CRS_ACTIVE 1 after the second COMMIT", crs_address(1) + 16'h4, word);
    check("CRS_ACTIVE 1 after the release", word, test_crs(1, 4) | CONFIGURED_BIT);
    check("carrier 1 takes for two COMMITs", 32'(takes[1] - takes_before), 32'd1);

    // COMMIT_STATUS around the switch
    $display("-- COMMIT_STATUS read around a take and a switch, offsets %0d to %0d", STATUS_FIRST, STATUS_LAST);
    sweep(SWEEP_STATUS, STATUS_FIRST, STATUS_LAST, 1, seen);
    check("COMMIT_STATUS reads seen in S-3 to S+1", 32'(seen[SEEN_ZERO - 3 +: 5]), 32'h1F);
    check("COMMIT_STATUS reads seen in T-1 to T+1", 32'(seen[SEEN_ZERO - SWITCH_AFTER - 1 +: 3]), 32'h7);

    // a second COMMIT in every cycle of a fill and of the guard after it (DR-27, DR-20)
    $display("-- second COMMIT during a fill and its guard, offsets %0d to %0d", SECOND_FIRST, SECOND_LAST);
    sweep(SWEEP_SECOND, SECOND_FIRST, SECOND_LAST, 1, seen);
    check("second COMMITs seen in T1 to T1+31", seen[SEEN_ZERO +: 32], 32'hFFFF_FFFF);
    check("second COMMITs seen in T1+32 to T1+37", 32'(seen[SEEN_ZERO + 32 +: 6]), 32'h3F);
    check("second COMMIT seen before the take", 32'(seen[SEEN_ZERO - 1]), 32'd1);

    $display("-- second COMMIT with its bank in use after the switch");
    sweep(SWEEP_FLAGGED, 6, 54, 6, seen);

    $display("-- second COMMIT with a slot bound in the cycle before the switch");
    sweep(SWEEP_BOUND, 0, 20, 1, seen);
    check("second COMMITs seen in S1 to S1+7 with a slot bound in S1-1", 32'(seen[SEEN_ZERO + SWITCH_AFTER +: 8]), 32'hFF);

    // a pattern write right after a COMMIT, around the take and through the fill (DR-29)
    $display("-- pattern write after a COMMIT, offsets %0d to %0d", WRITE_FIRST, WRITE_LAST);
    sweep(SWEEP_WRITE, WRITE_FIRST, WRITE_LAST, 1, seen);
    check("pattern writes seen in T+1 to T+31", 32'(seen[SEEN_ZERO + 1 +: 31]), 32'h7FFF_FFFF);
    check("pattern writes seen in T-1 and T", 32'(seen[SEEN_ZERO - 1 +: 2]), 32'h3);

    two_commit_test();

    // core resets through a fill (DR-28)
    $display("-- core reset during a fill");
    for (int i = 0; i < 8; i++) begin
      core_reset_trial(CORE_RESET_AT[i], 5, 1'b0);
      core_reset_trial(CORE_RESET_AT[i], 60, 1'b0);
    end
    core_reset_trial(12, 8, 1'b1);
    core_reset_trial(30, 8, 1'b1);

    // A core reset keeps the tables, and the pending COMMIT is taken once the carrier core's
    // flags clear. Pattern writes in the reset are refused.
    $display("-- core reset with a COMMIT pending");
    write_tables(3, 5);
    write_crs(3, 5);
    next_cycle();
    held_used[3][!pattern_current[3]] = 1'b1;
    wait_cycles(4);
    commit();
    read_modelled_register("COMMIT_STATUS before the core reset", ADDR_COMMIT_STATUS, word);
    check("carrier 3 pending before the core reset", 32'(word[3]), 32'd1);
    clear_irq_status();
    next_cycle();
    core_rst = 1'b1;
    held_used = '0;
    wait_cycles(50);
    read_modelled_register("COMMIT_STATUS in the core reset", ADDR_COMMIT_STATUS, word);
    check("carrier 3 pending in the core reset", 32'(word[3]), 32'd0);
    read_modelled_register("CRS_ACTIVE 3 in the core reset", crs_address(3) + 16'h4, word);
    check("CRS_ACTIVE 3 in the core reset", word, test_crs(3, 5) | CONFIGURED_BIT);
    qspi_write(pattern_address(3, 0), 32'h5555_AAAA);
    next_cycle();
    core_rst = 1'b0;
    wait_cycles(4);
    qspi_read(ADDR_IRQ_STATUS, word);
    check("IRQ_STATUS after a pattern write in the core reset", word, REFUSED_BIT | 32'h20);
    for (int c = 0; c < 4; c++) check_tables("tables after the core reset", c);

    // board resets through a fill, and the first COMMIT after one
    $display("-- board reset during a fill");
    for (int i = 0; i < 7; i++) board_reset_trial(BOARD_RESET_AT[i]);
    $display("-- first COMMIT of unconfigured carriers, bind around the switch");
    for (int offset = -1; offset <= 1; offset++) unconfigured_trial(offset);

    // the board reset clears everything, a pending COMMIT included
    $display("-- board reset with a COMMIT pending");
    write_tables(2, 6);
    next_cycle();
    held_used[0][!pattern_current[0]] = 1'b1;
    wait_cycles(4);
    commit();
    read_modelled_register("COMMIT_STATUS before the board reset", ADDR_COMMIT_STATUS, word);
    check("carrier 0 pending before the board reset", 32'(word[0]), 32'd1);
    next_cycle();
    held_used = '0;
    board_reset();
    read_modelled_register("COMMIT_STATUS after the board reset", ADDR_COMMIT_STATUS, word);
    check("COMMIT_STATUS after the board reset", word, 32'h0);
    for (int c = 0; c < 4; c++) check_tables("tables after the board reset", c);
    wait_cycles(40);
    check("carriers configured after the board reset", 32'(configured), 32'h0);

    $display("-- model: %0d cycles compared, %0d bus words, %0d mismatches", cycles_compared, words_compared,
             mismatches);
    check("bus words compared with the model, nonzero", 32'(words_compared > 1000), 32'd1);
  endtask

  logic [31:0] value;
  int writes_before;

  initial begin
    #0;
    $display("host interface test, %s corner: SCK %.2f ns, CS_n %.2f ns, output %.2f ns, board %.2f ns",
             corner, sck_delay, cs_delay, out_delay, flight);
    #1;
    board_rst = 1'b1;
    core_rst = 1'b1;
    mon_rst = 1'b1;
    #200;
    mon_rst = 1'b0;
    next_cycle();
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
    read_modelled_register("CRS_ACTIVE 2 read right after the COMMIT", 16'h0184, value);
    $display("     CRS_ACTIVE 2 read in T+%0d: %08h", read_at - commit_at, value);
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
    repeat (2) `PULSE(tx_late[1])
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
    next_cycle();
    core_rst = 1'b1;
    qspi_read(16'h0000, value);
    check("ID read in a core reset", value, 32'h4652_4D31);
    qspi_read(16'h0008, value);
    check("R0 read in a core reset", value, 32'd9000);
    qspi_write(16'h0008, 32'd4000);
    next_cycle();
    core_rst = 1'b0;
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
    board_reset();
    qspi_read(16'h0008, value);
    check("R0 after the board reset", value, 32'd7650);
    qspi_read(16'h0184, value);
    check("CRS_ACTIVE 2 after the board reset", value, 32'h0);
    qspi_read(16'h002C, value);
    check("CORE_RESET after the board reset", value, 32'd0);
    qspi_read(16'h001C, value);
    check("VERSION", value, 32'h0001_0004);

    margin_tests();
    monitor_tests();
    pattern_tests();

    if (errors != 0) $fatal(1, "FAIL host interface, %0d errors", errors);
    $display("PASS host interface");
    $finish;
  end

endmodule
