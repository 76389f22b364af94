// Host writes at a core reset

module host_reset_tb;
  import fallow_pkg::*;

  localparam real CORE_PERIOD = 1000.0 / 90.0;
  localparam real SCK_HALF    = 10.0;
  localparam real PAD_DELAY   = 3.0;
  localparam real RESET_PHASE = 0.37;

  // trial timing in core cycles from the aligned start: the write's CS_n falls at WRITE_AT and
  // the core reset is asserted RESET_PHASE into cycle k for every k up to LAST_ASSERT
  localparam int WRITE_AT    = 5;
  localparam int LAST_ASSERT = 48;
  localparam int SHORT_RESET = 4;

  // An admitted COMMIT sets CONFIGURED at its switch, this many cycles later than a register
  // written in the same cycle changes.
  localparam int SWITCH_DELAY = 31;
  localparam real LONG_RESET_NS = 2000.0;

  // register addresses
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL    = 16'h0004;
  localparam logic [15:0] ADDR_R0         = 16'h0008;
  localparam logic [15:0] ADDR_WINDOW     = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_MASK   = 16'h0014;
  localparam logic [15:0] ADDR_LINK       = 16'h0018;
  localparam logic [15:0] ADDR_VERSION    = 16'h001C;
  localparam logic [15:0] ADDR_CORE_RESET = 16'h002C;
  localparam logic [15:0] ADDR_COMMIT     = 16'h0030;

  // The pattern word of the trials holds two fields, PRB 105-96 and the symbol bitmap.
  localparam logic [15:0] ADDR_PATTERN    = 16'h04BC;

  localparam logic [31:0] CONFIGURED = 32'h8000_0000;
  localparam logic [31:0] CORE_BIT   = 32'h20;
  localparam logic [31:0] REFUSED    = 32'h80;

  // the snapshot holds every register that a write can reach, in this order
  localparam int S_ID = 0, S_R0 = 1, S_WINDOW = 2, S_STATUS = 3, S_MASK = 4, S_LINK = 5, S_VERSION = 6,
                 S_CORE = 7, S_SHADOW = 8, S_ACTIVE = 12, S_PATTERN = 16, S_COMMIT = 17, SNAPSHOT = 18;

  // old and written values of each kind of write
  localparam int KINDS = 6;
  localparam int K_R0 = 0, K_WINDOW = 1, K_MASK = 2, K_SHADOW = 3, K_PATTERN = 4, K_COMMIT = 5;

  logic clk = 1'b0;
  logic board_rst = 1'b1;
  logic core_rst = 1'b1;
  logic sck = 1'b0;
  logic cs_n = 1'b1;
  logic [3:0] master_out = '0;
  logic master_oe = 1'b0;
  wire  [3:0] io;

  always #(CORE_PERIOD / 2.0) clk = !clk;

  // board pads, with the output delay the host samples behind
  logic [3:0] slave_out, pad_out = '0;
  logic       slave_oe, pad_oe = 1'b0;

  always @(slave_out) pad_out <= #(PAD_DELAY) slave_out;
  always @(slave_oe)  pad_oe  <= #(PAD_DELAY) slave_oe;

  assign io = master_oe ? master_out : 4'bzzzz;
  assign io = pad_oe ? pad_out : 4'bzzzz;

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
  logic [1:0] rx_aligned = 2'b11, rx_clock_present = 2'b11;
  logic       timing_locked = 1'b1, tx_running = 1'b1;

  crs_cfg_t [3:0] crs_active;
  logic [3:0]  configured;
  logic [15:0] r0, window;
  logic        irq;

  // The planted fault resets the register file with the core, as release 1.1 did.
  logic file_rst;
`ifdef HOST_RESET_TB_PLANT
  assign file_rst = board_rst || core_rst;
`else
  assign file_rst = board_rst;
`endif

  // The margining ports stay quiet, and the clock monitor is left out.
  qspi_slave spi (.*, .io_in(io), .io_out(slave_out), .io_oe(slave_oe), .rst(board_rst), .mon_rst(board_rst),
                  .mon_req_toggle(), .mon_req_write(), .mon_req_addr(), .mon_req_wdata(), .mon_read_data('0));

  host_regs regs (.*, .board_rst(file_rst), .fill_we(), .fill_addr(), .fill_data(), .pattern_current(),
                  .pattern_used('0), .rx_margin_data(), .rx_margin_taken('0), .rx_margin_status('0),
                  .tx_margin_data(), .tx_margin_taken('0), .tx_margin_status('0), .rx_snap_lane('0),
                  .rx_snap_bits('0), .tx_discard('0));

  int errors = 0;
  int reported = 0;

  task automatic fail(input string text);
    errors++;
    if (reported < 40) $display("FAIL %s", text);
    reported++;
  endtask

  // QSPI host, mode 0 on four lines
  task automatic sample(output logic [3:0] nibble);
    nibble = pad_oe ? io : 4'hx;
  endtask

  `include "qspi_host.svh"

  function automatic logic [15:0] shadow_address(input int carrier);
    shadow_address = 16'h0100 + 16'(64 * carrier);
  endfunction

  // read every register that a write can reach
  task automatic snapshot(output logic [31:0] value [SNAPSHOT]);
    qspi_read(ADDR_ID, value[S_ID]);
    qspi_read(ADDR_R0, value[S_R0]);
    qspi_read(ADDR_WINDOW, value[S_WINDOW]);
    qspi_read(ADDR_IRQ_STATUS, value[S_STATUS]);
    qspi_read(ADDR_IRQ_MASK, value[S_MASK]);
    qspi_read(ADDR_LINK, value[S_LINK]);
    qspi_read(ADDR_VERSION, value[S_VERSION]);
    qspi_read(ADDR_CORE_RESET, value[S_CORE]);
    for (int c = 0; c < 4; c++) begin
      qspi_read(shadow_address(c), value[S_SHADOW + c]);
      qspi_read(shadow_address(c) + 16'h4, value[S_ACTIVE + c]);
    end
    qspi_read(ADDR_PATTERN, value[S_PATTERN]);
    qspi_read(ADDR_COMMIT, value[S_COMMIT]);
  endtask

  function automatic string slot_name(input int s);
    case (s)
      S_ID: slot_name = "ID";
      S_R0: slot_name = "R0";
      S_WINDOW: slot_name = "WINDOW";
      S_STATUS: slot_name = "IRQ_STATUS";
      S_MASK: slot_name = "IRQ_MASK";
      S_LINK: slot_name = "LINK_STATUS";
      S_VERSION: slot_name = "VERSION";
      S_CORE: slot_name = "CORE_RESET";
      S_PATTERN: slot_name = "pattern word";
      S_COMMIT: slot_name = "COMMIT_STATUS";
      default: slot_name = $sformatf("%s %0d", s < S_ACTIVE ? "CRS_SHADOW" : "CRS_ACTIVE",
                                     s < S_ACTIVE ? s - S_SHADOW : s - S_ACTIVE);
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      K_R0: kind_name = "R0";
      K_WINDOW: kind_name = "WINDOW";
      K_MASK: kind_name = "IRQ_MASK";
      K_SHADOW: kind_name = "CRS_SHADOW 1";
      K_PATTERN: kind_name = "pattern word";
      default: kind_name = "COMMIT";
    endcase
  endfunction

  // configuration before each trial
  function automatic logic [31:0] first_shadow(input int carrier);
    case (carrier)
      0: first_shadow = 32'h0096_1921;
      1: first_shadow = 32'h012C_3242;
      2: first_shadow = 32'h0096_1904;
      default: first_shadow = 32'h027C_6400;
    endcase
  endfunction

  localparam logic [31:0] OLD_R0 = 32'd9000, NEW_R0 = 32'd12345;
  localparam logic [31:0] OLD_WINDOW = 32'd200, NEW_WINDOW = 32'd3210;
  localparam logic [31:0] OLD_MASK = 32'h04, NEW_MASK = 32'h5A;
  localparam logic [31:0] NEW_SHADOW = 32'h0A7E_3654;
  localparam logic [31:0] OLD_PATTERN = 32'h1234_0155, NEW_PATTERN = 32'h2A5C_03C3;

  function automatic logic [15:0] kind_address(input int kind);
    case (kind)
      K_R0: kind_address = ADDR_R0;
      K_WINDOW: kind_address = ADDR_WINDOW;
      K_MASK: kind_address = ADDR_IRQ_MASK;
      K_SHADOW: kind_address = shadow_address(1);
      K_PATTERN: kind_address = ADDR_PATTERN;
      default: kind_address = ADDR_CONTROL;
    endcase
  endfunction

  function automatic logic [31:0] kind_data(input int kind);
    case (kind)
      K_R0: kind_data = NEW_R0;
      K_WINDOW: kind_data = NEW_WINDOW;
      K_MASK: kind_data = NEW_MASK;
      K_SHADOW: kind_data = NEW_SHADOW;
      K_PATTERN: kind_data = NEW_PATTERN;
      default: kind_data = 32'h1;
    endcase
  endfunction

  // board reset, with the core reset that it causes
  task automatic board_reset();
    board_rst = 1'b1;
    core_rst = 1'b1;
    repeat (4) @(posedge clk);
    #0.5;
    board_rst = 1'b0;
    core_rst = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // Load the old values. A COMMIT trial starts unconfigured, every other trial from a COMMIT.
  task automatic load(input int kind);
    qspi_write(ADDR_R0, OLD_R0);
    qspi_write(ADDR_WINDOW, OLD_WINDOW);
    qspi_write(ADDR_IRQ_MASK, OLD_MASK);
    for (int c = 0; c < 4; c++) qspi_write(shadow_address(c), first_shadow(c));
    qspi_write(ADDR_PATTERN, OLD_PATTERN);
    if (kind != K_COMMIT) qspi_write(ADDR_CONTROL, 32'h1);
  endtask

  // watch the register ports for the edge at which a write lands
  int   landed = -1;
  real  start_time;

  task automatic watch_ports(input int kind);
    logic [15:0] r0_before, window_before;
    logic [3:0]  configured_before;
    r0_before = r0;
    window_before = window;
    configured_before = configured;
    landed = -1;
    while ($realtime < start_time + 80.0 * CORE_PERIOD) begin
      @(posedge clk);
      #0.1;
      if (landed < 0 && ((kind == K_R0 && r0 != r0_before) || (kind == K_WINDOW && window != window_before)))
        landed = int'(($realtime - 0.1 - start_time) / CORE_PERIOD);
      if (landed < 0 && kind == K_COMMIT && configured != configured_before)
        landed = int'(($realtime - 0.1 - start_time) / CORE_PERIOD) - SWITCH_DELAY;
    end
  endtask

  // outcome of every trial, for the admission table
  logic [LAST_ASSERT:0] applied_long [KINDS];
  logic [LAST_ASSERT:0] applied_short [KINDS];
  int                   land_early [KINDS];
  int                   land_late [KINDS];

  // One trial: the write starts WRITE_AT cycles after an aligned edge, and the core reset asserts
  // RESET_PHASE into cycle k (k < 0: no reset) and lasts SHORT_RESET cycles or LONG_RESET_NS.
  task automatic trial(input int kind, input int k, input logic short_reset, output logic applied);
    logic [31:0] start_state [SNAPSHOT];
    logic [31:0] end_state [SNAPSHOT];
    logic [31:0] expect_status;
    logic        target_old, target_new, commit_old, commit_new;
    int          release_edge, early, late;
    string       what;

    board_reset();
    load(kind);
    snapshot(start_state);

    @(posedge clk);
    start_time = $realtime;
    release_edge = -1;
    fork
      begin
        #(real'(WRITE_AT) * CORE_PERIOD);
        qspi_write(kind_address(kind), kind_data(kind));
      end
      begin
        if (k >= 0) begin
          #((real'(k) + RESET_PHASE) * CORE_PERIOD);
          core_rst = 1'b1;
          if (short_reset) repeat (SHORT_RESET) @(posedge clk);
          else begin
            #(LONG_RESET_NS);
            @(posedge clk);
          end
          release_edge = int'(($realtime - start_time) / CORE_PERIOD);
          #0.5;
          core_rst = 1'b0;
        end
      end
      if (k < 0) watch_ports(kind);
    join
    #500;
    snapshot(end_state);

    // decide what the write did
    target_old = 1'b0;
    target_new = 1'b0;
    case (kind)
      K_R0: begin
        target_old = end_state[S_R0] == OLD_R0;
        target_new = end_state[S_R0] == NEW_R0;
      end
      K_WINDOW: begin
        target_old = end_state[S_WINDOW] == OLD_WINDOW;
        target_new = end_state[S_WINDOW] == NEW_WINDOW;
      end
      K_MASK: begin
        target_old = end_state[S_MASK] == OLD_MASK;
        target_new = end_state[S_MASK] == NEW_MASK;
      end
      K_SHADOW: begin
        target_old = end_state[S_SHADOW + 1] == start_state[S_SHADOW + 1];
        target_new = end_state[S_SHADOW + 1] == NEW_SHADOW;
      end
      K_PATTERN: begin
        target_old = end_state[S_PATTERN] == OLD_PATTERN;
        target_new = end_state[S_PATTERN] == NEW_PATTERN;
      end
      default: begin
        commit_old = end_state[S_COMMIT] == 32'h0;
        commit_new = end_state[S_COMMIT] == 32'h0F00;
        for (int c = 0; c < 4; c++) begin
          commit_old &= end_state[S_ACTIVE + c] == 32'h0 && !configured[c];
          commit_new &= end_state[S_ACTIVE + c] == (start_state[S_SHADOW + c] | CONFIGURED) && configured[c];
        end
        target_old = commit_old;
        target_new = commit_new;
      end
    endcase
    applied = target_new;
    what = $sformatf("%s write, core reset %s at cycle %0d", kind_name(kind),
                     k < 0 ? "none" : (short_reset ? "short" : "long"), k);

    if (!target_old && !target_new) begin
      fail($sformatf("%s: the written register holds neither its old nor its new value", what));
      for (int s = 0; s < SNAPSHOT; s++)
        if (end_state[s] !== start_state[s]) $display("     %s %08h, was %08h", slot_name(s), end_state[s], start_state[s]);
    end

    // every other register keeps its value, and the status and count follow the reset
    for (int s = 0; s < SNAPSHOT; s++) begin
      if (s == S_STATUS || s == S_CORE) continue;
      if ((kind == K_R0 && s == S_R0) || (kind == K_WINDOW && s == S_WINDOW) || (kind == K_MASK && s == S_MASK) ||
          (kind == K_SHADOW && s == S_SHADOW + 1) || (kind == K_PATTERN && s == S_PATTERN) ||
          (kind == K_COMMIT && ((s >= S_ACTIVE && s < S_ACTIVE + 4) || s == S_COMMIT)))
        continue;
      if (end_state[s] !== start_state[s])
        fail($sformatf("%s: %s changed from %08h to %08h", what, slot_name(s), start_state[s], end_state[s]));
    end
    expect_status = start_state[S_STATUS] | (k >= 0 ? CORE_BIT : 32'h0) | (target_new ? 32'h0 : REFUSED);
    if (end_state[S_STATUS] !== expect_status)
      fail($sformatf("%s: IRQ_STATUS %08h, expected %08h (%s)", what, end_state[S_STATUS], expect_status,
                     target_new ? "applied" : "refused"));
    if (end_state[S_CORE] !== start_state[S_CORE] + (k >= 0 ? 32'd1 : 32'd0))
      fail($sformatf("%s: CORE_RESET %0d after %0d", what, end_state[S_CORE], start_state[S_CORE]));

    // R0 and WINDOW stay in range, and the ports show the registers
    if (end_state[S_R0] < 32'd1000 || end_state[S_R0] > 32'd20000 || end_state[S_WINDOW] >= 32'd6000 ||
        end_state[S_WINDOW] + 32'd16 >= end_state[S_R0])
      fail($sformatf("%s: R0 %0d and WINDOW %0d out of range", what, end_state[S_R0], end_state[S_WINDOW]));
    if (32'(r0) !== end_state[S_R0] || 32'(window) !== end_state[S_WINDOW])
      fail($sformatf("%s: ports r0 %0d window %0d against the registers", what, r0, window));
    for (int c = 0; c < 4; c++)
      if ({4'h0, crs_active[c].lte_dc, 1'b0, crs_active[c].lte_rbs, 1'b0, crs_active[c].vshift, 1'b0,
           crs_active[c].ports} !== (end_state[S_ACTIVE + c] & ~CONFIGURED) || configured[c] !== end_state[S_ACTIVE + c][31])
        fail($sformatf("%s: carrier %0d port against CRS_ACTIVE %08h", what, c, end_state[S_ACTIVE + c]));

    // A write that lands well before the reset is applied, and one whose landing and the cycle
    // before it fall in the reset is refused. Within a cycle of those bounds either is allowed.
    early = land_early[kind];
    late = land_late[kind];
    if (k >= 0 && early > 0) begin
      if (k > late && !target_new)
        fail($sformatf("%s: refused although it landed by cycle %0d, before the reset", what, late));
      if (k <= early - 3 && release_edge >= late && !target_old)
        fail($sformatf("%s: applied although the core was in reset from cycle %0d to %0d around its landing at %0d",
                       what, k, release_edge, early));
      if (release_edge >= 0 && release_edge <= early - 4 && !target_new)
        fail($sformatf("%s: refused although the core left reset at cycle %0d, before its landing at %0d",
                       what, release_edge, early));
    end
    if (k < 0 && !target_new) fail($sformatf("%s: refused without a reset", what));
  endtask

  logic [31:0] value [SNAPSHOT];
  logic [31:0] word;
  logic        applied;

  initial begin
    $display("host writes at a core reset");
    board_reset();

    // the core reset that follows the board reset is not counted
    $display("-- start-up");
    snapshot(value);
    if (value[S_CORE] !== 32'd0 || value[S_STATUS] !== 32'd0 || value[S_ACTIVE] !== 32'd0 ||
        value[S_VERSION] !== 32'h0001_0004 || value[S_LINK][6] !== 1'b1 || value[S_R0] !== 32'd7650)
      fail($sformatf("after the board reset CORE_RESET %0d, IRQ_STATUS %08h, CRS_ACTIVE 0 %08h, VERSION %08h, LINK_STATUS %08h, R0 %0d",
                     value[S_CORE], value[S_STATUS], value[S_ACTIVE], value[S_VERSION], value[S_LINK], value[S_R0]));

    // reads during a core reset return the registers, and every write is refused and flagged
    $display("-- accesses during a core reset");
    load(K_R0);
    @(posedge clk);
    #1 core_rst = 1'b1;
    qspi_read(ADDR_R0, word);
    if (word !== OLD_R0) fail($sformatf("R0 read in a core reset %08h", word));
    qspi_read(ADDR_LINK, word);
    if (word[6] !== 1'b0) fail($sformatf("LINK_STATUS read in a core reset %08h, core running set", word));
    qspi_read(shadow_address(3) + 16'h4, word);
    if (word !== (first_shadow(3) | CONFIGURED)) fail($sformatf("CRS_ACTIVE 3 read in a core reset %08h", word));
    for (int kind = 0; kind < KINDS; kind++) qspi_write(kind_address(kind), kind_data(kind));

    // an input clock loss and a bad descriptor that reach the register file in the reset count
    @(negedge clk) clock_loss[1] = 1'b1;
    events[2].bad_desc = 1'b1;
    @(negedge clk) clock_loss[1] = 1'b0;
    events[2].bad_desc = 1'b0;
    #200;
    @(posedge clk);
    #0.5 core_rst = 1'b0;
    #500;
    snapshot(value);
    if (value[S_R0] !== OLD_R0 || value[S_WINDOW] !== OLD_WINDOW || value[S_MASK] !== OLD_MASK ||
        value[S_SHADOW + 1] !== first_shadow(1) || value[S_STATUS] !== (CORE_BIT | REFUSED | 32'h50) ||
        value[S_CORE] !== 32'd1 || value[S_ACTIVE + 1] !== (first_shadow(1) | CONFIGURED) ||
        value[S_PATTERN] !== OLD_PATTERN || value[S_COMMIT] !== 32'h0F00)
      fail($sformatf("writes in a core reset: R0 %0d WINDOW %0d IRQ_MASK %02h CRS_SHADOW 1 %08h IRQ_STATUS %02h CORE_RESET %0d",
                     value[S_R0], value[S_WINDOW], value[S_MASK], value[S_SHADOW + 1], value[S_STATUS], value[S_CORE]));
    qspi_read(16'h0218, word);
    if (word !== 32'd1) fail($sformatf("CLOCK_LOSS of link 1 %0d after a loss in a core reset", word));
    qspi_read(16'h019C, word);
    if (word !== 32'd1) fail($sformatf("BAD_DESC of carrier 2 %0d after a bad descriptor in a core reset", word));

    // An R0 or WINDOW left out of range, as a torn write would leave it, is set back to its
    // board-reset value when the core leaves reset. The value is forced onto the register through
    // its port while the core is in reset.
    $display("-- out-of-range R0 and WINDOW at a core reset");
    @(posedge clk);
    #1 core_rst = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    force regs.r0 = 16'd500;
    force regs.window = 16'd7000;
    #1;
    release regs.r0;
    release regs.window;
    repeat (4) @(posedge clk);
    #0.5 core_rst = 1'b0;
    #500;
    qspi_read(ADDR_R0, word);
    if (word !== 32'd7650) fail($sformatf("R0 %0d after a core reset that found it out of range", word));
    qspi_read(ADDR_WINDOW, word);
    if (word !== 32'd90) fail($sformatf("WINDOW %0d after a core reset that found it out of range", word));

    // An R0 write can leave WINDOW out of its range as well, until the next core reset
    qspi_write(ADDR_WINDOW, 32'd3210);
    qspi_write(ADDR_R0, 32'd3000);
    qspi_read(ADDR_WINDOW, word);
    if (word !== 32'd3210) fail($sformatf("WINDOW %0d after an R0 write below it", word));
    @(posedge clk);
    #1 core_rst = 1'b1;
    repeat (8) @(posedge clk);
    #0.5 core_rst = 1'b0;
    #500;
    qspi_read(ADDR_R0, word);
    if (word !== 32'd3000) fail($sformatf("R0 %0d after a core reset, 3000 written", word));
    qspi_read(ADDR_WINDOW, word);
    if (word !== 32'd90) fail($sformatf("WINDOW %0d after a core reset with R0 3000 below it", word));

    // find the cycle at which each write lands without a reset
    $display("-- landing of each write without a reset");
    for (int kind = 0; kind < KINDS; kind++) begin
      land_early[kind] = -1;
      land_late[kind] = -1;
      trial(kind, -1, 1'b0, applied);
      land_early[kind] = landed;
      land_late[kind] = landed;
      if (kind == K_R0 || kind == K_WINDOW || kind == K_COMMIT)
        $display("%s write lands at cycle %0d", kind_name(kind), landed);
    end

    // The IRQ_MASK, CRS_SHADOW and pattern writes have no port, so they are taken to land with
    // R0, give or take a cycle.
    if (land_early[K_R0] < WRITE_AT + 25 || land_early[K_WINDOW] < WRITE_AT + 25 || land_early[K_COMMIT] < WRITE_AT + 25)
      fail("a write landed before its QSPI transaction ended, or never");
    for (int kind = K_MASK; kind <= K_PATTERN; kind++) begin
      land_early[kind] = land_early[K_R0] - 1;
      land_late[kind] = land_late[K_R0] + 1;
    end

    // move the core reset across every cycle of each write
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("-- %s write against a core reset asserted at each cycle", kind_name(kind));
      for (int k = 0; k <= LAST_ASSERT; k++) begin
        trial(kind, k, 1'b0, applied);
        applied_long[kind][k] = applied;
        trial(kind, k, 1'b1, applied);
        applied_short[kind][k] = applied;
      end
    end

    // print the admission table: A applied, r refused, by the cycle the reset asserts
    $display("-- admission by reset cycle 0 to %0d, the write starting at %0d (A applied, r refused)", LAST_ASSERT,
             WRITE_AT);
    for (int kind = 0; kind < KINDS; kind++) begin
      string long_row, short_row;
      long_row = "";
      short_row = "";
      for (int k = 0; k <= LAST_ASSERT; k++) begin
        long_row = {long_row, applied_long[kind][k] ? "A" : "r"};
        short_row = {short_row, applied_short[kind][k] ? "A" : "r"};
      end
      $display("%-13s long  %s", kind_name(kind), long_row);
      $display("%-13s short %s", kind_name(kind), short_row);
    end

    if (errors != 0) $fatal(1, "FAIL host writes at a core reset, %0d errors", errors);
    $display("PASS host writes at a core reset");
    $finish;
  end

endmodule
