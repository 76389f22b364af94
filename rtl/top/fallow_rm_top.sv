// Rate matcher top level

module fallow_rm_top
  import fallow_pkg::*;
(
  input  logic       clk_ref,
  input  logic       rst_n,
  input  logic       slot_strobe,
  output logic       irq,

  input  logic       qspi_sck,
  input  logic       qspi_cs_n,
  inout  wire  [3:0] qspi_io,

  input  logic       rx0_clk,
  input  logic [7:0] rx0_data,
  input  logic       rx1_clk,
  input  logic [7:0] rx1_data,
  output logic [3:0] rdy,

  output logic       tx0_clk,
  output logic [3:0] tx0_data,
  output logic       tx1_clk,
  output logic [3:0] tx1_data
);

  localparam int RX_FW = 67;
  localparam int RX_BW = 19;
  localparam int TX_FW = 18;
  localparam int TX_BW = 8;

  // reference PLLs
  logic clk_ref_global;
  logic clk_core, core_locked;
  logic clk_tx_edge, tx_locked;

  clock_plls plls (
    .clk_ref(clk_ref),
    .clk_ref_global(clk_ref_global),
    .clk_core(clk_core),
    .core_locked(core_locked),
    .clk_tx_edge(clk_tx_edge),
    .tx_locked(tx_locked)
  );

  // board and core resets
  // The reference domain runs the link clock controllers and is reset only by the pin and at
  // configuration, so a PLL A lock loss resets the core alone and the links keep running. The
  // board reset of the core clock holds what a core reset alone must keep: the register file, the
  // host request path into it and the clock status.
  logic ref_rst, board_rst, core_rst;

  reset_sync ref_reset (
    .clk(clk_ref_global),
    .rst_in(!rst_n),
    .rst_out(ref_rst)
  );

  reset_sync board_reset (
    .clk(clk_core),
    .rst_in(!rst_n),
    .rst_out(board_rst)
  );

  reset_sync core_reset (
    .clk(clk_core),
    .rst_in(!rst_n || !core_locked),
    .rst_out(core_rst)
  );

  // clock status bridge
  // Either reset clears both ends of the clock-loss toggles, so neither end can keep a stale
  // toggle that counts a false loss. The core end takes the board reset, so a link clock lost
  // during a core reset alone is still counted.
  logic ref_status_rst, core_status_rst;

  reset_bridge status_bridge (
    .a_clk(clk_ref_global),
    .a_rst(ref_rst),
    .b_clk(clk_core),
    .b_rst(board_rst),
    .a_rst_x(ref_status_rst),
    .b_rst_x(core_status_rst)
  );

  // on-chip oscillator for the clock monitor
  // The monitor must run and answer the host without the reference, so its reset comes from the
  // pin alone, released on the oscillator clock, never from the board reset of clk_core.
  logic osc_clk, osc_rst;

  OSCG #(.DIV(4)) oscillator (
    .OSC(osc_clk)
  );

  reset_sync osc_reset (
    .clk(osc_clk),
    .rst_in(!rst_n),
    .rst_out(osc_rst)
  );

  // free toggle counters for the monitor
  // Neither counter has a reset, so the monitor watches each clock through every reset.
  logic [3:0] ref_count, core_count;

  initial begin
    ref_count  = '0;
    core_count = '0;
  end

  always_ff @(posedge clk_ref_global) ref_count <= ref_count + 4'd1;
  always_ff @(posedge clk_core)       core_count <= core_count + 4'd1;

  logic tx_locked_ref;

  sync_bits tx_lock_sync (
    .clk(clk_ref_global),
    .rst(ref_rst),
    .d(tx_locked),
    .q(tx_locked_ref)
  );

  // input link clocks and capture
  logic [1:0]       rx_clk_pin;
  logic [1:0][7:0]  rx_data_pin;
  logic [1:0]       rx_word_clk;
  logic [1:0]       rx_rst;
  logic [1:0]       rx_running;
  logic [1:0]       rx_clock_lost;
  logic [1:0]       rx_running_core;
  logic [1:0]       rx_clock_lost_core;
  logic [1:0][31:0] rx_lane_bits;
  logic [1:0][7:0]  rx_delay_loadn, rx_delay_move, rx_delay_direction, rx_delay_cflag;

  assign rx_clk_pin  = {rx1_clk, rx0_clk};
  assign rx_data_pin = {rx1_data, rx0_data};

  for (genvar l = 0; l < 2; l++) begin : g_rx_clock
    logic stop, divider_reset;

    link_clock_control control (
      .clk(clk_ref_global),
      .rst(ref_rst),
      .clock_ok(1'b1),
      .word_clk(rx_word_clk[l]),
      .stop(stop),
      .divider_reset(divider_reset),
      .running(rx_running[l]),
      .lost_pulse(rx_clock_lost[l]),
      .link_rst(rx_rst[l])
    );

    rx_phy #(.BRIDGED(l == 1)) phy (
      .clk_pin(rx_clk_pin[l]),
      .data_pin(rx_data_pin[l]),
      .stop(stop),
      .divider_reset(divider_reset),
      .word_clk(rx_word_clk[l]),
      .lane_bits(rx_lane_bits[l]),
      .delay_loadn(rx_delay_loadn[l]),
      .delay_move(rx_delay_move[l]),
      .delay_direction(rx_delay_direction[l]),
      .delay_cflag(rx_delay_cflag[l])
    );

    // clock status into the core
    sync_bits running_sync (
      .clk(clk_core),
      .rst(board_rst),
      .d(rx_running[l]),
      .q(rx_running_core[l])
    );

    toggle_sync clock_loss_sync (
      .src_clk(clk_ref_global),
      .src_rst(ref_status_rst),
      .src_pulse(rx_clock_lost[l]),
      .dst_clk(clk_core),
      .dst_rst(core_status_rst),
      .dst_pulse(rx_clock_lost_core[l])
    );
  end

  // output link clocks and serializers
  logic             tx_word_clk;
  logic             tx_domain_rst, tx_rst;
  logic             tx_running;
  logic             tx_clock_lost;
  logic             tx_stop, tx_divider_reset;
  logic [1:0][15:0] tx_lane_bits;
  logic [1:0]       tx_clk_pin;
  logic [1:0][3:0]  tx_data_pin;

  assign {tx1_clk, tx0_clk}   = tx_clk_pin;
  assign {tx1_data, tx0_data} = tx_data_pin;

  link_clock_control tx_clock (
    .clk(clk_ref_global),
    .rst(ref_rst),
    .clock_ok(tx_locked_ref),
    .word_clk(tx_word_clk),
    .stop(tx_stop),
    .divider_reset(tx_divider_reset),
    .running(tx_running),
    .lost_pulse(tx_clock_lost),
    .link_rst(tx_domain_rst)
  );

  // transmit margin control
  // It runs on the domain reset alone and trims both clock lanes before anything else of the
  // domain leaves reset, so no frame starts on an untrimmed clock lane.
  logic [TX_FW-1:0] tx_margin_ctl, tx_margin_taken, tx_margin_dst;
  logic [TX_BW-1:0] tx_margin_status, tx_margin_dst_status;
  logic             tx_margin_load, tx_margin_valid, tx_margin_ready;
  logic [1:0]       tx_clock_loadn, tx_clock_move, tx_clock_direction, tx_clock_cflag;
  logic [1:0]       tx_test_request, tx_test_active;

  level_exchange #(.FW(TX_FW), .BW(TX_BW)) tx_exchange (
    .src_clk(clk_core),
    .src_rst(board_rst),
    .src_data(tx_margin_ctl),
    .src_taken(tx_margin_taken),
    .src_status(tx_margin_status),
    /* verilator lint_off PINCONNECTEMPTY */
    .src_round(),
    /* verilator lint_on PINCONNECTEMPTY */
    .dst_clk(tx_word_clk),
    .dst_rst(tx_domain_rst),
    .dst_data(tx_margin_dst),
    .dst_load(tx_margin_load),
    .dst_valid(tx_margin_valid),
    .dst_status(tx_margin_dst_status)
  );

  tx_margin margin (
    .clk(tx_word_clk),
    .rst(tx_domain_rst),
    .margin_ctl(tx_margin_dst),
    .margin_load(tx_margin_load),
    .margin_valid(tx_margin_valid),
    .margin_status(tx_margin_dst_status),
    .clock_loadn(tx_clock_loadn),
    .clock_move(tx_clock_move),
    .clock_direction(tx_clock_direction),
    .clock_cflag(tx_clock_cflag),
    .test_request(tx_test_request),
    .test_active(tx_test_active),
    .ready(tx_margin_ready)
  );

  // hold the rest of the domain until the clock lanes are trimmed
  always_ff @(posedge tx_word_clk or posedge tx_domain_rst)
    if (tx_domain_rst) tx_rst <= 1'b1;
    else               tx_rst <= !tx_margin_ready;

  tx_phy serializers (
    .edge_in(clk_tx_edge),
    .stop(tx_stop),
    .divider_reset(tx_divider_reset),
    .word_clk(tx_word_clk),
    .lane_bits(tx_lane_bits),
    .clock_loadn(tx_clock_loadn),
    .clock_move(tx_clock_move),
    .clock_direction(tx_clock_direction),
    .clock_cflag(tx_clock_cflag),
    .clk_pin(tx_clk_pin),
    .data_pin(tx_data_pin)
  );

  logic tx_running_core, tx_clock_lost_core;

  sync_bits tx_running_sync (
    .clk(clk_core),
    .rst(board_rst),
    .d(tx_running),
    .q(tx_running_core)
  );

  toggle_sync tx_clock_loss_sync (
    .src_clk(clk_ref_global),
    .src_rst(ref_status_rst),
    .src_pulse(tx_clock_lost),
    .dst_clk(clk_core),
    .dst_rst(core_status_rst),
    .dst_pulse(tx_clock_lost_core)
  );

  // slot timing
  logic        slot_start, bind_deadline, sym_tick, sym_second, sym_flush;
  logic [3:0]  sym_index;
  logic        timing_locked, strobe_missing, strobe_stray, reacquire;
  logic [15:0] r0, window;

  slot_timer timer (
    .clk(clk_core),
    .rst(core_rst),
    .strobe_in(slot_strobe),
    .r0(r0),
    .window(window),
    .slot_start(slot_start),
    .bind_deadline(bind_deadline),
    .sym_tick(sym_tick),
    .sym_index(sym_index),
    .sym_second(sym_second),
    .sym_flush(sym_flush),
    .locked(timing_locked),
    .strobe_missing(strobe_missing),
    .strobe_stray(strobe_stray),
    .reacquire(reacquire)
  );

  // receive links
  logic [1:0][1:0]       rx_xrst_pair;
  logic [1:0][1:0]       rdy_pair;
  logic [1:0][1:0]       store_we;
  logic [1:0][1:0][12:0] store_waddr;
  logic [1:0][1:0][31:0] store_wdata;
  logic [1:0][1:0]       ev_wvalid;
  logic [1:0][1:0][35:0] ev_wdata;
  logic [1:0][1:0]       ev_wready;
  logic [1:0][1:0][6:0]  released_rx;
  logic [1:0][1:0]       rx_dropped_raw;
  logic [1:0]            rx_aligned_raw, code_error_raw, align_loss_raw;

  logic [1:0][RX_FW-1:0] rx_margin_ctl, rx_margin_taken;
  logic [1:0][RX_BW-1:0] rx_margin_status;
  logic [1:0][7:0][18:0] rx_snap_lane;
  logic [1:0][31:0]      rx_snap_bits;

  // The snapshot registers go to the register file's read mux without a synchronizer. The link
  // copies them at one edge and returns the snapshot echo two cycles later through the exchange,
  // and the host reads them only once the echo matches, so they are held data.

  assign rdy = rdy_pair;

  for (genvar l = 0; l < 2; l++) begin : g_rx
    logic [RX_FW-1:0] margin_ctl;
    logic [RX_BW-1:0] margin_status;
    logic             margin_load, margin_valid;

    level_exchange #(.FW(RX_FW), .BW(RX_BW)) exchange (
      .src_clk(clk_core),
      .src_rst(board_rst),
      .src_data(rx_margin_ctl[l]),
      .src_taken(rx_margin_taken[l]),
      .src_status(rx_margin_status[l]),
      /* verilator lint_off PINCONNECTEMPTY */
      .src_round(),
      /* verilator lint_on PINCONNECTEMPTY */
      .dst_clk(rx_word_clk[l]),
      .dst_rst(rx_rst[l]),
      .dst_data(margin_ctl),
      .dst_load(margin_load),
      .dst_valid(margin_valid),
      .dst_status(margin_status)
    );

    rx_link #(.LINK(l)) link (
      .clk(rx_word_clk[l]),
      .rst(rx_rst[l]),
      .lane_bits(rx_lane_bits[l]),
      .aligned(rx_aligned_raw[l]),
      .code_error_pulse(code_error_raw[l]),
      .align_loss_pulse(align_loss_raw[l]),
      .xrst(rx_xrst_pair[l]),
      .ready(rdy_pair[l]),
      .store_we(store_we[l]),
      .store_waddr(store_waddr[l]),
      .store_wdata(store_wdata[l]),
      .ev_wvalid(ev_wvalid[l]),
      .ev_wdata(ev_wdata[l]),
      .ev_wready(ev_wready[l]),
      .released_count(released_rx[l]),
      .codeblock_dropped(rx_dropped_raw[l]),
      .margin_ctl(margin_ctl),
      .margin_load(margin_load),
      .margin_valid(margin_valid),
      .margin_status(margin_status),
      .delay_loadn(rx_delay_loadn[l]),
      .delay_move(rx_delay_move[l]),
      .delay_direction(rx_delay_direction[l]),
      .delay_cflag(rx_delay_cflag[l]),
      .snap_lane(rx_snap_lane[l]),
      .snap_bits(rx_snap_bits[l])
    );
  end

  // receive status into the core
  logic [1:0] rx_aligned, code_error, align_loss;

  for (genvar l = 0; l < 2; l++) begin : g_rx_status
    logic link_side_rst, core_side_rst;

    reset_bridge bridge (
      .a_clk(rx_word_clk[l]),
      .a_rst(rx_rst[l]),
      .b_clk(clk_core),
      .b_rst(core_rst),
      .a_rst_x(link_side_rst),
      .b_rst_x(core_side_rst)
    );

    sync_bits aligned_sync (
      .clk(clk_core),
      .rst(core_side_rst),
      .d(rx_aligned_raw[l]),
      .q(rx_aligned[l])
    );

    toggle_sync code_error_sync (
      .src_clk(rx_word_clk[l]),
      .src_rst(link_side_rst),
      .src_pulse(code_error_raw[l]),
      .dst_clk(clk_core),
      .dst_rst(core_side_rst),
      .dst_pulse(code_error[l])
    );

    toggle_sync align_loss_sync (
      .src_clk(rx_word_clk[l]),
      .src_rst(link_side_rst),
      .src_pulse(align_loss_raw[l]),
      .dst_clk(clk_core),
      .dst_rst(core_side_rst),
      .dst_pulse(align_loss[l])
    );
  end

  // carriers
  crs_cfg_t [3:0]        crs_active;
  logic [3:0]            configured;
  logic [3:0]            fill_we;
  logic [3:0][5:0]       fill_addr;
  logic [3:0][31:0]      fill_data;
  logic [3:0]            pattern_current;
  logic [3:0][1:0]       pattern_used;
  carrier_events_t [3:0] events;
  logic [3:0]            tx_late;
  logic [3:0]            rx_dropped;

  logic [1:0][1:0]       fb_re;
  logic [1:0][1:0][FRAME_ADDR_W-1:0] fb_raddr;
  logic [1:0][1:0][31:0] fb_rdata;
  logic [1:0][1:0][FRAME_SLOTS-1:0][11:0] fb_words_written;
  logic [1:0][1:0]       fb_frame_read;
  logic [1:0][1:0][1:0]  fb_read_slot;
  logic [1:0][1:0]       rel_rvalid;
  logic [1:0][1:0]       rel_rready;
  logic [1:0][1:0][RELEASE_W-1:0] rel_rdata;
  logic [1:0][1:0]       tx_late_raw;
  logic [1:0][1:0]       tx_channel_rst;

  // late frame bridge
  // The late toggles leave the framer, which only the link reset clears, and feed a kept counter,
  // so their ends take the link and board resets. A frame marked late as a core reset begins is
  // then still counted.
  logic late_tx_rst, late_core_rst;

  reset_bridge late_bridge (
    .a_clk(tx_word_clk),
    .a_rst(tx_rst),
    .b_clk(clk_core),
    .b_rst(board_rst),
    .a_rst_x(late_tx_rst),
    .b_rst_x(late_core_rst)
  );

`ifndef SYNTHESIS
  // tell whether a slot context reads a pattern bank
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic uses_bank(input slot_ctx_t slot_ctx, input logic bank);
    uses_bank = slot_ctx.has_data && slot_ctx.reserve != '0 && slot_ctx.bank == bank;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */
`endif

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    localparam int L  = c / 2;
    localparam int CH = c % 2;

    // crossing resets
    logic link_xrst, tx_xrst, buffer_tx_rst;

    reset_bridge rx_bridge (
      .a_clk(rx_word_clk[L]),
      .a_rst(rx_rst[L]),
      .b_clk(clk_core),
      .b_rst(core_rst),
      .a_rst_x(rx_xrst_pair[L][CH]),
      .b_rst_x(link_xrst)
    );

    // The word-clock end asserts on its own clock, so the framer sees every count clear at once
    tx_reset_bridge tx_bridge (
      .a_clk(clk_core),
      .a_rst(core_rst),
      .b_clk(tx_word_clk),
      .b_rst(tx_rst),
      .a_rst_x(tx_xrst),
      .b_rst_x(buffer_tx_rst)
    );

    assign tx_channel_rst[L][CH] = buffer_tx_rst;

    // input crossing
    logic        ev_rvalid, ev_rready;
    logic [35:0] ev_rdata;
    logic [6:0]  released_core;

    async_fifo #(.W(36), .AW(9)) event_fifo (
      .wclk(rx_word_clk[L]),
      .wrst(rx_xrst_pair[L][CH]),
      .wvalid(ev_wvalid[L][CH]),
      .wready(ev_wready[L][CH]),
      .wdata(ev_wdata[L][CH]),
      .rclk(clk_core),
      .rrst(link_xrst),
      .rvalid(ev_rvalid),
      .rready(ev_rready),
      .rdata(ev_rdata)
    );

    toggle_sync cb_drop_sync (
      .src_clk(rx_word_clk[L]),
      .src_rst(rx_xrst_pair[L][CH]),
      .src_pulse(rx_dropped_raw[L][CH]),
      .dst_clk(clk_core),
      .dst_rst(link_xrst),
      .dst_pulse(rx_dropped[c])
    );

    gray_sync #(.W(7)) released_sync (
      .src_clk(clk_core),
      .src_rst(link_xrst),
      .src_count(released_core),
      .dst_clk(rx_word_clk[L]),
      .dst_rst(rx_xrst_pair[L][CH]),
      .dst_count(released_rx[L][CH])
    );

    // codeblock store
    logic        store_re;
    logic [11:0] store_raddr_even, store_raddr_odd;
    logic [31:0] store_rdata_even, store_rdata_odd;

    cb_store store (
      .wclk(rx_word_clk[L]),
      .we(store_we[L][CH]),
      .waddr(store_waddr[L][CH]),
      .wdata(store_wdata[L][CH]),
      .rclk(clk_core),
      .re(store_re),
      .raddr_even(store_raddr_even),
      .raddr_odd(store_raddr_odd),
      .rdata_even(store_rdata_even),
      .rdata_odd(store_rdata_odd)
    );

    // datapath
    logic        fb_we, fb_word_inc;
    logic [FRAME_ADDR_W-1:0] fb_waddr;
    logic [31:0] fb_wdata;
    logic [1:0]  fb_word_slot;
    logic [FRAME_SLOTS-1:0] fb_slots_read;
    logic        rel_valid, rel_ready;
    logic [RELEASE_W-1:0] rel_data;

    carrier_core #(.CARRIER(c)) core (
      .clk(clk_core),
      .rst(core_rst),
      .slot_start(slot_start),
      .bind_deadline(bind_deadline),
      .sym_tick(sym_tick),
      .sym_index(sym_index),
      .sym_second(sym_second),
        .sym_flush(sym_flush),
      .crs_cfg(crs_active[c]),
      .configured(configured[c]),
      .pattern_current(pattern_current[c]),
      .fill_we(fill_we[c]),
      .fill_addr(fill_addr[c]),
      .fill_data(fill_data[c]),
      .pattern_used(pattern_used[c]),
      .link_xrst(link_xrst),
      .tx_xrst(tx_xrst),
      .ev_rvalid(ev_rvalid),
      .ev_rready(ev_rready),
      .ev_rdata(ev_rdata),
      .released_count(released_core),
      .store_re(store_re),
      .store_raddr_even(store_raddr_even),
      .store_raddr_odd(store_raddr_odd),
      .store_rdata_even(store_rdata_even),
      .store_rdata_odd(store_rdata_odd),
      .fb_we(fb_we),
      .fb_waddr(fb_waddr),
      .fb_wdata(fb_wdata),
      .fb_word_inc(fb_word_inc),
      .fb_word_slot(fb_word_slot),
      .fb_slots_read(fb_slots_read),
      .rel_valid(rel_valid),
      .rel_ready(rel_ready),
      .rel_data(rel_data),
      .events(events[c])
    );

`ifndef SYNTHESIS
    // check that a fill never writes a bank that a live context uses
    always_ff @(posedge clk_core)
      if (regs.fill_running[c]) begin
        if (core.control.ctx_valid && uses_bank(core.control.ctx, !pattern_current[c]))
          $error("fallow_rm_top: carrier %0d filled bank %0d under the context of slot %0d.%0d", c,
                 !pattern_current[c], core.control.ctx.frame, core.control.ctx.slot);
        for (int e = 0; e < 2; e++)
          if (core.entry_valid[e] && uses_bank(core.entry[e], !pattern_current[c]))
            $error("fallow_rm_top: carrier %0d filled bank %0d under the entry of slot %0d.%0d", c,
                   !pattern_current[c], core.entry[e].frame, core.entry[e].slot);
      end
`endif

    // output crossing
    frame_buffer buffer (
      .core_clk(clk_core),
      .core_rst(tx_xrst),
      .tx_clk(tx_word_clk),
      .tx_rst(buffer_tx_rst),
      .fb_we(fb_we),
      .fb_waddr(fb_waddr),
      .fb_wdata(fb_wdata),
      .fb_word_inc(fb_word_inc),
      .fb_word_slot(fb_word_slot),
      .fb_slots_read(fb_slots_read),
      .rel_valid(rel_valid),
      .rel_ready(rel_ready),
      .rel_data(rel_data),
      .tx_re(fb_re[L][CH]),
      .tx_raddr(fb_raddr[L][CH]),
      .tx_rdata(fb_rdata[L][CH]),
      .tx_words_written(fb_words_written[L][CH]),
      .tx_frame_read(fb_frame_read[L][CH]),
      .tx_read_slot(fb_read_slot[L][CH]),
      .rel_rvalid(rel_rvalid[L][CH]),
      .rel_rready(rel_rready[L][CH]),
      .rel_rdata(rel_rdata[L][CH])
    );

    toggle_sync late_sync (
      .src_clk(tx_word_clk),
      .src_rst(late_tx_rst),
      .src_pulse(tx_late_raw[L][CH]),
      .dst_clk(clk_core),
      .dst_rst(late_core_rst),
      .dst_pulse(tx_late[c])
    );
  end

  // transmit links
  logic [1:0] tx_discard_raw, tx_discarded;

  for (genvar l = 0; l < 2; l++) begin : g_tx
    tx_link #(.LINK(l)) link (
      .clk(tx_word_clk),
      .rst(tx_rst),
      .channel_rst(tx_channel_rst[l]),
      .fb_re(fb_re[l]),
      .fb_raddr(fb_raddr[l]),
      .fb_rdata(fb_rdata[l]),
      .fb_words_written(fb_words_written[l]),
      .fb_frame_read(fb_frame_read[l]),
      .fb_read_slot(fb_read_slot[l]),
      .rel_rvalid(rel_rvalid[l]),
      .rel_rready(rel_rready[l]),
      .rel_rdata(rel_rdata[l]),
      .lane_bits(tx_lane_bits[l]),
      .late_pulse(tx_late_raw[l]),
      .test_request(tx_test_request[l]),
      .test_active(tx_test_active[l]),
      .discard_pulse(tx_discard_raw[l])
    );

    // The discard toggles take the resets of the late toggles beside them, for the same reason.
    toggle_sync discard_sync (
      .src_clk(tx_word_clk),
      .src_rst(late_tx_rst),
      .src_pulse(tx_discard_raw[l]),
      .dst_clk(clk_core),
      .dst_rst(late_core_rst),
      .dst_pulse(tx_discarded[l])
    );
  end

  // host interface
  logic        spi_oe;
  logic [3:0]  spi_out;
  logic        req_toggle, req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata, host_read_data;
  logic        mon_req_toggle, mon_req_write;
  logic [7:0]  mon_req_addr;
  logic [31:0] mon_req_wdata, monitor_read_data;
  logic        regs_irq, monitor_irq;

  assign qspi_io = spi_oe ? spi_out : 4'bzzzz;

  qspi_slave spi (
    .sck(qspi_sck),
    .cs_n(qspi_cs_n),
    .io_in(qspi_io),
    .io_out(spi_out),
    .io_oe(spi_oe),
    .rst(board_rst),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .read_data(host_read_data),
    .mon_rst(osc_rst),
    .mon_req_toggle(mon_req_toggle),
    .mon_req_write(mon_req_write),
    .mon_req_addr(mon_req_addr),
    .mon_req_wdata(mon_req_wdata),
    .mon_read_data(monitor_read_data)
  );

  // clock monitor
  // WINDOW goes with the OSCG's DIV above: 2,048 cycles flag a stop within 62 us at the slow end.
  clock_monitor #(.WINDOW(2048)) monitor (
    .osc_clk(osc_clk),
    .osc_rst(osc_rst),
    .ref_toggle(ref_count[3]),
    .core_toggle(core_count[3]),
    .pll_a_lock(core_locked),
    .pll_b_lock(tx_locked),
    .mon_req_toggle(mon_req_toggle),
    .mon_req_write(mon_req_write),
    .mon_req_addr(mon_req_addr),
    .mon_req_wdata(mon_req_wdata),
    .read_data(monitor_read_data),
    .irq(monitor_irq)
  );

  // The register file reads the core reset only through a synchronizer of its own, to refuse
  // writes and count core resets.
  host_regs regs (
    .clk(clk_core),
    .board_rst(board_rst),
    .core_rst(core_rst),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .read_data(host_read_data),
    .events(events),
    .tx_late(tx_late),
    .rx_dropped(rx_dropped),
    .code_error(code_error),
    .align_loss(align_loss),
    .clock_loss(rx_clock_lost_core),
    .tx_clock_loss(tx_clock_lost_core),
    .strobe_missing(strobe_missing),
    .strobe_stray(strobe_stray),
    .reacquire(reacquire),
    .rx_aligned(rx_aligned),
    .rx_clock_present(rx_running_core),
    .timing_locked(timing_locked),
    .tx_running(tx_running_core),
    .crs_active(crs_active),
    .configured(configured),
    .fill_we(fill_we),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .pattern_current(pattern_current),
    .pattern_used(pattern_used),
    .r0(r0),
    .window(window),
    .rx_margin_data(rx_margin_ctl),
    .rx_margin_taken(rx_margin_taken),
    .rx_margin_status(rx_margin_status),
    .tx_margin_data(tx_margin_ctl),
    .tx_margin_taken(tx_margin_taken),
    .tx_margin_status(tx_margin_status),
    .rx_snap_lane(rx_snap_lane),
    .rx_snap_bits(rx_snap_bits),
    .tx_discard(tx_discarded),
    .irq(regs_irq)
  );

  // Either source raises the pin, and the monitor's can do so while clk_core is stopped.
  assign irq = regs_irq | monitor_irq;

endmodule
