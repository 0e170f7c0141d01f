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

  // Planted flips on a steady link, each into one flop of the monitor at one
  // of three points of a window: just after the edge that judged the one
  // before, halfway, and in the last cycle before the judging edge. Neither a
  // flip of a flag copy nor one of the run count may change lost or steady.
  // Two copies of one flag flipped together change it, and the next judging
  // edge on a saturated count must set it right, within one window.
  localparam int WINDOW_CYCLES = 64;
  localparam int WATCH_WINDOWS = 70;

  task automatic wait_window_cycle(input int target);
    do begin
      @(posedge clk);
      #1;
    end while (dut.window_cycle != 6'(target));
  endtask

  task automatic flip(input int target);
    case (target)
      0, 1, 2, 3, 4, 5, 6: dut.good_run[target] = !dut.good_run[target];
      7:  dut.u_steady_vote.copy_a = !dut.u_steady_vote.copy_a;
      8:  dut.u_steady_vote.copy_b = !dut.u_steady_vote.copy_b;
      9:  dut.u_steady_vote.copy_c = !dut.u_steady_vote.copy_c;
      10: dut.u_lost_vote.copy_a = !dut.u_lost_vote.copy_a;
      11: dut.u_lost_vote.copy_b = !dut.u_lost_vote.copy_b;
      12: dut.u_lost_vote.copy_c = !dut.u_lost_vote.copy_c;
      13: begin
        dut.u_steady_vote.copy_a = !dut.u_steady_vote.copy_a;
        dut.u_steady_vote.copy_b = !dut.u_steady_vote.copy_b;
      end
      default: begin
        dut.u_lost_vote.copy_b = !dut.u_lost_vote.copy_b;
        dut.u_lost_vote.copy_c = !dut.u_lost_vote.copy_c;
      end
    endcase
  endtask

  task automatic run_flips();
    string names [3] = '{"at the window end", "mid window", "before the window end"};
    string targets [15] = '{"good_run bit 0", "good_run bit 1", "good_run bit 2", "good_run bit 3",
                            "good_run bit 4", "good_run bit 5", "good_run bit 6", "steady copy a",
                            "steady copy b", "steady copy c", "lost copy a", "lost copy b", "lost copy c",
                            "steady copies a and b", "lost copies b and c"};
    int    points [3] = '{0, 32, 63};
    int    errors = 0;
    int    flips = 0;

    // 64 good windows and a few more
    repeat (WINDOW_CYCLES * (WATCH_WINDOWS + 4)) @(posedge clk);
    if (lost !== 1'b0 || steady !== 1'b1) begin
      $display("FAIL: link not steady before the flips (lost %b steady %b)", lost, steady);
      $fatal(1);
    end

    for (int target = 0; target < 15; target++) begin
      for (int point = 0; point < 3; point++) begin
        int wrong_cycles = 0;
        int last_wrong = -1;
        bit other_flag = 1'b0;

        // on a saturated count, which a flip of good_run before may have left
        for (int window = 0; window < WATCH_WINDOWS && dut.good_run < 7'd64; window++)
          wait_window_cycle(0);
        wait_window_cycle(points[point]);
        #4;
        if (dut.good_run < 7'd64 || lost !== 1'b0 || steady !== 1'b1) begin
          errors++;
          $display("%s %s: good_run %0d, lost %b, steady %b before the flip", targets[target], names[point],
                   dut.good_run, lost, steady);
        end
        flip(target);
        flips++;

        for (int cycle = 0; cycle < WINDOW_CYCLES * WATCH_WINDOWS; cycle++) begin
          if (cycle == 0) #1;
          else begin
            @(posedge clk);
            #5;
          end
          if (lost !== 1'b0 || steady !== 1'b1) begin
            wrong_cycles++;
            last_wrong = cycle;
          end
          if ((target == 13 && lost !== 1'b0) || (target == 14 && steady !== 1'b1)) other_flag = 1'b1;
        end
        if (target >= 13 ? (other_flag || last_wrong >= WINDOW_CYCLES) : wrong_cycles != 0) begin
          errors++;
          $display("ERROR %s flipped %s: flags wrong for %0d cycles, the last %0d cycles after the flip",
                   targets[target], names[point], wrong_cycles, last_wrong);
        end else begin
          $display("%s flipped %s: flags wrong for %0d cycles", targets[target], names[point], wrong_cycles);
        end

        // put flags that stayed wrong back, so the next flip starts steady
        if (lost !== 1'b0 || steady !== 1'b1) begin
          @(negedge clk);
          {dut.u_lost_vote.copy_a, dut.u_lost_vote.copy_b, dut.u_lost_vote.copy_c} = 3'b000;
          {dut.u_steady_vote.copy_a, dut.u_steady_vote.copy_b, dut.u_steady_vote.copy_c} = 3'b111;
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
