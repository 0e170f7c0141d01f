// Probe: the link_clk toggle taken in I/O logic on the bridged edge clock
module eclk_capture (
  input  wire ref_clk,
  output wire [3:0] seen
);

  wire link_eclk, bridged, eclk, link_clk, lock;
  reg  link_toggle = 1'b0;

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(3), .CLKOS_DIV(3), .CLKOP_ENABLE("ENABLED"),
            .CLKOS_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP"), .CLKOP_CPHASE(2))
    u_pll (.CLKI(ref_clk), .CLKFB(link_eclk), .CLKOP(link_eclk), .RST(1'b0), .STDBY(1'b0),
           .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
           .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .LOCK(lock));

  ECLKBRIDGECS u_bridge (.CLK0(link_eclk), .CLK1(link_eclk), .SEL(1'b0), .ECSOUT(bridged));
  ECLKSYNCB u_sync (.ECLKI(bridged), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(link_clk));

  always @(posedge link_clk) link_toggle <= !link_toggle;

  // The capture: an input gearbox on the edge clock, fed from the fabric
  IDDRX2F u_capture (.D(link_toggle), .ECLK(eclk), .SCLK(link_clk), .RST(1'b0), .ALIGNWD(1'b0),
                     .Q0(seen[0]), .Q1(seen[1]), .Q2(seen[2]), .Q3(seen[3]));

endmodule
