// Host register file

module host_regs
  import fallow_pkg::*;
(
  input  logic        clk,
  input  logic        board_rst,
  input  logic        core_rst,

  // request from the QSPI slave, held by the protocol
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic [31:0] read_data,

  // event pulses, all in this clock
  input  carrier_events_t [3:0] events,
  input  logic [3:0]  tx_late,
  input  logic [3:0]  rx_dropped,
  input  logic [1:0]  code_error,
  input  logic [1:0]  align_loss,
  input  logic [1:0]  clock_loss,
  input  logic        tx_clock_loss,
  input  logic        strobe_missing,
  input  logic        strobe_stray,
  input  logic        reacquire,

  // status levels
  input  logic [1:0]  rx_aligned,
  input  logic [1:0]  rx_clock_present,
  input  logic        timing_locked,
  input  logic        tx_running,

  // configuration
  output crs_cfg_t [3:0] crs_active,
  output logic [3:0]  configured,
  output logic [15:0] r0,
  output logic [15:0] window,
  output logic        irq,

  // pattern bank fills, the current banks and their use flags from the carrier cores
  output logic [3:0]       fill_we,
  output logic [3:0][5:0]  fill_addr,
  output logic [3:0][31:0] fill_data,
  output logic [3:0]       pattern_current,
  input  logic [3:0][1:0]  pattern_used,

  // link margining, the source sides of the level exchanges to the link domains
  output logic [1:0][66:0]      rx_margin_data,
  input  logic [1:0][66:0]      rx_margin_taken,
  input  logic [1:0][18:0]      rx_margin_status,
  output logic [17:0]           tx_margin_data,
  input  logic [17:0]           tx_margin_taken,
  input  logic [7:0]            tx_margin_status,

  // snapshots held in the link domains, and discarded frames in this clock
  input  logic [1:0][7:0][18:0] rx_snap_lane,
  input  logic [1:0][31:0]      rx_snap_bits,
  input  logic [1:0]            tx_discard
);

  localparam logic [31:0] ID_VALUE      = 32'h4652_4D31;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0004;
  localparam int COUNTERS = 11;

  // write ranges of R0 and WINDOW
  localparam int R0_MIN        = 1000;
  localparam int R0_MAX        = 20000;
  localparam int WINDOW_LIMIT  = 6000;
  localparam int WINDOW_MARGIN = 16;

  // Every flop of this file resets with the board reset alone. The core reset is only read, and
  // only through the synchronizer below.

  // follow the core reset
  // The core reset asserts asynchronously and the flag gates the write enable of every register,
  // so it takes two flops: one flop left metastable could let part of a write through. The cost
  // is a cycle, so a write is judged on the core state two cycles before it is applied.
  logic core_running, core_running_last, core_has_run, core_reset_end;

  sync_bits core_state_sync (
    .clk(clk),
    .rst(board_rst),
    .d(!core_rst),
    .q(core_running)
  );

  // The first release after the board reset is the start-up, not a core reset of its own.
  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      core_running_last <= 1'b0;
      core_has_run      <= 1'b0;
    end else begin
      core_running_last <= core_running;
      if (core_running) core_has_run <= 1'b1;
    end
  end

  assign core_reset_end = core_running && !core_running_last && core_has_run;

  // capture the request toggle
  logic toggle_seen, toggle_last, request;

  sync_bits request_sync (
    .clk(clk),
    .rst(board_rst),
    .d(req_toggle),
    .q(toggle_seen)
  );

  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) toggle_last <= 1'b0;
    else           toggle_last <= toggle_seen;
  end

  assign request = toggle_seen ^ toggle_last;

  // latch the held request
  logic        access, access_write;
  logic [15:0] access_addr;
  logic [31:0] access_data;

  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      access       <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      access_data  <= '0;
    end else begin
      access <= request;
      if (request) begin
        access_write <= req_write;
        access_addr  <= req_addr;
        access_data  <= req_wdata;
      end
    end
  end

  // admit or refuse the write whole
  logic write, refused;

  assign write   = access && access_write && core_running;
  assign refused = access && access_write && !core_running;

  // decode the carrier block
  logic       carrier_space;
  logic [1:0] carrier_index;
  logic [3:0] carrier_word;

  // Unaligned addresses match no register.
  assign carrier_space = access_addr[15:8] == 8'h01 && access_addr[1:0] == 2'd0;
  assign carrier_index = access_addr[7:6];
  assign carrier_word  = access_addr[5:2];

  // decode the pattern shadows
  logic        pattern_space;
  logic [1:0]  pattern_carrier;
  logic [4:0]  pattern_word;
  logic [6:0]  pattern_index;
  logic [31:0] pattern_keep;

  assign pattern_space   = access_addr[15:9] == 7'h02 && access_addr[1:0] == 2'd0;
  assign pattern_carrier = access_addr[8:7];
  assign pattern_word    = access_addr[6:2];
  assign pattern_index   = access_addr[8:2];

  // keep the bits that the word defines
  assign pattern_keep = !pattern_word[4] ? ((pattern_word[1:0] == 2'd3) ? 32'h3FFF_03FF : 32'hFFFF_FFFF) :
                        pattern_word[0] ? 32'h3FFF_0FFF : 32'h0003_7F7F;

  // configuration registers
  crs_cfg_t [3:0] crs_shadow;
  logic [7:0] irq_status, irq_mask;

  function automatic logic [31:0] pack_crs(crs_cfg_t value);
    pack_crs = {4'h0, value.lte_dc, 1'b0, value.lte_rbs, 1'b0, value.vshift, 1'b0, value.ports};
  endfunction

  // check R0 and WINDOW against their write ranges
  // An R0 that is set back in the same cycle becomes the default, which every WINDOW below the
  // limit fits, so the two compares run side by side instead of one after the other.
  logic r0_legal, window_legal;

  assign r0_legal     = r0 >= 16'(R0_MIN) && r0 <= 16'(R0_MAX);
  assign window_legal = window < 16'(WINDOW_LIMIT) &&
                        (!r0_legal || 17'(window) + 17'(WINDOW_MARGIN) < 17'(r0));

  if (R0_DEFAULT <= WINDOW_LIMIT + WINDOW_MARGIN) begin : g_window_check
    $error("host_regs: the default R0 must exceed every legal WINDOW by the margin");
  end

  // Out-of-range R0 and WINDOW writes are ignored so that the release schedule stays legal. A later
  // R0 write can still leave WINDOW outside its range, and a fault can corrupt either, so both are
  // checked again while the core is in reset, before it loads them.
  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      r0         <= 16'(R0_DEFAULT);
      window     <= 16'(WINDOW_DEFAULT);
      irq_mask   <= '0;
      crs_shadow <= '0;
    end else if (!core_running) begin
      if (!r0_legal)     r0     <= 16'(R0_DEFAULT);
      if (!window_legal) window <= 16'(WINDOW_DEFAULT);
    end else if (write) begin
      case (access_addr)
        16'h0008:
          if (access_data >= 32'(R0_MIN) && access_data <= 32'(R0_MAX)) r0 <= access_data[15:0];
        16'h000C:
          if (access_data < 32'(WINDOW_LIMIT) && access_data + 32'(WINDOW_MARGIN) < 32'(r0))
            window <= access_data[15:0];
        16'h0014: irq_mask <= access_data[7:0];
        default: ;
      endcase
      if (carrier_space && carrier_word == 4'd0)
        crs_shadow[carrier_index] <= {access_data[2:0], access_data[6:4],
                                      access_data[14:8], access_data[27:16]};
    end
  end

  // decode the margining block
  logic       margin_space, lane_space, trim_space;
  logic [3:0] margin_lane;

  assign margin_space = access_addr[15:8] == 8'h06 && access_addr[1:0] == 2'd0;
  assign lane_space   = margin_space && access_addr[7:6] != 2'd0 && access_addr[7:6] != 2'd3;
  assign trim_space   = lane_space && !access_addr[7];
  assign margin_lane  = access_addr[5:2];

  // test modes, trims and snapshot requests
  // These are levels that the level exchanges carry round after round, so every link domain
  // takes them again after a reset of its own. A snapshot request flips the link's toggle.
  // The trims are kept by link and lane number, 8 l + i.
  logic [1:0]  rx_test, tx_test, snap_toggle, snap_clear;
  logic [7:0]  rx_trim [16];
  logic [15:0] tx_trim;
  logic        snap_link, snap_link_clear;

  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      rx_test         <= '0;
      tx_test         <= '0;
      for (int k = 0; k < 16; k++) rx_trim[k] <= '0;
      tx_trim         <= '0;
      snap_toggle     <= '0;
      snap_clear      <= '0;
      snap_link       <= 1'b0;
      snap_link_clear <= 1'b0;
    end else if (write) begin
      if (access_addr == 16'h0600) begin
        rx_test <= access_data[1:0];
        tx_test <= access_data[5:4];
      end
      if (access_addr == 16'h0608) begin
        snap_toggle[access_data[0]] <= !snap_toggle[access_data[0]];
        snap_clear[access_data[0]]  <= access_data[1];
        snap_link                   <= access_data[0];
        snap_link_clear             <= access_data[1];
      end
      if (access_addr == 16'h060C) tx_trim <= access_data[15:0];
      if (trim_space) rx_trim[margin_lane] <= access_data[7:0];
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_margin_data
    for (genvar i = 0; i < 8; i++) begin : g_lane
      assign rx_margin_data[l][8 * i +: 8] = rx_trim[8 * l + i];
    end
    assign rx_margin_data[l][66:64] = {snap_clear[l], snap_toggle[l], rx_test[l]};
  end

  assign tx_margin_data = {tx_trim, tx_test};

  // judge what the link domains took
  // A trim counts as applied when the last completed round took exactly the register's trims
  // and the link reported its controllers settled in that round. The 64-bit compare is
  // registered, which delays the status by one cycle.
  logic [1:0]  rx_applied, tx_applied, snap_done, rx_test_taken, tx_test_active;
  logic [15:0] rx_reached, rx_limit;

  for (genvar l = 0; l < 2; l++) begin : g_margin_status
    always_ff @(posedge clk or posedge board_rst) begin
      if (board_rst) begin
        rx_applied[l] <= 1'b0;
        tx_applied[l] <= 1'b0;
      end else begin
        rx_applied[l] <= rx_margin_taken[l][63:0] == rx_margin_data[l][63:0] && rx_margin_status[l][17];
        tx_applied[l] <= tx_margin_taken[2 + 8 * l +: 8] == tx_trim[8 * l +: 8] && tx_margin_status[6 + l];
      end
    end

    assign snap_done[l]          = rx_margin_status[l][18] == snap_toggle[l];
    assign rx_test_taken[l]      = rx_margin_status[l][16];
    assign rx_reached[8 * l +: 8] = rx_margin_status[l][7:0];
    assign rx_limit[8 * l +: 8]   = rx_margin_status[l][15:8];
  end

  assign tx_test_active = tx_margin_status[1:0];

  // The status reports the test modes, so their taken copies are not compared.
  logic unused_taken;
  assign unused_taken = ^{tx_margin_taken[1:0], rx_margin_taken[1][66:64], rx_margin_taken[0][66:64]};

  // commit the CRS and the pattern tables
  // Every COMMIT write loads a carrier's pending CRS copy. The take moves the COMMIT's value into
  // the fill's own copy, which the switch applies together with the new bank, so a COMMIT that
  // arrives during a fill changes only its pending copy.
  logic             commit;
  logic [3:0]       commit_pending, commit_take, pattern_refused, fill_running, fill_switch;
  logic [127:0]     pattern_written;
  logic [31:0]      pattern_data;
  crs_cfg_t [3:0]   crs_taken, crs_fill;

  assign commit       = write && access_addr == 16'h0004 && access_data[0];
  assign pattern_data = access_data & pattern_keep;

  for (genvar c = 0; c < 4; c++) begin : g_pattern
    pattern_tables tables (
      .clk(clk),
      .rst(board_rst),
      .commit(commit),
      .write(write && pattern_space && pattern_carrier == 2'(c)),
      .write_word(pattern_word),
      .write_data(pattern_data),
      .refused(pattern_refused[c]),
      .written(pattern_written[32*c +: 32]),
      .used(pattern_used[c]),
      .current(pattern_current[c]),
      .pending(commit_pending[c]),
      .take(commit_take[c]),
      .filling(fill_running[c]),
      .switching(fill_switch[c]),
      .fill_we(fill_we[c]),
      .fill_addr(fill_addr[c]),
      .fill_data(fill_data[c])
    );

    always_ff @(posedge clk or posedge board_rst)
      if (board_rst) begin
        crs_taken[c]  <= '0;
        crs_fill[c]   <= '0;
        crs_active[c] <= '0;
        configured[c] <= 1'b0;
      end else begin
        if (commit) crs_taken[c] <= crs_shadow[c];
        if (commit_take[c]) crs_fill[c] <= commit ? crs_shadow[c] : crs_taken[c];
        if (fill_switch[c]) begin
          crs_active[c] <= crs_fill[c];
          configured[c] <= 1'b1;
        end
      end
  end

  // mirror the pattern shadows for read back
  // One block RAM holds the shadow words of all carriers as they read back, written on the same
  // accepted writes as the shadow flops. The board reset cannot clear it, so a word whose written
  // flag is clear reads 0 instead.
  logic [31:0] pattern_mirror [128];
  logic [31:0] mirror_value;
  logic        mirror_written, mirror_write;

  assign mirror_write = write && pattern_space && !commit_pending[pattern_carrier];

  always_ff @(posedge clk)
    if (mirror_write) pattern_mirror[pattern_index] <= pattern_data;

  always_ff @(posedge clk)
    if (access && !access_write) mirror_value <= pattern_mirror[pattern_index];

  always_ff @(posedge clk or posedge board_rst)
    if (board_rst)   mirror_written <= 1'b0;
    else if (access) mirror_written <= pattern_written[pattern_index];

  // retime every event twice
  // The event sources reset with the core, which can clear a pulse part way through a cycle or
  // glitch a toggle output, so only the first stage can catch it. The counters and the status
  // bits all take the second.
  typedef struct packed {
    carrier_events_t [3:0] carrier;
    logic [3:0]            tx_late;
    logic [3:0]            rx_dropped;
    logic [1:0]            code_error;
    logic [1:0]            align_loss;
    logic [1:0]            clock_loss;
    logic                  tx_clock_loss;
    logic                  strobe_missing;
    logic                  strobe_stray;
    logic                  reacquire;
    logic [1:0]            tx_discard;
  } event_set_t;

  event_set_t            event_in;
  (* async_reg = "true" *) event_set_t event_meta, event_seen;
  carrier_events_t [3:0] carrier_seen;

  assign event_in = {events, tx_late, rx_dropped, code_error, align_loss, clock_loss, tx_clock_loss,
                     strobe_missing, strobe_stray, reacquire, tx_discard};

  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      event_meta <= '0;
      event_seen <= '0;
    end else begin
      event_meta <= event_in;
      event_seen <= event_meta;
    end
  end

  assign carrier_seen = event_seen.carrier;

  // count events
  logic [31:0] carrier_count [4][COUNTERS];
  logic [31:0] link_count [2][3];
  logic [31:0] strobe_count [3];
  logic [31:0] core_reset_count;

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    logic [COUNTERS-1:0][1:0] step;
    carrier_events_t          seen;

    assign seen = carrier_seen[c];

    assign step[0] = 2'(seen.desc_bound);
    assign step[1] = 2'(seen.desc_dropped);
    assign step[2] = 2'(seen.cb_dropped);
    assign step[3] = 2'(seen.slot_empty);
    assign step[4] = 2'(seen.slot_error);
    assign step[5] = 2'(seen.bad_desc);
    assign step[6] = 2'(event_seen.tx_late[c]);
    assign step[7] = 2'(seen.crc_error);
    assign step[8] = 2'(seen.overflow);
    assign step[9] = 2'(seen.missing_cb);
    assign step[10] = 2'(event_seen.rx_dropped[c]);

    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
      always_ff @(posedge clk or posedge board_rst) begin
        if (board_rst) carrier_count[c][k] <= '0;
        else           carrier_count[c][k] <= carrier_count[c][k] + 32'(step[k]);
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_link
    logic [2:0] step;

    assign step = {event_seen.clock_loss[l], event_seen.align_loss[l], event_seen.code_error[l]};

    for (genvar k = 0; k < 3; k++) begin : g_counter
      always_ff @(posedge clk or posedge board_rst) begin
        if (board_rst) link_count[l][k] <= '0;
        else           link_count[l][k] <= link_count[l][k] + 32'(step[k]);
      end
    end
  end

  logic [2:0] strobe_step;
  assign strobe_step = {event_seen.reacquire, event_seen.strobe_stray, event_seen.strobe_missing};

  for (genvar k = 0; k < 3; k++) begin : g_strobe
    always_ff @(posedge clk or posedge board_rst) begin
      if (board_rst) strobe_count[k] <= '0;
      else           strobe_count[k] <= strobe_count[k] + 32'(strobe_step[k]);
    end
  end

  logic [31:0] discard_count [2];

  for (genvar l = 0; l < 2; l++) begin : g_discard
    always_ff @(posedge clk or posedge board_rst) begin
      if (board_rst) discard_count[l] <= '0;
      else           discard_count[l] <= discard_count[l] + 32'(event_seen.tx_discard[l]);
    end
  end

  // The core reset end comes from the synchronizer, already two board flops from the core.
  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) core_reset_count <= '0;
    else           core_reset_count <= core_reset_count + 32'(core_reset_end);
  end

  // interrupt status
  // A new event wins over a clear of the same bit in the same cycle.
  logic [7:0] irq_set;
  logic       any_error, any_late, any_bad;

  always_comb begin
    any_error = 1'b0;
    any_late  = |event_seen.tx_late;
    any_bad   = 1'b0;
    for (int c = 0; c < 4; c++) begin
      any_error |= carrier_seen[c].slot_error;
      any_bad   |= carrier_seen[c].bad_desc;
    end
  end

  assign irq_set = {refused || pattern_refused != '0, any_bad, core_reset_end,
                    |event_seen.clock_loss || event_seen.tx_clock_loss, |event_seen.align_loss,
                    event_seen.strobe_missing | event_seen.strobe_stray, any_late, any_error};

  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      irq_status <= '0;
      irq       <= 1'b0;
    end else begin
      if (write && access_addr == 16'h0010)
        irq_status <= (irq_status & ~access_data[7:0]) | irq_set;
      else
        irq_status <= irq_status | irq_set;
      irq <= |(irq_status & irq_mask);
    end
  end

  // read back
  // The read mux is split over two registered stages to meet timing. The QSPI dummy cycles
  // leave room for several more core cycles than the read takes.
  logic [3:0][31:0] word_value;
  logic [31:0]      other_value, lane_value;
  logic             read_stage, stage_carrier, stage_pattern, stage_lane;
  logic [1:0]       stage_index;

  for (genvar c = 0; c < 4; c++) begin : g_read
    always_ff @(posedge clk or posedge board_rst) begin
      if (board_rst) begin
        word_value[c] <= '0;
      end else if (access) begin
        case (carrier_word)
          4'd0:    word_value[c] <= pack_crs(crs_shadow[c]);
          4'd1:    word_value[c] <= pack_crs(crs_active[c]) | {configured[c], 31'h0};
          default: word_value[c] <= (carrier_word < 4'd2 + 4'(COUNTERS))
                                    ? carrier_count[c][carrier_word - 4'd2] : '0;
        endcase
      end
    end
  end

  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      other_value <= '0;
    end else if (access) begin
      if (access_addr[15:5] == 11'h010 && access_addr[3:2] != 2'd3 && access_addr[1:0] == 2'd0) begin
        other_value <= link_count[access_addr[4]][access_addr[3:2]];
      end else begin
        case (access_addr)
          16'h0000: other_value <= ID_VALUE;
          16'h0008: other_value <= 32'(r0);
          16'h000C: other_value <= 32'(window);
          16'h0010: other_value <= 32'(irq_status);
          16'h0014: other_value <= 32'(irq_mask);
          16'h0018: other_value <= {25'h0, core_running, tx_running, timing_locked, rx_clock_present,
                                    rx_aligned};
          16'h001C: other_value <= VERSION_VALUE;
          16'h0020: other_value <= strobe_count[0];
          16'h0024: other_value <= strobe_count[1];
          16'h0028: other_value <= strobe_count[2];
          16'h002C: other_value <= core_reset_count;
          16'h0030: other_value <= {20'h0, pattern_current, 4'h0, commit_pending | fill_running};
          16'h0600: other_value <= {26'h0, tx_test, 2'h0, rx_test};
          16'h0604: other_value <= {14'h0, snap_done, 2'h0, tx_applied, 2'h0, rx_applied, 2'h0, tx_test_active,
                                    2'h0, rx_test_taken};
          16'h0608: other_value <= {23'h0, snap_done[snap_link], 6'h0, snap_link_clear, snap_link};
          16'h060C: other_value <= {10'h0, tx_margin_status[5:4], 2'h0, tx_margin_status[3:2], tx_trim};
          16'h0610: other_value <= discard_count[0];
          16'h0614: other_value <= discard_count[1];
          16'h06C0: other_value <= rx_snap_bits[0];
          16'h06C4: other_value <= rx_snap_bits[1];
          default:  other_value <= '0;
        endcase
      end
    end
  end

  // The snapshot registers are held data of the link domains, stable from the snapshot edge
  // until the next request, so they are read straight into this stage.
  logic [18:0] snap_lane [16];

  for (genvar l = 0; l < 2; l++) begin : g_snap_lane
    for (genvar i = 0; i < 8; i++) begin : g_lane
      assign snap_lane[8 * l + i] = rx_snap_lane[l][i];
    end
  end

  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst)
      lane_value <= '0;
    else if (access)
      lane_value <= access_addr[7] ? 32'(snap_lane[margin_lane])
                                   : {14'h0, rx_limit[margin_lane], rx_reached[margin_lane], 8'h0,
                                      rx_trim[margin_lane]};
  end

  // A read during the board reset returns all ones because read_data resets to that value.
  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      read_stage    <= 1'b0;
      stage_carrier <= 1'b0;
      stage_pattern <= 1'b0;
      stage_lane    <= 1'b0;
      stage_index   <= '0;
      read_data     <= '1;
    end else begin
      read_stage <= access && !access_write;
      if (access) begin
        stage_carrier <= carrier_space;
        stage_pattern <= pattern_space;
        stage_lane    <= lane_space;
        stage_index   <= carrier_index;
      end
      if (read_stage)
        read_data <= stage_pattern ? (mirror_written ? mirror_value : '0) :
                     stage_carrier ? word_value[stage_index] :
                     stage_lane    ? lane_value : other_value;
    end
  end

endmodule
