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
  logic [15:0] r0, window;
  logic irq;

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
    .configured(),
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
    check("VERSION", value, 32'h0001_0002);

    if (errors != 0) $fatal(1, "FAIL host interface, %0d errors", errors);
    $display("PASS host interface");
    $finish;
  end

endmodule
