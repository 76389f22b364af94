// Receive side of one carrier

module rx_carrier
  import fallow_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         aligned,
  input  logic         align_lost,

  input  logic         header_valid,
  input  logic [7:0]   header_type,
  input  logic [15:0]  header_frame,
  input  logic [7:0]   header_slot,
  input  logic [7:0]   header_index,
  input  logic [15:0]  header_length,
  input  logic         header_mine,
  input  logic         payload_write,
  input  logic [1:0]   payload_index,
  input  logic [63:0]  payload_data,

  input  logic         check_bad,
  input  logic [14:0]  check_filler_start,
  input  logic [14:0]  check_filler_end,
  input  logic [14:0]  check_buffer_length,
  input  logic [14:0]  check_compact_length,
  input  logic [9:0]   check_words,
  input  logic [9:0]   check_columns,
  input  logic [6:0]   check_codeblocks,

  input  logic         end_descriptor,
  input  logic         end_codeblock,
  input  logic         end_failed,
  input  logic [3:0]   end_cause,

  output logic [14:0]  filler_start,
  output logic [14:0]  filler_end,
  output logic [14:0]  buffer_length,
  input  logic         word_valid,
  input  logic [31:0]  word_data,

  output logic         store_we,
  output logic [12:0]  store_waddr,
  output logic [31:0]  store_wdata,

  output logic         ev_wvalid,
  output logic [35:0]  ev_wdata,
  input  logic         ev_wready,
  input  logic [6:0]   released_count,
  output logic         ready,
  output logic         codeblock_dropped
);

  // An error that no open slot owns carries this tag, which never names a slot.
  localparam logic [13:0] NO_SLOT = {4'hF, 10'h3FF};

  // hold the current slot
  logic         have_slot;
  logic [15:0]  slot_frame;
  logic [7:0]   slot_number;
  logic [6:0]   slot_codeblocks;
  logic [6:0]   next_index;
  logic [14:0]  compact_length;
  logic [9:0]   codeblock_words;
  logic [9:0]   codeblock_columns;
  logic         slot_open;
  logic [13:0]  slot_tag;

  assign slot_tag = {slot_number[3:0], slot_frame[9:0]};

  // track the ring
  logic [12:0] write_commit;
  logic [12:0] write_pointer;
  logic [12:0] read_pointer;
  logic [9:0]  lengths [64];
  logic [6:0]  length_head;
  logic [6:0]  length_tail;
  logic [6:0]  length_count;
  logic [6:0]  freed;
  logic [9:0]  head_length;
  logic        length_settle;
  logic [12:0] used_committed;
  logic [12:0] used_now;

  always_ff @(posedge clk) begin
    used_committed <= write_commit - read_pointer;
    used_now       <= write_pointer - read_pointer;
  end

  // declare the event writer
  logic        beat_codeblock;
  logic        beat_location;
  logic        beat_prefix;
  logic        beat_header;
  logic        beat_data;
  logic        writer_busy;
  logic [13:0] entry_tag;
  logic [13:0] entry_previous_tag;
  logic        entry_bad;
  logic [6:0]  entry_index;
  logic [12:0] entry_base;
  logic [14:0] entry_length;
  logic        error_pending;
  logic [3:0]  error_cause;
  logic [13:0] error_tag;

  // wait for the descriptor checks
  logic check_1;
  logic check_2;
  logic check_3;
  logic descriptor_refused;

  logic descriptor_frame;
  logic descriptor_end;

  // A descriptor counts only when its header came after the reset, because a reset of this
  // carrier alone can end in the middle of a frame that the link keeps receiving.
  assign descriptor_end     = end_descriptor && descriptor_frame;
  assign descriptor_refused = descriptor_end && writer_busy;

  always_ff @(posedge clk) begin
    check_1 <= descriptor_end && !descriptor_refused && !rst;
    check_2 <= check_1 && !rst;
    check_3 <= check_2 && !rst;
  end

  // keep descriptor payloads in two banks
  // A frame is written into the bank the writer is not reading, and an accepted descriptor
  // swaps the banks, so a new frame never disturbs beats still being written.
  logic [31:0] even_words [8];
  logic [31:0] odd_words [8];
  logic        write_bank;

  always_ff @(posedge clk) begin
    if (rst)
      descriptor_frame <= 1'b0;
    else if (header_valid)
      descriptor_frame <= header_mine && header_type == 8'd1;
    if (payload_write && descriptor_frame) begin
      even_words[{write_bank, payload_index}] <= payload_data[31:0];
      odd_words[{write_bank, payload_index}]  <= payload_data[63:32];
    end
    if (rst)
      write_bank <= 1'b0;
    else if (descriptor_end && !descriptor_refused)
      write_bank <= !write_bank;
  end

  // accept a codeblock at its header
  logic        frame_stored;
  logic        frame_overflow;
  logic [12:0] frame_base;
  logic [9:0]  words_left;
  logic        header_match;
  logic        header_expected;
  logic        header_fits;
  logic        word_taken;
  logic        header_wrong;
  logic        header_late;

  // compare the header a cycle late
  // Every term then comes from a register. Slot state only changes at frame ends and descriptor
  // checks, which are far from any header.
  always_ff @(posedge clk) begin
    header_late  <= header_valid && header_mine && header_type == 8'd2 && !rst;
    header_match <= have_slot && header_frame == slot_frame && header_slot == slot_number;
    header_wrong <= header_index != 8'(next_index) || header_length != 16'(codeblock_columns);
    header_fits  <= 14'(used_committed) + 14'(codeblock_words) <= 14'd8191
                 && length_count < 7'd64;
  end

  assign header_expected = header_match && slot_open && !header_wrong;
  assign word_taken      = frame_stored && words_left != 10'd0 && word_valid;

  // settle a finished codeblock
  logic codeblock_end;
  logic codeblock_wrong;
  logic codeblock_overflow;
  logic commit;

  assign codeblock_end      = end_codeblock && header_match && slot_open;
  assign codeblock_wrong    = header_wrong;
  assign codeblock_overflow = frame_overflow || writer_busy;
  assign commit             = codeblock_end && !codeblock_wrong && !codeblock_overflow;

  // pick the error to report
  logic        take_error;
  logic [3:0]  cause;
  logic [13:0] tag;

  always_comb begin
    take_error = 1'b0;
    cause      = CAUSE_CRC;
    tag        = NO_SLOT;
    if (descriptor_refused) begin
      take_error = 1'b1;
      cause      = CAUSE_OVERFLOW;
      tag        = {header_slot[3:0], header_frame[9:0]};
    end
    if (codeblock_end && codeblock_wrong) begin
      take_error = 1'b1;
      cause      = CAUSE_MISSING;
      tag        = slot_tag;
    end else if (codeblock_end && codeblock_overflow) begin
      take_error = 1'b1;
      cause      = CAUSE_OVERFLOW;
      tag        = slot_tag;
    end
    if (end_failed) begin
      take_error = 1'b1;
      cause      = end_cause;
      tag        = slot_open ? slot_tag : NO_SLOT;
    end
    if (align_lost) begin
      take_error = 1'b1;
      cause      = CAUSE_CODE;
      tag        = slot_open ? slot_tag : NO_SLOT;
    end
  end

  // gate the event writer
  logic        beat_free;
  logic        send_error;
  logic        data_sent;
  logic [2:0]  data_index;
  logic [31:0] data_word;

  assign beat_free  = !ev_wvalid || ev_wready;
  assign send_error = error_pending && !writer_busy;

  // free one codeblock at a time
  logic release_now;

  assign release_now = freed != released_count && length_count != 7'd0 && !length_settle;

  // register the store port
  always_ff @(posedge clk) begin
    store_we    <= word_taken && !rst;
    store_waddr <= write_pointer;
    store_wdata <= word_data;
  end

  // keep codeblock lengths in storage order
  always_ff @(posedge clk) begin
    if (commit)
      lengths[length_tail[5:0]] <= codeblock_words;
    head_length <= lengths[length_head[5:0]];
  end

  // update the slot, the ring and the writer
  always_ff @(posedge clk) begin
    if (rst) begin
      have_slot      <= 1'b0;
      slot_open      <= 1'b0;
      next_index     <= '0;
      frame_stored   <= 1'b0;
      words_left     <= '0;
      write_commit   <= '0;
      write_pointer  <= '0;
      read_pointer   <= '0;
      length_head    <= '0;
      length_tail    <= '0;
      freed          <= '0;
      length_settle  <= 1'b0;
      length_count   <= '0;
      writer_busy    <= 1'b0;
      beat_codeblock <= 1'b0;
      beat_location  <= 1'b0;
      beat_prefix    <= 1'b0;
      beat_header    <= 1'b0;
      beat_data      <= 1'b0;
      error_pending  <= 1'b0;
    end else begin
      // advance over written words
      if (word_taken) begin
        write_pointer <= write_pointer + 13'd1;
        words_left    <= words_left - 10'd1;
      end

      // decide at the header
      if (header_valid)
        frame_stored <= 1'b0;
      if (header_late) begin
        frame_stored   <= header_expected && header_fits;
        frame_overflow <= header_expected && !header_fits;
        frame_base     <= write_commit;
        write_pointer  <= write_commit;
        words_left     <= codeblock_words;
      end

      // commit or drop a finished codeblock
      if (end_descriptor || end_codeblock || end_failed)
        frame_stored <= 1'b0;
      if (commit) begin
        write_commit   <= frame_base + 13'(codeblock_words);
        length_tail    <= length_tail + 7'd1;
        next_index     <= next_index + 7'd1;
        beat_codeblock <= 1'b1;
        entry_tag      <= slot_tag;
        entry_index    <= next_index;
        entry_base     <= frame_base;
        entry_length   <= compact_length;
      end
      if (commit && next_index + 7'd1 == slot_codeblocks)
        slot_open <= 1'b0;
      if (codeblock_end && (codeblock_wrong || codeblock_overflow))
        slot_open <= 1'b0;

      // rewind a broken frame or a lost alignment
      if (end_failed || align_lost) begin
        frame_stored  <= 1'b0;
        write_pointer <= write_commit;
        slot_open     <= 1'b0;
      end

      // bind a checked descriptor
      if (check_3) begin
        beat_prefix        <= slot_open;
        beat_header        <= !slot_open;
        entry_previous_tag <= slot_tag;
        entry_tag          <= {header_slot[3:0], header_frame[9:0]};
        entry_bad          <= check_bad;
        have_slot          <= 1'b1;
        slot_open          <= !check_bad && check_codeblocks != 7'd0;
        slot_frame         <= header_frame;
        slot_number        <= header_slot;
        slot_codeblocks    <= check_codeblocks;
        next_index         <= '0;
        filler_start       <= check_filler_start;
        filler_end         <= check_filler_end;
        buffer_length      <= check_buffer_length;
        compact_length     <= check_compact_length;
        codeblock_words    <= check_words;
        codeblock_columns  <= check_columns;
      end

      // hold one error until its beat is written
      if (take_error && (!error_pending || (beat_free && send_error))) begin
        error_pending <= 1'b1;
        error_cause   <= cause;
        error_tag     <= tag;
      end else if (beat_free && send_error) begin
        error_pending <= 1'b0;
      end

      // step through the entry beats
      if (commit || check_3)
        writer_busy <= 1'b1;
      else if (beat_free && (beat_location || (beat_data && data_index == 3'd7)))
        writer_busy <= 1'b0;
      if (beat_free && writer_busy) begin
        beat_codeblock <= 1'b0;
        beat_location  <= beat_codeblock;
        beat_prefix    <= 1'b0;
        beat_header    <= beat_prefix;
        if (beat_header)
          beat_data <= 1'b1;
        else if (beat_data && data_index == 3'd7)
          beat_data <= 1'b0;
      end

      // count stored lengths
      if (commit && !release_now)
        length_count <= length_count + 7'd1;
      else if (release_now && !commit)
        length_count <= length_count - 7'd1;

      // free the oldest codeblocks the core has released
      // The length is read through a register, so wait a cycle after every change of the FIFO.
      length_settle <= commit;
      if (release_now) begin
        read_pointer  <= read_pointer + 13'(head_length);
        length_head   <= length_head + 7'd1;
        freed         <= freed + 7'd1;
        length_settle <= 1'b1;
      end
    end
  end

  // fetch the next descriptor word a cycle ahead
  assign data_sent = beat_free && beat_data;

  always_ff @(posedge clk) begin
    logic [2:0] fetch;
    fetch = data_sent ? data_index + 3'd1 : data_index;
    if (check_3)
      data_index <= '0;
    else if (data_sent)
      data_index <= data_index + 3'd1;
    data_word <= fetch[0] ? odd_words[{!write_bank, fetch[2:1]}]
                          : even_words[{!write_bank, fetch[2:1]}];
  end

  // write the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_wvalid <= 1'b0;
    end else if (beat_free) begin
      ev_wvalid <= send_error || writer_busy;
      case (1'b1)
        send_error:     ev_wdata <= {BEAT_ERR, 12'd0, error_cause, 2'd0, error_tag};
        beat_codeblock: ev_wdata <= {BEAT_CB, 11'd0, entry_index, entry_tag};
        beat_location:  ev_wdata <= {BEAT_CB_LOC, 4'd0, entry_length, entry_base};
        beat_prefix:    ev_wdata <= {BEAT_ERR, 12'd0, CAUSE_MISSING, 2'd0, entry_previous_tag};
        beat_header:    ev_wdata <= {BEAT_DESC_HDR, 17'd0, entry_bad, entry_tag};
        default:        ev_wdata <= {BEAT_DESC_DATA, data_word};
      endcase
    end
  end

  // flag a good codeblock frame that is not stored
  always_ff @(posedge clk)
    codeblock_dropped <= end_codeblock && !commit && !rst;

  // drive ready
  always_ff @(posedge clk)
    ready <= !rst && aligned && length_count < 7'(CB_TABLE_READY)
          && 14'(used_now) <= 14'(STORE_WORDS - READY_LOW_FREE);

endmodule
