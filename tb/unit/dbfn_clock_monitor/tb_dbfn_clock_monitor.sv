// dbfn_clock_monitor testbench: ADC clock locked, stopped, slow and fast
`timescale 1ns / 1ps

module tb_dbfn_clock_monitor;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic adc_clk = 1'b0;
  logic lost;
  logic steady;

  dbfn_clock_monitor dut (.*);

  always #10 clk = !clk;

  longint segment_start [16];
  longint segment_period [16];
  int     segments;
  longint end_time;
  longint release_time;

  // ADC clock from the segment plan, times in ps
  longint now_ps = 0;

  task automatic wait_until(input longint t);
    if (t > now_ps) begin
      #((t - now_ps) * 1ps);
      now_ps = t;
    end
  endtask

  initial begin
    string dir;
    int    fd;
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    fd = $fopen({dir, "/segments.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%d %d %d\n", segments, end_time, release_time) != 3)
      $fatal(1, "bad segments.txt");
    for (int i = 0; i < segments; i++)
      if ($fscanf(fd, "%d %d\n", segment_start[i], segment_period[i]) != 2)
        $fatal(1, "bad segment line");
    $fclose(fd);

    for (int i = 0; i < segments; i++) begin
      longint stop;
      stop = (i + 1 < segments) ? segment_start[i + 1] : end_time;
      wait_until(segment_start[i]);
      while (segment_period[i] != 0 && now_ps < stop) begin
        adc_clk = 1'b1;
        wait_until(now_ps + segment_period[i] / 2);
        adc_clk = 1'b0;
        wait_until(now_ps + segment_period[i] - segment_period[i] / 2);
      end
      if (now_ps < stop) wait_until(stop);
    end
  end

  initial begin
    string dir;
    int    fd;
    int    cycles;
    int    errors = 0;
    int    expected_lost;
    int    expected_steady;

    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    fd = $fopen({dir, "/expected.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%d\n", cycles) != 1) $fatal(1, "bad expected.txt");
    wait (segments != 0);
    #(release_time * 1ps - 1ps);
    rst = 1'b0;
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk);
      #5;
      if ($fscanf(fd, "%d %d\n", expected_lost, expected_steady) != 2) $fatal(1, "short expected.txt");
      if (lost !== expected_lost[0] || steady !== expected_steady[0]) begin
        errors++;
        if (errors <= 20)
          $display("cycle %0d: lost %b steady %b, expected %0d %0d", n, lost, steady,
                   expected_lost, expected_steady);
      end
    end
    if (errors != 0) begin
      $display("FAIL: %0d mismatches", errors);
      $fatal(1);
    end
    $display("PASS: %0d cycles", cycles);
    $finish;
  end

endmodule
