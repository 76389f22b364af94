// Reference PLLs

module clock_plls (
  input  logic clk_ref,
  output logic clk_ref_global,
  output logic clk_core,
  output logic core_locked,
  output logic clk_tx_edge,
  output logic tx_locked
);

  logic core_feedback, tx_feedback;

  // reference on a global clock
  // B29 reaches only the upper-right PLL over its dedicated input, so the reference logic and
  // PLL A take clk_ref from a global buffer. The pin feeds no other load, which keeps nextpnr
  // from moving PLL B onto the global as well.
  DCCA reference_buffer (
    .CLKI(clk_ref),
    .CE(1'b1),
    .CLKO(clk_ref_global)
  );

  // PLL A: 25 MHz / 5 * 18 = 90 MHz, VCO 630 MHz
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "90" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(5),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(7),
    .CLKOP_CPHASE(3),
    .CLKOP_FPHASE(0),
    .FEEDBK_PATH("INT_OP"),
    .CLKFB_DIV(18)
  ) pll_core (
    .RST(1'b0),
    .STDBY(1'b0),
    .CLKI(clk_ref_global),
    .CLKOP(clk_core),
    .CLKFB(core_feedback),
    .CLKINTFB(core_feedback),
    .PHASESEL0(1'b0),
    .PHASESEL1(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .LOCK(core_locked)
  );

  // PLL B: 25 MHz * 10 = 250 MHz, VCO 500 MHz
  (* BEL = "X125/Y4/EHXPLL_UR" *)
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "250" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(0),
    .CLKOP_FPHASE(0),
    .FEEDBK_PATH("INT_OP"),
    .CLKFB_DIV(10)
  ) pll_tx (
    .RST(1'b0),
    .STDBY(1'b0),
    .CLKI(clk_ref),
    .CLKOP(clk_tx_edge),
    .CLKFB(tx_feedback),
    .CLKINTFB(tx_feedback),
    .PHASESEL0(1'b0),
    .PHASESEL1(1'b0),
    .PHASEDIR(1'b1),
    .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .LOCK(tx_locked)
  );

endmodule
