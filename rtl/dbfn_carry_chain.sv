// Carry chain of CCU2C cells with logic folded into each bit
//
// Every bit is one CCU2C half. Its propagate is INIT as a LUT4 of (d, c, b, a)
// and its generate is INIT[3:0] as a LUT2 of (b, a), so one INIT serves any
// bit function whose generate depends on a and b alone. A spare half at the
// top passes nothing.
module dbfn_carry_chain #(
  parameter int          WIDTH = 8,
  parameter logic [15:0] INIT  = 16'h96AA
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] sum
);

  localparam int PAIRS = (WIDTH + 1) / 2;

  logic [2*PAIRS-1:0] half_a, half_b, half_c, half_d, half_sum;
  logic [PAIRS:0]     carry;

  assign half_a = (2*PAIRS)'(a);
  assign half_b = (2*PAIRS)'(b);
  assign half_c = (2*PAIRS)'(c);
  assign half_d = (2*PAIRS)'(d);

  function automatic logic [15:0] half_init(input int half);
    return half < WIDTH ? INIT : 16'h0000;
  endfunction

  assign carry[0] = 1'b0;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    CCU2C #(
      .INIT0     (half_init(2 * pair)),
      .INIT1     (half_init(2 * pair + 1)),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_cell (
      .CIN  (carry[pair]),
      .A0   (half_a[2*pair]),   .B0 (half_b[2*pair]),   .C0 (half_c[2*pair]),   .D0 (half_d[2*pair]),
      .A1   (half_a[2*pair+1]), .B1 (half_b[2*pair+1]), .C1 (half_c[2*pair+1]), .D1 (half_d[2*pair+1]),
      .S0   (half_sum[2*pair]),
      .S1   (half_sum[2*pair+1]),
      .COUT (carry[pair+1])
    );
  end

  assign sum = half_sum[WIDTH-1:0];

  // verilator lint_off UNUSEDSIGNAL
  logic unused_carry;
  assign unused_carry = ^{carry[PAIRS], half_sum};
  // verilator lint_on UNUSEDSIGNAL

endmodule
