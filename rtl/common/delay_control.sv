// Lane delay controller

module delay_control #(
  parameter int LANES       = 8,
  parameter int STEP_CYCLES = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  enable,
  input  logic [LANES-1:0][7:0] trim,
  output logic [LANES-1:0]      loadn,
  output logic [LANES-1:0]      move,
  output logic [LANES-1:0]      direction,
  input  logic [LANES-1:0]      cflag,
  output logic [LANES-1:0][7:0] applied,
  output logic [LANES-1:0]      reached,
  output logic [LANES-1:0]      limit,
  output logic                  settled
);

  localparam int TW = $clog2(STEP_CYCLES);

  // The DELAYF control inputs are not timed, so every one of them is held for STEP_CYCLES
  // cycles before the next changes: DIRECTION settles before MOVE rises, and the cell steps at
  // the fall of MOVE.
  logic [TW-1:0]    timer;
  logic [1:0]       phase;
  logic             loaded, tick;
  logic [LANES-1:0] stepping, cflag_seen, wants, down;

  assign tick = timer == TW'(STEP_CYCLES - 1);

  // decide each lane's way
  // The compares are registered, which keeps them off the enables below. Every decision they feed
  // is taken at least STEP_CYCLES cycles after the last step.
  assign reached = ~wants;

  assign settled = loaded && stepping == '0 && &(reached | limit);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      timer      <= '0;
      phase      <= '0;
      loaded     <= 1'b0;
      loadn      <= '0;
      move       <= '0;
      direction  <= '0;
      stepping   <= '0;
      cflag_seen <= '0;
      wants      <= '1;
      down       <= '0;
      applied    <= '0;
      limit      <= '0;
    end else begin
      timer      <= tick ? '0 : timer + TW'(1);
      cflag_seen <= cflag;
      for (int i = 0; i < LANES; i++) begin
        down[i]  <= $signed(trim[i]) < $signed(applied[i]);
        wants[i] <= applied[i] != trim[i];
      end

      // release the load after one hold time
      if (!loaded) begin
        if (tick) begin
          loaded <= 1'b1;
          loadn  <= '1;
        end
      end else if (tick) begin
        phase <= phase + 2'd1;
        for (int i = 0; i < LANES; i++) begin
          case (phase)
            // set the direction
            2'd0: begin
              stepping[i] <= enable && wants[i] && !limit[i];
              if (enable && wants[i] && !limit[i]) direction[i] <= down[i];
            end

            // raise MOVE unless the step is no longer wanted or the cell is at its end
            2'd1:
              if (stepping[i]) begin
                if (!enable || !wants[i] || down[i] != direction[i]) begin
                  stepping[i] <= 1'b0;
                end else if (cflag_seen[i]) begin
                  limit[i]    <= 1'b1;
                  stepping[i] <= 1'b0;
                end else begin
                  move[i] <= 1'b1;
                end
              end

            // step at the fall of MOVE
            2'd2: begin
              stepping[i] <= 1'b0;
              if (move[i]) begin
                move[i]    <= 1'b0;
                applied[i] <= applied[i] + (direction[i] ? 8'hFF : 8'h01);
              end
            end

            default: ;
          endcase
        end
      end

      // A limit holds while the lane still wants to move the same way.
      for (int i = 0; i < LANES; i++)
        if (limit[i] && (!wants[i] || down[i] != direction[i])) limit[i] <= 1'b0;
    end
  end

endmodule
