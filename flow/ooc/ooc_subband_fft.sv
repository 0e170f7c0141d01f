// Subband FFT of the four lanes, as in dbfn_top
module ooc_subband_fft (
  input  logic               dp_clk,
  input  logic               dp_rst,
  input  logic               pfb_frame  [4],
  input  logic               pfb_block  [4],
  input  logic               pfb_switch [4],
  input  logic               pfb_taint  [4],
  input  logic signed [15:0] pfb_re [4],
  input  logic signed [15:0] pfb_im [4],
  output logic               fft_frame  [4],
  output logic               fft_block  [4],
  output logic               fft_switch [4],
  output logic               fft_taint  [4],
  output logic signed [15:0] fft_re [4],
  output logic signed [15:0] fft_im [4]
);

  for (genvar lane = 0; lane < 4; lane++) begin : g_front
    dbfn_fft64 u_fft (
      .clk        (dp_clk),
      .rst        (dp_rst),
      .in_frame   (pfb_frame[lane]),
      .in_block   (pfb_block[lane]),
      .in_switch  (pfb_switch[lane]),
      .in_zero    (pfb_taint[lane]),
      .in_re      (pfb_re[lane]),
      .in_im      (pfb_im[lane]),
      .out_frame  (fft_frame[lane]),
      .out_block  (fft_block[lane]),
      .out_switch (fft_switch[lane]),
      .out_zero   (fft_taint[lane]),
      .out_re     (fft_re[lane]),
      .out_im     (fft_im[lane])
    );
  end

endmodule
