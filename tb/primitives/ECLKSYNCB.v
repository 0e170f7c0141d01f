`timescale 1ps / 1ps
// ECP5 edge clock synchronizer with glitch-free stop
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module ECLKSYNCB (
  input ECLKI,
  input STOP,
  output ECLKO
);

  // The gate moves only while ECLKI is low, two falling edges after STOP.
  reg [1:0] stop_sync = 2'b00;

  always @(negedge ECLKI) stop_sync = {stop_sync[0], STOP === 1'b1};

  assign ECLKO = ECLKI & ~stop_sync[1];

endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
