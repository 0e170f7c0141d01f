// Four-point DFT over the lanes of one cycle, rounded by 2 and saturated, three cycles
module dbfn_back_radix4 (
  input  logic               clk,
  input  logic signed [15:0] in_re [4],
  input  logic signed [15:0] in_im [4],
  output logic signed [15:0] out_re [4],
  output logic signed [15:0] out_im [4]
);

  // The bias of 2 is applied as +1 after dropping one bit, because a constant
  // third operand costs a LUT adder beside the carry chain.
  function automatic logic signed [15:0] round2_saturate(input logic signed [18:0] value);
    logic signed [18:0] half;
    logic signed [16:0] shifted;
    half = (value >>> 1) + 19'sd1;
    shifted = 17'(half >>> 1);
    if (shifted[16] != shifted[15]) return shifted[16] ? -16'sd32768 : 16'sh7FFF;
    return shifted[15:0];
  endfunction

  // Even and odd pairs
  logic signed [16:0] even_sum_re, even_sum_im, even_diff_re, even_diff_im;
  logic signed [16:0] odd_sum_re, odd_sum_im, odd_diff_re, odd_diff_im;

  always_ff @(posedge clk) begin
    even_sum_re <= 17'(in_re[0]) + 17'(in_re[2]);
    even_sum_im <= 17'(in_im[0]) + 17'(in_im[2]);
    even_diff_re <= 17'(in_re[0]) - 17'(in_re[2]);
    even_diff_im <= 17'(in_im[0]) - 17'(in_im[2]);
    odd_sum_re <= 17'(in_re[1]) + 17'(in_re[3]);
    odd_sum_im <= 17'(in_im[1]) + 17'(in_im[3]);
    odd_diff_re <= 17'(in_re[1]) - 17'(in_re[3]);
    odd_diff_im <= 17'(in_im[1]) - 17'(in_im[3]);
  end

  // Outputs 0 to 3, with -j and +j on the odd difference
  logic signed [18:0] total_re [4];
  logic signed [18:0] total_im [4];

  always_ff @(posedge clk) begin
    total_re[0] <= 19'(even_sum_re) + 19'(odd_sum_re);
    total_im[0] <= 19'(even_sum_im) + 19'(odd_sum_im);
    total_re[1] <= 19'(even_diff_re) + 19'(odd_diff_im);
    total_im[1] <= 19'(even_diff_im) - 19'(odd_diff_re);
    total_re[2] <= 19'(even_sum_re) - 19'(odd_sum_re);
    total_im[2] <= 19'(even_sum_im) - 19'(odd_sum_im);
    total_re[3] <= 19'(even_diff_re) - 19'(odd_diff_im);
    total_im[3] <= 19'(even_diff_im) + 19'(odd_diff_re);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      out_re[i] <= round2_saturate(total_re[i]);
      out_im[i] <= round2_saturate(total_im[i]);
    end
  end

endmodule
