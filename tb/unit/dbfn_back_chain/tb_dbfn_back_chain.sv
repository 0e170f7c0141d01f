// Four weight lanes, the spatial FFT and the requantizer in a chain against model.dsp
module tb_dbfn_back_chain;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_frame, in_block, in_switch;
  logic [1:0] in_zero;
  logic [9:0] cfg_gain;
  logic tbl_we;
  logic [15:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic signed [15:0] x_re [4];
  logic signed [15:0] x_im [4];

  logic weight_frame [4];
  logic weight_block [4];
  logic weight_switch [4];
  logic [1:0] weight_zero [4];
  logic signed [15:0] z_re [4];
  logic signed [15:0] z_im [4];
  logic beam_frame, beam_block, beam_switch;
  logic [1:0] beam_zero;
  logic signed [15:0] b_re [4];
  logic signed [15:0] b_im [4];
  logic out_frame, out_block, out_switch;
  logic [1:0] out_zero;
  logic signed [11:0] out_re [4];
  logic signed [11:0] out_im [4];
  logic out_sat [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    /* verilator lint_off PINCONNECTEMPTY */
    dbfn_weight #(.LANE(lane)) weight (
      .clk, .rst,
      .in_frame, .in_block, .in_switch, .in_zero,
      .in_re (x_re[lane]), .in_im (x_im[lane]),
      .out_frame (weight_frame[lane]), .out_block (weight_block[lane]),
      .out_switch (weight_switch[lane]), .out_zero (weight_zero[lane]),
      .out_re (z_re[lane]), .out_im (z_im[lane]),
      .tbl_we, .tbl_re (1'b0), .tbl_addr, .tbl_wdata,
      .tbl_rdata (), .tbl_rvalid (), .tbl_drop (), .shadow_ready (),
      .read_switched (1'b0), .inj_we (1'b0), .inj_word ('0),
      .ecc_corr (), .ecc_uncorr (), .ecc_addr ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  dbfn_spatial_fft spatial (
    .clk, .rst,
    .in_frame (weight_frame[0]), .in_block (weight_block[0]), .in_switch (weight_switch[0]),
    .in_zero (weight_zero[0]), .in_re (z_re), .in_im (z_im),
    .out_frame (beam_frame), .out_block (beam_block), .out_switch (beam_switch),
    .out_zero (beam_zero), .out_re (b_re), .out_im (b_im)
  );

  dbfn_requant requant (
    .clk, .rst, .cfg_gain,
    .in_frame (beam_frame), .in_block (beam_block), .in_switch (beam_switch),
    .in_zero (beam_zero), .in_re (b_re), .in_im (b_im),
    .out_frame, .out_block, .out_switch, .out_zero, .out_re, .out_im, .out_sat
  );

  always #5 clk = !clk;

  initial begin
    int stim, expect_fd, cycle, errors, got;
    logic [31:0] f [16];
    logic [11:0] e [16];
    string dir;

    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    stim = $fopen({dir, "/stimulus.txt"}, "r");
    expect_fd = $fopen({dir, "/expected.txt"}, "r");
    if (stim == 0 || expect_fd == 0) $fatal(1, "cannot open vectors in %s", dir);
    {in_frame, in_block, in_switch, in_zero, tbl_we, tbl_addr, tbl_wdata} = '0;
    cfg_gain = 10'd16;
    for (int i = 0; i < 4; i++) begin
      x_re[i] = '0;
      x_im[i] = '0;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    cycle = 0;
    errors = 0;
    forever begin
      @(negedge clk);
      got = $fscanf(stim, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", f[0], f[1], f[2], f[3],
                    f[4], f[5], f[6], f[7], f[8], f[9], f[10], f[11], f[12], f[13], f[14], f[15]);
      if (got != 16) break;
      got = $fscanf(expect_fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", e[0], e[1], e[2], e[3],
                    e[4], e[5], e[6], e[7], e[8], e[9], e[10], e[11], e[12], e[13], e[14], e[15]);
      if (got != 16) begin
        $display("FAIL expected file short at cycle %0d", cycle);
        errors++;
        break;
      end
      {in_frame, in_block, in_switch} = {f[0][0], f[1][0], f[2][0]};
      in_zero = f[3][1:0];
      cfg_gain = f[4][9:0];
      tbl_we = f[5][0];
      tbl_addr = f[6][15:0];
      tbl_wdata = f[7];
      for (int i = 0; i < 4; i++) begin
        x_re[i] = f[8 + i][15:0];
        x_im[i] = f[12 + i][15:0];
      end
      #1;
      if ({out_frame, out_block, out_switch, out_zero} != {e[0][0], e[1][0], e[2][0], e[3][1:0]}) begin
        errors++;
        if (errors < 10) $display("FAIL cycle %0d markers", cycle);
      end
      for (int i = 0; i < 4; i++) begin
        if (out_re[i] != e[4 + i] || out_im[i] != e[8 + i] || out_sat[i] != e[12 + i][0]) begin
          errors++;
          if (errors < 10) $display("FAIL cycle %0d lane %0d got %h %h %b expected %h %h %b", cycle, i,
                                    out_re[i], out_im[i], out_sat[i], e[4 + i], e[8 + i], e[12 + i][0]);
        end
      end
      cycle++;
    end
    if (!$feof(stim)) begin
      $display("FAIL unparsed stimulus line at cycle %0d", cycle);
      errors++;
    end
    if (cycle < 1000) errors++;
    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors != 0) $fatal(1, "dbfn_back_chain FAILED");
    $display("dbfn_back_chain PASSED");
    $finish;
  end
endmodule
