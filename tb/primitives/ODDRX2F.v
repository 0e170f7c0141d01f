`timescale 1ps / 1ps
// ECP5 4:1 output gearbox, D0 leaves first
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input SCLK,
  input ECLK,
  input RST,
  input D3,
  input D2,
  input D1,
  input D0,
  output reg Q
);

  reg [3:0] hold = 4'b0000;
  reg [3:0] shift = 4'b0000;
  reg sclk_previous = 1'b0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST === 1'b1)
      hold <= 4'b0000;
    else
      hold <= {D3, D2, D1, D0};
  end

  // Serializer
  // The word taken on an SCLK rising edge is loaded at the next falling ECLK
  // edge, so D0 leaves a quarter SCLK period after the edge that took it and
  // every bit boundary is an ECLK edge.
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST === 1'b1) begin
      shift <= 4'b0000;
      sclk_previous <= 1'b0;
      Q <= 1'b0;
    end else if (ECLK === 1'b0 && SCLK === 1'b1 && !sclk_previous) begin
      Q <= hold[0];
      shift <= {1'b0, hold[3:1]};
      sclk_previous <= 1'b1;
    end else begin
      Q <= shift[0];
      shift <= {1'b0, shift[3:1]};
      if (ECLK === 1'b0)
        sclk_previous <= SCLK === 1'b1;
    end
  end

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
