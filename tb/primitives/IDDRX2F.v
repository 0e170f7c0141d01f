`timescale 1ps / 1ps
// ECP5 4:1 input gearbox, Q0 is the earliest bit
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input D,
  input SCLK,
  input ECLK,
  input RST,
  input ALIGNWD,
  output reg Q3,
  output reg Q2,
  output reg Q1,
  output reg Q0
);

  reg [3:0] shift = 4'b0000;
  reg [3:0] word = 4'b0000;
  reg sclk_previous = 1'b0;

  initial {Q3, Q2, Q1, Q0} = 4'b0000;

  // Word boundary
  // A word is the four bits sampled up to the ECLK rising edge that is also
  // the SCLK rising edge. It is taken at the next falling ECLK edge, where
  // SCLK is stable, and leaves on the following SCLK rising edge.
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST === 1'b1) begin
      shift <= 4'b0000;
      word <= 4'b0000;
      sclk_previous <= 1'b0;
    end else begin
      if (ECLK === 1'b0) begin
        if (SCLK === 1'b1 && !sclk_previous)
          word <= shift;
        sclk_previous <= SCLK === 1'b1;
      end
      shift <= {D, shift[3:1]};
    end
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST === 1'b1)
      {Q3, Q2, Q1, Q0} <= 4'b0000;
    else
      {Q3, Q2, Q1, Q0} <= word;
  end

  always @(posedge ALIGNWD)
    if (ALIGNWD === 1'b1)
      $fatal(1, "%m: ALIGNWD is not modelled, tie it low and slip CLKDIVF instead");

endmodule
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
