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
  logic [AW:0] wbin, wgray, rgray_w, rbin_w;
  logic [AW:0] rbin, rbin_next, rgray;
  logic        push;

  assign push = wvalid & wready;

  always_ff @(posedge wclk or posedge wrst)
    if (wrst) begin
      wbin  <= '0;
      wgray <= '0;
    end else if (push) begin
      wbin  <= wbin + 1'b1;
      wgray <= (wbin + 1'b1) ^ ((wbin + 1'b1) >> 1);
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

  always_comb begin
    rbin_w[AW] = rgray_w[AW];
    for (int i = AW - 1; i >= 0; i--)
      rbin_w[i] = rbin_w[i+1] ^ rgray_w[i];
  end

  // hold wready low through reset
  logic wlive;

  always_ff @(posedge wclk or posedge wrst)
    if (wrst) wlive <= 1'b0;
    else      wlive <= 1'b1;

  assign wready = wlive && ((wbin - rbin_w) != (AW+1)'(2**AW));

  // write pointer seen by the reader
  (* async_reg = "true" *) logic [AW:0] wgray_meta, wgray_r;
  logic [AW:0] wbin_r;

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) begin
      wgray_meta <= '0;
      wgray_r    <= '0;
    end else begin
      wgray_meta <= wgray;
      wgray_r    <= wgray_meta;
    end

  always_comb begin
    wbin_r[AW] = wgray_r[AW];
    for (int i = AW - 1; i >= 0; i--)
      wbin_r[i] = wbin_r[i+1] ^ wgray_r[i];
  end

  // The memory is read at the next head address every cycle, so rdata always
  // shows the head entry. A new entry is visible only two read clocks after
  // its write, by which time the memory output has been refreshed.
  assign rvalid    = (rbin != wbin_r);
  assign rbin_next = rbin + (AW+1)'(rvalid & rready);

  always_ff @(posedge rclk or posedge rrst)
    if (rrst) begin
      rbin  <= '0;
      rgray <= '0;
    end else begin
      rbin  <= rbin_next;
      rgray <= rbin_next ^ (rbin_next >> 1);
    end

  always_ff @(posedge rclk)
    rdata <= mem[rbin_next[AW-1:0]];

endmodule
