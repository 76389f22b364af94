// Control output monitor

`timescale 1ns/1ps

module control_monitor;

  localparam real SAMPLE_NS = 50.0;
  localparam real SETTLE_NS = 500.0;
  localparam real RESET_DEADLINE_NS = 20000.0;

  int  samples = 0;
  real core_known_from = -1.0;
  real tx_known_from = -1.0;

  // Stop at the first unknown sample, so a bad netlist or RTL fails within microseconds.
  task automatic fail(input string what);
    $display("%t FAIL unknown control output after reset: %s", $realtime, what);
    $fatal(1, "four-state check failed");
  endtask

  // Track the release of the core and transmit resets
  always @(fallow_rm_tb.dut.core_rst)
    core_known_from = (fallow_rm_tb.dut.core_rst === 1'b0) ? $realtime + SETTLE_NS : -1.0;

  always @(fallow_rm_tb.dut.tx_rst)
    tx_known_from = (fallow_rm_tb.dut.tx_rst === 1'b0) ? $realtime + SETTLE_NS : -1.0;

  initial begin
    $timeformat(-6, 3, " us", 14);
    $display("control monitor: sampling every %0.0f ns, %0.0f ns after each reset release", SAMPLE_NS,
             SETTLE_NS);
  end

  always #(SAMPLE_NS) begin
    samples++;

    // Check the board-level resets come out of reset at all
    if ($realtime > RESET_DEADLINE_NS && fallow_rm_tb.rst_n === 1'b1) begin
      if (fallow_rm_tb.dut.core_rst !== 1'b0 && fallow_rm_tb.dut.core_rst !== 1'b1)
        fail("core reset is unknown");
      if (fallow_rm_tb.dut.tx_rst !== 1'b0 && fallow_rm_tb.dut.tx_rst !== 1'b1)
        fail("transmit reset is unknown");
    end

    // Check the QSPI enable from the first cycle
    if (fallow_rm_tb.rst_n === 1'b1 && $isunknown(fallow_rm_tb.dut.spi_oe))
      fail("qspi_io output enable");
    if (fallow_rm_tb.dut.spi_oe === 1'b1 && $isunknown(fallow_rm_tb.qspi_io))
      fail($sformatf("qspi_io driven as %b", fallow_rm_tb.qspi_io));

    // Check the core-domain pins
    if (core_known_from >= 0.0 && $realtime >= core_known_from) begin
      if ($isunknown(fallow_rm_tb.rdy)) fail($sformatf("rdy = %b", fallow_rm_tb.rdy));
      if ($isunknown(fallow_rm_tb.irq)) fail($sformatf("irq = %b", fallow_rm_tb.irq));
    end

    // Check the output links
    if (tx_known_from >= 0.0 && $realtime >= tx_known_from) begin
      if ($isunknown({fallow_rm_tb.tx0_clk, fallow_rm_tb.tx0_data}))
        fail($sformatf("tx0 clock %b lanes %b", fallow_rm_tb.tx0_clk, fallow_rm_tb.tx0_data));
      if ($isunknown({fallow_rm_tb.tx1_clk, fallow_rm_tb.tx1_data}))
        fail($sformatf("tx1 clock %b lanes %b", fallow_rm_tb.tx1_clk, fallow_rm_tb.tx1_data));
    end

    // Report progress every 100 us
    if (samples % 2000 == 0)
      $display("%t control monitor: %0d samples, all control outputs known", $realtime, samples);
  end

endmodule
