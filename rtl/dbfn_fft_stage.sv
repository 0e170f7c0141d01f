// One radix-2 delay-feedback butterfly of the subband FFT, four elements interleaved
module dbfn_fft_stage #(
  parameter int  SPAN = 32,
  parameter int  OFFSET = 1,
  parameter bit  ROTATE = 1'b0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               sync,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int DELAY = 4 * SPAN;
  localparam int HALF_BIT = 2 + $clog2(SPAN);
  localparam int COUNT_BITS = HALF_BIT + (ROTATE ? 2 : 1);

  // Frame position of the input, as far as this stage needs it. sync marks
  // position 0 at the FFT input, OFFSET cycles ahead of this stage.
  logic [COUNT_BITS-1:0] position;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) position <= '0;
    else     position <= sync ? COUNT_BITS'(1 - OFFSET) : position + 1'b1;
  end

  logic second_half;
  logic rotate;

  assign second_half = position[HALF_BIT];

  if (ROTATE) begin : g_rotate
    assign rotate = second_half && position[HALF_BIT + 1];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // Sums
  // With -j on the lower input, f + (-j)w has real part f_re + w_im and
  // imaginary part f_im - w_re. We therefore form f + y and f - y with y the
  // lower input, swapped for -j, and exchange the imaginary results. The
  // difference is taken as round1(f + y) - y, which equals round1(f - y).
  logic signed [15:0] feedback_re, feedback_im;
  logic signed [15:0] lower_re, lower_im;
  logic signed [15:0] rounded_sum_re, rounded_sum_im;

  assign lower_re = rotate ? in_im : in_re;
  assign lower_im = rotate ? in_re : in_im;

  // Both operands carry a 1 below the point, so one adder gives f + y + 1.
  assign rounded_sum_re = 16'(($signed({feedback_re[15], feedback_re, 1'b1})
                               + $signed({lower_re[15], lower_re, 1'b1})) >>> 2);
  assign rounded_sum_im = 16'(($signed({feedback_im[15], feedback_im, 1'b1})
                               + $signed({lower_im[15], lower_im, 1'b1})) >>> 2);

  logic signed [15:0] half_sum_re, half_sum_im;
  logic signed [15:0] held_lower_re, held_lower_im;
  logic signed [15:0] held_feedback_re, held_feedback_im;
  logic signed [15:0] held_in_re, held_in_im;
  logic               held_second_half, held_rotate;

  always_ff @(posedge clk) begin
    half_sum_re      <= rounded_sum_re;
    half_sum_im      <= rounded_sum_im;
    held_lower_re    <= lower_re;
    held_lower_im    <= lower_im;
    held_feedback_re <= feedback_re;
    held_feedback_im <= feedback_im;
    held_in_re       <= in_re;
    held_in_im       <= in_im;
    held_second_half <= second_half;
    held_rotate      <= rotate;
  end

  // Differences
  // Only f - y can round to +32768, which saturates.
  function automatic logic signed [15:0] difference(logic signed [15:0] half_sum,
                                                    logic signed [15:0] lower);
    logic signed [16:0] value;
    value = 17'(half_sum) - 17'(lower);
    return (value[16:15] == 2'b01) ? 16'sh7fff : value[15:0];
  endfunction

  logic signed [15:0] difference_re, difference_im;
  logic signed [15:0] delay_in_re, delay_in_im;

  assign difference_re = difference(half_sum_re, held_lower_re);
  assign difference_im = difference(half_sum_im, held_lower_im);

  always_ff @(posedge clk) begin
    if (!held_second_half) begin
      out_re <= held_feedback_re;
      out_im <= held_feedback_im;
    end else begin
      out_re <= half_sum_re;
      out_im <= held_rotate ? difference_im : half_sum_im;
    end
  end

  always_comb begin
    if (!held_second_half) begin
      delay_in_re = held_in_re;
      delay_in_im = held_in_im;
    end else begin
      delay_in_re = difference_re;
      delay_in_im = held_rotate ? half_sum_im : difference_im;
    end
  end

  // Feedback delay, less the register above
  dbfn_fft_delay #(
    .WIDTH (32),
    .DELAY (DELAY - 1)
  ) feedback (
    .clk,
    .rst,
    .in_data  ({delay_in_re, delay_in_im}),
    .out_data ({feedback_re, feedback_im})
  );

endmodule
