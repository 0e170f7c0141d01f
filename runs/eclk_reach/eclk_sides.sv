// Probe: both ADC links and both output links on their own banks, three ways of clocking the outputs
module eclk_sides (
  input  logic       ref_clk,
  input  logic       adc0_dclk,
  input  logic       adc0_data,
  input  logic       adc1_dclk,
  input  logic       adc1_data,
  output logic       link0_clk,
  output logic       link1_clk,
  output logic [3:0] marker
);
  logic clkop, clkos, clkos2, clkos3, lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOS3"),
    .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("ENABLED"),
    .CLKOP_DIV(4), .CLKOS_DIV(2), .CLKOS2_DIV(8), .CLKOS3_DIV(16)
  ) pll (
    .CLKI(ref_clk), .CLKFB(clkos3), .CLKOP(clkop), .CLKOS(clkos), .CLKOS2(clkos2), .CLKOS3(clkos3),
    .LOCK(lock), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // Output links
  logic eclk0, eclk1, sclk0, sclk1;
`ifdef SHARED
  logic bridged;
  ECLKBRIDGECS bridge (.CLK0(clkos), .CLK1(clkos), .SEL(1'b0), .ECSOUT(bridged));
  ECLKSYNCB sync_links (.ECLKI(bridged), .STOP(1'b0), .ECLKO(eclk0));
  CLKDIVF #(.DIV("2.0")) divide_links (.CLKI(eclk0), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk0));
  assign eclk1 = eclk0;
  assign sclk1 = sclk0;
`else
  logic bridged0, bridged1;
`ifdef TWO_BRIDGES
  ECLKBRIDGECS bridge0 (.CLK0(clkos), .CLK1(clkos), .SEL(1'b0), .ECSOUT(bridged0));
`else
  assign bridged0 = clkos;
`endif
  ECLKBRIDGECS bridge1 (.CLK0(clkos), .CLK1(clkos), .SEL(1'b0), .ECSOUT(bridged1));
  ECLKSYNCB sync_link0 (.ECLKI(bridged0), .STOP(1'b0), .ECLKO(eclk0));
  ECLKSYNCB sync_link1 (.ECLKI(bridged1), .STOP(1'b0), .ECLKO(eclk1));
  CLKDIVF #(.DIV("2.0")) divide_link0 (.CLKI(eclk0), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk0));
  CLKDIVF #(.DIV("2.0")) divide_link1 (.CLKI(eclk1), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk1));
`endif
  ODDRX2F out0 (.D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .SCLK(sclk0), .ECLK(eclk0), .RST(1'b0), .Q(link0_clk));
  ODDRX2F out1 (.D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .SCLK(sclk1), .ECLK(eclk1), .RST(1'b0), .Q(link1_clk));

  // ADC links
  logic adc0_eclk, adc0_sclk, adc1_eclk, adc1_sclk, bit0, bit1, held0, held1, toggle;
  ECLKSYNCB sync_adc0 (.ECLKI(adc0_dclk), .STOP(1'b0), .ECLKO(adc0_eclk));
  CLKDIVF #(.DIV("2.0")) divide_adc0 (.CLKI(adc0_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(adc0_sclk));
  IDDRX2F in0 (.D(adc0_data), .SCLK(adc0_sclk), .ECLK(adc0_eclk), .RST(1'b0), .ALIGNWD(1'b0), .Q0(bit0), .Q1(), .Q2(), .Q3());
  ECLKSYNCB sync_adc1 (.ECLKI(adc1_dclk), .STOP(1'b0), .ECLKO(adc1_eclk));
  CLKDIVF #(.DIV("2.0")) divide_adc1 (.CLKI(adc1_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(adc1_sclk));
  IDDRX2F in1 (.D(adc1_data), .SCLK(adc1_sclk), .ECLK(adc1_eclk), .RST(1'b0), .ALIGNWD(1'b0), .Q0(bit1), .Q1(), .Q2(), .Q3());

  always_ff @(posedge adc0_sclk) held0 <= bit0;
  always_ff @(posedge adc1_sclk) held1 <= bit1;
  always_ff @(posedge sclk1) toggle <= !toggle;
  assign marker = {held0, held1, toggle, clkop ^ clkos2 ^ lock};
endmodule
