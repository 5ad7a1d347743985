// Card clock generation
module clock_gen (
  input  logic clk_osc,
  output logic tx_a_fast,
  output logic tx_b_fast,
  output logic core_clk,
  output logic mem_clk,
  output logic mem_clk_sram,
  output logic eth_tx_clk,
  output logic eth_tx_clk90,
  output logic tx_a_locked,
  output logic tx_b_locked,
  output logic core_locked
);

  // port A transmit and Ethernet transmit: VCO 500 MHz
  // A coarse phase of DIV - 1 is zero degrees; each step above it is one VCO period.
  (* FREQUENCY_PIN_CLKI = "125", FREQUENCY_PIN_CLKOP = "250", FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "125" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0)
  ) pll_tx_a (
    .CLKI(clk_osc), .CLKFB(tx_a_fast), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_a_fast), .CLKOS(eth_tx_clk), .CLKOS2(eth_tx_clk90), .CLKOS3(), .LOCK(tx_a_locked),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // port B transmit: VCO 500 MHz
  (* FREQUENCY_PIN_CLKI = "125", FREQUENCY_PIN_CLKOP = "250" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
  ) pll_tx_b (
    .CLKI(clk_osc), .CLKFB(tx_b_fast), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_b_fast), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(tx_b_locked),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // core 80 MHz and memory 100 MHz: VCO 800 MHz, PFD 5 MHz
  // The SRAM clock pin runs 270 degrees (7.5 ns) behind the memory clock, which centres the
  // SRAM's input and output windows on the I/O registers.
  (* FREQUENCY_PIN_CLKI = "125", FREQUENCY_PIN_CLKOP = "80", FREQUENCY_PIN_CLKOS = "100", FREQUENCY_PIN_CLKOS2 = "100" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(25), .CLKFB_DIV(16), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(9), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(7), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(8), .CLKOS2_CPHASE(13), .CLKOS2_FPHASE(0)
  ) pll_core (
    .CLKI(clk_osc), .CLKFB(core_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clk), .CLKOS(mem_clk), .CLKOS2(mem_clk_sram), .CLKOS3(), .LOCK(core_locked),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

endmodule
