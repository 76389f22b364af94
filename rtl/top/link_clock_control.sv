// Link clock start-up and loss detection

module link_clock_control (
  input  logic clk,
  input  logic rst,
  input  logic clock_ok,
  input  logic word_clk,
  output logic stop,
  output logic divider_reset,
  output logic running,
  output logic lost_pulse,
  output logic link_rst
);

  localparam int HOLD      = 8;
  localparam int WINDOW    = 32;
  localparam int MIN_EDGES = 4;

  // divide the word clock by 16
  // The counter has no reset because it must keep running while its domain is held in reset.
  // Each level of its top bit lasts 64 ns at 125 MHz, longer than the 40 ns reference period, so
  // no edge is lost to sampling.
  logic [3:0] word_count;

  initial word_count = 4'd0;

  always_ff @(posedge word_clk) word_count <= word_count + 4'd1;

  // detect word-clock activity
  logic toggle_seen, toggle_last, word_edge;

  sync_bits toggle_sync (
    .clk(clk),
    .rst(rst),
    .d(word_count[3]),
    .q(toggle_seen)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) toggle_last <= 1'b0;
    else     toggle_last <= toggle_seen;
  end

  assign word_edge = toggle_seen ^ toggle_last;

  // start-up sequence
  // The edge clock cannot be observed while it is stopped, so a sequence only counts once the
  // clock was present both before and after it. The first good probe repeats the sequence.
  // The timer wraps at WINDOW, which sets the monitoring window in RUN.
  typedef enum logic [2:0] {STOP, HALT, RELEASE, RESTART, PROBE, RUN} state_t;

  state_t     state;
  logic [4:0] timer;
  logic [3:0] edges;
  logic       confirmed;
  logic       enough;

  assign enough = (edges >= 4'(MIN_EDGES)) && clock_ok;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= STOP;
      timer         <= '0;
      edges         <= '0;
      confirmed     <= 1'b0;
      stop          <= 1'b1;
      divider_reset <= 1'b1;
      running       <= 1'b0;
      lost_pulse    <= 1'b0;
    end else begin
      timer      <= timer + 5'd1;
      lost_pulse <= 1'b0;
      if (word_edge && edges != '1) edges <= edges + 4'd1;

      case (state)
        STOP: begin
          stop <= 1'b1;
          if (timer == 5'(HOLD - 1)) begin
            state         <= HALT;
            timer         <= '0;
            divider_reset <= 1'b1;
          end
        end

        HALT: begin
          if (timer == 5'(HOLD - 1)) begin
            state         <= RELEASE;
            timer         <= '0;
            divider_reset <= 1'b0;
          end
        end

        RELEASE: begin
          if (timer == 5'(HOLD - 1)) begin
            state <= RESTART;
            timer <= '0;
            stop  <= 1'b0;
          end
        end

        RESTART: begin
          if (timer == 5'(HOLD - 1)) begin
            state <= PROBE;
            timer <= '0;
            edges <= '0;
          end
        end

        PROBE: begin
          if (timer == 5'(WINDOW - 1)) begin
            timer <= '0;
            edges <= '0;
            if (enough && confirmed) begin
              state   <= RUN;
              running <= 1'b1;
            end else begin
              state     <= STOP;
              confirmed <= enough;
              stop      <= 1'b1;
            end
          end
        end

        RUN: begin
          if (!clock_ok || (timer == 5'(WINDOW - 1) && !enough)) begin
            state      <= STOP;
            timer      <= '0;
            confirmed  <= 1'b0;
            stop       <= 1'b1;
            running    <= 1'b0;
            lost_pulse <= 1'b1;
          end else if (timer == 5'(WINDOW - 1)) begin
            edges <= '0;
          end
        end

        default: state <= STOP;
      endcase
    end
  end

  // hold the link domain in reset until the clock runs
  reset_sync link_reset (
    .clk(word_clk),
    .rst_in(!running),
    .rst_out(link_rst)
  );

endmodule
