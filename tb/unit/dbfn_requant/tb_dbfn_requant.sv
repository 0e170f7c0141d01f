// Requantizer testbench, every output bit of every cycle against gen_vectors.py
module tb_dbfn_requant;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [9:0] cfg_gain;
  logic in_frame, in_block, in_switch;
  logic [1:0] in_zero;
  logic signed [15:0] in_re [4];
  logic signed [15:0] in_im [4];
  logic out_frame, out_block, out_switch;
  logic [1:0] out_zero;
  logic signed [11:0] out_re [4];
  logic signed [11:0] out_im [4];
  logic out_sat [4];

  dbfn_requant dut (.*);

  always #5 clk = !clk;

  initial begin
    int stim, expect_fd, cycle, errors, got;
    logic [3:0] m [4];
    logic [3:0] e [4];
    logic [11:0] gain;
    logic [15:0] d [8];
    logic [11:0] x [8];
    logic [3:0] s [4];
    string dir;

    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    stim = $fopen({dir, "/stimulus.txt"}, "r");
    expect_fd = $fopen({dir, "/expected.txt"}, "r");
    if (stim == 0 || expect_fd == 0) $fatal(1, "cannot open vectors in %s", dir);
    {in_frame, in_block, in_switch, in_zero} = '0;
    cfg_gain = 10'd16;
    for (int i = 0; i < 4; i++) begin
      in_re[i] = '0;
      in_im[i] = '0;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    cycle = 0;
    errors = 0;
    forever begin
      @(negedge clk);
      got = $fscanf(stim, "%h %h %h %h %h %h %h %h %h %h %h %h %h", m[0], m[1], m[2], m[3], gain,
                    d[0], d[1], d[2], d[3], d[4], d[5], d[6], d[7]);
      if (got != 13) break;
      got = $fscanf(expect_fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", e[0], e[1], e[2], e[3],
                    x[0], x[1], x[2], x[3], x[4], x[5], x[6], x[7], s[0], s[1], s[2], s[3]);
      if (got != 16) begin
        $display("FAIL expected file short at cycle %0d", cycle);
        errors++;
        break;
      end
      {in_frame, in_block, in_switch} = {m[0][0], m[1][0], m[2][0]};
      in_zero = m[3][1:0];
      cfg_gain = gain[9:0];
      for (int i = 0; i < 4; i++) begin
        in_re[i] = d[2 * i];
        in_im[i] = d[2 * i + 1];
      end
      #1;
      if ({out_frame, out_block, out_switch, out_zero} != {e[0][0], e[1][0], e[2][0], e[3][1:0]}) begin
        errors++;
        if (errors < 10) $display("FAIL cycle %0d markers", cycle);
      end
      for (int i = 0; i < 4; i++) begin
        if (out_re[i] != x[2 * i] || out_im[i] != x[2 * i + 1] || out_sat[i] != s[i][0]) begin
          errors++;
          if (errors < 10) $display("FAIL cycle %0d lane %0d got %h %h %b expected %h %h %b", cycle, i,
                                    out_re[i], out_im[i], out_sat[i], x[2 * i], x[2 * i + 1], s[i][0]);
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
    if (errors != 0) $fatal(1, "dbfn_requant FAILED");
    $display("dbfn_requant PASSED");
    $finish;
  end
endmodule
