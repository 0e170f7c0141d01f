`timescale 1ps / 1ps
// ECP5 edge clock divider, DIV "2.0" only
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input CLKI,
  input RST,
  input ALIGNWD,
  output reg CDIVX
);

  // Start phase
  // The divider may start on either edge clock cycle after RST falls. Each
  // instance draws its start from its own generator, seeded by the plusarg
  // +clkdivf_seed and the instance name, so one seed gives one repeatable run.
  reg [31:0] state;
  reg [8*256-1:0] name;
  reg wait_one;
  reg align_previous;
  integer seed;
  integer position;

  function [31:0] shuffle(input [31:0] value);
    reg [31:0] next;
    begin
      next = value ^ (value << 13);
      next = next ^ (next >> 17);
      shuffle = next ^ (next << 5);
    end
  endfunction

  initial begin
    if (DIV != "2.0")
      $fatal(1, "%m: DIV %0s is not modelled", DIV);
    seed = 1;
    if ($value$plusargs("clkdivf_seed=%d", seed)) begin
    end
    $sformat(name, "%m");
    state = 32'h9E37_79B9 ^ seed;
    for (position = 0; position < 256; position = position + 1)
      state = shuffle(state ^ name[8*position +: 8]);
    if (state == 0)
      state = 1;
    state = shuffle(state);
    wait_one = state[0];
    align_previous = 1'b0;
    CDIVX = 1'b0;
  end

  always @(posedge RST) CDIVX = 1'b0;

  always @(negedge RST) begin
    state = shuffle(state);
    wait_one = state[0];
  end

  // Divide and slip
  always @(posedge CLKI) begin
    if (RST !== 1'b1) begin
      if (wait_one)
        wait_one = 1'b0;
      else if (ALIGNWD === 1'b1 && !align_previous)
        CDIVX = CDIVX;
      else
        CDIVX = ~CDIVX;
    end
    align_previous = ALIGNWD === 1'b1;
  end

endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on WIDTHEXPAND */
