// Input link receiver

module rx_link
  import fallow_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                  clk,
  // released on clk, and the delay controller takes it at asynchronous reset inputs
  // verilator lint_off SYNCASYNCNET
  input  logic                  rst,
  // verilator lint_on SYNCASYNCNET
  input  logic [31:0]           lane_bits,
  output logic                  aligned,
  output logic                  code_error_pulse,
  output logic                  align_loss_pulse,
  input  logic [1:0]            xrst,
  output logic [1:0]            ready,
  output logic [1:0]            store_we,
  output logic [1:0][12:0]      store_waddr,
  output logic [1:0][31:0]      store_wdata,
  output logic [1:0]            ev_wvalid,
  output logic [1:0][35:0]      ev_wdata,
  input  logic [1:0]            ev_wready,
  input  logic [1:0][6:0]       released_count,
  output logic [1:0]            codeblock_dropped,
  input  logic [66:0]           margin_ctl,
  input  logic                  margin_load,
  input  logic                  margin_valid,
  output logic [18:0]           margin_status,
  output logic [7:0]            delay_loadn,
  output logic [7:0]            delay_move,
  output logic [7:0]            delay_direction,
  input  logic [7:0]            delay_cflag,
  output logic [7:0][18:0]      snap_lane,
  output logic [31:0]           snap_bits
);

  // decode each lane
  // Test mode and the realignment after it hold the decoders, deskew and deframer in reset, so
  // the carriers see a lock loss. The hold is also set by the domain reset.
  logic [7:0]      lane_locked;
  logic [7:0]      char_valid;
  logic [7:0][7:0] char_data;
  logic [7:0]      char_k;
  logic [7:0]      char_error;
  logic            lane_reset;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    rx_lane lane (
      .clk        (clk),
      .rst        (lane_reset),
      .bits       (lane_bits[4*i +: 4]),
      .locked     (lane_locked[i]),
      .char_valid (char_valid[i]),
      .char_data  (char_data[i]),
      .char_k     (char_k[i]),
      .char_error (char_error[i])
    );
  end

  // copy the link reset
  // The domain reset also resets the crossings in the core, so its flop can be placed far from
  // the link. One local flop set by it drives the link's own logic, which takes the release a
  // cycle later.
  logic link_rst;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) link_rst <= 1'b1;
    else     link_rst <= 1'b0;

  // Give the margin control and the compactor copies of their own, which the keeps stop synthesis
  // from merging with each other and with the link's copy, because the compactor uses the reset
  // as data and a shared flop placed away from it held rx_word_clk[1] at 121.74 MHz on one seed.
  logic margin_rst, compact_rst;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) margin_rst <= 1'b1;
    else     margin_rst <= 1'b0;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) compact_rst <= 1'b1;
    else     compact_rst <= 1'b0;

  // trim the lanes and count their errors
  rx_margin margin (
    .clk             (clk),
    .rst             (margin_rst),
    .margin_ctl      (margin_ctl),
    .margin_load     (margin_load),
    .margin_valid    (margin_valid),
    .margin_status   (margin_status),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .delay_cflag     (delay_cflag),
    .lane_bits       (lane_bits),
    .char_valid      (char_valid),
    .char_error      (char_error),
    .lanes_hold      (lane_reset),
    .snap_lane       (snap_lane),
    .snap_bits       (snap_bits)
  );

  // line up the lanes
  logic        column_valid;
  logic [63:0] column_data;
  logic [7:0]  column_error;
  logic        column_is_data;
  logic        column_is_start;
  logic        column_is_end;

  rx_deskew deskew (
    .clk             (clk),
    .rst             (lane_reset),
    .lane_locked     (lane_locked),
    .char_valid      (char_valid),
    .char_data       (char_data),
    .char_k          (char_k),
    .char_error      (char_error),
    .aligned         (aligned),
    .column_valid    (column_valid),
    .column_data     (column_data),
    .column_error    (column_error),
    .column_is_data  (column_is_data),
    .column_is_start (column_is_start),
    .column_is_end   (column_is_end)
  );

  // pulse the link status
  logic aligned_before;
  logic align_lost;

  assign align_lost = aligned_before && !aligned;

  always_ff @(posedge clk) begin
    aligned_before   <= aligned && !link_rst;
    align_loss_pulse <= align_lost && !link_rst;
    code_error_pulse <= column_valid && column_error != 8'h00 && !link_rst;
  end

  // parse frames
  logic         header_valid;
  logic [7:0]   header_type;
  logic [7:0]   header_carrier;
  logic [15:0]  header_frame;
  logic [7:0]   header_slot;
  logic [7:0]   header_index;
  logic [15:0]  header_length;
  logic [255:0] descriptor;
  logic         payload_write;
  logic [1:0]   payload_index;
  logic         chunk_valid;
  logic [31:0]  chunk_data;
  logic         chunk_last;
  logic         compact_busy;
  logic         end_valid;
  logic         end_ok;
  logic [3:0]   end_cause;
  logic         end_header_seen;

  rx_deframer deframer (
    .clk             (clk),
    .rst             (lane_reset),
    .aligned         (aligned),
    .column_valid    (column_valid),
    .column_data     (column_data),
    .column_error    (column_error),
    .column_is_data  (column_is_data),
    .column_is_start (column_is_start),
    .column_is_end   (column_is_end),
    .header_valid    (header_valid),
    .header_type     (header_type),
    .header_carrier  (header_carrier),
    .header_frame    (header_frame),
    .header_slot     (header_slot),
    .header_index    (header_index),
    .header_length   (header_length),
    .descriptor      (descriptor),
    .payload_write   (payload_write),
    .payload_index   (payload_index),
    .chunk_valid     (chunk_valid),
    .chunk_data      (chunk_data),
    .chunk_last      (chunk_last),
    .compact_busy    (compact_busy),
    .end_valid       (end_valid),
    .end_ok          (end_ok),
    .end_cause       (end_cause),
    .end_header_seen (end_header_seen)
  );

  // find the owner of the frame
  // A failed frame whose header names no carrier of this link is charged to both carriers.
  logic [1:0] header_mine;
  logic [1:0] end_mine;
  logic       carrier_known;

  assign carrier_known = end_header_seen && header_carrier[7:1] == 7'(LINK);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      header_mine[c] = header_carrier == 8'(2 * LINK + c);
      end_mine[c]    = carrier_known ? header_carrier[0] == 1'(c) : !end_ok;
    end
  end

  // sort the frame end by carrier
  logic [1:0] end_descriptor;
  logic [1:0] end_codeblock;
  logic [1:0] end_failed;
  logic [3:0] end_cause_held;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      end_descriptor[c] <= end_valid && end_ok && end_mine[c] && header_type == 8'd1 && !link_rst;
      end_codeblock[c]  <= end_valid && end_ok && end_mine[c] && header_type == 8'd2 && !link_rst;
      end_failed[c]     <= end_valid && !end_ok && end_mine[c] && !link_rst;
    end
    end_cause_held <= end_cause;
  end

  // check descriptors for both carriers
  logic        check_bad;
  logic [14:0] check_filler_start;
  logic [14:0] check_filler_end;
  logic [14:0] check_buffer_length;
  logic [14:0] check_compact_length;
  logic [9:0]  check_words;
  logic [9:0]  check_columns;
  logic [6:0]  check_codeblocks;

  rx_descriptor_check check (
    .clk               (clk),
    .start             (end_descriptor != 2'b00),
    .descriptor        (descriptor),
    .header_frame      (header_frame),
    .header_slot       (header_slot),
    .header_length     (header_length),
    .bad               (check_bad),
    .filler_start      (check_filler_start),
    .filler_end        (check_filler_end),
    .buffer_length     (check_buffer_length),
    .compact_length    (check_compact_length),
    .codeblock_words   (check_words),
    .codeblock_columns (check_columns),
    .codeblocks        (check_codeblocks)
  );

  // compact codeblocks for both carriers
  logic [1:0][14:0] filler_start;
  logic [1:0][14:0] filler_end;
  logic [1:0][14:0] buffer_length;
  logic             word_valid;
  logic [31:0]      word_data;

  rx_compact compact (
    .clk           (clk),
    .rst           (compact_rst),
    .load          (header_valid),
    .filler_start  (filler_start[header_carrier[0]]),
    .filler_end    (filler_end[header_carrier[0]]),
    .buffer_length (buffer_length[header_carrier[0]]),
    .chunk_valid   (chunk_valid),
    .chunk_data    (chunk_data),
    .chunk_last    (chunk_last),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .busy          (compact_busy)
  );

  // run each carrier
  logic [1:0] carrier_reset;
  logic [1:0] carrier_ready;
  logic [1:0] carrier_we;
  logic [1:0] carrier_wvalid;
  logic [1:0] carrier_dropped;

  for (genvar c = 0; c < 2; c++) begin : g_carrier
    // The crossing reset already contains the link reset, which it asserts at once and releases
    // no earlier, so the link reset's own wide net is kept off the carrier.
    assign carrier_reset[c] = xrst[c];

    rx_carrier carrier (
      .clk            (clk),
      .rst            (carrier_reset[c]),
      .aligned        (aligned),
      .align_lost     (align_lost),
      .header_valid   (header_valid),
      .header_type    (header_type),
      .header_frame   (header_frame),
      .header_slot    (header_slot),
      .header_index   (header_index),
      .header_length  (header_length),
      .header_mine    (header_mine[c]),
      .payload_write  (payload_write),
      .payload_index  (payload_index),
      .payload_data   (column_data),
      .check_bad            (check_bad),
      .check_filler_start   (check_filler_start),
      .check_filler_end     (check_filler_end),
      .check_buffer_length  (check_buffer_length),
      .check_compact_length (check_compact_length),
      .check_words          (check_words),
      .check_columns        (check_columns),
      .check_codeblocks     (check_codeblocks),
      .end_descriptor (end_descriptor[c]),
      .end_codeblock  (end_codeblock[c]),
      .end_failed     (end_failed[c]),
      .end_cause      (end_cause_held),
      .filler_start   (filler_start[c]),
      .filler_end     (filler_end[c]),
      .buffer_length  (buffer_length[c]),
      .word_valid     (word_valid),
      .word_data      (word_data),
      .store_we       (carrier_we[c]),
      .store_waddr    (store_waddr[c]),
      .store_wdata    (store_wdata[c]),
      .ev_wvalid      (carrier_wvalid[c]),
      .ev_wdata       (ev_wdata[c]),
      .ev_wready      (ev_wready[c]),
      .released_count (released_count[c]),
      .ready          (carrier_ready[c]),
      .codeblock_dropped (carrier_dropped[c])
    );

    // Block the ports during a crossing reset. The store port is left to its own register in
    // the carrier, which clears at the first edge of the reset, because gating it here put the
    // link reset on a timed path into every store EBR. The one write that edge can still make
    // lands before the restarted write pointer rewrites it, and the core reads no word of the
    // store before its codeblock is released again.
    assign store_we[c]  = carrier_we[c];
    assign ev_wvalid[c] = carrier_wvalid[c] && !carrier_reset[c];
    assign ready[c]     = carrier_ready[c] && !carrier_reset[c];
    assign codeblock_dropped[c] = carrier_dropped[c] && !carrier_reset[c];
  end

endmodule
