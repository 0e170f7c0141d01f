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

  // Planted flips on a steady link. Every flip goes into the monitor's own
  // flops at one of three points of a window: just after the edge that judged
  // the one before, halfway, and in the last cycle before the judging edge.
  // A flip of lost or steady must be undone within one window (64 cycles),
  // and a flip of good_run must never drop the link.
  localparam int WINDOW_CYCLES  = 64;
  localparam int WATCH_WINDOWS  = 70;

  task automatic wait_window_cycle(input int target);
    do begin
      @(posedge clk);
      #1;
    end while (dut.window_cycle != 6'(target));
  endtask

  task automatic run_flips();
    string names [3] = '{"at the window end", "mid window", "before the window end"};
    int    points [3] = '{0, 32, 63};
    int    errors = 0;
    int    flips = 0;

    // 64 good windows and a few more
    repeat (WINDOW_CYCLES * (WATCH_WINDOWS + 4)) @(posedge clk);
    if (lost !== 1'b0 || steady !== 1'b1) begin
      $display("FAIL: link not steady before the flips (lost %b steady %b)", lost, steady);
      $fatal(1);
    end

    for (int target = 0; target < 9; target++) begin
      for (int point = 0; point < 3; point++) begin
        string name;
        int    wrong_cycles = 0;
        int    last_wrong = -1;
        bit    dropped = 1'b0;
        name = target < 7 ? $sformatf("good_run bit %0d", target) : target == 7 ? "steady" : "lost";

        // on a saturated count, which a flip of good_run before may have left
        for (int window = 0; window < WATCH_WINDOWS && dut.good_run < 7'd64; window++)
          wait_window_cycle(0);
        wait_window_cycle(points[point]);
        #4;
        if (dut.good_run < 7'd64 || lost !== 1'b0 || steady !== 1'b1) begin
          errors++;
          $display("%s %s: good_run %0d, lost %b, steady %b before the flip", name, names[point],
                   dut.good_run, lost, steady);
        end
        if (target < 7)       dut.good_run[target] = !dut.good_run[target];
        else if (target == 7) dut.steady = !dut.steady;
        else                  dut.lost = !dut.lost;
        flips++;

        // Flags from the flip on: a flag flip may show until the first
        // judging edge, and nothing else may show at all
        for (int cycle = 0; cycle < WINDOW_CYCLES * WATCH_WINDOWS; cycle++) begin
          bit wrong;
          if (cycle != 0) begin
            @(posedge clk);
            #5;
          end
          wrong = lost !== 1'b0 || steady !== 1'b1;
          if (wrong) begin
            wrong_cycles++;
            last_wrong = cycle;
          end
          if ((target == 7 && lost !== 1'b0) || (target == 8 && steady !== 1'b1) || (target < 7 && wrong))
            dropped = 1'b1;
        end
        if (dropped || last_wrong >= WINDOW_CYCLES) begin
          errors++;
          $display("ERROR %s flipped %s: flags wrong for %0d cycles, the last %0d cycles after the flip",
                   name, names[point], wrong_cycles, last_wrong);
        end else begin
          $display("%s flipped %s: flags wrong for %0d cycles", name, names[point], wrong_cycles);
        end

        // put a flag that stayed wrong back, so the next flip starts steady
        if (lost !== 1'b0 || steady !== 1'b1) begin
          @(negedge clk);
          dut.lost   = 1'b0;
          dut.steady = 1'b1;
        end
      end
    end

    if (errors != 0) begin
      $display("FAIL: %0d of %0d flips", errors, flips);
      $fatal(1);
    end
    $display("PASS: %0d flips", flips);
    $finish;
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

    if ($test$plusargs("flips")) begin
      wait (segments != 0);
      #(release_time * 1ps - 1ps);
      rst = 1'b0;
      run_flips();
    end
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
