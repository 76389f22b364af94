// Dual-clock FIFO check

`timescale 1ns/1ps

module tb_async_fifo #(parameter int AW = 9);

  logic wclk = 0, rclk = 0, wrst = 1, rrst = 1;
  always #4.0 wclk = ~wclk;
  always #5.55 rclk = ~rclk;

  logic wvalid, wready, rvalid, rready;
  logic [35:0] wdata, rdata;

  async_fifo #(.W(36), .AW(AW)) fifo (.*);

  int sent = 0, got = 0, errors = 0;

  // write a counting sequence with random gaps
  always_ff @(posedge wclk)
    if (wrst) begin
      wvalid <= 0;
      wdata  <= 0;
    end else begin
      if (wvalid && wready) begin
        sent  <= sent + 1;
        wdata <= wdata + 1;
      end
      wvalid <= ($urandom % 3) != 0 && sent < 3000;
    end

  // read with random stalls and check order
  always_ff @(posedge rclk)
    if (rrst) begin
      rready <= 0;
    end else begin
      rready <= ($urandom % 4) != 0;
      if (rvalid && rready) begin
        if (rdata != 36'(got)) errors <= errors + 1;
        got <= got + 1;
      end
    end

  // stop a run that no longer drains
  initial begin
    #2ms;
    $fatal(1, "FAIL: timeout with %0d of 3000 words", got);
  end

  initial begin
    #50 wrst = 0; rrst = 0;
    wait (got == 3000);
    #100;
    $display("fifo depth %0d: %0d words, %0d errors", 2**AW, got, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
