// Corner turn and weight lanes with their shared table bus, as in dbfn_top
module ooc_weights (
  input  logic               dp_clk,
  input  logic               dp_rst,
  input  logic               fft_frame  [4],
  input  logic               fft_block  [4],
  input  logic               fft_switch [4],
  input  logic               fft_taint  [4],
  input  logic signed [15:0] fft_re [4],
  input  logic signed [15:0] fft_im [4],

  input  logic               tbl_we,
  input  logic               tbl_re,
  input  logic [15:0]        tbl_addr,
  input  logic [31:0]        tbl_wdata,
  input  logic               read_switched,
  input  logic               inj_we,
  input  logic [31:0]        inj_word,

  output logic               wt_frame  [4],
  output logic               wt_block  [4],
  output logic               wt_switch [4],
  output logic [1:0]         wt_zero   [4],
  output logic signed [15:0] wt_re     [4],
  output logic signed [15:0] wt_im     [4],

  output logic [31:0]        weight_rdata  [4],
  output logic               weight_rvalid [4],
  output logic               weight_drop   [4],
  output logic               weight_ready  [4],
  output logic               weight_corr   [4],
  output logic               weight_uncorr [4],
  output logic [15:0]        weight_addr   [4]
);

  logic               ct_frame  [4];
  logic               ct_block  [4];
  logic               ct_switch [4];
  logic               ct_taint  [4];
  logic signed [15:0] ct_re     [4];
  logic signed [15:0] ct_im     [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_front
    dbfn_corner_turn u_corner_turn (
      .clk        (dp_clk),
      .rst        (dp_rst),
      .in_frame   (fft_frame[lane]),
      .in_block   (fft_block[lane]),
      .in_switch  (fft_switch[lane]),
      .in_zero    (fft_taint[lane]),
      .in_re      (fft_re[lane]),
      .in_im      (fft_im[lane]),
      .out_frame  (ct_frame[lane]),
      .out_block  (ct_block[lane]),
      .out_switch (ct_switch[lane]),
      .out_zero   (ct_taint[lane]),
      .out_re     (ct_re[lane]),
      .out_im     (ct_im[lane])
    );
  end

  logic [1:0] link_taint;

  assign link_taint = {ct_taint[2] | ct_taint[3], ct_taint[0] | ct_taint[1]};

  for (genvar lane = 0; lane < 4; lane++) begin : g_weight
    dbfn_weight #(.LANE(lane)) u_weight (
      .clk           (dp_clk),
      .rst           (dp_rst),
      .in_frame      (ct_frame[lane]),
      .in_block      (ct_block[lane]),
      .in_switch     (ct_switch[lane]),
      .in_zero       (link_taint),
      .in_re         (ct_re[lane]),
      .in_im         (ct_im[lane]),
      .out_frame     (wt_frame[lane]),
      .out_block     (wt_block[lane]),
      .out_switch    (wt_switch[lane]),
      .out_zero      (wt_zero[lane]),
      .out_re        (wt_re[lane]),
      .out_im        (wt_im[lane]),
      .tbl_we        (tbl_we),
      .tbl_re        (tbl_re),
      .tbl_addr      (tbl_addr),
      .tbl_wdata     (tbl_wdata),
      .tbl_rdata     (weight_rdata[lane]),
      .tbl_rvalid    (weight_rvalid[lane]),
      .tbl_drop      (weight_drop[lane]),
      .shadow_ready  (weight_ready[lane]),
      .read_switched (read_switched),
      .inj_we        (inj_we),
      .inj_word      (inj_word),
      .ecc_corr      (weight_corr[lane]),
      .ecc_uncorr    (weight_uncorr[lane]),
      .ecc_addr      (weight_addr[lane])
    );
  end

endmodule
