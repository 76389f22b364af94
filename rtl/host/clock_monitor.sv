// Clock monitor

module clock_monitor #(
  parameter int WINDOW = 2048
) (
  input  logic        osc_clk,
  input  logic        osc_rst,

  // watched clocks and locks, all asynchronous
  input  logic        ref_toggle,
  input  logic        core_toggle,
  input  logic        pll_a_lock,
  input  logic        pll_b_lock,

  // request from the QSPI slave, held by the protocol
  input  logic        mon_req_toggle,
  input  logic        mon_req_write,
  input  logic [7:0]  mon_req_addr,
  input  logic [31:0] mon_req_wdata,
  output logic [31:0] read_data,
  output logic        irq
);

  localparam int COUNT_BITS = $clog2(WINDOW);

  // bring every input into the oscillator clock
  logic ref_seen, core_seen, pll_a_seen, pll_b_seen, toggle_seen;

  sync_bits #(.W(5)) input_sync (
    .clk(osc_clk),
    .rst(osc_rst),
    .d({ref_toggle, core_toggle, pll_a_lock, pll_b_lock, mon_req_toggle}),
    .q({ref_seen, core_seen, pll_a_seen, pll_b_seen, toggle_seen})
  );

  // note changes and falls
  // The synchronizer holds its reset value for two cycles, so changes of the toggles count
  // only from the third cycle on. A toggle that stopped high would otherwise look like a clock.
  logic ref_last, core_last, pll_a_last, pll_b_last, toggle_last;
  logic request, window_end, watching, ref_change, core_change;
  logic [1:0] startup;
  logic [COUNT_BITS-1:0] window_count;

  always_ff @(posedge osc_clk or posedge osc_rst) begin
    if (osc_rst) begin
      ref_last     <= 1'b0;
      core_last    <= 1'b0;
      pll_a_last   <= 1'b0;
      pll_b_last   <= 1'b0;
      toggle_last  <= 1'b0;
      startup      <= '0;
      window_count <= '0;
    end else begin
      if (!watching) startup <= startup + 2'd1;
      ref_last     <= ref_seen;
      core_last    <= core_seen;
      pll_a_last   <= pll_a_seen;
      pll_b_last   <= pll_b_seen;
      toggle_last  <= toggle_seen;
      window_count <= window_end ? '0 : window_count + 1'b1;
    end
  end

  assign request     = toggle_seen != toggle_last;
  assign window_end  = window_count == COUNT_BITS'(WINDOW - 1);
  assign watching    = startup == 2'd3;
  assign ref_change  = watching && ref_seen != ref_last;
  assign core_change = watching && core_seen != core_last;

  // judge each window
  // A clock runs when its toggle changed at least once in the last window. The core clock is
  // flagged only after it has been seen running once, because PLL A locks well after the monitor
  // leaves reset.
  logic ref_changed, core_changed, ref_running, core_running, core_has_run;

  always_ff @(posedge osc_clk or posedge osc_rst) begin
    if (osc_rst) begin
      ref_changed  <= 1'b0;
      core_changed <= 1'b0;
      ref_running  <= 1'b0;
      core_running <= 1'b0;
      core_has_run <= 1'b0;
    end else if (window_end) begin
      ref_changed  <= 1'b0;
      core_changed <= 1'b0;
      ref_running  <= ref_changed || ref_change;
      core_running <= core_changed || core_change;
      if (core_changed || core_change) core_has_run <= 1'b1;
    end else begin
      if (ref_change)  ref_changed  <= 1'b1;
      if (core_change) core_changed <= 1'b1;
    end
  end

  // collect events
  // An event wins over a clear of the same bit in the same cycle.
  logic [3:0] event_set, events, mask;
  logic       write;

  assign event_set[0] = window_end && !ref_changed && !ref_change;
  assign event_set[1] = pll_a_last && !pll_a_seen;
  assign event_set[2] = pll_b_last && !pll_b_seen;
  assign event_set[3] = window_end && !core_changed && !core_change && core_has_run;

  assign write = request && mon_req_write;

  // Every register is four bits wide.
  logic unused_data;
  assign unused_data = ^mon_req_wdata[31:4];

  always_ff @(posedge osc_clk or posedge osc_rst) begin
    if (osc_rst) begin
      events <= '0;
      mask   <= '0;
      irq    <= 1'b0;
    end else begin
      if (write && mon_req_addr == 8'h04) events <= (events & ~mon_req_wdata[3:0]) | event_set;
      else                                events <= events | event_set;
      if (write && mon_req_addr == 8'h08) mask <= mon_req_wdata[3:0];
      irq <= |(events & mask);
    end
  end

  // answer reads
  // The address is held by the protocol, so the read data are loaded in the cycle in which the
  // toggle is seen, three oscillator cycles after it changes at most. A read during the monitor
  // reset returns all ones.
  always_ff @(posedge osc_clk or posedge osc_rst) begin
    if (osc_rst) begin
      read_data <= '1;
    end else if (request && !mon_req_write) begin
      case (mon_req_addr)
        8'h00:   read_data <= {28'h0, core_running, pll_b_seen, pll_a_seen, ref_running};
        8'h04:   read_data <= {28'h0, events};
        8'h08:   read_data <= {28'h0, mask};
        default: read_data <= '0;
      endcase
    end
  end

endmodule
