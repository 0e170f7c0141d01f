// Coarse delay and filter bank of the four lanes, as in dbfn_top
module ooc_filter_bank (
  input  logic               dp_clk,
  input  logic               dp_rst,
  input  logic [7:0]         cfg_delay [16],
  input  logic               in_frame,
  input  logic               in_block,
  input  logic               in_switch,
  input  logic [3:0]         in_zero,
  input  logic [7:0]         in_re [4],
  input  logic [7:0]         in_im [4],
  output logic               pfb_frame  [4],
  output logic               pfb_block  [4],
  output logic               pfb_switch [4],
  output logic               pfb_taint  [4],
  output logic signed [15:0] pfb_re [4],
  output logic signed [15:0] pfb_im [4]
);

  for (genvar lane = 0; lane < 4; lane++) begin : g_front
    logic              cd_frame, cd_block, cd_switch, cd_zero;
    logic signed [7:0] cd_re, cd_im;
    logic [7:0]        lane_delay [4];

    for (genvar element = 0; element < 4; element++) begin : g_delay
      assign lane_delay[element] = cfg_delay[4*lane + element];
    end

    dbfn_coarse_delay u_coarse_delay (
      .clk        (dp_clk),
      .rst        (dp_rst),
      .delay      (lane_delay),
      .in_frame   (in_frame),
      .in_block   (in_block),
      .in_switch  (in_switch),
      .in_zero    (in_zero[lane]),
      .in_re      (in_re[lane]),
      .in_im      (in_im[lane]),
      .out_frame  (cd_frame),
      .out_block  (cd_block),
      .out_switch (cd_switch),
      .out_zero   (cd_zero),
      .out_re     (cd_re),
      .out_im     (cd_im)
    );

    dbfn_pfb u_pfb (
      .clk        (dp_clk),
      .rst        (dp_rst),
      .in_frame   (cd_frame),
      .in_block   (cd_block),
      .in_switch  (cd_switch),
      .in_zero    (cd_zero),
      .in_re      (cd_re),
      .in_im      (cd_im),
      .out_frame  (pfb_frame[lane]),
      .out_block  (pfb_block[lane]),
      .out_switch (pfb_switch[lane]),
      .out_taint  (pfb_taint[lane]),
      .out_re     (pfb_re[lane]),
      .out_im     (pfb_im[lane])
    );
  end

endmodule
