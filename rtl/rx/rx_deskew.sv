// Lane deskew

module rx_deskew (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0]      lane_locked,
  input  logic [7:0]      char_valid,
  input  logic [7:0][7:0] char_data,
  input  logic [7:0]      char_k,
  input  logic [7:0]      char_error,
  output logic            aligned,
  output logic            column_valid,
  output logic [63:0]     column_data,
  output logic [7:0]      column_error,
  output logic            column_is_data,
  output logic            column_is_start,
  output logic            column_is_end
);

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

  // A start column still waiting for a lane after this many cycles is dropped.
  localparam int HOLD_LIMIT = 7;

  always_ff @(posedge clk)
    aligned <= !rst && lane_locked == 8'hFF;

  // queue each lane
  logic [9:0] head [8];
  logic [7:0] have;
  logic [7:0] at_start;
  logic [7:0] at_idle;
  logic [7:0] pop;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic [9:0] fifo [8];
    logic [3:0] write_pointer;
    logic [3:0] read_pointer;

    always_ff @(posedge clk)
      if (char_valid[i] && aligned)
        fifo[write_pointer[2:0]] <= {char_error[i], char_k[i], char_data[i]};

    always_ff @(posedge clk) begin
      if (rst || !aligned) begin
        write_pointer <= '0;
        read_pointer  <= '0;
      end else begin
        if (char_valid[i])
          write_pointer <= write_pointer + 4'd1;
        if (pop[i])
          read_pointer <= read_pointer + 4'd1;
      end
    end

    assign head[i]     = fifo[read_pointer[2:0]];
    assign have[i]     = write_pointer != read_pointer;
    assign at_start[i] = have[i] && head[i] == {2'b01, K27_7};
    assign at_idle[i]  = have[i] && head[i] == {2'b01, K28_5};
  end

  // register the head flags
  // The flags are a cycle old, so no lane pops in the cycle after a pop.
  logic [9:0] head_held [8];
  logic [7:0] have_held;
  logic [7:0] start_held;
  logic [7:0] idle_held;
  logic       settle;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      head_held[i] <= head[i];
    have_held  <= have;
    start_held <= at_start;
    idle_held  <= at_idle;
    settle     <= pop != 8'h00;
  end

  // choose the lanes to pop
  logic [2:0] hold_count;
  logic       emit;

  always_comb begin
    pop  = '0;
    emit = 1'b0;
    if (settle) begin
      pop = '0;
    end else if (start_held == 8'hFF) begin
      pop  = 8'hFF;
      emit = 1'b1;
    end else if (start_held != 8'h00) begin
      if (have_held == 8'hFF && (have_held & ~start_held & ~idle_held) != 8'h00)
        pop = 8'hFF;
      else if (hold_count == 3'(HOLD_LIMIT))
        pop = start_held;
      else
        pop = idle_held;
    end else if (have_held == 8'hFF) begin
      pop  = 8'hFF;
      emit = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !aligned || start_held == 8'h00 || start_held == 8'hFF)
      hold_count <= '0;
    else if (hold_count != 3'(HOLD_LIMIT))
      hold_count <= hold_count + 3'd1;
    else
      hold_count <= '0;
  end

  // register the column and its class
  always_ff @(posedge clk) begin
    column_valid    <= emit && aligned && !rst;
    column_is_data  <= 1'b1;
    column_is_start <= start_held == 8'hFF;
    column_is_end   <= 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (head_held[i][9:8] != 2'b00)
        column_is_data <= 1'b0;
      if (head_held[i] != {2'b01, K29_7})
        column_is_end <= 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      column_data[8*i +: 8] <= head_held[i][7:0];
      column_error[i]       <= head_held[i][9];
    end
  end

endmodule
