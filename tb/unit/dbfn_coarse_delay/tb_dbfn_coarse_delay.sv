// Coarse delay unit testbench, driven and checked from files
module tb_dbfn_coarse_delay;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic [7:0]        delay [4];
  logic              in_frame = 1'b0, in_block = 1'b0, in_switch = 1'b0, in_zero = 1'b0;
  logic signed [7:0] in_re = '0, in_im = '0;
  logic              out_frame, out_block, out_switch, out_zero;
  logic signed [7:0] out_re, out_im;

  dbfn_coarse_delay dut (.*);

  int latency;

  int stimulus_file, expected_file;
  int cycle = 0;
  int checked = 0;
  int errors = 0;

  // Expected values wait here until the unit's latency has passed
  logic [22:0] expected_queue [$];

  initial begin
    string stimulus_name, expected_name;
    if (!$value$plusargs("stimulus=%s", stimulus_name)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("expected=%s", expected_name)) $fatal(1, "no +expected");
    stimulus_file = $fopen(stimulus_name, "r");
    expected_file = $fopen(expected_name, "r");
    if (stimulus_file == 0 || expected_file == 0) $fatal(1, "cannot open vector files");
    delay = '{default: '0};
    latency = dut.LATENCY;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    forever begin
      int frame, block, switch_bit, zero, re, im, count;
      int delays [4];
      int care, expected_frame, expected_block, expected_switch, expected_zero;
      int expected_re, expected_im;
      logic [22:0] entry;

      @(negedge clk);

      // Check the outputs of this cycle
      if (expected_queue.size() >= latency) begin
        entry = expected_queue.pop_front();
        checked++;
        if ({out_frame, out_block, out_switch} != entry[21:19] ||
            (entry[22] && {out_zero, out_re, out_im} != entry[16:0])) begin
          errors++;
          if (errors <= 10)
            $display("cycle %0d: got %b%b%b %b %02x %02x, expected %b %03b %b %02x %02x",
                     cycle, out_frame, out_block, out_switch, out_zero, out_re, out_im,
                     entry[22], entry[21:19], entry[16], entry[15:8], entry[7:0]);
        end
      end

      // Apply the next stimulus
      count = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h\n", frame, block,
                      switch_bit, zero, re, im, delays[0], delays[1], delays[2], delays[3]);
      if (count != 10) break;
      count = $fscanf(expected_file, "%h %h %h %h %h %h %h\n", care, expected_frame,
                      expected_block, expected_switch, expected_zero, expected_re, expected_im);
      if (count != 7) $fatal(1, "expected file ends early or does not parse");
      in_frame  = frame[0];
      in_block  = block[0];
      in_switch = switch_bit[0];
      in_zero   = zero[0];
      in_re     = re[7:0];
      in_im     = im[7:0];
      for (int i = 0; i < 4; i++) delay[i] = delays[i][7:0];
      expected_queue.push_back({care[0], expected_frame[0], expected_block[0], expected_switch[0],
                                2'b00, expected_zero[0], expected_re[7:0], expected_im[7:0]});
      cycle++;
    end

    if (checked < 1000) $fatal(1, "only %0d cycles checked", checked);
    if (errors != 0) $fatal(1, "FAIL: %0d of %0d cycles differ", errors, checked);
    $display("PASS: %0d cycles checked, latency %0d", checked, latency);
    $finish;
  end

endmodule
