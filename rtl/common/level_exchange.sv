// Level exchange between two clocks

module level_exchange #(
  parameter int FW = 8,
  parameter int BW = 8,
  parameter int STATUS_DELAY = 4
) (
  input  logic          src_clk,
  input  logic          src_rst,
  input  logic [FW-1:0] src_data,
  output logic [FW-1:0] src_taken,
  output logic [BW-1:0] src_status,
  output logic          src_round,

  input  logic          dst_clk,
  input  logic          dst_rst,
  output logic [FW-1:0] dst_data,
  output logic          dst_load,
  output logic          dst_valid,
  input  logic [BW-1:0] dst_status
);

  // The source starts a new round as soon as the last one is acknowledged, so the destination
  // takes the levels again within one round after any reset of its own domain. The held copy and
  // the returned status are stable from the toggle that announces them until the answering
  // toggle comes back, so both are read as held data on the far side.
  typedef enum logic [1:0] {LOAD, SEND, WAIT} round_t;

  round_t        round;
  logic [FW-1:0] held;
  logic [BW-1:0] status_hold;
  logic          answer_valid;
  logic          request, acknowledge, ack_seen;

  // answer from the destination
  sync_bits ack_sync (
    .clk(src_clk),
    .rst(src_rst),
    .d(acknowledge),
    .q(ack_seen)
  );

  // run the rounds
  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) begin
      round      <= LOAD;
      held       <= '0;
      request    <= 1'b0;
      src_taken  <= '0;
      src_status <= '0;
      src_round  <= 1'b0;
    end else begin
      src_round <= 1'b0;
      case (round)
        LOAD: begin
          held  <= src_data;
          round <= SEND;
        end
        SEND: begin
          request <= !request;
          round   <= WAIT;
        end
        default:
          // An answer given while the link domain was in reset, or before its first load since,
          // returns the status but takes nothing.
          if (ack_seen == request) begin
            src_status <= status_hold;
            if (answer_valid) begin
              src_taken <= held;
              src_round <= 1'b1;
            end
            round <= LOAD;
          end
      endcase
    end
  end

  // take the levels in the destination
  // The handshake flops of this side have no reset. A reset of the link domain, which can come at
  // any point of a round, then neither loses nor invents an acknowledge, so the source's view of
  // what was taken stays exact. Only the levels and their valid flag clear, and the next round,
  // which follows within one round time, loads them again.
  (* async_reg = "true" *) logic request_meta, request_seen;
  logic                          request_last, load_now;
  logic [STATUS_DELAY-1:0]       answer_delay;

  // The flops below start at zero as the device configures them, which the simulation needs to
  // see as well, because no reset defines them.
  initial begin
    request_meta = 1'b0;
    request_seen = 1'b0;
    request_last = 1'b0;
    answer_delay = '0;
    status_hold  = '0;
    answer_valid = 1'b0;
    acknowledge  = 1'b0;
  end

  always_ff @(posedge dst_clk) begin
    request_meta <= request;
    request_seen <= request_meta;
  end

  assign load_now = request_seen != request_last;

  // Return the status STATUS_DELAY cycles after the load, once every registered flag of the link
  // side reflects the new levels.
  always_ff @(posedge dst_clk) begin
    request_last <= request_seen;
    answer_delay <= {answer_delay[STATUS_DELAY-2:0], load_now};
    if (answer_delay[STATUS_DELAY-1]) begin
      status_hold  <= dst_status;
      answer_valid <= dst_valid;
      acknowledge  <= request_last;
    end
  end

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      dst_data  <= '0;
      dst_load  <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      dst_load <= load_now;
      if (load_now) begin
        dst_data  <= held;
        dst_valid <= 1'b1;
      end
    end
  end

endmodule
