// Codeblock store monitor

`timescale 1ns/1ps

/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */

module store_monitor import fallow_tb_pkg::*; #(
  parameter int CARRIER = 0
) (
  // receive side
  input  logic        rx_clk,
  input  logic        rx_reset,
  input  logic        store_we,
  input  logic [12:0] store_waddr,
  input  logic        ev_wvalid,
  input  logic        ev_wready,
  input  logic [35:0] ev_wdata,

  // core side
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        link_reset,
  input  logic        ev_rvalid,
  input  logic        ev_rready,
  input  logic [35:0] ev_rdata,
  input  logic        job_valid,
  input  logic        job_ready,
  input  logic [12:0] job_base,
  input  logic [14:0] job_ncbp,
  input  logic        store_re,
  input  logic [11:0] store_raddr_even,
  input  logic [11:0] store_raddr_odd,

  input  logic        finish,
  output logic        done
);

  localparam int WORDS = 8192;
  localparam logic [3:0] BEAT_CB_LOC = 4'h4;
  localparam int PRESENTED_KEPT = 256;

  // Shadow of the store. Each word keeps the number of the write that filled it, counted per
  // carrier, and the receive epoch of that write. The epoch counts receive crossing resets, and a
  // write made while the reset is applied gets the epoch -1, which no codeblock has.
  int  write_number [WORDS];
  int  write_epoch [WORDS];
  int  writes;
  int  epoch;

  // codeblocks published by the receive side and not yet taken by the core
  int  queued_base [$];
  int  queued_ncbp [$];
  int  queued_epoch [$];
  int  queued_last [$];
  int  queued_serial [$];

  // codeblocks the core has taken from its event FIFO, newest last
  int  presented_base [$];
  int  presented_ncbp [$];
  int  presented_epoch [$];
  int  presented_last [$];
  int  presented_serial [$];

  // words of a published codeblock that its own run of writes left out
  int  stale_serial [$];
  int  stale_offset [$];

  // the selector's job in fetch and the one before it, as presented entries
  int  job_entry [2];
  int  jobs;
  int  presented_count;

  // results
  int  reset_writes, published, reads_checked, reads_cut, inconsistent, failures;

  initial begin
    done = 1'b0;
    for (int a = 0; a < WORDS; a++) begin
      write_number[a] = -1;
      write_epoch[a] = -1;
    end
    writes = 0;
    epoch = 0;
    job_entry = '{-1, -1};
    jobs = 0;
    presented_count = 0;
    reset_writes = 0;
    published = 0;
    reads_checked = 0;
    reads_cut = 0;
    inconsistent = 0;
    failures = 0;
  end

  task automatic fail(input string what);
    failures++;
    if (failures <= 10) $display("%t FAIL carrier %0d codeblock store: %s", $realtime, CARRIER, what);
  endtask

  function automatic int codeblock_words(input int ncbp);
    codeblock_words = (ncbp + 63) / 32;
  endfunction

  function automatic int ring_offset(input int address, input int base);
    ring_offset = (address - base + WORDS) % WORDS;
  endfunction

  // Open a new epoch when the receive crossing reset asserts. Both ends of the event FIFO clear.
  always @(posedge rx_reset) begin
    epoch++;
    queued_base.delete();
    queued_ncbp.delete();
    queued_epoch.delete();
    queued_last.delete();
    queued_serial.delete();
  end

  always @(posedge link_reset) begin
    queued_base.delete();
    queued_ncbp.delete();
    queued_epoch.delete();
    queued_last.delete();
    queued_serial.delete();
  end

  // record every store write and every published codeblock
  always @(posedge rx_clk) begin
    int base, ncbp, last, words, expected, address;
    logic whole;
    if (store_we === 1'b1) begin
      write_number[store_waddr] = writes;
      write_epoch[store_waddr] = (rx_reset !== 1'b0) ? -1 : epoch;
      writes++;
      if (rx_reset !== 1'b0) begin
        reset_writes++;
        $display("%t carrier %0d codeblock store: word %0d written at an edge of the receive reset",
                 $realtime, CARRIER, store_waddr);
      end
    end

    // The receive link writes a codeblock as one run of consecutive writes in address order, the
    // last word just before it commits the codeblock. Walk back from that word and note every
    // word that is not the next earlier write of the run as left out.
    if (ev_wvalid === 1'b1 && ev_wready === 1'b1 && rx_reset === 1'b0 && ev_wdata[35:32] == BEAT_CB_LOC) begin
      base = int'(ev_wdata[12:0]);
      ncbp = int'(ev_wdata[27:13]);
      words = codeblock_words(ncbp);
      last = write_number[(base + words - 1) % WORDS];
      expected = last;
      whole = 1'b1;
      for (int k = words - 1; k >= 0; k--) begin
        address = (base + k) % WORDS;
        if (write_number[address] == expected && write_epoch[address] == epoch) begin
          expected--;
        end else begin
          whole = 1'b0;
          stale_serial.push_back(published);
          stale_offset.push_back(k);
        end
      end
      if (!whole) inconsistent++;
      queued_base.push_back(base);
      queued_ncbp.push_back(ncbp);
      queued_epoch.push_back(epoch);
      queued_last.push_back(last);
      queued_serial.push_back(published);
      published++;
    end
  end

  // find the newest presented codeblock at a base
  function automatic int presented_at(input int base, input int ncbp);
    presented_at = -1;
    for (int i = presented_base.size() - 1; i >= 0; i--)
      if (presented_base[i] == base && presented_ncbp[i] == ncbp) begin
        presented_at = i;
        break;
      end
  endfunction

  // Check one word that the selector reads. It belongs to the job in fetch or to the one before,
  // whose codeblock must hold it, and it must carry the write of that codeblock in the epoch in
  // which the codeblock was published. A codeblock published before the last receive reset
  // belongs to a slot that the reset fails, so its reads are counted and not checked.
  task automatic check_read(input int address);
    int entry, base, words, offset, expected, serial;
    logic left_out;
    entry = -1;
    for (int j = 0; j < 2; j++)
      if (entry < 0 && job_entry[j] >= 0) begin
        base = presented_base[job_entry[j]];
        words = codeblock_words(presented_ncbp[job_entry[j]]);
        if (ring_offset(address, base) < words) entry = job_entry[j];
      end
    if (entry < 0) begin
      fail($sformatf("word %0d read outside the codeblock of the selector's job", address));
      return;
    end
    if (presented_epoch[entry] != epoch) begin
      reads_cut++;
      return;
    end

    base = presented_base[entry];
    words = codeblock_words(presented_ncbp[entry]);
    offset = ring_offset(address, base);
    serial = presented_serial[entry];
    expected = presented_last[entry] - (words - 1 - offset);
    left_out = 1'b0;
    foreach (stale_serial[i])
      if (stale_serial[i] == serial) begin
        if (stale_offset[i] == offset) left_out = 1'b1;
        else if (stale_offset[i] > offset) expected++;
      end
    reads_checked++;
    if (!left_out) begin
      if (write_number[address] != expected)
        fail($sformatf("word %0d (%0d of the codeblock at %0d) was written again after the codeblock was published",
                       address, offset, base));
    end else if (write_number[address] < 0)
      fail($sformatf("word %0d (%0d of the codeblock at %0d) was never written", address, offset, base));
    else if (write_epoch[address] < 0)
      fail($sformatf("word %0d (%0d of the codeblock at %0d) was last written at an edge of the receive reset",
                     address, offset, base));
    else if (write_epoch[address] != presented_epoch[entry])
      fail($sformatf("word %0d (%0d of the codeblock at %0d) was written before the last receive reset",
                     address, offset, base));
    else
      fail($sformatf("word %0d (%0d of the codeblock at %0d) holds write %0d of an earlier frame, not one of its codeblock",
                     address, offset, base, write_number[address]));
  endtask

  always @(posedge core_clk) begin
    int entry;
    if (core_reset !== 1'b0) begin
      job_entry = '{-1, -1};
    end else begin
      // Read the window in the selector before taking a new job, because the reads of a job can
      // still follow its successor's acceptance.
      if (store_re === 1'b1) begin
        check_read(2 * int'(store_raddr_even));
        check_read(2 * int'(store_raddr_odd) + 1);
      end

      // take each codeblock the core reads from its event FIFO
      if (ev_rvalid === 1'b1 && ev_rready === 1'b1 && link_reset === 1'b0 && ev_rdata[35:32] == BEAT_CB_LOC) begin
        if (queued_base.size() == 0) begin
          fail($sformatf("the core took a codeblock at %0d that was not published since the last receive reset",
                         ev_rdata[12:0]));
        end else begin
          if (queued_base[0] != int'(ev_rdata[12:0]) || queued_ncbp[0] != int'(ev_rdata[27:13]))
            fail($sformatf("the core took a codeblock at %0d of %0d bits, the oldest published is at %0d of %0d bits",
                           ev_rdata[12:0], ev_rdata[27:13], queued_base[0], queued_ncbp[0]));
          presented_base.push_back(int'(ev_rdata[12:0]));
          presented_ncbp.push_back(int'(ev_rdata[27:13]));
          presented_epoch.push_back(queued_epoch[0]);
          presented_last.push_back(queued_last[0]);
          presented_serial.push_back(queued_serial[0]);
          presented_count++;
          void'(queued_base.pop_front());
          void'(queued_ncbp.pop_front());
          void'(queued_epoch.pop_front());
          void'(queued_last.pop_front());
          void'(queued_serial.pop_front());
          if (presented_base.size() > PRESENTED_KEPT) begin
            void'(presented_base.pop_front());
            void'(presented_ncbp.pop_front());
            void'(presented_epoch.pop_front());
            void'(presented_last.pop_front());
            void'(presented_serial.pop_front());
            while (stale_serial.size() != 0 && stale_serial[0] < presented_serial[0]) begin
              void'(stale_serial.pop_front());
              void'(stale_offset.pop_front());
            end
            for (int j = 0; j < 2; j++) if (job_entry[j] >= 0) job_entry[j]--;
          end
        end
      end

      // follow the selector's jobs
      if (job_valid === 1'b1 && job_ready === 1'b1) begin
        entry = presented_at(int'(job_base), int'(job_ncbp));
        jobs++;
        if (entry < 0)
          fail($sformatf("selector job at %0d of %0d bits for no codeblock the core has taken", job_base, job_ncbp));
        job_entry[1] = job_entry[0];
        job_entry[0] = entry;
      end
    end
  end

  always @(posedge finish) begin
    $display("carrier %0d codeblock store: %0d words written, %0d at an edge of the receive reset, %0d codeblocks published (%0d with words left out of their run of writes), %0d taken by the core, %0d jobs",
             CARRIER, writes, reset_writes, published, inconsistent, presented_count, jobs);
    $display("carrier %0d codeblock store: %0d word reads checked, %0d reads of codeblocks cut by a receive reset, %0d failures",
             CARRIER, reads_checked, reads_cut, failures);
    if (published != 0 && reads_checked == 0) begin
      $display("FAIL carrier %0d codeblock store: codeblocks were published but no read was checked", CARRIER);
      failures++;
    end
    other_failures += failures;
    done = 1'b1;
  end

endmodule
