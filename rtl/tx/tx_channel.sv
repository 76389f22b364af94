// Transmit channel framer

module tx_channel
  import fallow_pkg::*;
#(
  parameter logic [7:0] CARRIER = 8'd0,
  parameter logic [7:0] IDLE_CHAR = 8'hBC
) (
  input  logic        clk, rst,
  // changes on clk, and the buffer's read side takes it at asynchronous reset inputs
  // verilator lint_off SYNCASYNCNET
  input  logic        buffer_rst,
  // verilator lint_on SYNCASYNCNET
  input  logic        step, capture, length_step,
  output logic        fb_re,
  output logic [FRAME_ADDR_W-1:0] fb_raddr,
  input  logic [31:0] fb_rdata,
  input  logic [FRAME_SLOTS-1:0][11:0] fb_words_written,
  output logic        fb_frame_read,
  output logic [1:0]  fb_read_slot,
  input  logic        rel_rvalid,
  output logic        rel_rready,
  input  logic [RELEASE_W-1:0] rel_rdata,
  output logic        col_k,
  output logic [31:0] col_data,
  output logic        late_pulse,
  output logic        frame_done,
  output logic        between_slots
);

  localparam logic [7:0] START_CHAR = 8'hFB;   // K27.7
  localparam logic [7:0] END_CHAR   = 8'hFD;   // K29.7

  typedef enum logic [2:0] {IDLE, WORDS, CRC, END, GAP} state_t;

  state_t      state;
  logic        live, pending, queued, waited, started_late, take;
  logic        buffered, late, fetched, gap_done;
  logic        dropping, drop_sized, drop_ready, drop_done, retire, cut;
  logic        advance;
  logic [1:0]  advance_slot;
  logic [11:0] advance_words;
  logic [11:0] drop_last;
  logic [7:0]  entry_status;
  logic [9:0]  entry_frame;
  logic [3:0]  entry_slot, entry_symbol;
  logic [11:0] emit_index, fetch_index, last_index, available, mask_end;
  logic [1:0]  frame_slot;
  logic [11:0] slot_base [FRAME_SLOTS];
  logic [11:0] slot_written, base_written;
  logic [FRAME_ADDR_W-1:0] read_addr, frame_addr;
  logic [31:0] word, synth_word, trailer_word, next_word, emit_word;
  logic        is_last, written, slot_closed;
  logic        open_valid;
  logic [13:0] open_tag;
  logic [31:0] crc, crc_data;
  logic [2:0]  crc_bytes;

  // The buffer view below (entry flags, word counts, frame slots and the cut flag) clears
  // synchronously with buffer_rst, the word-clock end of the crossing reset, which asserts on
  // this clock. The buffer's read side clears with the same copy, so no column sees a cleared
  // count before the cut flag.

  // Sample the entry flag one cycle before the step, which is safe because only this
  // channel pops. This keeps the FIFO flag logic off the wide enables below. An entry that
  // reads the buffer waits until a discarded frame has left it.
  always_ff @(posedge clk) begin
    if (buffer_rst) begin
      live <= 1'b0;
      pending <= 1'b0;
      queued <= 1'b0;
    end else begin
      live <= 1'b1;
      pending <= live && rel_rvalid && !(dropping && rel_rdata[27:26] != KIND_SYNTH);
      queued <= live && rel_rvalid;
    end
  end

  // Start no frame in the first cycle of the reset, whose pending flag is still the old one
  assign take = step && state == IDLE && pending && !buffer_rst;
  assign rel_rready = take;

  // A slot is closed once the frame of its symbol 13 has ended, unless a later slot's symbol 0
  // has already been sent, which happens when two slots' releases interleave. The link counts
  // as between slots until its first frame after a reset. The entry flag is the unfiltered one,
  // so an entry that waits for a discarded frame keeps the channel busy.
  assign between_slots = state == IDLE && !queued && slot_closed;

  // Words known to be written in the current frame slot. The count and base are selected a
  // cycle ahead of the difference, which trails a frame change by two cycles, well inside the
  // header. A difference in the top quarter is a count still behind the frame start. Header words
  // are taken as written because a buffered entry is pushed only after its header, and its word
  // count may cross a cycle later than the entry.
  always_ff @(posedge clk) begin
    if (buffer_rst) begin
      slot_written <= '0;
      base_written <= '0;
      available <= '0;
      written <= 1'b0;
    end else begin
      slot_written <= fb_words_written[frame_slot];
      base_written <= slot_base[frame_slot];
      available <= slot_written - base_written;
      written <= fetch_index < 12'(HEADER_WORDS) ||
                 (available[11:10] != 2'b11 && available > fetch_index);
    end
  end

  // Build synthesized header
  always_comb begin
    case (emit_index[2:0])
      3'd0:    synth_word = {8'd0, 4'd0, entry_slot, 4'd0, entry_symbol, CARRIER};
      3'd1:    synth_word = {22'd0, entry_frame};
      default: synth_word = '0;
    endcase
  end

  assign trailer_word = {24'd0, entry_status | (buffered ? word[7:0] : 8'd0) |
                                (8'(late || started_late) << STATUS_LATE) |
                                (8'(buffered && cut) << STATUS_ABORTED)};
  assign next_word = emit_index == last_index ? trailer_word : buffered ? word : synth_word;

  // Register the next column a cycle ahead of the step, after the fetched word is captured
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      is_last <= 1'b0;
      emit_word <= '0;
    end else begin
      is_last <= emit_index == last_index;
      emit_word <= next_word;
    end
  end

  // Mark the frame in flight when the crossing resets. A core reset alone clears the buffer
  // counts and the release FIFO while the link keeps sending, so the frame is finished from
  // zeros with ABORTED instead of being cut short.
  always_ff @(posedge clk) begin
    if (buffer_rst)
      cut <= 1'b1;
    else if (take)
      cut <= 1'b0;
  end

  // Drop a discarded frame once the writer has finished it
  // The size compare is registered, so the drop follows a cycle after the count passes the frame,
  // which keeps the compare off the frame slot updates. A drop clears dropping, so the stale
  // compare of the next cycle finds nothing to drop.
  always_ff @(posedge clk) begin
    if (buffer_rst)
      drop_ready <= 1'b0;
    else
      drop_ready <= dropping && drop_sized && available[11:10] != 2'b11 && available > drop_last;
  end

  assign drop_done = dropping && drop_ready;
  assign retire = step && state == WORDS && is_last && buffered && !cut;

  // Track the frame slots. Each buffered or discarded entry names the slot of its frame, which
  // stays the current slot until the next such entry. A drop and a retire never meet, because a
  // buffered entry is not taken while a discarded frame is still in the buffer.
  always_ff @(posedge clk) begin
    if (buffer_rst) begin
      waited <= 1'b0;
      frame_slot <= '0;
      frame_addr <= '0;
      for (int k = 0; k < FRAME_SLOTS; k++)
        slot_base[k] <= '0;
      fb_frame_read <= 1'b0;
      fb_read_slot <= '0;
      advance <= 1'b0;
      advance_slot <= '0;
      advance_words <= '0;
      dropping <= 1'b0;
      drop_sized <= 1'b0;
      drop_last <= '0;
    end else begin
      fb_frame_read <= 1'b0;
      advance <= 1'b0;

      if (take && rel_rdata[27:26] != KIND_SYNTH) begin
        frame_slot <= rel_rdata[29:28];
        frame_addr <= frame_slot_base(rel_rdata[29:28]);
      end

      // Mark an entry that found the channel busy at a column, except the CUT frames of a
      // re-acquisition, which queue behind each other by design
      if (step && queued && !take && !rel_rdata[18 + STATUS_CUT])
        waited <= 1'b1;
      if (take)
        waited <= 1'b0;

      if (take && rel_rdata[27:26] == KIND_DISCARD) begin
        dropping <= 1'b1;
        drop_sized <= 1'b0;
      end

      // Size the discarded frame from H6
      if (step && state == WORDS && emit_index == 12'(HEADER_WORDS - 1) && dropping && !drop_sized) begin
        drop_last <= mask_end + word[27:16];
        drop_sized <= 1'b1;
      end

      // Return the slot of a frame that has left, and move the slot's base past it a cycle later.
      // The slot is not read again before the writer has claimed it anew.
      if (drop_done) begin
        dropping <= 1'b0;
        fb_frame_read <= 1'b1;
        fb_read_slot <= frame_slot;
        advance <= 1'b1;
        advance_slot <= frame_slot;
        advance_words <= drop_last + 12'd1;
      end

      if (retire) begin
        fb_frame_read <= 1'b1;
        fb_read_slot <= frame_slot;
        advance <= 1'b1;
        advance_slot <= frame_slot;
        advance_words <= last_index + 12'd1;
      end

      if (advance)
        slot_base[advance_slot] <= slot_base[advance_slot] + advance_words;
    end
  end

`ifndef SYNTHESIS
  // check that the two writers of the frame slot never meet
  always_ff @(posedge clk)
    if (drop_done && retire)
      $fatal(1, "tx_channel %0d: a discarded frame and a buffered frame retired in one cycle", CARRIER);
`endif

  // Frame sequencer
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= IDLE;
      col_k <= 1'b1;
      col_data <= {4{IDLE_CHAR}};
      buffered <= 1'b0;
      late <= 1'b0;
      started_late <= 1'b0;
      fetched <= 1'b0;
      gap_done <= 1'b0;
      entry_status <= '0;
      entry_frame <= '0;
      entry_slot <= '0;
      entry_symbol <= '0;
      emit_index <= '0;
      fetch_index <= '0;
      last_index <= '0;
      read_addr <= '0;
      fb_re <= 1'b0;
      fb_raddr <= '0;
      late_pulse <= 1'b0;
      frame_done <= 1'b0;
      slot_closed <= 1'b1;
      open_valid <= 1'b0;
      open_tag <= '0;
    end else begin
      fb_re <= 1'b0;
      late_pulse <= 1'b0;
      frame_done <= 1'b0;
      if (buffer_rst)
        open_valid <= 1'b0;

      if (step) begin
        case (state)
          IDLE: begin
            col_k <= 1'b1;
            col_data <= {4{IDLE_CHAR}};
            if (take) begin
              col_data <= {4{START_CHAR}};
              state <= WORDS;
              buffered <= rel_rdata[27:26] == KIND_BUFFERED;
              entry_status <= rel_rdata[25:18];
              entry_frame <= rel_rdata[17:8];
              entry_slot <= rel_rdata[7:4];
              entry_symbol <= rel_rdata[3:0];
              late <= 1'b0;
              started_late <= waited;
              emit_index <= '0;
              fetch_index <= 12'd1;
              last_index <= 12'(HEADER_WORDS);

              // Fetch H0 of a buffered frame
              fetched <= rel_rdata[27:26] == KIND_BUFFERED;
              fb_re <= rel_rdata[27:26] == KIND_BUFFERED;
              fb_raddr <= frame_slot_base(rel_rdata[29:28]);
              read_addr <= frame_slot_base(rel_rdata[29:28]) + 1'b1;
            end
          end

          WORDS: begin
            col_k <= 1'b0;
            col_data <= emit_word;
            emit_index <= emit_index + 12'd1;
            fetch_index <= fetch_index + 12'd1;
            read_addr <= read_addr + 12'd1;

            // Size the buffered frame from H6
            if (emit_index == 12'(HEADER_WORDS - 1) && buffered)
              last_index <= mask_end + word[27:16];

            // Fetch the next word, or fall back to zeros once one is missing. A cut frame reads
            // nothing more, because the buffer restarts with the core.
            fetched <= 1'b0;
            if (buffered && !is_last && !late && !cut) begin
              if (written) begin
                fetched <= 1'b1;
                fb_re <= 1'b1;
                fb_raddr <= read_addr;
              end else begin
                late <= 1'b1;
              end
            end

            // Fetch H6 of a discarded frame at the point where a buffered frame would
            if (emit_index == 12'(HEADER_WORDS - 2) && dropping && !drop_sized && !cut) begin
              fetched <= 1'b1;
              fb_re <= 1'b1;
              fb_raddr <= frame_addr + FRAME_ADDR_W'(HEADER_WORDS - 1);
            end

            // Close the frame after the trailer, and count it late once if the trailer says so
            if (is_last) begin
              state <= CRC;
              late_pulse <= emit_word[STATUS_LATE];
            end
          end

          CRC: begin
            col_data <= ~crc;
            state <= END;
          end

          END: begin
            col_k <= 1'b1;
            col_data <= {4{END_CHAR}};
            state <= GAP;
            gap_done <= 1'b0;
            frame_done <= 1'b1;
            slot_closed <= entry_symbol == 4'd13 &&
                           (!open_valid || {entry_frame, entry_slot} == open_tag);
            if (entry_symbol == 4'd0) begin
              open_valid <= 1'b1;
              open_tag <= {entry_frame, entry_slot};
            end
          end

          default: begin
            col_data <= {4{IDLE_CHAR}};
            gap_done <= 1'b1;
            if (gap_done)
              state <= IDLE;
          end
        endcase
      end
    end
  end

  // Capture fetched word
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word <= '0;
      mask_end <= '0;
    end else begin
      if (capture)
        word <= fetched && !cut ? fb_rdata : '0;

      // Mask words end at 7 + ceil(npos / 32)
      if (length_step)
        mask_end <= 12'((word[15:0] + 16'd255) >> 5);
    end
  end

  // CRC-32, one byte per cycle after each step
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc <= '1;
      crc_data <= '0;
      crc_bytes <= '0;
    end else if (step) begin
      crc_bytes <= '0;
      if (state == IDLE)
        crc <= '1;
      if (state == WORDS) begin
        crc_data <= emit_word;
        crc_bytes <= 3'd4;
      end
    end else if (crc_bytes != 3'd0) begin
      crc <= crc_byte(crc, crc_data[7:0]);
      crc_data <= crc_data >> 8;
      crc_bytes <= crc_bytes - 3'd1;
    end
  end

  function automatic logic [31:0] crc_byte(input logic [31:0] value, input logic [7:0] data);
    logic [31:0] c;
    c = value;
    for (int i = 0; i < 8; i++)
      c = (c >> 1) ^ ((c[0] ^ data[i]) ? 32'hEDB88320 : 32'd0);
    return c;
  endfunction

endmodule
