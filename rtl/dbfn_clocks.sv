// System PLL: datapath, link edge, control and phase reference clocks
module dbfn_clocks (
  input  logic ref_clk,
  input  logic pll_rst,
  output logic dp_clk,
  output logic link_eclk,
  output logic link_eclk_bridged,
  output logic ctl_clk,
  output logic phase_ref,
  output logic pll_locked
);

  // The VCO runs at 600 MHz (25 MHz times the CLKOS3 divider of 24), in the middle
  // of its range rather than on the 400 MHz floor. CLKOS3 closes the loop, so the
  // 25 MHz phase reference stays in phase with ref_clk.
  (* keep *) logic feedback;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .CLKOP_DIV     (6),
    .CLKOS_DIV     (3),
    .CLKOS2_DIV    (12),
    .CLKOS3_DIV    (24),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOP_CPHASE  (5),
    .CLKOS_CPHASE  (2),
    .CLKOS2_CPHASE (11),
    .CLKOS3_CPHASE (23),
    .CLKOP_FPHASE  (0),
    .CLKOS_FPHASE  (0),
    .CLKOS2_FPHASE (0),
    .CLKOS3_FPHASE (0),
    .FEEDBK_PATH   ("CLKOS3")
  ) u_pll (
    .CLKI         (ref_clk),
    .CLKFB        (feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (pll_rst),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (dp_clk),
    .CLKOS        (link_eclk),
    .CLKOS2       (ctl_clk),
    .CLKOS3       (feedback),
    .LOCK         (pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign phase_ref = feedback;

  // One bridged edge clock drives the transmit banks of both sides. The PLL reaches
  // the far side only through the bridge, and on the near side the bridge puts the link
  // on ECLK1, so each side's ADC link keeps ECLK0 and its own divider.
  ECLKBRIDGECS u_bridge (
    .CLK0   (link_eclk),
    .CLK1   (link_eclk),
    .SEL    (1'b0),
    .ECSOUT (link_eclk_bridged)
  );

endmodule
