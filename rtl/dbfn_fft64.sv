// 64-point subband FFT of the four elements of one lane, radix-2^2 single-path
// delay feedback. Six halving butterflies with feedback delays of 128 down to 4
// cycles (four times the span, one slot per element) sit in a chain, with
// twiddle rotations after the second and fourth. Bins leave in bit-reversed
// order.
module dbfn_fft64 (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_frame,
  input  logic               in_block,
  input  logic               in_switch,
  input  logic               in_zero,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  output logic               out_frame,
  output logic               out_block,
  output logic               out_switch,
  output logic               out_zero,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int TWIDDLE_LATENCY = 5;
  localparam int STAGE1_OFFSET = 1;
  localparam int STAGE2_OFFSET = STAGE1_OFFSET + 4 * 32 + 2;
  localparam int TWIDDLE2_OFFSET = STAGE2_OFFSET + 4 * 16 + 2;
  localparam int STAGE3_OFFSET = TWIDDLE2_OFFSET + TWIDDLE_LATENCY;
  localparam int STAGE4_OFFSET = STAGE3_OFFSET + 4 * 8 + 2;
  localparam int TWIDDLE4_OFFSET = STAGE4_OFFSET + 4 * 4 + 2;
  localparam int STAGE5_OFFSET = TWIDDLE4_OFFSET + TWIDDLE_LATENCY;
  localparam int STAGE6_OFFSET = STAGE5_OFFSET + 4 * 2 + 2;
  localparam int LATENCY = STAGE6_OFFSET + 4 * 1 + 2;

  // Input register
  logic signed [15:0] data_re [9];
  logic signed [15:0] data_im [9];

  always_ff @(posedge clk) begin
    data_re[0] <= in_re;
    data_im[0] <= in_im;
  end

  // Stages 1 and 2
  dbfn_fft_stage #(.SPAN(32), .OFFSET(STAGE1_OFFSET), .ROTATE(1'b0)) stage1 (
    .clk, .rst, .sync(in_frame),
    .in_re(data_re[0]), .in_im(data_im[0]), .out_re(data_re[1]), .out_im(data_im[1])
  );

  dbfn_fft_stage #(.SPAN(16), .OFFSET(STAGE2_OFFSET), .ROTATE(1'b1)) stage2 (
    .clk, .rst, .sync(in_frame),
    .in_re(data_re[1]), .in_im(data_im[1]), .out_re(data_re[2]), .out_im(data_im[2])
  );

  dbfn_fft_twiddle #(.STAGE(2), .OFFSET(TWIDDLE2_OFFSET)) twiddle2 (
    .clk, .rst, .sync(in_frame),
    .in_re(data_re[2]), .in_im(data_im[2]), .out_re(data_re[3]), .out_im(data_im[3])
  );

  // Stages 3 and 4
  dbfn_fft_stage #(.SPAN(8), .OFFSET(STAGE3_OFFSET), .ROTATE(1'b0)) stage3 (
    .clk, .rst, .sync(in_frame),
    .in_re(data_re[3]), .in_im(data_im[3]), .out_re(data_re[4]), .out_im(data_im[4])
  );

  dbfn_fft_stage #(.SPAN(4), .OFFSET(STAGE4_OFFSET), .ROTATE(1'b1)) stage4 (
    .clk, .rst, .sync(in_frame),
    .in_re(data_re[4]), .in_im(data_im[4]), .out_re(data_re[5]), .out_im(data_im[5])
  );

  dbfn_fft_twiddle #(.STAGE(4), .OFFSET(TWIDDLE4_OFFSET)) twiddle4 (
    .clk, .rst, .sync(in_frame),
    .in_re(data_re[5]), .in_im(data_im[5]), .out_re(data_re[6]), .out_im(data_im[6])
  );

  // Stages 5 and 6
  dbfn_fft_stage #(.SPAN(2), .OFFSET(STAGE5_OFFSET), .ROTATE(1'b0)) stage5 (
    .clk, .rst, .sync(in_frame),
    .in_re(data_re[6]), .in_im(data_im[6]), .out_re(data_re[7]), .out_im(data_im[7])
  );

  dbfn_fft_stage #(.SPAN(1), .OFFSET(STAGE6_OFFSET), .ROTATE(1'b1)) stage6 (
    .clk, .rst, .sync(in_frame),
    .in_re(data_re[7]), .in_im(data_im[7]), .out_re(data_re[8]), .out_im(data_im[8])
  );

  assign out_re = data_re[8];
  assign out_im = data_im[8];

  // Markers and zero flag
  dbfn_front_frame_delay #(
    .LATENCY(LATENCY)
  ) markers (
    .clk,
    .rst,
    .in_frame,
    .in_block,
    .in_switch,
    .in_flag    (in_zero),
    .out_frame,
    .out_block,
    .out_switch,
    .out_flag   (out_zero)
  );

endmodule
