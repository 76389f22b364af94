// Top-level testbench

`timescale 1ns/1ps

/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */

module fallow_rm_tb import fallow_tb_pkg::*; ;

  localparam real REF_HALF_NS   = 20.0;
  localparam real SCK_HALF_NS   = 10.0;
  localparam real CS_SETUP_NS   = 10.0;
  localparam real CS_IDLE_NS    = 100.0;
  localparam real STROBE_WIDTH_NS = 100.0;
  localparam real POWER_ON_NS   = 100.0;
  localparam real KNOWN_AFTER_NS = 20000.0;

  // pins
  logic       clk_ref = 1'b0;
  logic       rst_n = 1'b0;
  logic       slot_strobe = 1'b0;
  logic       qspi_sck = 1'b0;
  logic       qspi_cs_n = 1'b1;
  logic [3:0] qspi_out = 4'd0;
  logic       qspi_oe = 1'b0;
  wire  [3:0] qspi_io;
  wire        irq;
  wire        rx0_clk, rx1_clk;
  wire  [7:0] rx0_data, rx1_data;
  wire  [3:0] rdy;
  wire        tx0_clk, tx1_clk;
  wire  [3:0] tx0_data, tx1_data;

  assign qspi_io = qspi_oe ? qspi_out : 4'bzzzz;

  // testbench control
  logic       setup_done = 1'b0;
  logic [1:0] link_stop = 2'b00;
  logic       finish = 1'b0;
  logic [3:0] checker_done;

  // events
  real        strobe_at [$];
  real        reset_at [$];
  real        reset_length [$];
  int         stop_link [$];
  real        stop_at [$];
  real        stop_length [$];
  int         unlock_pll [$];
  real        unlock_at [$];
  real        unlock_length [$];
  logic       host_write [$];
  real        host_at [$];
  logic [15:0] host_address [$];
  logic [31:0] host_data [$];
  logic       host_care [$];
  logic [31:0] host_mask [$];
  logic       host_at_release [$];
  real        irq_at [$];
  logic       irq_level [$];
  int         halt_pll [$];
  real        halt_at [$];
  real        halt_length [$];
  real        reference_stop_at [$];
  real        reference_stop_length [$];
  real        eye_at [$];
  int         eye_link [$];
  int         eye_lane [$];
  int         eye_ps [$];
  int         phase_link [$];
  real        phase_at [$];
  int         phase_ps [$];
  real        script_at [$];
  string      script_name [$];
  string      script_args [$];
  real        end_at;

  // case parameters of the clocks, the lane model and the host pipes
  real        reference_start = 0.0;
  logic       loopback = 1'b0;
  logic       host_pipes_wanted = 1'b0;

  // output link columns
  logic [34:0] column [4];
  int          column_count [4];

  fallow_rm_top dut (
    .clk_ref(clk_ref),
    .rst_n(rst_n),
    .slot_strobe(slot_strobe),
    .irq(irq),
    .qspi_sck(qspi_sck),
    .qspi_cs_n(qspi_cs_n),
    .qspi_io(qspi_io),
    .rx0_clk(rx0_clk),
    .rx1_clk(rx1_clk),
    .rx0_data(rx0_data),
    .rx1_data(rx1_data),
    .rdy(rdy),
    .tx0_clk(tx0_clk),
    .tx1_clk(tx1_clk),
    .tx0_data(tx0_data),
    .tx1_data(tx1_data)
  );

  // input link sources
  logic [1:0] sender_clk;
  logic [7:0] sender_data [2];

  link_sender #(.LINK(0)) sender0 (.setup_done(setup_done), .stop(link_stop[0]), .rdy(rdy[1:0]),
                                   .clk_pin(sender_clk[0]), .data_pin(sender_data[0]));
  link_sender #(.LINK(1)) sender1 (.setup_done(setup_done), .stop(link_stop[1]), .rdy(rdy[3:2]),
                                   .clk_pin(sender_clk[1]), .data_pin(sender_data[1]));

  // With the loopback fixture, output link 0 drives the clock and lanes 0 to 3 of input link 1,
  // and its clock is delayed by the edge-clock insertion that the lanes' DELAYF mode compensates.
  // The senders add that insertion to their own clock edges.
  int   loop_insertion_ps;
  logic loop_clock;

  assign loop_insertion_ps = centred_start_taps[1] * 25;

  delay_line loop_clock_insertion (.in(loopback ? tx0_clk : 1'b0), .delay_ps(loop_insertion_ps), .out(loop_clock));

  assign rx0_clk = sender_clk[0];
  assign rx1_clk = loopback ? loop_clock : sender_clk[1];
  assign rx0_data = sender_data[0];
  assign rx1_data = loopback ? {4'b0000, tx0_data} : sender_data[1];

  // The output links' test state is taken by name, which a netlist does not keep.
  logic [1:0] tx_test_active;

`ifdef FALLOW_TB_NETLIST
  assign tx_test_active = 2'b00;
`else
  assign tx_test_active = {dut.g_tx[1].link.test_active, dut.g_tx[0].link.test_active};
`endif

  link_receiver #(.LINK(0)) receiver0 (
    .clk_pin(tx0_clk), .data_pin(tx0_data), .test_mode(tx_test_active[0] === 1'b1),
    .channel0_column(column[0]), .channel0_count(column_count[0]),
    .channel1_column(column[1]), .channel1_count(column_count[1]));
  link_receiver #(.LINK(1)) receiver1 (
    .clk_pin(tx1_clk), .data_pin(tx1_data), .test_mode(tx_test_active[1] === 1'b1),
    .channel0_column(column[2]), .channel0_count(column_count[2]),
    .channel1_column(column[3]), .channel1_count(column_count[3]));

  // Only a transmit reset, which the board reset and a PLL B lock loss cause, may cut a frame short
  logic       core_reset_seen, tx_reset_seen, link_reset_seen;
  logic [1:0] rx_reset_seen;

  logic reference_stopped = 1'b0;

  assign link_reset_seen = tx_reset_seen === 1'b1 || rst_n !== 1'b1 || pll_unlock[1] === 1'b1 ||
                           pll_stop[1] === 1'b1 || reference_stopped;

  always @(link_reset_seen)
    if (link_reset_seen) begin
      link_reset_from.push_back($realtime);
      link_reset_to.push_back(-1.0);
    end else if (link_reset_to.size() != 0) begin
      link_reset_to[link_reset_to.size() - 1] = $realtime;
    end

  // FRAME_LATE of each carrier as the host last read it, and when that read began
  int  frame_late_read [4] = '{-1, -1, -1, -1};
  real frame_late_read_at [4] = '{-1.0, -1.0, -1.0, -1.0};

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    frame_checker #(.CARRIER(c)) frames (.setup_done(setup_done), .column(column[c]),
                                          .count(column_count[c]), .core_reset(core_reset_seen),
                                          .board_reset(!rst_n), .link_reset(link_reset_seen), .finish(finish),
                                          .late_count(frame_late_read[c]),
                                          .late_count_at(frame_late_read_at[c]),
                                          .done(checker_done[c]));
  end

  // Watch the symbol buffer ports of each carrier by name. A netlist run does not keep them.
  logic [3:0] monitor_done;

`ifdef FALLOW_TB_NETLIST
  assign monitor_done = 4'hF;
`else
  for (genvar c = 0; c < 4; c++) begin : g_buffer
    buffer_monitor #(.CARRIER(c)) monitor (
      .core_clk(dut.clk_core), .core_rst(dut.g_carrier[c].tx_xrst),
      .fb_we(dut.g_carrier[c].fb_we), .fb_waddr(dut.g_carrier[c].fb_waddr),
      .fb_wdata(dut.g_carrier[c].fb_wdata),
      .tx_clk(dut.tx_word_clk), .tx_rst(dut.g_carrier[c].buffer_tx_rst),
      .tx_re(dut.fb_re[c / 2][c % 2]), .tx_raddr(dut.fb_raddr[c / 2][c % 2]),
      .frame_read(dut.fb_frame_read[c / 2][c % 2]),
      .reader_late(dut.g_tx[c / 2].link.channel[c % 2].framer.late),
      .finish(finish), .done(monitor_done[c]));
  end
`endif

  // Shadow each carrier's codeblock store and check every word the selector reads
  logic [3:0] store_done;

`ifdef FALLOW_TB_NETLIST
  assign store_done = 4'hF;
`else
  for (genvar c = 0; c < 4; c++) begin : g_store
    store_monitor #(.CARRIER(c)) monitor (
      .rx_clk(dut.rx_word_clk[c / 2]), .rx_reset(dut.rx_rst[c / 2] | dut.rx_xrst_pair[c / 2][c % 2]),
      .store_we(dut.store_we[c / 2][c % 2]), .store_waddr(dut.store_waddr[c / 2][c % 2]),
      .ev_wvalid(dut.ev_wvalid[c / 2][c % 2]), .ev_wready(dut.ev_wready[c / 2][c % 2]),
      .ev_wdata(dut.ev_wdata[c / 2][c % 2]),
      .core_clk(dut.clk_core), .core_reset(dut.core_rst), .link_reset(dut.g_carrier[c].link_xrst),
      .ev_rvalid(dut.g_carrier[c].ev_rvalid), .ev_rready(dut.g_carrier[c].ev_rready),
      .ev_rdata(dut.g_carrier[c].ev_rdata),
      .job_valid(dut.g_carrier[c].core.job_valid), .job_ready(dut.g_carrier[c].core.job_ready),
      .job_base(dut.g_carrier[c].core.job_base), .job_ncbp(dut.g_carrier[c].core.job_ncbp),
      .store_re(dut.g_carrier[c].store_re), .store_raddr_even(dut.g_carrier[c].store_raddr_even),
      .store_raddr_odd(dut.g_carrier[c].store_raddr_odd),
      .finish(finish), .done(store_done[c]));
  end
`endif


  // read the case
  int case_r0 = R0_DEFAULT;
  int switch_at_bind = 0;
  int expect_bank_reads = 0;
  int expect_commits_in_fill = 0;
  int expect_writes_in_fill = 0;
  int expect_resets_in_fill = 0;
  int expect_guard_takes = 0;
  int expect_binds_in_fill = 0;

  task automatic read_params();
    string path, name, value;
    int    fd, n;
    real   number;

    path = {case_dir, "/params.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    forever begin
      n = $fscanf(fd, "%s %s", name, value);
      if (n != 2) break;
      n = $sscanf(value, "%f", number);
      if (name == "ppm0") ppm0 = number;
      else if (name == "ppm1") ppm1 = number;
      else if (name == "lane_skew_seed") lane_skew_seed = int'(number);
      else if (name == "r0") case_r0 = int'(number);
      else if (name == "switch_at_bind") switch_at_bind = int'(number);
      else if (name == "bank_reads") expect_bank_reads = int'(number);
      else if (name == "commits_in_fill") expect_commits_in_fill = int'(number);
      else if (name == "writes_in_fill") expect_writes_in_fill = int'(number);
      else if (name == "resets_in_fill") expect_resets_in_fill = int'(number);
      else if (name == "guard_takes") expect_guard_takes = int'(number);
      else if (name == "binds_in_fill") expect_binds_in_fill = int'(number);
      else if (name == "eye_model") eye_model = number != 0.0;
      else if (name == "ref_start") reference_start = number;
      else if (name == "oscg_percent") oscg_percent = number;
      else if (name == "loopback") loopback = number != 0.0;
      else if (name == "host_script") host_pipes_wanted = number != 0.0;
    end
    $fclose(fd);
    $display("params: ppm0 %0.1f, ppm1 %0.1f, lane skew seed %0d, r0 %0d", ppm0, ppm1, lane_skew_seed,
             case_r0);
    if (eye_model || reference_start != 0.0 || oscg_percent != 0.0 || loopback || host_pipes_wanted)
      $display("params: eye model %0d, reference from %0.0f ns, oscillator %0.1f %%, loopback %0d, host pipes %0d",
               eye_model, reference_start, oscg_percent, loopback, host_pipes_wanted);
  endtask

  function automatic logic bad_lane(input int link, input int lane);
    bad_lane = link < 0 || link > 1 || lane < 0 || lane > 7;
  endfunction

  // Lane offsets beyond this are refused, because the senders' delay lines keep 64 edges.
  localparam int OFFSET_LIMIT_PS = 40000;

  task automatic read_events();
    string       path, word, text, rest;
    int          fd, n, link, lane, count, level, period, ps;
    real         at, length;
    logic [31:0] address, data, mask;

    path = {case_dir, "/events.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    end_at = -1.0;
    forever begin
      n = $fscanf(fd, "%s", word);
      if (n != 1) break;
      if (word == "strobe") begin
        n = $fscanf(fd, "%f", at);
        strobe_at.push_back(at);
      end else if (word == "reset_pin") begin
        n = $fscanf(fd, "%f %f", at, length);
        reset_at.push_back(at);
        reset_length.push_back(length);
      end else if (word == "rx_clock_stop") begin
        n = $fscanf(fd, "%d %f %f", link, at, length);
        stop_link.push_back(link);
        stop_at.push_back(at);
        stop_length.push_back(length);
      end else if (word == "pll_unlock") begin
        n = $fscanf(fd, "%s %f %f", text, at, length);
        if (text != "A" && text != "B") $fatal(1, "pll_unlock names PLL %s, not A or B", text);
        unlock_pll.push_back(text == "A" ? 0 : 1);
        unlock_at.push_back(at);
        unlock_length.push_back(length);
      end else if (word == "lane_error") begin
        n = $fscanf(fd, "%d %d %f %d", link, lane, at, count);
        if (link < 0 || link > 1 || lane < 0 || lane > 7 || count < 1)
          $fatal(1, "bad lane_error line in %s", path);
        burst_link.push_back(link);
        burst_lane.push_back(lane);
        burst_at.push_back(at);
        burst_count.push_back(count);
      end else if (word == "qspi_write" || word == "qspi_read" ||
                   word == "qspi_write_release" || word == "qspi_read_release") begin
        n = $fscanf(fd, "%f %h %s", at, address, text);
        host_write.push_back(word == "qspi_write" || word == "qspi_write_release");
        host_at_release.push_back(word == "qspi_write_release" || word == "qspi_read_release");
        host_at.push_back(at);
        host_address.push_back(address[15:0]);
        host_care.push_back(text != "x" && text != "X");
        data = 32'd0;
        if (text != "x" && text != "X") n = $sscanf(text, "%h", data);
        host_data.push_back(data);
        host_mask.push_back(32'hFFFF_FFFF);
      end else if (word == "qspi_read_mask") begin
        n = $fscanf(fd, "%f %h %h %h", at, address, data, mask);
        if (n != 4) $fatal(1, "bad qspi_read_mask line in %s", path);
        host_write.push_back(1'b0);
        host_at_release.push_back(1'b0);
        host_at.push_back(at);
        host_address.push_back(address[15:0]);
        host_care.push_back(1'b1);
        host_data.push_back(data & mask);
        host_mask.push_back(mask);
      end else if (word == "irq") begin
        n = $fscanf(fd, "%f %d", at, level);
        if (n != 2 || level < 0 || level > 1) $fatal(1, "bad irq line in %s", path);
        irq_at.push_back(at);
        irq_level.push_back(level == 1);
      end else if (word == "pll_stop") begin
        n = $fscanf(fd, "%s %f %f", text, at, length);
        if (n != 3 || (text != "A" && text != "B")) $fatal(1, "bad pll_stop line in %s", path);
        halt_pll.push_back(text == "A" ? 0 : 1);
        halt_at.push_back(at);
        halt_length.push_back(length);
      end else if (word == "ref_stop") begin
        n = $fscanf(fd, "%f %f", at, length);
        if (n != 2 || length <= 0.0) $fatal(1, "bad ref_stop line in %s", path);
        reference_stop_at.push_back(at);
        reference_stop_length.push_back(length);
      end else if (word == "lane_offset" || word == "lane_eye") begin
        n = $fscanf(fd, "%f %d %d %d", at, link, lane, ps);
        if (n != 4 || bad_lane(link, lane)) $fatal(1, "bad %s line in %s", word, path);
        if (word == "lane_offset") begin
          if (ps < -OFFSET_LIMIT_PS || ps > OFFSET_LIMIT_PS)
            $fatal(1, "lane_offset of %0d ps beyond the %0d ps that the sender supports", ps, OFFSET_LIMIT_PS);
          offset_at.push_back(at);
          offset_link.push_back(link);
          offset_lane.push_back(lane);
          offset_ps.push_back(ps);
        end else begin
          if (ps < 0 || ps > UI_PS) $fatal(1, "lane_eye of %0d ps outside 0 to %0d ps", ps, UI_PS);
          eye_at.push_back(at);
          eye_link.push_back(link);
          eye_lane.push_back(lane);
          eye_ps.push_back(ps);
        end
      end else if (word == "sender_test") begin
        n = $fscanf(fd, "%d %f %f", link, at, length);
        if (n != 3 || bad_lane(link, 0) || length <= 0.0) $fatal(1, "bad sender_test line in %s", path);
        test_link.push_back(link);
        test_at.push_back(at);
        test_length.push_back(length);
      end else if (word == "bit_errors") begin
        n = $fscanf(fd, "%d %d %f %d %d", link, lane, at, period, count);
        if (n != 5 || bad_lane(link, lane) || period < 1 || count < 1)
          $fatal(1, "bad bit_errors line in %s", path);
        error_link.push_back(link);
        error_lane.push_back(lane);
        error_at.push_back(at);
        error_period.push_back(period);
        error_count.push_back(count);
      end else if (word == "lane_stuck") begin
        n = $fscanf(fd, "%d %d %f %f %d", link, lane, at, length, level);
        if (n != 5 || bad_lane(link, lane) || level < 0 || level > 1)
          $fatal(1, "bad lane_stuck line in %s", path);
        stuck_link.push_back(link);
        stuck_lane.push_back(lane);
        stuck_at.push_back(at);
        stuck_length.push_back(length);
        stuck_level.push_back(level == 1);
      end else if (word == "tx_clock_phase") begin
        n = $fscanf(fd, "%d %f %d", link, at, ps);
        if (n != 3 || bad_lane(link, 0)) $fatal(1, "bad tx_clock_phase line in %s", path);
        phase_link.push_back(link);
        phase_at.push_back(at);
        phase_ps.push_back(ps);
      end else if (word == "host_script") begin
        // the arguments are the rest of the line
        n = $fscanf(fd, "%f %s", at, text);
        if (n != 2) $fatal(1, "bad host_script line in %s", path);
        rest = "";
        if ($fgets(rest, fd) == 0) rest = "";
        while (rest.len() != 0 && (rest[rest.len() - 1] == 8'h0A || rest[rest.len() - 1] == 8'h0D ||
                                   rest[rest.len() - 1] == " "))
          rest = rest.substr(0, rest.len() - 2);
        while (rest.len() != 0 && rest[0] == " ") rest = rest.substr(1, rest.len() - 1);
        script_at.push_back(at);
        script_name.push_back(text);
        script_args.push_back(rest);
      end else if (word == "end") begin
        n = $fscanf(fd, "%f", end_at);
      end else begin
        $fatal(1, "unknown event %s in %s", word, path);
      end
      if (n < 1) $fatal(1, "bad %s line in %s", word, path);
    end
    $fclose(fd);
    if (end_at < 0.0) end_at = (strobe_at.size() != 0 ? strobe_at[strobe_at.size() - 1] : 0.0) + 2.0 * SLOT_NS;
    $display("events: %0d strobes, %0d host accesses, %0d irq checks, %0d resets, %0d clock stops, %0d lock losses, %0d lane errors, end at %0.0f ns",
             strobe_at.size(), host_at.size(), irq_at.size(), reset_at.size(), stop_at.size(), unlock_at.size(),
             burst_at.size(), end_at);
    if (halt_at.size() + reference_stop_at.size() + offset_at.size() + eye_at.size() + test_at.size() +
        error_at.size() + stuck_at.size() + phase_at.size() + script_at.size() != 0)
      $display("events: %0d PLL stops, %0d reference stops, %0d lane offsets, %0d lane eyes, %0d sender tests, %0d bit error runs, %0d stuck lanes, %0d clock phase checks, %0d host scripts",
               halt_at.size(), reference_stop_at.size(), offset_at.size(), eye_at.size(), test_at.size(),
               error_at.size(), stuck_at.size(), phase_at.size(), script_at.size());
  endtask

  // strobe window in ns at a given time, following host writes
  function automatic real window_at(input real now);
    int cycles;
    cycles = window_cycles;
    foreach (host_at[h])
      if (host_write[h] && host_address[h] == 16'h000C && host_at[h] < now && host_data[h] < 32'd6000 &&
          int'(host_data[h]) + 16 < case_r0)
        cycles = int'(host_data[h]);
    window_at = real'(cycles) * CORE_PERIOD_NS;
  endfunction

  // Run the slot flywheel over the strobe list: the first strobe sets the phase, a strobe within
  // the window re-phases, a missing one is replaced and three stray ones a slot apart re-acquire.
  task automatic plan_slots();
    real expected, stray_last;
    int  stray_run;
    logic locked;

    locked = 1'b0;
    expected = 0.0;
    stray_last = 0.0;
    stray_run = 0;
    foreach (strobe_at[i]) begin
      while (locked && expected + window_at(expected) < strobe_at[i]) begin
        slot_time.push_back(expected);
        expected += SLOT_NS;
      end
      if (!locked) begin
        slot_time.push_back(strobe_at[i]);
        expected = strobe_at[i] + SLOT_NS;
        locked = 1'b1;
      end else if (strobe_at[i] >= expected - window_at(strobe_at[i])) begin
        slot_time.push_back(strobe_at[i]);
        expected = strobe_at[i] + SLOT_NS;
        stray_run = 0;
      end else begin
        if (stray_run > 0 && strobe_at[i] - stray_last > SLOT_NS - window_at(strobe_at[i]) &&
            strobe_at[i] - stray_last < SLOT_NS + window_at(strobe_at[i]))
          stray_run++;
        else
          stray_run = 1;
        stray_last = strobe_at[i];
        if (stray_run == 3) begin
          slot_time.push_back(strobe_at[i]);
          expected = strobe_at[i] + SLOT_NS;
          stray_run = 0;
        end
      end
    end
    while (locked && expected < end_at) begin
      slot_time.push_back(expected);
      expected += SLOT_NS;
    end
    $display("slots: %0d from the flywheel", slot_time.size());
  endtask

  initial begin
    $timeformat(-6, 3, " us", 14);
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no case directory, use +case=DIR");
    $display("case %s", case_dir);
    read_params();
    read_events();
    plan_slots();
    setup_done = 1'b1;
  end

  // reset pin
  initial begin
    #(POWER_ON_NS);
    rst_n = 1'b1;
    wait (setup_done === 1'b1);
    foreach (reset_at[i]) begin
      if (reset_at[i] > $realtime) #(reset_at[i] - $realtime);
      $display("%t reset pin low for %0.0f ns", $realtime, reset_length[i]);
      rst_n = 1'b0;
      #(reset_length[i]);
      rst_n = 1'b1;
    end
  end

  // slot strobe
  initial begin
    wait (setup_done === 1'b1);
    foreach (strobe_at[i]) begin
      if (strobe_at[i] > $realtime) #(strobe_at[i] - $realtime);
      slot_strobe = 1'b1;
      #(STROBE_WIDTH_NS);
      slot_strobe = 1'b0;
    end
  end

  // input link clock stops
  initial begin
    wait (setup_done === 1'b1);
    foreach (stop_at[i]) begin
      if (stop_at[i] > $realtime) #(stop_at[i] - $realtime);
      $display("%t link%0d clock stopped for %0.0f ns", $realtime, stop_link[i], stop_length[i]);
      link_stop[stop_link[i]] = 1'b1;
      #(stop_length[i]);
      link_stop[stop_link[i]] = 1'b0;
    end
  end

  // PLL lock losses
  initial begin
    wait (setup_done === 1'b1);
    foreach (unlock_at[i]) begin
      if (unlock_at[i] > $realtime) #(unlock_at[i] - $realtime);
      $display("%t PLL %s lock lost for %0.0f ns", $realtime, unlock_pll[i] == 0 ? "A" : "B", unlock_length[i]);
      pll_unlock[unlock_pll[i]] = 1'b1;
      #(unlock_length[i]);
      pll_unlock[unlock_pll[i]] = 1'b0;
    end
  end

  // Every input lane whose DELAYF hands its delay over must have one IDDRX2F to apply it.
  initial begin
    int handed, unmatched;
    wait (setup_done === 1'b1);
    #1.0;
    handed = 0;
    unmatched = 0;
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < 8; i++)
        if (lane_delay_cells[l][i] != 0) begin
          handed++;
          if (lane_delay_cells[l][i] != 1 || lane_samplers[l][i] != 1) unmatched++;
        end
    if (unmatched != 0) begin
      $display("FAIL %0d input lanes without exactly one DELAYF and one IDDRX2F", unmatched);
      other_failures++;
    end
    if (handed != 0)
      $display("lane delays: the DELAYF of %0d input lanes applied at their IDDRX2F, forwarded clocks delayed by %0d and %0d ps",
               handed, centred_start_taps[0] * 25, centred_start_taps[1] * 25);
  end

  // PLL stops
  initial begin
    wait (setup_done === 1'b1);
    foreach (halt_at[i]) begin
      if (halt_at[i] > $realtime) #(halt_at[i] - $realtime);
      $display("%t PLL %s stopped for %0.0f ns", $realtime, halt_pll[i] == 0 ? "A" : "B", halt_length[i]);
      pll_stop[halt_pll[i]] = 1'b1;
      #(halt_length[i]);
      pll_stop[halt_pll[i]] = 1'b0;
    end
  end

  // reference clock, 25 MHz from ref_start, stopped low by ref_stop
  initial begin
    int next;

    next = 0;
    wait (setup_done === 1'b1);
    if (reference_start > $realtime) begin
      $display("%t reference held until %0.0f ns", $realtime, reference_start);
      reference_stopped = 1'b1;
      #(reference_start - $realtime);
      reference_stopped = 1'b0;
    end
    forever begin
      #(REF_HALF_NS);
      clk_ref = ~clk_ref;
      if (!clk_ref && next < reference_stop_at.size() && $realtime >= reference_stop_at[next]) begin
        $display("%t reference stopped for %0.0f ns", $realtime, reference_stop_length[next]);
        reference_stopped = 1'b1;
        #(reference_stop_length[next]);
        reference_stopped = 1'b0;
        $display("%t reference running again", $realtime);
        next++;
      end
    end
  end

  // lane eyes of the IDDRX2F model
  initial begin
    wait (setup_done === 1'b1);
    foreach (eye_at[i]) begin
      if (eye_at[i] > $realtime) #(eye_at[i] - $realtime);
      $display("%t link%0d lane %0d: eye %0d ps", $realtime, eye_link[i], eye_lane[i], eye_ps[i]);
      lane_eye_ps[eye_link[i]][eye_lane[i]] = eye_ps[i];
    end
  end

  // forwarded clock phase of the output links
  initial begin
    wait (setup_done === 1'b1);
    foreach (phase_at[i]) begin
      if (phase_at[i] > $realtime) #(phase_at[i] - $realtime);
      if (phase_link[i] == 0) receiver0.check_clock_phase(phase_ps[i]);
      else                    receiver1.check_clock_phase(phase_ps[i]);
    end
  end

  // watch the domain resets
  // The resets are internal, so they are watched by name. A netlist run (FALLOW_TB_NETLIST) may not
  // keep those names and takes the core reset from its causes instead, releasing two core cycles
  // after them, and has no transmit or receive reset to watch.
`ifdef FALLOW_TB_NETLIST
  logic core_cause;

  assign core_cause = !rst_n || pll_unlock[0] || pll_stop[0] || reference_stopped;
  always @(core_cause)
    if (core_cause) core_reset_seen = 1'b1;
    else            core_reset_seen <= #(2.0 * CORE_PERIOD_NS) core_cause;

  assign tx_reset_seen = 1'b0;
  assign rx_reset_seen = 2'b00;
`else
  assign core_reset_seen = dut.core_rst;
  assign tx_reset_seen   = dut.tx_rst;
  assign rx_reset_seen   = dut.rx_rst;
`endif

  always @(negedge core_reset_seen)
    if (setup_done === 1'b1 && $realtime > 1000.0) $display("%t core reset released", $realtime);

  // A PLL A lock loss resets the core alone. Both input links must keep their lane alignment and
  // no link domain may reset from the start of the lock loss until 2 us after the core reset ends.
  // A link whose forwarded clock the case stops in that time is left out of both checks.
  localparam real CORE_ALONE_AFTER_NS = 2000.0;

  int core_alone_failures = 0;

  // A link in test mode, in a sender test or fed by the loopback fixture may be unaligned, so
  // its alignment is not watched within 100 us of such a time.
  localparam real TEST_MODE_MARGIN_NS = 100000.0;

  real  rx_test_changed_at [$];
  logic [1:0] rx_test_value [$];

  function automatic logic [1:0] rx_test_between(input real from, input real to);
    logic [1:0] value, seen;
    value = 2'b00;
    seen = 2'b00;
    foreach (rx_test_changed_at[i]) begin
      if (rx_test_changed_at[i] <= from) value = rx_test_value[i];
      else if (rx_test_changed_at[i] <= to) seen |= rx_test_value[i];
    end
    seen |= value;
    foreach (test_at[i])
      if (test_at[i] < to && test_at[i] + test_length[i] > from) seen[test_link[i]] = 1'b1;
    if (loopback) seen[1] = 1'b1;
    rx_test_between = seen;
  endfunction

  // A PLL A lock loss or stop, in time order
  real alone_at [$];
  real alone_length [$];

  initial begin
    wait (setup_done === 1'b1);
    foreach (unlock_at[i])
      if (unlock_pll[i] == 0) begin
        alone_at.push_back(unlock_at[i]);
        alone_length.push_back(unlock_length[i]);
      end
    foreach (halt_at[i])
      if (halt_pll[i] == 0) begin
        alone_at.push_back(halt_at[i]);
        alone_length.push_back(halt_length[i]);
      end
    for (int i = 1; i < alone_at.size(); i++)
      for (int j = i; j > 0 && alone_at[j - 1] > alone_at[j]; j--) begin
        real at, length;
        at = alone_at[j];
        length = alone_length[j];
        alone_at[j] = alone_at[j - 1];
        alone_length[j] = alone_length[j - 1];
        alone_at[j - 1] = at;
        alone_length[j - 1] = length;
      end
  end

`ifdef FALLOW_TB_NETLIST
  initial begin
    wait (setup_done === 1'b1);
    #1.0;
    if (alone_at.size() != 0) begin
      $display("FAIL a netlist run cannot watch the link domains through a core reset alone");
      core_alone_failures++;
    end
  end
`else
  logic [1:0] lanes_aligned;

  assign lanes_aligned = dut.rx_aligned_raw;

  initial begin
    wait (setup_done === 1'b1);
    #1.0;
    foreach (alone_at[i]) begin
      logic [1:0] aligned_before, aligned_lost, stopped, testing;
      logic       link_reset;

      if (alone_at[i] > $realtime) #(alone_at[i] - $realtime);
      stopped = 2'b00;
      foreach (stop_at[j])
        if (stop_at[j] < alone_at[i] + alone_length[i] + 1000.0 + CORE_ALONE_AFTER_NS &&
            stop_at[j] + stop_length[j] > alone_at[i])
          stopped[stop_link[j]] = 1'b1;
      if (stopped != 2'b00)
        $display("%t input links %b stop their clock in the core reset and are not watched", $realtime, stopped);
      aligned_before = lanes_aligned;
      aligned_lost = 2'b00;
      link_reset = 1'b0;
      while ($realtime < alone_at[i] + alone_length[i] + 100.0 || core_reset_seen !== 1'b0) begin
        aligned_lost |= aligned_before & ~lanes_aligned & ~stopped;
        link_reset |= (tx_reset_seen !== 1'b0) || ((rx_reset_seen & ~stopped) !== 2'b00);
        #5.0;
      end
      repeat (int'(CORE_ALONE_AFTER_NS / 5.0)) begin
        aligned_lost |= aligned_before & ~lanes_aligned & ~stopped;
        link_reset |= (tx_reset_seen !== 1'b0) || ((rx_reset_seen & ~stopped) !== 2'b00);
        #5.0;
      end
      testing = rx_test_between(alone_at[i] - TEST_MODE_MARGIN_NS, $realtime);
      if (testing != 2'b00) begin
        $display("%t input links %b are in a test mode near the core reset, their alignment is not watched",
                 $realtime, testing);
        aligned_before |= testing;
        aligned_lost &= ~testing;
      end
      if (aligned_before != 2'b11) begin
        $display("%t FAIL input links aligned %b when PLL A lost lock, both expected", $realtime, aligned_before);
        core_alone_failures++;
      end
      if (aligned_lost != 2'b00) begin
        $display("%t FAIL input links %b lost their alignment in a core reset alone", $realtime, aligned_lost);
        core_alone_failures++;
      end
      if (link_reset) begin
        $display("%t FAIL a link domain was reset by a core reset alone", $realtime);
        core_alone_failures++;
      end
      if (aligned_before == 2'b11 && aligned_lost == 2'b00 && !link_reset)
        $display("%t the watched input links stayed aligned and no link domain reset through the core reset",
                 $realtime);
    end
  end
`endif

  // The board reset puts R0 back to its default, on the board and in the sender. A core reset
  // alone keeps it.
  always @(negedge rst_n)
    if ($realtime > 1000.0) begin
      set_r0(R0_BOARD, $realtime, R0_DEFAULT);
      set_r0(R0_SENDER, $realtime, R0_DEFAULT);
    end

  always @(negedge tx_reset_seen)
    if (setup_done === 1'b1 && $realtime > 1000.0) $display("%t transmit reset released", $realtime);

  // QSPI mode 0, all phases on four lines
  // Delay SCK and CS_n to the pins, and the read data to the host, by the largest delays of the
  // I/O timing budget. The RTL has no delay of its own, so the clock tree and the output path are
  // both applied here. The host samples read data on its own rising edge.
  localparam real QSPI_TO_BOARD_NS = 4.0;
  localparam real QSPI_TO_HOST_NS  = 6.36;

  logic       host_sck = 1'b0;
  logic       host_cs_n = 1'b1;
  logic [3:0] host_seen = 4'd0;

  always @(host_sck)  qspi_sck  <= #(QSPI_TO_BOARD_NS) host_sck;
  always @(host_cs_n) qspi_cs_n <= #(QSPI_TO_BOARD_NS) host_cs_n;
  always @(qspi_io)   host_seen <= #(QSPI_TO_HOST_NS) qspi_io;

  task automatic qspi_nibble(input logic [3:0] value, input logic drive, output logic [3:0] sampled);
    qspi_out = value;
    qspi_oe = drive;
    #(SCK_HALF_NS);
    host_sck = 1'b1;
    sampled = host_seen;
    #(SCK_HALF_NS);
    host_sck = 1'b0;
  endtask

  task automatic qspi_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    logic [7:0]  command;
    logic [3:0]  sampled;

    command = write ? 8'h38 : 8'hEB;
    read_data = 32'd0;
    host_cs_n = 1'b0;
    #(CS_SETUP_NS - SCK_HALF_NS + 0.001);

    for (int i = 1; i >= 0; i--) qspi_nibble(command[4*i +: 4], 1'b1, sampled);
    for (int i = 3; i >= 0; i--) qspi_nibble(address[4*i +: 4], 1'b1, sampled);
    if (write) begin
      for (int i = 7; i >= 0; i--) qspi_nibble(data[4*i +: 4], 1'b1, sampled);
    end else begin
      for (int i = 0; i < 8; i++) qspi_nibble(4'd0, 1'b0, sampled);
      for (int i = 7; i >= 0; i--) begin
        qspi_nibble(4'd0, 1'b0, sampled);
        read_data[4*i +: 4] = sampled;
      end
    end

    #(SCK_HALF_NS);
    qspi_oe = 1'b0;
    host_cs_n = 1'b1;
    #(CS_IDLE_NS);
  endtask

  // One access at a time, from the event list or from a host script
  logic qspi_busy = 1'b0;
  logic script_running = 1'b0;

  // Run one access and follow what it changes: the board's R0 on a write that the core saw out
  // of reset, the sender's R0 on a read (it takes R0 only from a read), the FRAME_LATE and
  // TX_DISCARDED values and the input test modes that the checks compare with.
  task automatic host_access(input string who, input logic write, input logic [15:0] address,
                             input logic [31:0] data, output logic [31:0] read_data);
    real access_at;

    while (qspi_busy) @(negedge qspi_busy);
    qspi_busy = 1'b1;
    access_at = $realtime;
    qspi_access(write, address, data, read_data);
    qspi_busy = 1'b0;

    if (write) begin
      $display("%t %sqspi write %04h = %08h", $realtime, who, address, data);
      if (address == 16'h0008 && core_reset_seen === 1'b0 && data >= 32'd1000 && data <= 32'd20000)
        set_r0(R0_BOARD, $realtime, int'(data));
      if (address == 16'h0600) begin
        rx_test_changed_at.push_back(access_at);
        rx_test_value.push_back(data[1:0]);
      end

      // The slot plan follows the WINDOW writes of the event list alone
      if (address == 16'h000C && who != "") begin
        $display("%t FAIL %sa host script may not write WINDOW, the slot plan is made before the run", $realtime,
                 who);
        other_failures++;
      end
    end else begin
      for (int c = 0; c < 4; c++)
        if (int'(address) == 288 + 64 * c) begin
          frame_late_read[c] = int'(read_data);
          frame_late_read_at[c] = access_at;
        end
      for (int l = 0; l < 2; l++)
        if (address == 16'h0610 + 16'(4 * l)) begin
          discarded_link.push_back(l);
          discarded_at.push_back(access_at);
          discarded_value.push_back(int'(read_data));
        end
      if (address == 16'h0008 && read_data >= 32'd1000 && read_data <= 32'd20000 &&
          int'(read_data) != sender_r0_cycles) begin
        set_r0(R0_SENDER, $realtime, int'(read_data));
        $display("%t sender takes R0 %0d", $realtime, sender_r0_cycles);
      end
    end
  endtask

  // The board reset clears the test modes
  always @(negedge rst_n)
    if ($realtime > 1000.0) begin
      rx_test_changed_at.push_back($realtime);
      rx_test_value.push_back(2'b00);
    end

  int host_done = 0;

  initial begin
    logic [31:0] read_data;

    wait (setup_done === 1'b1);
    foreach (host_at[i]) begin
      if (host_at[i] > $realtime) #(host_at[i] - $realtime);
      if (script_running) begin
        wait (script_running === 1'b0);
        $display("%t qspi access of %0.0f ns waited for the host script", $realtime, host_at[i]);
      end
      if (host_at_release[i]) begin
        wait (core_reset_seen === 1'b1);
        wait (core_reset_seen === 1'b0);
        $display("%t qspi access starts in the cycle the core reset releases", $realtime);
      end
      host_access("", host_write[i], host_address[i], host_data[i], read_data);

      if (!host_write[i]) begin
        if (!host_care[i]) begin
          $display("%t qspi read %04h = %08h", $realtime, host_address[i], read_data);
        end else if ((read_data & host_mask[i]) === host_data[i]) begin
          $display("%t qspi read %04h = %08h, as expected", $realtime, host_address[i], read_data);
        end else begin
          other_failures++;
          if (host_mask[i] == 32'hFFFF_FFFF)
            $display("%t FAIL qspi read %04h = %08h, expected %08h", $realtime, host_address[i], read_data,
                     host_data[i]);
          else
            $display("%t FAIL qspi read %04h = %08h, expected %08h in the bits of %08h", $realtime,
                     host_address[i], read_data, host_data[i], host_mask[i]);
        end
      end
      host_done++;
    end
  end

  // Host pipes
  // The testbench opens both pipes for reading and writing, which never blocks on a named pipe,
  // so the host runner may open them in either order. A read of the command pipe blocks the whole
  // simulation until the runner answers. run_case.sh writes "runner_exit STATUS" into the command
  // pipe when the runner ends, so a read never waits for a runner that has gone.
  int    command_pipe = 0;
  int    answer_pipe = 0;
  logic  pipes_broken = 1'b0;
  int    scripts_done = 0;
  int    script_failures = 0;
  string script_now = "";

  initial begin
    string command_path, answer_path;

    wait (setup_done === 1'b1);
    if ($value$plusargs("host_command=%s", command_path) && $value$plusargs("host_answer=%s", answer_path)) begin
      command_pipe = $fopen(command_path, "r+");
      answer_pipe = $fopen(answer_path, "r+");
      if (command_pipe == 0 || answer_pipe == 0) begin
        $display("FAIL cannot open the host pipes %s and %s", command_path, answer_path);
        script_failures++;
        pipes_broken = 1'b1;
      end else begin
        $display("host pipes: commands from %s, answers to %s", command_path, answer_path);
      end
    end else if (host_pipes_wanted || script_at.size() != 0) begin
      $display("FAIL the case runs host scripts, but no host pipes were given (+host_command, +host_answer)");
      script_failures++;
      pipes_broken = 1'b1;
    end
  end

  task automatic answer(input string text);
    $fwrite(answer_pipe, "%s\n", text);
    $fflush(answer_pipe);
  endtask

  function automatic string strip_line(input string line);
    string text;
    text = line;
    while (text.len() != 0 && (text[text.len() - 1] == 8'h0A || text[text.len() - 1] == 8'h0D))
      text = text.substr(0, text.len() - 2);
    strip_line = text;
  endfunction

  // the text after the first word of a command
  function automatic string command_text(input string line);
    int i;
    i = 0;
    while (i < line.len() && line[i] != " ") i++;
    while (i < line.len() && line[i] == " ") i++;
    command_text = "";
    if (i < line.len()) command_text = line.substr(i, line.len() - 1);
  endfunction

  task automatic script_error(input string text);
    $display("%t FAIL host script %s: %s", $realtime, script_now, text);
    script_failures++;
    pipes_broken = 1'b1;
  endtask

  // run one host script, answering its commands until it sends done
  task automatic run_script(input string name, input string arguments);
    string       line, word, who;
    int          n;
    real         delay;
    logic [31:0] address, data, read_data;

    script_now = name;
    who = {"script ", name, ": "};
    if (pipes_broken) begin
      $display("%t FAIL host script %s %s not run, the host pipes are not usable", $realtime, name, arguments);
      script_failures++;
      return;
    end
    $display("%t host script %s %s starts", $realtime, name, arguments);
    script_running = 1'b1;
    if (arguments.len() != 0) answer({"start ", name, " ", arguments});
    else                      answer({"start ", name});

    forever begin
      $fflush();
      line = "";
      if ($fgets(line, command_pipe) == 0) begin
        script_error("the command pipe failed");
        break;
      end
      line = strip_line(line);
      word = "";
      n = $sscanf(line, "%s", word);
      if (word == "write") begin
        n = $sscanf(line, "%s %h %h", word, address, data);
        if (n != 3) begin
          script_error({"unparsed command: ", line});
          break;
        end
        host_access(who, 1'b1, address[15:0], data, read_data);
        answer($sformatf("ok %0d", $rtoi($realtime)));
      end else if (word == "read") begin
        n = $sscanf(line, "%s %h", word, address);
        if (n != 2) begin
          script_error({"unparsed command: ", line});
          break;
        end
        host_access(who, 1'b0, address[15:0], 32'd0, read_data);
        $display("%t %sqspi read %04h = %08h", $realtime, who, address[15:0], read_data);
        answer($sformatf("value %08h %0d", read_data, $rtoi($realtime)));
      end else if (word == "wait") begin
        n = $sscanf(line, "%s %f", word, delay);
        if (n != 2 || delay < 0.0) begin
          script_error({"unparsed command: ", line});
          break;
        end
        if (delay > 0.0) #(delay);
        answer($sformatf("ok %0d", $rtoi($realtime)));
      end else if (word == "note") begin
        $display("%t %s%s", $realtime, who, command_text(line));
        answer($sformatf("ok %0d", $rtoi($realtime)));
      end else if (word == "fail") begin
        $display("%t FAIL %s%s", $realtime, who, command_text(line));
        script_failures++;
        answer($sformatf("ok %0d", $rtoi($realtime)));
      end else if (word == "done") begin
        $display("%t host script %s done", $realtime, name);
        scripts_done++;
        break;
      end else if (word == "runner_exit") begin
        script_error({"the host runner ended (status ", command_text(line), ") before the script sent done"});
        break;
      end else begin
        script_error({"unparsed command: ", line});
        break;
      end
    end
    script_running = 1'b0;
  endtask

  initial begin
    wait (setup_done === 1'b1);
    #1.0;
    foreach (script_at[i]) begin
      if (script_at[i] > $realtime) #(script_at[i] - $realtime);
      run_script(script_name[i], script_args[i]);
    end
  end

  // close the pipes at the end of the run
  task automatic end_scripts();
    if (script_running) begin
      $display("FAIL host script %s did not send done by the end of the run", script_now);
      script_failures++;
    end
    if (scripts_done != script_at.size()) begin
      $display("FAIL %0d of %0d host scripts did not finish", script_at.size() - scripts_done, script_at.size());
      script_failures++;
    end else if (script_at.size() != 0) begin
      $display("host scripts: %0d done", scripts_done);
    end
    if (answer_pipe != 0) answer("end");
    if (script_failures != 0) begin
      $display("%0d host script failures", script_failures);
      other_failures += script_failures;
    end
  endtask

  // check the interrupt pin at the listed times
  int irq_done = 0;

  initial begin
    wait (setup_done === 1'b1);
    foreach (irq_at[i]) begin
      if (irq_at[i] > $realtime) #(irq_at[i] - $realtime);
      if (irq === irq_level[i]) begin
        $display("%t irq %b, as expected", $realtime, irq);
      end else begin
        other_failures++;
        $display("%t FAIL irq %b, expected %b", $realtime, irq, irq_level[i]);
      end
      irq_done++;
    end
  end

  // A domain in reset accepts no transfer, so a link's rdy pins must be low while its receive domain
  // or the core has been in reset for more than 100 ns.
  real reset_since [2] = '{-1.0, -1.0};
  int  ready_in_reset = 0;

  for (genvar l = 0; l < 2; l++) begin : g_ready_check
    always @(core_reset_seen or rx_reset_seen[l])
      if (core_reset_seen === 1'b1 || rx_reset_seen[l] === 1'b1) begin
        if (reset_since[l] < 0.0) reset_since[l] = $realtime;
      end else begin
        reset_since[l] = -1.0;
      end

    always #(250.0) begin
      if ($realtime >= KNOWN_AFTER_NS + reference_start && !finish && reset_since[l] >= 0.0 &&
          $realtime - reset_since[l] > 100.0 && rdy[2 * l +: 2] !== 2'b00) begin
        ready_in_reset++;
        if (ready_in_reset <= 5)
          $display("%t FAIL rdy %b of link %0d high while its domain is in reset", $realtime, rdy[2 * l +: 2], l);
      end
    end
  end

  // look for unknown output levels once the clocks are up
  int unknown_outputs = 0;

  always #(1000.0) begin
    if ($realtime >= KNOWN_AFTER_NS + reference_start && !finish &&
        (^{irq, rdy, tx0_clk, tx1_clk, tx0_data, tx1_data}) === 1'bx) begin
      unknown_outputs++;
      if (unknown_outputs <= 5)
        $display("%t FAIL unknown output: irq %b rdy %b tx0 %b %b tx1 %b %b", $realtime, irq, rdy, tx0_clk,
                 tx0_data, tx1_clk, tx1_data);
    end
  end

  // Find, for each carrier, the largest set of release residuals that fits the tolerance and
  // fail the rest. Channel 1 of a link sends its columns half a column pair after channel 0, so
  // the carriers are not pooled.
  task automatic check_release(input int carrier);
    int  best, count, outliers, start;
    real low, high;

    best = 0;
    start = -1;
    foreach (residual[i]) begin
      if (residual_carrier[i] != carrier) continue;
      count = 0;
      foreach (residual[j])
        if (residual_carrier[j] == carrier && residual[j] >= residual[i] &&
            residual[j] <= residual[i] + RELEASE_TOLERANCE_NS) count++;
      if (count > best) begin
        best = count;
        start = i;
      end
    end
    if (start < 0) return;

    low = residual[start];
    high = low;
    outliers = 0;
    foreach (residual[j]) begin
      if (residual_carrier[j] != carrier) continue;
      if (residual[j] >= residual[start] && residual[j] <= residual[start] + RELEASE_TOLERANCE_NS) begin
        if (residual[j] > high) high = residual[j];
      end else begin
        outliers++;
        if (residual_passed[j]) begin
          frames_passed--;
          frames_failed++;
        end
        if (outliers <= 10)
          $display("FAIL carrier %0d slot %0d symbol %0d: released %0.1f ns off the others",
                   residual_carrier[j], residual_slot[j], residual_symbol[j], residual[j] - residual[start]);
      end
    end
    $display("carrier %0d release residuals: %0d frames within %0.1f ns (%0.1f to %0.1f ns after the nominal time), %0d outside the %0.1f ns bound",
             carrier, best, high - low, low, high, outliers, RELEASE_TOLERANCE_NS);
  endtask

  // summarize the latency to the end of symbol 0
  task automatic report_first_frames();
    int worst;
    worst = -1;
    for (int c = 0; c < 4; c++)
      if (first_frame_worst[c] >= 0.0 && (worst < 0 || first_frame_worst[c] > first_frame_worst[worst])) worst = c;
    if (worst < 0) begin
      $display("FAIL no symbol 0 frame was timed");
      other_failures++;
    end else begin
      $display("strobe to end of symbol 0: largest %0.3f us (carrier %0d slot %0d), limit %0.0f us",
               first_frame_worst[worst] / 1000.0, worst, first_frame_slot[worst], FIRST_FRAME_LIMIT_NS / 1000.0);
    end
  endtask

  // summarize the symbol buffer leads
  task automatic report_buffer();
    real data, header, trailer;
    int  reads;
    data = -1.0;
    header = -1.0;
    trailer = -1.0;
    reads = 0;
    for (int c = 0; c < 4; c++) begin
      reads += buffer_reads[c];
      if (data_lead[c] >= 0.0 && (data < 0.0 || data_lead[c] < data)) data = data_lead[c];
      if (header_lead[c] >= 0.0 && (header < 0.0 || header_lead[c] < header)) header = header_lead[c];
      if (trailer_lead[c] >= 0.0 && (trailer < 0.0 || trailer_lead[c] < trailer)) trailer = trailer_lead[c];
    end
`ifdef FALLOW_TB_NETLIST
    $display("symbol buffer write-before-read check off in a netlist run");
`else
    if (reads == 0) begin
      $display("FAIL the symbol buffer monitors saw no read");
      other_failures++;
    end else begin
      $display("symbol buffer: %0d reads, smallest lead of write over read: data %0.1f ns, header %0.1f ns, trailer %0.1f ns",
               reads, data, header, trailer);
    end
`endif
  endtask

  // Watch the pattern bank fills, the binds and the bank memories of the mask units
  // The fills, binds and memory ports are taken by name, so a netlist run cannot watch them.
  localparam int FILL_CYCLES  = 32;
  localparam int GUARD_CYCLES = 4;
  localparam int SLOT_KEYS    = 10240;

  int switch_binds = -1;
  int commits_in_fill = 0;
  int writes_in_fill = 0;
  int resets_in_fill = 0;
  int guard_takes = 0;
  int binds_in_fill = 0;
  int fill_failures = 0;
  int bank_failures = 0;
  int bank_reads = 0;
  int bank_unchecked = 0;

`ifdef FALLOW_TB_NETLIST
  initial begin
    wait (setup_done === 1'b1);
    if (switch_at_bind != 0 || expect_bank_reads != 0 || expect_commits_in_fill != 0 ||
        expect_writes_in_fill != 0 || expect_resets_in_fill != 0 || expect_guard_takes != 0 ||
        expect_binds_in_fill != 0) begin
      $display("FAIL a netlist run cannot watch the pattern bank fills and reads");
      other_failures++;
    end
  end
`else
  longint core_cycle = 0;

  always @(posedge dut.clk_core) core_cycle <= core_cycle + 1;

  // record each bind by the frame and slot it names
  logic [3:0] bind_now;
  logic [3:0] filling_now, switching_now, current_now;
  logic [3:0] fill_bank = 4'b0000;
  longint     bind_at [4][SLOT_KEYS];

  initial
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < SLOT_KEYS; k++) bind_at[c][k] = -1;

  // Follow each carrier's fills: every take and the bank it fills (the one not current at the
  // take), the switch 32 cycles after it, the takes that the switch guard held, and the COMMITs,
  // pattern writes, core resets and binds that meet a fill
  for (genvar c = 0; c < 4; c++) begin : g_fill
    logic   take, pending, write, core_reset_before;
    longint take_cycle = -1;
    longint switch_cycle = -1;
    int     bind_key;

    assign bind_now[c]      = dut.g_carrier[c].core.control.push_desc;
    assign filling_now[c]   = dut.regs.g_pattern[c].tables.filling;
    assign switching_now[c] = dut.regs.g_pattern[c].tables.switching;
    assign current_now[c]   = dut.regs.g_pattern[c].tables.current;
    assign take             = dut.regs.g_pattern[c].tables.take;
    assign pending          = dut.regs.g_pattern[c].tables.pending;
    assign write            = dut.regs.g_pattern[c].tables.write;
    assign bind_key         = 10 * int'(dut.g_carrier[c].core.control.desc.frame) +
                              int'(dut.g_carrier[c].core.control.desc.slot);

    always @(posedge dut.clk_core) begin
      if (bind_now[c] && bind_key < SLOT_KEYS) bind_at[c][bind_key] = core_cycle;

      if (dut.board_rst === 1'b0) begin
        if (dut.regs.commit && filling_now[c]) begin
          commits_in_fill++;
          $display("%t carrier %0d: COMMIT written in cycle %0d of the fill taken in %0d", $realtime, c,
                   core_cycle, take_cycle);
        end
        if (write && !pending && filling_now[c]) begin
          writes_in_fill++;
          $display("%t carrier %0d: pattern write admitted in cycle %0d of the fill taken in %0d", $realtime, c,
                   core_cycle, take_cycle);
        end
        if (dut.core_rst === 1'b1 && core_reset_before === 1'b0 && filling_now[c]) begin
          resets_in_fill++;
          $display("%t carrier %0d: core reset in the fill taken in cycle %0d", $realtime, c, take_cycle);
        end
        if (bind_now[c] && filling_now[c]) begin
          binds_in_fill++;
          $display("%t carrier %0d: bind in cycle %0d of the fill taken in %0d", $realtime, c, core_cycle,
                   take_cycle);
        end
        if (take) begin
          if (switch_cycle >= 0 && core_cycle == switch_cycle + GUARD_CYCLES) guard_takes++;
          take_cycle = core_cycle;
          fill_bank[c] = !current_now[c];
          if (dut.regs.commit)
            $display("%t carrier %0d: COMMIT taken in cycle %0d at its write", $realtime, c, core_cycle);
          else
            $display("%t carrier %0d: COMMIT taken in cycle %0d", $realtime, c, core_cycle);
        end
        if (switching_now[c]) begin
          switch_cycle = core_cycle + 1;
          $display("%t carrier %0d: switch to bank %0d in cycle %0d", $realtime, c,
                   !current_now[c], switch_cycle);
          if (switch_cycle - take_cycle != FILL_CYCLES) begin
            fill_failures++;
            $display("%t FAIL carrier %0d switched %0d cycles after its take, not %0d", $realtime, c,
                     switch_cycle - take_cycle, FILL_CYCLES);
          end
        end
      end
      core_reset_before = dut.core_rst;
    end
  end

  // check every bank read of a scan that selects a pattern
  longint written_at [8][64];

  task automatic clear_banks();
    for (int u = 0; u < 8; u++)
      for (int a = 0; a < 64; a++) written_at[u][a] = -1;
  endtask

  initial clear_banks();

  always @(posedge dut.board_rst) clear_banks();

  task automatic bank_read(input int unit, input logic [5:0] address, input logic [9:0] frame,
                           input logic [3:0] slot);
    int     c, key;
    longint bound;
    string  scan;

    c = unit / 2;
    key = 10 * int'(frame) + int'(slot);
    bound = (key < SLOT_KEYS) ? bind_at[c][key] : -1;
    if (unit % 2 == 0) scan = "count";
    else               scan = "scatter";
    bank_reads++;
    if (filling_now[c] && address[5] == fill_bank[c]) begin
      bank_failures++;
      if (bank_failures <= 10)
        $display("%t FAIL carrier %0d %0s scan of slot %0d.%0d reads word %0d of bank %0d while it is filled",
                 $realtime, c, scan, frame, slot, address[4:0], address[5]);
    end else if (bound < 0 || written_at[unit][address] < 0 || written_at[unit][address] >= bound) begin
      bank_failures++;
      if (bank_failures <= 10)
        $display("%t FAIL carrier %0d %0s scan of slot %0d.%0d (bound in cycle %0d) reads word %0d of bank %0d, last written in cycle %0d",
                 $realtime, c, scan, frame, slot, bound, address[4:0], address[5], written_at[unit][address]);
    end
  endtask

  // Check a read before the write of the same cycle, because the memory returns the old word.
  for (genvar c = 0; c < 4; c++) begin : g_bank_check
    always @(posedge dut.clk_core) begin
      if (dut.g_carrier[c].core.mapper.scan.mem_read === 1'b1) begin
        if (dut.g_carrier[c].core.mapper.scan.scan_ctx.reserve != '0 &&
            dut.g_carrier[c].core.mapper.scan.scan_ctx.has_data)
          bank_read(2 * c, dut.g_carrier[c].core.mapper.scan.mem_read_addr,
                    dut.g_carrier[c].core.mapper.scan.scan_ctx.frame,
                    dut.g_carrier[c].core.mapper.scan.scan_ctx.slot);
        else
          bank_unchecked++;
      end
      if (dut.g_carrier[c].core.mapper.scan.mem_write === 1'b1)
        written_at[2 * c][dut.g_carrier[c].core.mapper.scan.mem_write_addr] = core_cycle;
    end

    always @(posedge dut.clk_core) begin
      if (dut.g_carrier[c].core.writer.scatter_unit.scan.mem_read === 1'b1) begin
        if (dut.g_carrier[c].core.writer.scatter_unit.scan.scan_ctx.reserve != '0 &&
            dut.g_carrier[c].core.writer.scatter_unit.scan.scan_ctx.has_data)
          bank_read(2 * c + 1, dut.g_carrier[c].core.writer.scatter_unit.scan.mem_read_addr,
                    dut.g_carrier[c].core.writer.scatter_unit.scan.scan_ctx.frame,
                    dut.g_carrier[c].core.writer.scatter_unit.scan.scan_ctx.slot);
        else
          bank_unchecked++;
      end
      if (dut.g_carrier[c].core.writer.scatter_unit.scan.mem_write === 1'b1)
        written_at[2 * c + 1][dut.g_carrier[c].core.writer.scatter_unit.scan.mem_write_addr] = core_cycle;
    end
  end

  // A case can time its first COMMIT so that the switch falls in the cycle in which every carrier
  // binds a held descriptor. One cycle earlier would not test the bind and one cycle later would
  // leave that slot unconfigured, so the coincidence is checked here.
  logic [3:0] switched_last = 4'b0000;
  logic       first_binds_seen = 1'b0;

  always @(posedge dut.clk_core) begin
    if (switch_at_bind != 0 && switch_binds < 0 && switched_last != 4'b0000) begin
      switch_binds = $countones(bind_now & switched_last);
      $display("%t first switch of carriers %04b, binds of carriers %04b in that cycle", $realtime, switched_last,
               bind_now);
    end
    if (switch_at_bind != 0 && !first_binds_seen && bind_now != 4'b0000) begin
      first_binds_seen = 1'b1;
      $display("%t first binds, carriers %04b", $realtime, bind_now);
    end
    switched_last = (dut.board_rst === 1'b0) ? switching_now : 4'b0000;
  end
`endif

  // compare the fills and bank reads with what the case expects
  task automatic check_fills();
    if (switch_at_bind != 0 && switch_binds != 4) begin
      $display("FAIL the first switch met the binds of %0d carriers, not all four",
               switch_binds < 0 ? 0 : switch_binds);
      other_failures++;
    end
`ifndef FALLOW_TB_NETLIST
    $display("pattern banks: %0d scan reads checked, %0d reads of scans without patterns",
             bank_reads, bank_unchecked);
    $display("fills: COMMITs in a fill %0d, pattern writes in a fill %0d, core resets in a fill %0d, binds in a fill %0d, takes at the end of the switch guard %0d",
             commits_in_fill, writes_in_fill, resets_in_fill, binds_in_fill, guard_takes);
    if (bank_failures != 0) begin
      $display("FAIL %0d scan reads of a bank being filled or written after the slot's bind", bank_failures);
      other_failures++;
    end
    if (expect_bank_reads != 0 && bank_reads == 0) begin
      $display("FAIL the case selects patterns, but no scan read was checked");
      other_failures++;
    end
    if (fill_failures != 0) other_failures++;
    if (commits_in_fill != expect_commits_in_fill || writes_in_fill != expect_writes_in_fill ||
        resets_in_fill != expect_resets_in_fill || binds_in_fill != expect_binds_in_fill ||
        guard_takes != expect_guard_takes) begin
      $display("FAIL the model expects COMMITs in a fill %0d, pattern writes in a fill %0d, core resets in a fill %0d, binds in a fill %0d and takes at the end of the switch guard %0d",
               expect_commits_in_fill, expect_writes_in_fill, expect_resets_in_fill, expect_binds_in_fill,
               expect_guard_takes);
      other_failures++;
    end
`endif
  endtask

  // Compare the frames that the output test modes took from whole slots with the growth of
  // TX_DISCARDED between the last read before the first test mode and the last read after the
  // last one. Without both reads the two figures are printed.
  task automatic check_discards();
    int  absent, first_count, last_count;
    real first_from, last_to;
    logic tested, read_before, read_after;

    for (int l = 0; l < 2; l++) begin
      tested = 1'b0;
      first_from = -1.0;
      last_to = -1.0;
      foreach (tx_test_link[i])
        if (tx_test_link[i] == l) begin
          if (!tested) first_from = tx_test_from[i];
          tested = 1'b1;
          last_to = (tx_test_to[i] < 0.0) ? $realtime : tx_test_to[i];
        end
      if (!tested) continue;
      absent = test_slot_absent[2 * l] + test_slot_absent[2 * l + 1];
      first_count = 0;
      last_count = 0;
      if (test_slots_reset[2 * l] + test_slots_reset[2 * l + 1] != 0) begin
        foreach (discarded_link[i])
          if (discarded_link[i] == l) last_count = discarded_value[i];
        $display("output link %0d: %0d frames absent from the judged slots of its test modes, TX_DISCARDED last read %0d, not compared because a transmit reset met %0d slots",
                 l, absent, last_count, test_slots_reset[2 * l] + test_slots_reset[2 * l + 1]);
        continue;
      end
      read_before = 1'b0;
      read_after = 1'b0;
      foreach (discarded_link[i])
        if (discarded_link[i] == l) begin
          if (discarded_at[i] < first_from) begin
            first_count = discarded_value[i];
            read_before = 1'b1;
          end else if (discarded_at[i] > last_to + 1000.0) begin
            last_count = discarded_value[i];
            read_after = 1'b1;
          end
        end
      if (!read_after) begin
        $display("output link %0d: %0d frames absent from the slots of its test modes, TX_DISCARDED not read after them",
                 l, absent);
      end else if (last_count - first_count != absent) begin
        $display("FAIL output link %0d: %0d frames absent from the slots of its test modes, TX_DISCARDED grew by %0d (%0d to %0d)",
                 l, absent, last_count - first_count, first_count, last_count);
        other_failures++;
      end else begin
        $display("output link %0d: %0d frames absent from the slots of its test modes, as TX_DISCARDED counts (%0d to %0d, first value %s)",
                 l, absent, first_count, last_count, read_before ? "read" : "zero from the board reset");
      end
    end
  endtask

  // print the smallest distance of a data edge from a sampling edge, per lane, over the frames
  // that the IDDRX2F model sampled without a bit in the closed part of the eye
  task automatic report_eye();
    string distances;
    if (!eye_model) return;
    if (eye_unplaced != 0) begin
      $display("FAIL eye model: %0d IDDRX2F cells not placed on a link and lane by their instance name",
               eye_unplaced);
      other_failures++;
    end
    for (int l = 0; l < 2; l++) begin
      distances = "";
      for (int i = 0; i < 8; i++)
        distances = {distances, $sformatf(" %0d", eye_passed_min_ps[l][i])};
      $display("link%0d eye: %0d frames sampled inside the eye, smallest distance of a data edge from a sampling edge per lane%s ps, %0d frames with a sample in the closed part",
               l, eye_passed_frames[l], distances, eye_closed_frames[l]);
    end
  endtask

  // end of the run
  initial begin
    int violations;

    wait (setup_done === 1'b1);
    #(end_at - $realtime);
    finish = 1'b1;
    wait (checker_done === 4'hF && monitor_done === 4'hF && store_done === 4'hF);

    if (host_done != host_at.size()) begin
      $display("FAIL %0d of %0d host accesses did not run", host_at.size() - host_done, host_at.size());
      other_failures++;
    end
    if (irq_done != irq_at.size()) begin
      $display("FAIL %0d of %0d irq checks did not run", irq_at.size() - irq_done, irq_at.size());
      other_failures++;
    end
    if (core_alone_failures != 0) begin
      $display("FAIL %0d checks of a core reset alone", core_alone_failures);
      other_failures++;
    end
    if (ready_in_reset != 0) begin
      $display("FAIL rdy high in reset in %0d samples", ready_in_reset);
      other_failures++;
    end
    if (unknown_outputs != 0) begin
      $display("FAIL unknown output levels in %0d samples", unknown_outputs);
      other_failures++;
    end
    violations = receiver0.counted_violations();
    if (violations != 0) begin
      $display("FAIL %0d setup or hold violations at the tx0 pins", violations);
      other_failures++;
    end
    violations = receiver1.counted_violations();
    if (violations != 0) begin
      $display("FAIL %0d setup or hold violations at the tx1 pins", violations);
      other_failures++;
    end
    $display("output links: %0d and %0d code errors, %0d and %0d column slips", receiver0.code_errors,
             receiver1.code_errors, receiver0.slips, receiver1.slips);
    for (int c = 0; c < 4; c++) check_release(c);
    check_fills();
    receiver0.finish_test();
    receiver1.finish_test();
    check_discards();
    report_eye();
    end_scripts();
    report_first_frames();
    report_buffer();
    if (frames_passed + frames_failed == 0) begin
      $display("FAIL no frame was compared");
      other_failures++;
    end
    if (other_failures != 0) $display("%0d failures outside the frame comparison", other_failures);
    $display("%0d passed, %0d failed", frames_passed, frames_failed + other_failures);
    if (frames_failed + other_failures != 0) $fatal(1, "case %s failed", case_dir);
    $finish;
  end

endmodule
