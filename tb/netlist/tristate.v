// Tri-state buffer that yosys leaves in the netlist for the top-level open-drain and enable outputs
module \$_TBUF_ (
  input  wire A,
  input  wire E,
  output wire Y
);
  assign Y = E ? A : 1'bz;
endmodule
