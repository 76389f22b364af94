// rx_link unit testbench

module rx_link_tb;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic [31:0]       lane_bits = '0;
  logic              aligned;
  logic              code_error_pulse;
  logic              align_loss_pulse;
  logic [1:0]        xrst = 2'b00;
  logic [1:0]        ready;
  logic [1:0]        store_we;
  logic [1:0][12:0]  store_waddr;
  logic [1:0][31:0]  store_wdata;
  logic [1:0]        ev_wvalid;
  logic [1:0][35:0]  ev_wdata;
  logic [1:0]        ev_wready = 2'b11;
  logic [1:0][6:0]   released_count = '0;
  logic [1:0]        codeblock_dropped;
  logic [66:0]       margin_ctl = '0;
  logic              margin_load = 1'b0;
  logic              margin_valid = 1'b0;
  logic [18:0]       margin_status;
  logic [7:0]        delay_loadn;
  logic [7:0]        delay_move;
  logic [7:0]        delay_direction;
  logic [7:0]        delay_cflag = '0;
  logic [7:0][18:0]  snap_lane;
  logic [31:0]       snap_bits;

  // The crossing reset of the top contains the link reset.
  rx_link #(.LINK(0)) dut (.*, .xrst(xrst | {2{rst}}));

  always #4 clk = !clk;

  // hold the event FIFOs full one cycle in eight when asked
  bit stall = 1'b0;
  int phase = 0;

  always @(negedge clk) begin
    phase = phase + 1;
    ev_wready = (stall && phase % 8 == 7) ? 2'b00 : 2'b11;
  end

  // hold the stimulus and expectations
  logic [31:0] lanes [65536];
  logic [35:0] expect_beats [2][1024];
  int          expect_beat_count [2];
  logic [31:0] memory [2][8192];
  logic [31:0] expect_value [2][8192];
  logic [12:0] expect_address [2][8192];
  int          expect_store_count [2];
  int          beat_count [2];
  int          stored [2] = '{0, 0};
  int          errors = 0;

  task automatic load_expectations(input string dir);
    int fd;
    int address;
    int value;
    longint beat;
    for (int c = 0; c < 2; c++) begin
      expect_beat_count[c] = 0;
      fd = $fopen($sformatf("%s/beats%0d.hex", dir, c), "r");
      while (expect_beat_count[c] < 1024 && $fscanf(fd, "%h\n", beat) == 1) begin
        expect_beats[c][expect_beat_count[c]] = beat[35:0];
        expect_beat_count[c]++;
      end
      $fclose(fd);
      expect_store_count[c] = 0;
      fd = $fopen($sformatf("%s/store%0d.hex", dir, c), "r");
      while (expect_store_count[c] < 8192 && $fscanf(fd, "%h %h\n", address, value) == 2) begin
        expect_address[c][expect_store_count[c]] = 13'(address);
        expect_value[c][expect_store_count[c]]   = value;
        expect_store_count[c]++;
      end
      $fclose(fd);
    end
  endtask

  // count link status pulses while the stimulus runs
  int  code_errors = 0;
  int  align_losses = 0;
  bit  running = 1'b0;

  logic ready_before = 1'b0;
  int   ready_drops = 0;
  int   dropped [2] = '{0, 0};

  always @(posedge clk) begin
    ready_before <= ready[0];
    if (running && aligned && ready_before && !ready[0])
      ready_drops++;
    if (running && code_error_pulse)
      code_errors++;
    if (running && align_loss_pulse)
      align_losses++;
    for (int c = 0; c < 2; c++)
      if (codeblock_dropped[c])
        dropped[c]++;
  end

  // expect nothing from carrier 1 while its crossing is in reset
  always @(posedge clk) begin
    if (xrst[1] && (ready[1] !== 1'b0 || ev_wvalid[1] !== 1'b0 || store_we[1] !== 1'b0)) begin
      $display("FAIL carrier 1 active during its crossing reset");
      errors++;
    end
  end

  // check every event beat as it is written
  always @(posedge clk) begin
    logic [35:0] beat;
    for (int c = 0; c < 2; c++) begin
      beat = ev_wdata[c];
      if (ev_wvalid[c] && ev_wready[c]) begin
        if (beat_count[c] >= expect_beat_count[c]) begin
          $display("FAIL carrier %0d: extra beat %09h", c, beat);
          errors++;
        end else if (beat !== expect_beats[c][beat_count[c]]) begin
          $display("FAIL carrier %0d beat %0d: got %09h, expected %09h", c, beat_count[c], beat,
                   expect_beats[c][beat_count[c]]);
          errors++;
        end else begin
          $display("  carrier %0d beat %0d: %09h", c, beat_count[c], beat);
        end
        if (beat[35:32] == 4'h4)
          stored[c]++;
        beat_count[c]++;
      end
      if (store_we[c])
        memory[c][store_waddr[c]] <= store_wdata[c];
    end
  end

  initial begin
    string dir;
    int    total;
    int    fd;
    int    expect_losses;
    int    reset_from;
    int    reset_to;
    int    expect_full;
    int    expect_dropped [2];
    if (!$value$plusargs("case=%s", dir))
      dir = ".";
    stall = $test$plusargs("stall");
    load_expectations(dir);
    beat_count = '{0, 0};
    total = 0;
    fd = $fopen($sformatf("%s/lanes.hex", dir), "r");
    while (total < 65536 && $fscanf(fd, "%h\n", lanes[total]) == 1)
      total++;
    $fclose(fd);
    fd = $fopen($sformatf("%s/status.txt", dir), "r");
    if ($fscanf(fd, "%d %d %d %d %d %d", expect_losses, reset_from, reset_to, expect_full,
                expect_dropped[0], expect_dropped[1]) != 6)
      expect_losses = -1;
    $fclose(fd);
    $display("rx_link_tb: %0d cycles of lane bits from %s%s", total, dir,
             stall ? ", event FIFO full one cycle in eight" : "");

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // load zero trims in normal mode once, as the level exchange does after a reset
    @(negedge clk);
    margin_load = 1'b1;
    @(negedge clk);
    margin_load  = 1'b0;
    margin_valid = 1'b1;

    // expect known control outputs once reset has ended
    repeat (2) @(negedge clk);
    if ($isunknown(aligned) || $isunknown(ready) || $isunknown(store_we) || $isunknown(ev_wvalid)
        || $isunknown(code_error_pulse) || $isunknown(align_loss_pulse)
        || $isunknown(codeblock_dropped)) begin
      $display("FAIL unknown control output after reset");
      errors++;
    end
    // Random bits ahead of the first comma can lock a lane falsely, so errors count only later.
    for (int t = 0; t < total; t++) begin
      @(negedge clk);
      lane_bits = lanes[t];
      running = t >= 100;
      xrst[1] = t >= reset_from && t < reset_to;
      if (t % 100 == 0)
        $display("  cycle %0d: aligned %0b ready %02b", t, aligned, ready);
    end
    running = 1'b0;
    if (aligned !== 1'b1 || ready !== (expect_full == 1 ? 2'b10 : 2'b11)
        || (ready_drops != 0) != (expect_full == 1)) begin
      $display("FAIL link not aligned or ready wrong at the end of the stimulus (%0d drops)",
               ready_drops);
      errors++;
    end
    // A hunting lane can lock on a false comma inside the burst, so it may lose its lock again.
    if ((expect_losses == 0) != (align_losses == 0) || (expect_losses == 0) != (code_errors == 0)
        || expect_losses < 0) begin
      $display("FAIL %0d code errors and %0d alignment losses, noise expected %0d", code_errors,
               align_losses, expect_losses);
      errors++;
    end else begin
      $display("  %0d code errors and %0d alignment losses", code_errors, align_losses);
    end
    repeat (20) @(posedge clk);

    // compare the dropped codeblocks
    for (int c = 0; c < 2; c++) begin
      if (dropped[c] != expect_dropped[c] || expect_losses < 0) begin
        $display("FAIL carrier %0d: %0d codeblocks dropped, expected %0d", c, dropped[c],
                 expect_dropped[c]);
        errors++;
      end else begin
        $display("  carrier %0d: %0d codeblocks dropped", c, dropped[c]);
      end
    end

    // release every stored codeblock and expect an empty ring
    for (int c = 0; c < 2; c++)
      released_count[c] = 7'(stored[c]);
    repeat (300) @(negedge clk);
    if (dut.g_carrier[0].carrier.used_now != 0 || dut.g_carrier[1].carrier.used_now != 0
        || dut.g_carrier[0].carrier.length_count != 0) begin
      $display("FAIL ring not empty after releasing %0d and %0d codeblocks: %0d words, %0d lengths",
               stored[0], stored[1], dut.g_carrier[0].carrier.used_now,
               dut.g_carrier[0].carrier.length_count);
      errors++;
    end else begin
      $display("  released %0d and %0d codeblocks, rings empty", stored[0], stored[1]);
    end

    // compare stores and beat counts
    for (int c = 0; c < 2; c++) begin
      if (beat_count[c] != expect_beat_count[c]) begin
        $display("FAIL carrier %0d: %0d beats, expected %0d", c, beat_count[c], expect_beat_count[c]);
        errors++;
      end
      for (int i = 0; i < expect_store_count[c]; i++) begin
        if (memory[c][expect_address[c][i]] !== expect_value[c][i]) begin
          $display("FAIL carrier %0d word %0d: got %08h, expected %08h", c, expect_address[c][i],
                   memory[c][expect_address[c][i]], expect_value[c][i]);
          errors++;
        end
      end
      $display("  carrier %0d: %0d beats, %0d store words checked", c, beat_count[c],
               expect_store_count[c]);
    end
    if (errors == 0)
      $display("PASS rx_link_tb");
    else
      $display("FAIL rx_link_tb: %0d errors", errors);
    $finish;
  end

endmodule
