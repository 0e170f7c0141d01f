`timescale 1ps / 1ps
// ECP5 input delay with dynamic control
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0,
  // simulation only
  parameter integer STEP_PS = 25
) (
  input A,
  input LOADN,
  input MOVE,
  input DIRECTION,
  output reg Z,
  output CFLAG
);

  localparam integer LAST = 127;
  localparam integer START = DEL_MODE == "USER_DEFINED" ? DEL_VALUE : 0;

  integer steps = START;

  initial Z = 1'b0;

  // Step control
  // DIRECTION low adds a step, high removes one, on the rising edge of MOVE.
  always @(negedge LOADN) steps = START;

  always @(posedge MOVE) begin
    if (LOADN !== 1'b0 && MOVE === 1'b1) begin
      if (DIRECTION === 1'b1) begin
        if (steps > 0)
          steps = steps - 1;
      end else if (steps < LAST) begin
        steps = steps + 1;
      end
    end
  end

  assign CFLAG = DIRECTION === 1'b1 ? steps == 0 : steps == LAST;

  // Transport delay, so pulses shorter than the delay survive
  always @(A) Z <= #(steps * STEP_PS) A;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
