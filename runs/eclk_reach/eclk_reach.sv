// Probe: one PLL driving the transmit edge clocks of both sides
module eclk_reach (
  input  logic ref_clk,
  output logic link0_clk,
  output logic link1_clk,
  output logic marker
);
  logic clkop, clkos, clkos2, clkos3, lock;

  (* FREQUENCY_PIN_CLKI="25", FREQUENCY_PIN_CLKOP="100", FREQUENCY_PIN_CLKOS="200", FREQUENCY_PIN_CLKOS2="50", FREQUENCY_PIN_CLKOS3="25" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOS3"),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("ENABLED"),
    .CLKOP_DIV(6), .CLKOS_DIV(3), .CLKOS2_DIV(12), .CLKOS3_DIV(24),
    .CLKOP_CPHASE(5), .CLKOS_CPHASE(2), .CLKOS2_CPHASE(11), .CLKOS3_CPHASE(23)
  ) pll (
    .CLKI(ref_clk), .CLKFB(clkos3), .CLKOP(clkop), .CLKOS(clkos), .CLKOS2(clkos2), .CLKOS3(clkos3),
    .LOCK(lock), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // Right side through the edge-clock bridge
  logic eclk_left, eclk_right, eclk_far, sclk_left, sclk_right;
`ifdef BRIDGE
  ECLKBRIDGECS bridge (.CLK0(clkos), .CLK1(clkos), .SEL(1'b0), .ECSOUT(eclk_far));
`else
  assign eclk_far = clkos;
`endif
  ECLKSYNCB sync_left (.ECLKI(clkos), .STOP(1'b0), .ECLKO(eclk_left));
  ECLKSYNCB sync_right (.ECLKI(eclk_far), .STOP(1'b0), .ECLKO(eclk_right));
  CLKDIVF #(.DIV("2.0")) divide_left (.CLKI(eclk_left), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk_left));
  CLKDIVF #(.DIV("2.0")) divide_right (.CLKI(eclk_right), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk_right));
  ODDRX2F out_left (.D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .SCLK(sclk_left), .ECLK(eclk_left), .RST(1'b0), .Q(link0_clk));
  ODDRX2F out_right (.D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .SCLK(sclk_right), .ECLK(eclk_right), .RST(1'b0), .Q(link1_clk));

  logic [3:0] count;
  always_ff @(posedge clkop) count <= count + 4'd1;
  assign marker = count[3] ^ clkos2 ^ lock;
endmodule
