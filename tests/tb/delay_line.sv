// Transport delay line

`timescale 1ns/1ps

/* verilator lint_off UNUSEDSIGNAL */

module delay_line #(
  parameter int DEPTH = 64
) (
  input  logic in,
  input  int   delay_ps,
  output logic out
);

  // pending output edges in time order, in a ring
  real  due [DEPTH];
  logic level [DEPTH];
  int   head = 0;
  int   count = 0;
  int   wakeups = 0;

  initial out = 1'b0;

  // send every edge that is due, within the 1 ps time step
  task automatic send_due();
    while (count != 0 && due[head] <= $realtime + 0.0005) begin
      out = level[head];
      head = (head + 1) % DEPTH;
      count--;
    end
  endtask

  // Each edge leaves with the delay it met on arrival, so the edges in flight keep their times
  // when the delay changes. An edge that would leave at or before an earlier pending one removes
  // that one, so the output never reorders edges and a pulse shorter than a decrease is lost.
  // Wake up by a forked delay in Verilator, which keeps only the last of several pending
  // intra-assignment delays of one variable, and by such a delay in Icarus, which loses the
  // automatic variables of a forked task.
`ifdef VERILATOR
  always @(in) begin
    real when;

    when = $realtime + real'(delay_ps) / 1000.0;
    while (count != 0 && due[(head + count - 1) % DEPTH] >= when) count--;
    if (delay_ps <= 0) begin
      out = in;
    end else begin
      if (count == DEPTH) $fatal(1, "%m: more than %0d edges in flight", DEPTH);
      due[(head + count) % DEPTH] = when;
      level[(head + count) % DEPTH] = in;
      count++;
      fork
        begin
          #(real'(delay_ps) / 1000.0);
          send_due();
        end
      join_none
    end
  end
`else
  int wakeup = 0;

  always @(in) begin
    real when;

    when = $realtime + real'(delay_ps) / 1000.0;
    while (count != 0 && due[(head + count - 1) % DEPTH] >= when) count--;
    if (delay_ps <= 0) begin
      out = in;
    end else begin
      if (count == DEPTH) $fatal(1, "%m: more than %0d edges in flight", DEPTH);
      due[(head + count) % DEPTH] = when;
      level[(head + count) % DEPTH] = in;
      count++;
      wakeups++;
      wakeup <= #(real'(delay_ps) / 1000.0) wakeups;
    end
  end

  always @(wakeup) send_due();
`endif

endmodule
