// One lane from the coarse delay to the corner turn, driven and checked from files
module tb_dbfn_front_chain;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic [7:0]         delay [4];
  logic               in_frame = 1'b0, in_block = 1'b0, in_switch = 1'b0, in_zero = 1'b0;
  logic signed [7:0]  in_re = '0, in_im = '0;
  logic               out_frame, out_block, out_switch, out_zero;
  logic signed [15:0] out_re, out_im;

  // Chain
  logic               delayed_frame, delayed_block, delayed_switch, delayed_zero;
  logic signed [7:0]  delayed_re, delayed_im;
  logic               branch_frame, branch_block, branch_switch, branch_taint;
  logic signed [15:0] branch_re, branch_im;
  logic               bin_frame, bin_block, bin_switch, bin_zero;
  logic signed [15:0] bin_re, bin_im;

  dbfn_coarse_delay coarse_delay (
    .clk, .rst, .delay,
    .in_frame, .in_block, .in_switch, .in_zero, .in_re, .in_im,
    .out_frame(delayed_frame), .out_block(delayed_block), .out_switch(delayed_switch),
    .out_zero(delayed_zero), .out_re(delayed_re), .out_im(delayed_im)
  );

  dbfn_pfb pfb (
    .clk, .rst,
    .in_frame(delayed_frame), .in_block(delayed_block), .in_switch(delayed_switch),
    .in_zero(delayed_zero), .in_re(delayed_re), .in_im(delayed_im),
    .out_frame(branch_frame), .out_block(branch_block), .out_switch(branch_switch),
    .out_taint(branch_taint), .out_re(branch_re), .out_im(branch_im)
  );

  dbfn_fft64 fft64 (
    .clk, .rst,
    .in_frame(branch_frame), .in_block(branch_block), .in_switch(branch_switch),
    .in_zero(branch_taint), .in_re(branch_re), .in_im(branch_im),
    .out_frame(bin_frame), .out_block(bin_block), .out_switch(bin_switch),
    .out_zero(bin_zero), .out_re(bin_re), .out_im(bin_im)
  );

  dbfn_corner_turn corner_turn (
    .clk, .rst,
    .in_frame(bin_frame), .in_block(bin_block), .in_switch(bin_switch),
    .in_zero(bin_zero), .in_re(bin_re), .in_im(bin_im),
    .out_frame, .out_block, .out_switch, .out_zero, .out_re, .out_im
  );

  int latency;
  int stimulus_file, expected_file;
  int cycle = 0;
  int checked = 0;
  int errors = 0;

  // Expected values wait here until the chain's latency has passed
  logic [36:0] expected_queue [$];

  initial begin
    string stimulus_name, expected_name;
    if (!$value$plusargs("stimulus=%s", stimulus_name)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("expected=%s", expected_name)) $fatal(1, "no +expected");
    stimulus_file = $fopen(stimulus_name, "r");
    expected_file = $fopen(expected_name, "r");
    if (stimulus_file == 0 || expected_file == 0) $fatal(1, "cannot open vector files");
    latency = coarse_delay.LATENCY + pfb.LATENCY + fft64.LATENCY + corner_turn.LATENCY;
    delay = '{default: '0};

    repeat (4) @(negedge clk);
    rst = 1'b0;

    forever begin
      int reset, frame, block, switch_bit, zero, re, im, count;
      int delays [4];
      int care, expected_frame, expected_block, expected_switch, expected_zero;
      int expected_re, expected_im;
      logic [36:0] entry;

      @(negedge clk);

      // Check the outputs of this cycle
      if (expected_queue.size() >= latency) begin
        entry = expected_queue.pop_front();
        checked++;
        if ({out_frame, out_block, out_switch} != entry[35:33] ||
            (entry[36] && {out_zero, out_re, out_im} != entry[32:0])) begin
          errors++;
          if (errors <= 10)
            $display("cycle %0d: got %b%b%b %b %04x %04x, expected %b %03b %b %04x %04x",
                     cycle, out_frame, out_block, out_switch, out_zero, out_re, out_im,
                     entry[36], entry[35:33], entry[32], entry[31:16], entry[15:0]);
        end
      end

      // Apply the next stimulus
      count = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h %h\n", reset, frame, block,
                      switch_bit, zero, re, im, delays[0], delays[1], delays[2], delays[3]);
      if (count != 11) break;
      count = $fscanf(expected_file, "%h %h %h %h %h %h %h\n", care, expected_frame,
                      expected_block, expected_switch, expected_zero, expected_re, expected_im);
      if (count != 7) $fatal(1, "expected file ends early or does not parse");
      // A reset drops whatever was still in flight
      rst = reset[0];
      if (rst) expected_queue.delete();
      in_frame  = frame[0];
      in_block  = block[0];
      in_switch = switch_bit[0];
      in_zero   = zero[0];
      in_re     = re[7:0];
      in_im     = im[7:0];
      for (int i = 0; i < 4; i++) delay[i] = delays[i][7:0];
      expected_queue.push_back({care[0], expected_frame[0], expected_block[0], expected_switch[0],
                                expected_zero[0], expected_re[15:0], expected_im[15:0]});
      cycle++;
    end

    if (checked < 1000) $fatal(1, "only %0d cycles checked", checked);
    if (errors != 0) $fatal(1, "FAIL: %0d of %0d cycles differ", errors, checked);
    $display("PASS: %0d cycles checked, latency %0d", checked, latency);
    $finish;
  end

endmodule
