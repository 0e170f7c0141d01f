// Spatial twiddle W16^(c*LANE) with three multipliers, bypassed for c = 0, four cycles
module dbfn_back_twiddle #(
  parameter int LANE = 1
) (
  input  logic               clk,
  input  logic [1:0]         phase,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // W16^r as (round(32768 cos), round(-32768 sin)), for the exponents in use
  function automatic logic signed [15:0] twiddle_re(input int r);
    case (r)
      1: return 16'sd30274;
      2: return 16'sd23170;
      3: return 16'sd12540;
      4: return 16'sd0;
      6: return -16'sd23170;
      9: return -16'sd30274;
      default: return 16'sd0;
    endcase
  endfunction

  function automatic logic signed [15:0] twiddle_im(input int r);
    case (r)
      1: return -16'sd12540;
      2: return -16'sd23170;
      3: return -16'sd30274;
      4: return -16'sd32768;
      6: return -16'sd23170;
      9: return 16'sd12540;
      default: return 16'sd0;
    endcase
  endfunction

  // The half-LSB bias is added as a carry after dropping 14 bits, because a
  // constant third operand costs a LUT adder beside the carry chain.
  function automatic logic signed [15:0] round15_saturate(input logic signed [33:0] value);
    logic signed [19:0] half;
    logic signed [18:0] shifted;
    half = 20'(value >>> 14) + 20'sd1;
    shifted = 19'(half >>> 1);
    if (shifted[18:15] != {4{shifted[15]}}) return shifted[18] ? -16'sd32768 : 16'sh7FFF;
    return shifted[15:0];
  endfunction

  // One 16-bit field per phase, kept flat because Icarus takes no array parameters
  localparam logic [63:0] TABLE_RE = {
    twiddle_re(3 * LANE), twiddle_re(2 * LANE), twiddle_re(LANE), twiddle_re(0)
  };
  localparam logic [63:0] TABLE_IM = {
    twiddle_im(3 * LANE), twiddle_im(2 * LANE), twiddle_im(LANE), twiddle_im(0)
  };

  // Operands
  logic signed [15:0] weight_re, a_re, a_im;
  logic signed [16:0] a_sum, weight_diff, weight_sum;
  logic               bypass [3];
  logic signed [15:0] hold_re [3];
  logic signed [15:0] hold_im [3];

  logic signed [15:0] table_re, table_im;

  assign table_re = TABLE_RE[16 * phase +: 16];
  assign table_im = TABLE_IM[16 * phase +: 16];

  // Operands are registered inside the DSP blocks
  assign a_sum = 17'(in_re) + 17'(in_im);
  assign a_re = in_re;
  assign a_im = in_im;
  assign weight_re = table_re;
  assign weight_diff = 17'(table_im) - 17'(table_re);
  assign weight_sum = 17'(table_re) + 17'(table_im);

  always_ff @(posedge clk) begin

    bypass[0] <= phase == 2'd0;
    hold_re[0] <= in_re;
    hold_im[0] <= in_im;
    for (int i = 1; i < 3; i++) begin
      bypass[i] <= bypass[i-1];
      hold_re[i] <= hold_re[i-1];
      hold_im[i] <= hold_im[i-1];
    end
  end

  // Products and sums
  logic signed [32:0] product_1, product_2, product_3;
  logic signed [33:0] sum_re, sum_im;

  dbfn_mult18 #(.A_WIDTH(16), .B_WIDTH(17)) u_mult_1 (
    .clk (clk), .a (weight_re), .b (a_sum), .p (product_1)
  );

  dbfn_mult18 #(.A_WIDTH(16), .B_WIDTH(17)) u_mult_2 (
    .clk (clk), .a (a_re), .b (weight_diff), .p (product_2)
  );

  dbfn_mult18 #(.A_WIDTH(16), .B_WIDTH(17)) u_mult_3 (
    .clk (clk), .a (a_im), .b (weight_sum), .p (product_3)
  );

  always_ff @(posedge clk) begin
    sum_re <= 34'(product_1) - 34'(product_3);
    sum_im <= 34'(product_1) + 34'(product_2);
  end

  always_ff @(posedge clk) begin
    out_re <= bypass[2] ? hold_re[2] : round15_saturate(sum_re);
    out_im <= bypass[2] ? hold_im[2] : round15_saturate(sum_im);
  end

endmodule
