// Frame slot tracking of the transmit testbenches

// Track the frame slots as the writer does. A slot is busy from its claim until its read flag
// toggles back to the claim flag, and a flag must toggle only for a busy slot. The claims clear
// with the core end of the crossing, as the writer's do with the transmit reset.
logic [1:0][FRAME_SLOTS-1:0] slot_claims = '0;
logic [1:0][FRAME_SLOTS-1:0] read_before = '0;
int                          slot_reads[2] = '{0, 0};

always @(posedge core_clk)
  for (int ch = 0; ch < 2; ch++) begin
    if (core_end_rst[ch]) begin
      slot_claims[ch] = '0;
      read_before[ch] = '0;
      slot_reads[ch] = 0;
    end else begin
      for (int k = 0; k < FRAME_SLOTS; k++)
        if (fb_slots_read[ch][k] !== read_before[ch][k]) begin
          if (read_before[ch][k] === slot_claims[ch][k])
            fail($sformatf("channel %0d read flag of free frame slot %0d toggled", ch, k));
          slot_reads[ch]++;
        end
      read_before[ch] = fb_slots_read[ch];
    end
  end
