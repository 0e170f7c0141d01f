`timescale 1ps / 1ps
// ECP5 CCU2C carry cell, behavioural model
//
// Each half takes its propagate from the whole INIT as a LUT4 of D, C, B and A,
// and its generate from INIT[3:0] as a LUT2 of B and A. The carry passes on
// when the propagate is set and takes the generate otherwise, and each sum is
// the propagate XOR the carry into its half. INJECT1 "YES" cuts the half from
// the carry, as in the vendor's model.
/* verilator lint_off WIDTHEXPAND */
module CCU2C (
  input  CIN,
  input  A0, B0, C0, D0,
  input  A1, B1, C1, D1,
  output S0, S1,
  output COUT
);
  parameter [15:0] INIT0 = 16'h0000;
  parameter [15:0] INIT1 = 16'h0000;
  parameter INJECT1_0 = "YES";
  parameter INJECT1_1 = "YES";

  wire propagate0 = INIT0[{D0, C0, B0, A0}];
  wire propagate1 = INIT1[{D1, C1, B1, A1}];
  wire generate0  = INJECT1_0 == "YES" ? 1'b0 : INIT0[{2'b00, B0, A0}];
  wire generate1  = INJECT1_1 == "YES" ? 1'b0 : INIT1[{2'b00, B1, A1}];
  wire carry_in0  = INJECT1_0 == "YES" ? 1'b0 : CIN;
  wire carry_mid  = propagate0 ? CIN : generate0;
  wire carry_in1  = INJECT1_1 == "YES" ? 1'b0 : carry_mid;

  assign S0   = propagate0 ^ carry_in0;
  assign S1   = propagate1 ^ carry_in1;
  assign COUT = propagate1 ? carry_mid : generate1;
endmodule
/* verilator lint_on WIDTHEXPAND */
