// Fabric stand-ins for the ECP5 I/O cells in out-of-context runs
// Out of context the unit's ports are not pins, so nextpnr can place neither the
// I/O cells nor an edge clock from a port. The gearbox registers become fabric
// flip-flops on SCLK, and the delay controls are folded into the data so that their
// drivers are kept and timed. The edge-clock buffer and divider pass their input
// through, so a divided clock is the port's own net and is constrained there.

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);
  assign Z     = A ^ (LOADN & MOVE & DIRECTION);
  assign CFLAG = 1'b0;
endmodule

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input        D,
  input        SCLK,
  input        ECLK,
  input        RST,
  input        ALIGNWD,
  output logic Q0,
  output logic Q1,
  output logic Q2,
  output logic Q3
);
  always_ff @(posedge SCLK or posedge RST)
    if (RST) {Q3, Q2, Q1, Q0} <= '0;
    else     {Q3, Q2, Q1, Q0} <= {Q2, Q1, Q0, D};
endmodule

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D0,
  input  D1,
  input  D2,
  input  D3,
  output Q
);
  logic [3:0] word;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) word <= '0;
    else     word <= {D3, D2, D1, D0};

  assign Q = ^word;
endmodule

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);
  assign ECLKO = ECLKI;
endmodule

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);
  assign CDIVX = CLKI;
endmodule
