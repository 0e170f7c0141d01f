// Capture clock taken through a LUT at the far corner of the die, so it arrives
// nanoseconds after the launch clock while the data hop between the two flops is
// one tile long.
module late_clock (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic clk_near, clk_far, launch;

  (* BEL = "X60/Y30/SLICEA.K0" *)
  LUT4 #(.INIT(16'hAAAA)) u_near (.A(clk), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_near));
  (* BEL = "X10/Y80/SLICEA.K0" *)
  LUT4 #(.INIT(16'hAAAA)) u_far (.A(clk), .B(1'b0), .C(1'b0), .D(1'b0), .Z(clk_far));

  (* BEL = "X60/Y30/SLICEC.FF0" *)
  TRELLIS_FF u_launch (.CLK(clk_near), .CE(1'b1), .M(d), .Q(launch));
  (* BEL = "X60/Y31/SLICEC.FF0" *)
  TRELLIS_FF u_capture (.CLK(clk_far), .CE(1'b1), .M(launch), .Q(q));
endmodule
