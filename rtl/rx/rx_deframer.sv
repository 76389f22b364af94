// Input frame parser and CRC check

module rx_deframer
  import fallow_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         aligned,
  input  logic         column_valid,
  input  logic [63:0]  column_data,
  input  logic [7:0]   column_error,
  input  logic         column_is_data,
  input  logic         column_is_start,
  input  logic         column_is_end,

  output logic         header_valid,
  output logic [7:0]   header_type,
  output logic [7:0]   header_carrier,
  output logic [15:0]  header_frame,
  output logic [7:0]   header_slot,
  output logic [7:0]   header_index,
  output logic [15:0]  header_length,
  output logic [255:0] descriptor,
  output logic         payload_write,
  output logic [1:0]   payload_index,

  output logic         chunk_valid,
  output logic [31:0]  chunk_data,
  output logic         chunk_last,
  input  logic         compact_busy,

  output logic         end_valid,
  output logic         end_ok,
  output logic [3:0]   end_cause,
  output logic         end_header_seen
);

  // build the CRC-32 matrix for one 32-bit word
  function automatic logic [31:0] crc_bitwise(input logic [31:0] value);
    logic [31:0] c;
    c = value;
    for (int i = 0; i < 32; i++)
      c = (c >> 1) ^ (32'hEDB88320 & {32{c[0]}});
    return c;
  endfunction

  function automatic logic [1023:0] crc_matrix();
    logic [1023:0] m;
    logic [31:0]   column;
    m = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc_bitwise(32'd1 << j);
      for (int i = 0; i < 32; i++)
        m[32*i + j] = column[i];
    end
    return m;
  endfunction

  localparam logic [1023:0] CRC_MATRIX = crc_matrix();

  // The register and the data only enter as their XOR, which is taken first to keep the trees small.
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] folded;
    logic [31:0] next;
    folded = crc ^ data;
    for (int i = 0; i < 32; i++)
      next[i] = ^(CRC_MATRIX[32*i +: 32] & folded);
    return next;
  endfunction

  logic is_data;
  logic is_start;
  logic is_end;

  assign is_data  = column_is_data;
  assign is_start = column_is_start;
  assign is_end   = column_is_end;

  typedef enum logic [2:0] {IDLE, HEADER, PAYLOAD, CHECK, FINISH} state_t;

  state_t      state;
  logic [15:0] payload_count;
  logic [15:0] payload_last;
  logic        half_valid;
  logic [31:0] half_data;
  logic        half_payload;
  logic        half_last;
  logic [31:0] upper_half;
  logic        upper_pending;
  logic        upper_payload;
  logic        upper_last;
  logic [63:0] crc_column;
  logic [31:0] crc;
  logic        verdict_pending;
  logic        verdict_ok;
  logic        compact_frame;
  logic        frame_error;

  assign frame_error = column_valid && state != IDLE
                    && !(state == FINISH ? is_end : is_data);

  // walk the frame one column at a time
  always_ff @(posedge clk) begin
    header_valid <= 1'b0;
    end_valid    <= 1'b0;
    half_valid   <= 1'b0;

    // send the upper half one cycle after the lower
    if (upper_pending) begin
      half_valid    <= 1'b1;
      half_data     <= upper_half;
      half_payload  <= upper_payload;
      half_last     <= upper_last;
      upper_pending <= 1'b0;
    end

    if (rst || !aligned) begin
      state           <= IDLE;
      upper_pending   <= 1'b0;
      half_valid      <= 1'b0;
      verdict_pending <= 1'b0;
      compact_frame   <= 1'b0;
      end_header_seen <= 1'b0;
    end else begin
      // release a finished frame once the compaction has drained
      if (verdict_pending && !compact_busy) begin
        verdict_pending <= 1'b0;
        end_valid       <= 1'b1;
        end_ok          <= verdict_ok;
        end_cause       <= CAUSE_CRC;
      end

      // report a broken frame at once
      if (frame_error) begin
        end_valid       <= 1'b1;
        end_ok          <= 1'b0;
        end_cause       <= column_error != 8'h00 ? CAUSE_CODE : CAUSE_CRC;
        end_header_seen <= state != HEADER;
        if (is_start)
          state <= HEADER;
        else
          state <= IDLE;
      end else if (column_valid) begin
        case (state)
          IDLE: begin
            if (is_start)
              state <= HEADER;
          end

          HEADER: begin
            header_valid   <= 1'b1;
            header_type    <= column_data[7:0];
            header_carrier <= column_data[15:8];
            header_frame   <= column_data[31:16];
            header_slot    <= column_data[39:32];
            header_index   <= column_data[47:40];
            header_length  <= column_data[63:48];
            payload_count  <= 16'd0;
            payload_last   <= column_data[63:48] - 16'd1;
            compact_frame  <= column_data[7:0] == 8'd2;
            half_valid     <= 1'b1;
            half_data      <= column_data[31:0];
            half_payload   <= 1'b0;
            half_last      <= 1'b0;
            upper_half     <= column_data[63:32];
            upper_pending  <= 1'b1;
            upper_payload  <= 1'b0;
            upper_last     <= 1'b0;
            if (column_data[63:48] == 16'd0)
              state <= CHECK;
            else
              state <= PAYLOAD;
          end

          PAYLOAD: begin
            half_valid    <= 1'b1;
            half_data     <= column_data[31:0];
            half_payload  <= 1'b1;
            half_last     <= 1'b0;
            upper_half    <= column_data[63:32];
            upper_pending <= 1'b1;
            upper_payload <= 1'b1;
            upper_last    <= payload_count == payload_last;
            payload_count <= payload_count + 16'd1;
            if (payload_count == payload_last)
              state <= CHECK;
          end

          CHECK: begin
            crc_column <= column_data;
            state      <= FINISH;
          end

          default: begin
            verdict_pending <= 1'b1;
            verdict_ok      <= ~crc == crc_column[31:0] && crc_column[63:32] == 32'd0;
            end_header_seen <= 1'b1;
            state           <= IDLE;
          end
        endcase
      end
    end
  end

  // keep the first four payload columns for a descriptor
  logic [3:0] descriptor_column;

  assign payload_write = column_valid && state == PAYLOAD && is_data && descriptor_column != 4'd0;
  assign payload_index = {descriptor_column[3] | descriptor_column[2],
                          descriptor_column[3] | descriptor_column[1]};

  always_ff @(posedge clk) begin
    if (column_valid && state == HEADER)
      descriptor_column <= 4'b0001;
    else if (column_valid && state == PAYLOAD && is_data)
      descriptor_column <= descriptor_column << 1;
    for (int i = 0; i < 4; i++)
      if (column_valid && state == PAYLOAD && is_data && descriptor_column[i])
        descriptor[64*i +: 64] <= column_data;
  end

  // pass codeblock payload on
  assign chunk_valid = half_valid && half_payload && compact_frame;
  assign chunk_data  = half_data;
  assign chunk_last  = half_last;

  // run the CRC over the header and payload halves
  always_ff @(posedge clk) begin
    if (column_valid && is_start)
      crc <= 32'hFFFFFFFF;
    else if (half_valid)
      crc <= crc_step(crc, half_data);
  end

endmodule
