// Spatial FFT and requantizer, as in dbfn_top
module ooc_spatial (
  input  logic               dp_clk,
  input  logic               dp_rst,
  input  logic [9:0]         cfg_gain,
  input  logic               wt_frame,
  input  logic               wt_block,
  input  logic               wt_switch,
  input  logic [1:0]         wt_zero,
  input  logic signed [15:0] wt_re [4],
  input  logic signed [15:0] wt_im [4],
  output logic               rq_frame,
  output logic               rq_block,
  output logic               rq_switch,
  output logic [1:0]         rq_zero,
  output logic signed [11:0] rq_re  [4],
  output logic signed [11:0] rq_im  [4],
  output logic               rq_sat [4]
);

  logic               sp_frame;
  logic               sp_block;
  logic               sp_switch;
  logic [1:0]         sp_zero;
  logic signed [15:0] sp_re [4];
  logic signed [15:0] sp_im [4];

  dbfn_spatial_fft u_spatial_fft (
    .clk        (dp_clk),
    .rst        (dp_rst),
    .in_frame   (wt_frame),
    .in_block   (wt_block),
    .in_switch  (wt_switch),
    .in_zero    (wt_zero),
    .in_re      (wt_re),
    .in_im      (wt_im),
    .out_frame  (sp_frame),
    .out_block  (sp_block),
    .out_switch (sp_switch),
    .out_zero   (sp_zero),
    .out_re     (sp_re),
    .out_im     (sp_im)
  );

  dbfn_requant u_requant (
    .clk        (dp_clk),
    .rst        (dp_rst),
    .cfg_gain   (cfg_gain),
    .in_frame   (sp_frame),
    .in_block   (sp_block),
    .in_switch  (sp_switch),
    .in_zero    (sp_zero),
    .in_re      (sp_re),
    .in_im      (sp_im),
    .out_frame  (rq_frame),
    .out_block  (rq_block),
    .out_switch (rq_switch),
    .out_zero   (rq_zero),
    .out_re     (rq_re),
    .out_im     (rq_im),
    .out_sat    (rq_sat)
  );

endmodule
