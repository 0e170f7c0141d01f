// Capture clock taken through eight LUTs in a row, launch clock straight from the
// pin, flops in neighbouring tiles.
module lut_chain (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic [8:0] late;
  logic launch;

  assign late[0] = clk;
  for (genvar i = 0; i < 8; i++) begin : g_delay
    (* keep *)
    LUT4 #(.INIT(16'hAAAA)) u_lut (.A(late[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late[i+1]));
  end

  (* BEL = "X60/Y30/SLICEC.FF0" *)
  TRELLIS_FF u_launch (.CLK(clk), .CE(1'b1), .M(d), .Q(launch));
  (* BEL = "X60/Y31/SLICEC.FF0" *)
  TRELLIS_FF u_capture (.CLK(late[8]), .CE(1'b1), .M(launch), .Q(q));
endmodule
