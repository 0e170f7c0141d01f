`timescale 1ps / 1ps
// ECP5 input delay with dynamic control, 128 taps of STEP_PS each
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off WIDTHEXPAND */

module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0,
  // simulation only, the tap step is an assumed figure
  parameter integer STEP_PS = 25,
  parameter integer SETUP_PS = 1000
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
  integer setup_errors = 0;

  initial Z = 1'b0;

  // Direction as it stood before the current time step. A MOVE edge in the same
  // step as a DIRECTION change therefore reads the old direction in every
  // simulator, and it is counted as a setup error.
  reg direction_settled = 1'b0;
  time direction_time = 0;

  always @(DIRECTION) begin
    direction_time = $time;
    direction_settled <= #1 DIRECTION;
  end

  // Step control
  // DIRECTION low adds a step, high removes one, on the rising edge of MOVE.
  // LOADN low loads DEL_VALUE and holds it.
  always @(negedge LOADN) steps = START;

  always @(posedge MOVE) begin
    if (LOADN !== 1'b0 && MOVE === 1'b1) begin
      if ($time - direction_time < SETUP_PS && $time >= SETUP_PS) begin
        setup_errors = setup_errors + 1;
        $display("%m: DIRECTION changed %0d ps before MOVE", $time - direction_time);
      end
      if (direction_settled === 1'b1) begin
        if (steps > 0)
          steps = steps - 1;
      end else if (steps < LAST) begin
        steps = steps + 1;
      end
    end
  end

  assign CFLAG = direction_settled === 1'b1 ? steps == 0 : steps == LAST;

  // Transport delay. Edges at least 1.6 ns apart never have more than two in flight
  // at the longest delay, so alternate edges are carried by two processes, each
  // with one edge at a time. A single delayed assignment would drop pulses
  // shorter than the delay in Verilator.
  reg odd_edge = 1'b0;
  reg even_value = 1'b0;
  reg odd_value = 1'b0;
  event even_start;
  event odd_start;

  always @(A) begin
    if (odd_edge) begin
      odd_value = A;
      -> odd_start;
    end else begin
      even_value = A;
      -> even_start;
    end
    odd_edge = !odd_edge;
  end

  always @(even_start) begin : even_flight
    reg value;
    value = even_value;
    #(steps * STEP_PS) Z = value;
  end

  always @(odd_start) begin : odd_flight
    reg value;
    value = odd_value;
    #(steps * STEP_PS) Z = value;
  end

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on WIDTHEXPAND */
