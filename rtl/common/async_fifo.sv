// Dual-clock FIFO, first word fall-through

module async_fifo #(
  parameter int W  = 36,
  parameter int AW = 4
) (
  input  logic         wclk,
  input  logic         wrst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [W-1:0] wdata,
  input  logic         rclk,
  input  logic         rrst,
  output logic         rvalid,
  input  logic         rready,
  output logic [W-1:0] rdata
);

  logic [W-1:0] mem [2**AW];

  // pointers, binary and Gray
  logic [AW:0] wbin, wgray, wgray_next, rgray_w;
  logic [AW:0] rbin, rbin_next, rgray, rgray_next;
  logic        full, push;

  assign push = wvalid & wready;

  // keep the Gray value of the next write pointer registered as well
  always_ff @(posedge wclk or posedge wrst)
    if (wrst) begin
      wbin       <= '0;
      wgray      <= '0;
      wgray_next <= (AW+1)'(1);
    end else if (push) begin
      wbin       <= wbin + 1'b1;
      wgray      <= wgray_next;
      wgray_next <= (wbin + (AW+1)'(2)) ^ ((wbin + (AW+1)'(2)) >> 1);
    end

  always_ff @(posedge wclk)
    if (push) mem[wbin[AW-1:0]] <= wdata;

  // read pointer seen by the writer
  (* async_reg = "true" *) logic [AW:0] rgray_meta;

  always_ff @(posedge wclk or posedge wrst)
    if (wrst) begin
      rgray_meta <= '0;
      rgray_w    <= '0;
    end else begin
      rgray_meta <= rgray;
      rgray_w    <= rgray_meta;
    end

  // hold wready low through reset
  logic wlive;

  always_ff @(posedge wclk or posedge wrst)
    if (wrst) wlive <= 1'b0;
    else      wlive <= 1'b1;

  // Register the full flag from registered pointers only, so that it does not
  // wait for this cycle's push. One free entry already counts as full, which
  // leaves room for the one write that can land before the flag rises. The
  // read pointer seen here lags, which can only hold full longer, never overrun.
  logic [AW:0] read_limit;

  assign read_limit = {~rgray_w[AW:AW-1], rgray_w[AW-2:0]};

  always_ff @(posedge wclk or posedge wrst)
    if (wrst) full <= 1'b0;
    else      full <= (wgray == read_limit) || (wgray_next == read_limit);

  assign wready = wlive && !full;

  // write pointer seen by the reader
  (* async_reg = "true" *) logic [AW:0] wgray_meta, wgray_r;

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) begin
      wgray_meta <= '0;
      wgray_r    <= '0;
    end else begin
      wgray_meta <= wgray;
      wgray_r    <= wgray_meta;
    end

  // The memory is read at the next head address every cycle, so head_data
  // always shows the head entry. A new entry is visible only two read clocks
  // after its write, by which time the memory output has been refreshed. The
  // not-empty flag is registered from the next read pointer.
  logic         head_valid, head_ready;
  logic [W-1:0] head_data;

  assign rbin_next  = rbin + (AW+1)'(head_valid & head_ready);
  assign rgray_next = rbin_next ^ (rbin_next >> 1);

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) head_valid <= 1'b0;
    else      head_valid <= (rgray_next != wgray_r);

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) begin
      rbin  <= '0;
      rgray <= '0;
    end else begin
      rbin  <= rbin_next;
      rgray <= rgray_next;
    end

  always_ff @(posedge rclk)
    head_data <= mem[rbin_next[AW-1:0]];

  // Register the output with a skid entry, so that the memory's clock-to-out
  // and the reader's decode never share a cycle.
  logic         skid_valid;
  logic [W-1:0] skid_data;

  assign head_ready = !skid_valid;

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) begin
      rvalid     <= 1'b0;
      skid_valid <= 1'b0;
    end else if (rready || !rvalid) begin
      rvalid     <= skid_valid || head_valid;
      skid_valid <= 1'b0;
    end else if (head_valid && head_ready) begin
      skid_valid <= 1'b1;
    end

  always_ff @(posedge rclk)
    if (rready || !rvalid)
      rdata <= skid_valid ? skid_data : head_data;
    else if (head_valid && head_ready)
      skid_data <= head_data;

endmodule
