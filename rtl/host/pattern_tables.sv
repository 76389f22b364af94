// Pattern tables of one carrier

module pattern_tables
  import fallow_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // admitted host writes
  input  logic                commit,
  input  logic                write,
  input  logic [4:0]          write_word,
  input  logic [31:0]         write_data,
  output logic                refused,
  output logic [31:0]         written,

  // banks and their use by the carrier core
  input  logic [1:0]          used,
  output pattern_bank_t [1:0] banks,
  output logic                current,
  output logic                pending,
  output logic                take
);

  // A bind in the switch cycle still records the old bank, and its use flag shows here only in the
  // fourth cycle after the switch (slot_ctrl's context register, the carrier core's flag register,
  // then the two flops below). The old bank is held for those cycles and one more.
  localparam int SWITCH_GUARD = 4;

  // retime the use flags twice
  // The flags reset with the core, so only the first flop can see one clear part way through a cycle.
  (* async_reg = "true" *) logic [1:0] used_meta, used_seen;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      used_meta <= '0;
      used_seen <= '0;
    end else begin
      used_meta <= used;
      used_seen <= used_meta;
    end

  // decide when the COMMIT is taken
  logic [2:0] guard;
  logic       blocked;

  assign blocked = used_seen[!current] || guard != '0;
  assign take    = (commit || pending) && !blocked;
  assign refused = write && pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending <= 1'b0;
      current <= 1'b0;
      guard   <= '0;
    end else begin
      pending <= (commit || pending) && blocked;
      if (take) begin
        current <= !current;
        guard   <= 3'(SWITCH_GUARD);
      end else if (guard != '0) begin
        guard   <= guard - 3'd1;
      end
    end

  // write the shadow
  // Each pattern is a register of its own with a constant index, because Icarus rejects a
  // variable index into an array member of a packed struct.
  pattern_bank_t shadow;
  logic          shadow_write;

  assign shadow_write = write && !pending;

  // Register the write beside the tables. The word and data are the same for every carrier, and
  // the keep stops synthesis from merging the four copies, which would pull every carrier's
  // shadow and banks to the register file instead of next to the carrier's mask units. The write
  // lands a cycle later, and no COMMIT can be taken in that cycle, because the next host access
  // is many cycles away and a pending COMMIT refuses the write.
  logic        stored_write;
  logic [4:0]  stored_word;
  logic [31:0] stored_data;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stored_write <= 1'b0;
      stored_word  <= '0;
      stored_data  <= '0;
    end else begin
      stored_write <= shadow_write;
      stored_word  <= write_word;
      stored_data  <= write_data;
    end

  for (genvar p = 0; p < PRB_PATTERNS; p++) begin : g_prb
    prb_pattern_t value;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        value <= '0;
      end else if (stored_write && stored_word[4:2] == 3'(p)) begin
        case (stored_word[1:0])
          2'd0: value.prb[31:0]  <= stored_data;
          2'd1: value.prb[63:32] <= stored_data;
          2'd2: value.prb[95:64] <= stored_data;
          default: begin
            value.prb[105:96] <= stored_data[9:0];
            value.symbols     <= stored_data[29:16];
          end
        endcase
      end

    assign shadow.prb[p] = value;
  end

  for (genvar r = 0; r < RE_PATTERNS; r++) begin : g_re
    re_pattern_t value;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        value <= '0;
      end else if (stored_write && stored_word[4:1] == 4'(8 + r)) begin
        if (!stored_word[0]) begin
          value.first <= stored_data[6:0];
          value.count <= stored_data[14:8];
          value.step  <= stored_data[17:16];
        end else begin
          value.subcarriers <= stored_data[11:0];
          value.symbols     <= stored_data[29:16];
        end
      end

    assign shadow.re[r] = value;
  end

  // flag the words written since the board reset
  always_ff @(posedge clk or posedge rst)
    if (rst)               written <= '0;
    else if (shadow_write) written[write_word] <= 1'b1;

  // copy the shadow into the new current bank a cycle after the take
  // The take decodes the host access, so it is registered before it drives the enables of the
  // 1,632 bank flops. No scan reads the bank that early, because a slot bound after the take
  // still passes the context register, the datapath entry and the count's divide first. The
  // shadow cannot change in the take cycle (the COMMIT write is the access, or the pending take
  // refuses pattern writes), and a write in the copy cycle lands after the copy samples.
  logic copy;

  always_ff @(posedge clk or posedge rst)
    if (rst) copy <= 1'b0;
    else     copy <= take;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk or posedge rst)
      if (rst)                           banks[b] <= '0;
      else if (copy && current == 1'(b)) banks[b] <= shadow;
  end

`ifndef SYNTHESIS
  // check that no take falls in the cycle of a stored write
  always_ff @(posedge clk)
    if (!rst && stored_write && take)
      $error("pattern_tables: COMMIT taken in the cycle of a pattern write");

  // check that no context shows the bank being filled
  always_ff @(posedge clk)
    if (!rst && copy && (used[current] || used_meta[current] || used_seen[current]))
      $error("pattern_tables: bank %0d copied while a context uses it", current);
`endif

endmodule
