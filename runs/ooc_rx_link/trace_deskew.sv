`timescale 1ps / 1ps
// Cycle trace of the deskew controller and the aligner, around the dbfn_rx_link unit testbench
module trace_deskew;
  tb_dbfn_rx_link tb ();

  int fd;
  initial begin
    string name;
    if (!$value$plusargs("trace_file=%s", name)) name = "trace.txt";
    fd = $fopen(name, "w");
  end

  // ADC domain, every edge
  always @(posedge tb.dut.u_deskew.adc_clk) begin
    $fwrite(fd, "a %0t st%0d t%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d mv%h dir%h ld%b sw%b pm%b se%b fc%0d fp%0d fail%b dt%b ok%b fl%h",
      $time, tb.dut.u_deskew.sweep_state,
      tb.dut.u_deskew.taps[0], tb.dut.u_deskew.taps[1], tb.dut.u_deskew.taps[2], tb.dut.u_deskew.taps[3],
      tb.dut.u_deskew.taps[4], tb.dut.u_deskew.taps[5], tb.dut.u_deskew.taps[6], tb.dut.u_deskew.taps[7],
      tb.dut.u_deskew.taps[8],
      tb.dut.u_deskew.delay_move, tb.dut.u_deskew.delay_direction, tb.dut.u_deskew.delay_loadn,
      tb.dut.u_deskew.sweeping, tb.dut.u_deskew.probe_mask, tb.dut.u_deskew.settled,
      tb.dut.u_deskew.frame_centre, tb.dut.u_deskew.frame_position, tb.dut.u_deskew.frame_failed,
      tb.dut.u_deskew.done_toggle, tb.dut.u_deskew.done_ok, tb.dut.u_deskew.done_failing);
    $fwrite(fd, " wc%0d sc%0d ft%0d pt%0d ra%b ma%b eb%b ef%h",
      tb.dut.u_deskew.wait_count, tb.dut.u_deskew.sample_count, tb.dut.u_deskew.frame_timer,
      tb.dut.u_deskew.pattern_timer, tb.dut.u_deskew.range_alarm, tb.dut.u_deskew.moved_alarm,
      tb.dut.u_deskew.eye_busy, tb.dut.u_deskew.eye_found);
    for (int p = 0; p < 9; p++)
      $fwrite(fd, " %0d/%0d/%0d", tb.dut.u_deskew.eye_centre[p], tb.dut.u_deskew.eye_width[p], tb.dut.u_deskew.eye_position[p]);
    for (int p = 0; p < 8; p++)
      $fwrite(fd, " o%0d w%0d", tb.dut.u_deskew.offsets[p], tb.dut.u_deskew.widths[p]);
    $fwrite(fd, " w8%0d mw%h", tb.dut.u_deskew.widths[8], tb.dut.u_deskew.mirror_word);
    $fwrite(fd, " al%0d/%0d/%0d we%b\n", tb.dut.u_core.align_state, tb.dut.u_core.align_shift,
            tb.dut.u_core.align_slot, tb.dut.u_core.write_enable);
`ifdef TRACE_CHECKS
    // Counter flags against the compares they replace, and the early settled test against
    // the one it replaced, in every cycle without a target write
    if (tb.dut.u_deskew.wait_marks.flush_last != (tb.dut.u_deskew.wait_count == 2) ||
        tb.dut.u_deskew.wait_marks.align_end  != (tb.dut.u_deskew.wait_count == 64) ||
        tb.dut.u_deskew.wait_marks.probe_due  != (tb.dut.u_deskew.wait_count >= tb.dut.u_deskew.PROBE_SAMPLES) ||
        tb.dut.u_deskew.frame_due != (tb.dut.u_deskew.frame_timer >= 1800) ||
        tb.dut.u_deskew.pattern_expired != (tb.dut.u_deskew.pattern_timer == 6000))
      $fwrite(fd, "MARK MISMATCH %0t\n", $time);
    if (!tb.dut.u_deskew.retarget && tb.dut.u_deskew.settled_next !=
        ((!tb.dut.u_deskew.step_phase || tb.dut.u_deskew.step_wanted == 0) && tb.dut.u_deskew.at_target == 9'h1FF))
      $fwrite(fd, "AHEAD MISMATCH %0t\n", $time);
`endif
  end

  // Control domain, every edge
  always @(posedge tb.dut.u_deskew.ctl_clk) begin
    $fwrite(fd, "c %0t tr%b ja%b irq%b st%h", $time, tb.dut.u_deskew.training_ctl, tb.dut.u_deskew.join_allowed,
             tb.dut.u_deskew.irq, tb.dut.u_deskew.status);
    for (int p = 0; p < 9; p++) $fwrite(fd, " %h", tb.dut.u_deskew.tap_word[p]);
    $fwrite(fd, "\n");
  end
endmodule
