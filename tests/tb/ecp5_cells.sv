// ECP5 clock and I/O cell models

`timescale 1ns/1ps

/* verilator lint_off DECLFILENAME */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off LATCH */
/* verilator lint_off WAITCONST */
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */

module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  logic CLKI, CLKFB,
  input  logic PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST,
  input  logic ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3,
  output logic LOCK, INTLOCK,
  output logic REFCLK, CLKINTFB
);

  localparam real LOCK_TIME_NS = 5000.0;

  // feedback divider
  // The output named by FEEDBK_PATH is locked to CLKI * CLKFB_DIV / CLKI_DIV, and every output
  // phase is taken relative to that output.
  localparam integer FEEDBACK_DIV =
    (FEEDBK_PATH == "CLKOS") ? CLKOS_DIV :
    (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam integer FEEDBACK_CPHASE =
    (FEEDBK_PATH == "CLKOS") ? CLKOS_CPHASE :
    (FEEDBK_PATH == "CLKOS2") ? CLKOS2_CPHASE :
    (FEEDBK_PATH == "CLKOS3") ? CLKOS3_CPHASE : CLKOP_CPHASE;
  localparam integer FEEDBACK_FPHASE =
    (FEEDBK_PATH == "CLKOS") ? CLKOS_FPHASE :
    (FEEDBK_PATH == "CLKOS2") ? CLKOS2_FPHASE :
    (FEEDBK_PATH == "CLKOS3") ? CLKOS3_FPHASE : CLKOP_FPHASE;

  // Drop LOCK on request while the outputs keep running, to model a lock loss, or stop the
  // outputs as well. The requests come from the testbench package because the netlist flattens
  // the instance path. PLL A is the one whose CLKOP runs below 200 MHz.
  localparam int UNLOCK_INDEX = (25.0 * CLKFB_DIV * FEEDBACK_DIV / (CLKI_DIV * CLKOP_DIV) < 200.0) ? 0 : 1;

  // CLKI counts as lost after this many of its periods without a rising edge
  localparam real REFERENCE_LOSS_PERIODS = 2.5;

  logic acquired;
  logic running;
  real  input_period, vco_period, reference_edge;
  real  last_reference = -1.0e9;
  real  period [4];
  real  first_edge [4];

  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;
  assign LOCK     = acquired && !fallow_tb_pkg::pll_unlock[UNLOCK_INDEX];
  assign INTLOCK  = LOCK;

  function automatic real phase_offset(input integer cphase, input integer fphase, input real out_period);
    real offset;
    offset = (real'(cphase - FEEDBACK_CPHASE) + real'(fphase - FEEDBACK_FPHASE) / 8.0) * vco_period;
    while (offset < 0.0) offset += out_period;
    phase_offset = offset;
  endfunction

  function automatic logic stop_asked();
    stop_asked = RST === 1'b1 || STDBY === 1'b1 || fallow_tb_pkg::pll_stop[UNLOCK_INDEX] === 1'b1;
  endfunction

  function automatic logic reference_lost();
    reference_lost = $realtime - last_reference > REFERENCE_LOSS_PERIODS * input_period;
  endfunction

  always @(posedge CLKI) last_reference = $realtime;

  // acquire and lock
  // A stop request or a lost CLKI stops the outputs and drops LOCK. The PLL then starts again
  // as at power-up, once the request has gone and CLKI runs.
  initial begin
    running = 1'b0;
    acquired = 1'b0;
    input_period = 40.0;
    vco_period = 1.0;
    reference_edge = 0.0;
    for (int i = 0; i < 4; i++) begin
      period[i] = 10.0;
      first_edge[i] = 0.0;
    end

    forever begin
      real last_edge;
      int  settle;

      running = 1'b0;
      acquired = 1'b0;
      wait (RST !== 1'b1 && STDBY !== 1'b1 && fallow_tb_pkg::pll_stop[UNLOCK_INDEX] !== 1'b1);

      // measure the reference
      @(posedge CLKI);
      last_edge = $realtime;
      @(posedge CLKI);
      input_period = $realtime - last_edge;
      if (stop_asked()) continue;
      vco_period = input_period * real'(CLKI_DIV) / (real'(CLKFB_DIV) * real'(FEEDBACK_DIV));
      period[0] = vco_period * real'(CLKOP_DIV);
      period[1] = vco_period * real'(CLKOS_DIV);
      period[2] = vco_period * real'(CLKOS2_DIV);
      period[3] = vco_period * real'(CLKOS3_DIV);

      // start the outputs on a reference edge
      repeat (4) @(posedge CLKI);
      reference_edge = $realtime + input_period;
      first_edge[0] = reference_edge + phase_offset(CLKOP_CPHASE, CLKOP_FPHASE, period[0]);
      first_edge[1] = reference_edge + phase_offset(CLKOS_CPHASE, CLKOS_FPHASE, period[1]);
      first_edge[2] = reference_edge + phase_offset(CLKOS2_CPHASE, CLKOS2_FPHASE, period[2]);
      first_edge[3] = reference_edge + phase_offset(CLKOS3_CPHASE, CLKOS3_FPHASE, period[3]);
      running = 1'b1;

      // raise LOCK after the settling time unless a stop comes first
      settle = 0;
      while (settle < int'(LOCK_TIME_NS / 100.0) && !stop_asked() && !reference_lost()) begin
        #100.0;
        settle++;
      end
      if (!stop_asked() && !reference_lost()) acquired = 1'b1;
      while (!stop_asked() && !reference_lost()) #100.0;
      if (!stop_asked() && $realtime > 0.0)
        $display("%t %m: CLKI lost, outputs stopped", $realtime);
    end
  end

  // output clocks
  logic [3:0] out_clk = 4'd0;
  logic [3:0] out_enable;

  assign out_enable = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                       CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};
  assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = out_clk;

  for (genvar g = 0; g < 4; g++) begin : g_output
    real edge_time;

    always begin
      wait (running && out_enable[g]);
      edge_time = first_edge[g];
      while (edge_time < $realtime) edge_time += period[g];
      while (running) begin
        #(edge_time - $realtime);
        if (running) out_clk[g] = 1'b1;
        #(edge_time + period[g] / 2.0 - $realtime);
        out_clk[g] = 1'b0;
        edge_time += period[g];
      end
    end
  end

endmodule

module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  // Take STOP only while the clock is low so that ECLKO never carries a runt pulse.
  logic stopped = 1'b0;

  always @(ECLKI or STOP) if (ECLKI !== 1'b1) stopped = (STOP === 1'b1);

  assign ECLKO = ECLKI & ~stopped;

endmodule

module CLKDIVF #(
  parameter DIV = "2.0",
  parameter GSR = "DISABLED"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  logic align_last = 1'b0;

  initial begin
    CDIVX = 1'b0;
    if (DIV != "2.0") $fatal(1, "CLKDIVF model supports DIV \"2.0\" only");
  end

  // slip one edge-clock cycle on each ALIGNWD rise
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX <= 1'b0;
      align_last <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (!(ALIGNWD && !align_last)) CDIVX <= ~CDIVX;
    end
  end

endmodule

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q0, Q1, Q2, Q3
);

  // Flag any data change less than 850 ps before or after a sampling instant and sample a random
  // bit. The input budget leaves this window once the sender's 150 ps of clock-to-data skew is
  // taken from the half UI, and the testbench sender is the only source of skew.
  localparam int WINDOW_PS = 850;
  localparam int CHANGES = 8;

  import fallow_tb_pkg::*;

  logic [7:0] history = 8'd0;
  logic [3:0] word = 4'd0;
  logic [1:0] slip = 2'd0;
  logic       align_last = 1'b0;

  // The last data changes, oldest first, with the level before each, and the count of those
  // that the last edge has seen
  real        change_at [CHANGES];
  logic       change_to [CHANGES];
  logic       change_from [CHANGES];
  int         changes = 0;
  int         changes_seen = 0;

  // last ECLK edge, its sampling instant and the last word
  real        edge_time = -1.0e6;
  real        sample_time = -1.0e6;
  real        word_time = -1.0e6;

  // Count the bits spoilt after their edge on both sides, so that each block drives its own
  // variables. A bit that Q3 has already taken is replaced at the output until the next word.
  int         hold_spoils = 0, hold_applied = 0;
  int         word_spoils = 0, word_taken = 0;
  logic       hold_bit = 1'b0, word_bit = 1'b0;
  int         violations = 0;

  // The lane is found by its instance name. Its DELAYF hands over its delay, and each edge then
  // samples the data as they were that long before it (see the DELAYF model). In eye mode a
  // change inside the closed part of the lane's eye only spoils the bit.
  int         link = -1;
  int         lane = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    link = bracket_index(path, "g_rx_clock[");
    lane = bracket_index(path, "g_lane[");
    if (link < 0 || link > 1 || lane < 0 || lane > 7) begin
      link = -1;
      lane = -1;
      eye_unplaced++;
    end else begin
      lane_samplers[link][lane]++;
    end
  end

  function automatic int window_ps();
    if (!eye_model) window_ps = WINDOW_PS;
    else if (link < 0) window_ps = (UI_PS - EYE_DEFAULT_PS) / 2;
    else window_ps = (UI_PS - lane_eye_ps[link][lane]) / 2;
  endfunction

  // The release 1.3 window excludes its bound and the closed part of an eye includes it, as
  // the reference model's lane model has it.
  function automatic logic inside_window(input real separation_ns);
    int separation_ps;
    if (separation_ns < 0.0 || separation_ns >= 2.0) return 1'b0;
    separation_ps = $rtoi(separation_ns * 1000.0 + 0.5);
    return eye_model ? separation_ps <= window_ps() : separation_ps < window_ps();
  endfunction

  function automatic real lane_delay_ns();
    lane_delay_ns = (link < 0) ? 0.0 : real'(lane_delay_ps[link][lane]) / 1000.0;
  endfunction

  // keep the smallest distance of a data edge from a sampling instant within a frame
  task automatic note_distance(input real separation_ns);
    int distance;
    if (link < 0 || !eye_frame_open[link] || separation_ns < 0.0 || separation_ns >= 2.0) return;
    distance = $rtoi(separation_ns * 1000.0 + 0.5);
    if (distance < eye_frame_min_ps[link][lane]) eye_frame_min_ps[link][lane] = distance;
  endtask

  task automatic flag(input string side, input real separation_ns);
    if (eye_model) begin
      if (link >= 0 && eye_frame_open[link]) eye_frame_closed[link]++;
      return;
    end
    violations++;
    if (violations == 1) other_failures++;
    if (violations <= 3)
      $display("%t FAIL %m: data change %0d ps %s the sampling edge, window %0d ps", $realtime,
               $rtoi(separation_ns * 1000.0 + 0.5), side, WINDOW_PS);
  endtask

  // sample on both edges, newest bit in history[7]
  // Changes at time zero are the power-up settling of four-state simulators and are not timed.
  always @(posedge ECLK or negedge ECLK) begin
    logic value, previous;
    real  instant;
    int   earlier, later;

    // find the last change at or before the sampling instant and the first one after it
    instant = $realtime - lane_delay_ns();
    earlier = -1;
    later = -1;
    for (int k = (changes > CHANGES) ? changes - CHANGES : 0; k < changes; k++) begin
      if (change_at[k % CHANGES] <= instant) earlier = k;
      else if (later < 0) later = k;
    end
    if (earlier >= 0)    value = change_to[earlier % CHANGES];
    else if (later >= 0) value = change_from[later % CHANGES];
    else                 value = D;

    if ($realtime > 0.0 && earlier >= 0) begin
      if (eye_model) note_distance(instant - change_at[earlier % CHANGES]);
      if (inside_window(instant - change_at[earlier % CHANGES])) begin
        flag("before", instant - change_at[earlier % CHANGES]);
        value = 1'($urandom);
      end
    end
    if ($realtime > 0.0 && later >= 0) begin
      if (eye_model) note_distance(change_at[later % CHANGES] - instant);
      if (inside_window(change_at[later % CHANGES] - instant)) begin
        flag("after", change_at[later % CHANGES] - instant);
        value = 1'($urandom);
      end
    end
    changes_seen = changes;

    previous = (hold_spoils != hold_applied) ? hold_bit : history[7];
    hold_applied = hold_spoils;
    history <= {value, previous, history[6:1]};
    if ($realtime > 0.0) begin
      edge_time = $realtime;
      sample_time = instant;
    end
  end

  // Keep each change, and spoil the bit of the last edge on a change inside the window after
  // its sampling instant that the edge has not seen.
  always @(D) begin
    change_at[changes % CHANGES] = $realtime;
    change_to[changes % CHANGES] = D;
    change_from[changes % CHANGES] = (changes == 0) ? ~D : change_to[(changes - 1) % CHANGES];
    changes++;
    if ($realtime > 0.0) begin
      if (eye_model) note_distance($realtime - sample_time);
      if (inside_window($realtime - sample_time)) begin
        flag("after", $realtime - sample_time);
        if (word_time == edge_time && slip == 2'd0) begin
          word_bit = 1'($urandom);
          word_spoils++;
        end else begin
          hold_bit = 1'($urandom);
          hold_spoils++;
        end
      end
    end
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      word <= 4'd0;
      slip <= 2'd0;
      align_last <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (ALIGNWD && !align_last) slip <= slip + 2'd1;
      word <= {history[3'd7 - 3'(slip)], history[3'd6 - 3'(slip)],
               history[3'd5 - 3'(slip)], history[3'd4 - 3'(slip)]};
      word_time = $realtime;
    end
    word_taken <= word_spoils;
  end

  assign {Q2, Q1, Q0} = word[2:0];
  assign Q3 = (word_spoils != word_taken) ? word_bit : word[3];

endmodule

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic D0, D1, D2, D3,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  output logic Q
);

  logic [3:0] hold = 4'd0;
  logic [3:0] word = 4'd0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      hold <= 4'd0;
      word <= 4'd0;
    end else begin
      hold <= {D3, D2, D1, D0};
      word <= hold;
    end
  end

  // select the bit slot from the clock levels
  // SCLK rises with ECLK, so the four slots of a word are (SCLK, ECLK) = 11, 10, 01, 00.
  always @* begin
    case ({SCLK, ECLK})
      2'b11:   Q = word[0];
      2'b10:   Q = word[1];
      2'b01:   Q = word[2];
      default: Q = word[3];
    endcase
  end

endmodule

module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);

  // The factory modes compensate a clock-tree insertion delay that these models do not have,
  // so only USER_DEFINED adds delay.
  localparam real DELAY_NS = (DEL_MODE == "USER_DEFINED") ? real'(DEL_VALUE) * 0.025 : 0.0;

  real  change_time [$];
  logic change_value [$];
  int   pending = 0;

  generate
    if (DEL_VALUE == 0 || DEL_MODE != "USER_DEFINED") begin : g_wire
      assign Z = A;
    end else begin : g_delay
      initial Z = 1'b0;

      // keep a transport delay, every edge is replayed
      always @(A) begin
        change_time.push_back($realtime + DELAY_NS);
        change_value.push_back(A);
        pending++;
      end

      always begin
        wait (pending != 0);
        #(change_time[0] - $realtime);
        Z = change_value[0];
        void'(change_time.pop_front());
        void'(change_value.pop_front());
        pending--;
      end
    end
  endgenerate

endmodule

module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  // The centred modes start at the taps that match the edge-clock insertion of their link,
  // which the testbench adds to the forwarded clock.
  localparam int START = (DEL_MODE == "ECLK_CENTERED") ? 11 :
                         (DEL_MODE == "ECLKBRIDGE_CENTERED") ? 29 : int'(DEL_VALUE);
  localparam int MAX_TAPS = 127;

  import fallow_tb_pkg::*;

  logic [6:0] taps = 7'(START);
  logic       move_before = 1'b0;
  int         delay_ps;

  // An input lane's DELAYF, found by its instance name, passes its input through and hands its
  // delay to the IDDRX2F of the same lane, which samples the lane that much earlier. The delayed
  // edges would otherwise each take a time step of their own in the whole design. Any other
  // DELAYF is a transport delay line.
  int         link = -1;
  int         lane = -1;
  logic       handed_over = 1'b0;
  logic       delayed;

  initial begin
    string path;
    if (START < 0 || START > MAX_TAPS) $fatal(1, "%m: DELAYF start value %0d outside 0 to 127", START);
    if (DEL_MODE == "ECLK_CENTERED") centred_start_taps[0] = START;
    if (DEL_MODE == "ECLKBRIDGE_CENTERED") centred_start_taps[1] = START;
    path = $sformatf("%m");
    link = bracket_index(path, "g_rx_clock[");
    lane = bracket_index(path, "g_lane[");
    if (link >= 0 && link <= 1 && lane >= 0 && lane <= 7) begin
      handed_over = 1'b1;
      lane_delay_cells[link][lane]++;
      lane_delay_ps[link][lane] = START * 25;
    end
  end

  // load while LOADN is low, step at the fall of MOVE
  always @(LOADN) if (LOADN === 1'b0) taps = 7'(START);

  always @(MOVE) begin
    if (MOVE === 1'b0 && move_before === 1'b1 && LOADN === 1'b1) begin
      if (DIRECTION === 1'b0 && taps != 7'(MAX_TAPS)) taps = taps + 7'd1;
      else if (DIRECTION === 1'b1 && taps != 7'd0) taps = taps - 7'd1;
    end
    move_before = MOVE;
  end

  assign CFLAG = (taps == 7'(MAX_TAPS) && DIRECTION === 1'b0) || (taps == 7'd0 && DIRECTION === 1'b1);
  assign delay_ps = int'(taps) * 25;

  always @(delay_ps) if (handed_over) lane_delay_ps[link][lane] = delay_ps;

  delay_line line (
    .in(handed_over ? 1'b0 : A),
    .delay_ps(delay_ps),
    .out(delayed)
  );

  assign Z = handed_over ? A : delayed;

endmodule

module OSCG #(
  parameter integer DIV = 128
) (
  output logic OSC
);

  initial OSC = 1'b0;

  always begin
    #(real'(DIV) * 1000.0 / (310.0 * (1.0 + fallow_tb_pkg::oscg_percent / 100.0)) / 2.0);
    OSC = ~OSC;
  end

endmodule

module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  logic enable = 1'b1;

  always @(CLKI or CE) if (CLKI !== 1'b1) enable = (CE !== 1'b0);

  assign CLKO = CLKI & enable;

endmodule

module ECLKBRIDGECS (
  input  logic CLK0,
  input  logic CLK1,
  input  logic SEL,
  output logic ECSOUT
);

  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule
