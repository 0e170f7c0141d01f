// ADC clock monitor. A counter in the ADC domain advances every eight adc_clk
// cycles (every edge of adc_clk divided by 16) and crosses into ctl_clk as a
// Gray count. The control side adds up its steps over 64-cycle windows, 16 at
// 100 MHz, and the link is lost after a window outside the limits and steady
// after 64 good windows in a row. A toggle at the full rate would not do,
// because adc_clk is frequency locked to ctl_clk and would be sampled at the
// same phase every time.
module dbfn_clock_monitor #(
  parameter int STEPS_MIN      = 10,
  parameter int STEPS_MAX      = 22,
  parameter int STEADY_WINDOWS = 64
) (
  input  logic clk,
  input  logic rst,
  input  logic adc_clk,
  output logic lost,
  output logic steady
);

  // ADC side
  logic       adc_rst;
  logic [2:0] prescale;
  logic [3:0] adc_count;

  dbfn_ctl_reset_sync u_adc_reset (
    .clk    (adc_clk),
    .rst_in (rst),
    .rst    (adc_rst)
  );

  always_ff @(posedge adc_clk or posedge adc_rst) begin
    if (adc_rst) begin
      prescale  <= '0;
      adc_count <= '0;
    end else begin
      prescale <= prescale + 3'd1;
      if (prescale == 3'd7) adc_count <= adc_count + 4'd1;
    end
  end

  logic [3:0] count;

  /* verilator lint_off PINCONNECTEMPTY */
  dbfn_gray_sync #(.WIDTH(4)) u_count_sync (
    .src_clk  (adc_clk),
    .src_rst  (adc_rst),
    .src_bin  (adc_count),
    .dst_clk  (clk),
    .dst_rst  (rst),
    .dst_gray (),
    .dst_bin  (count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  localparam int RUN_BITS = $clog2(STEADY_WINDOWS) + 1;

  // Steps per window
  logic [3:0] count_prev;
  logic [3:0] step;
  logic [5:0] window_cycle;
  logic [5:0] steps;
  logic [5:0] steps_total;
  logic       primed;
  logic       window_good;
  logic       window_end;

  logic [RUN_BITS-1:0] good_run;

  assign step        = count - count_prev;
  assign steps_total = (7'(steps) + 7'(step) > 7'd63) ? 6'd63 : steps + 6'(step);
  assign window_good = steps_total >= 6'(STEPS_MIN) && steps_total <= 6'(STEPS_MAX);
  assign window_end  = window_cycle == 6'd63 && primed;

  // The run count stops once its top bit is set (64 windows). A flip on a running link
  // then either leaves it there or sends it back to count up, and neither moves a flag.
  // The first window after reset starts from an unknown count and is not judged.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count_prev   <= '0;
      window_cycle <= '0;
      steps        <= '0;
      primed       <= 1'b0;
      good_run     <= '0;
    end else begin
      count_prev   <= count;
      window_cycle <= window_cycle + 6'd1;
      steps        <= steps_total;
      if (window_cycle == 6'd63) begin
        steps  <= '0;
        primed <= 1'b1;
      end
      if (window_end) begin
        if (!window_good) good_run <= '0;
        else if (!good_run[RUN_BITS-1]) good_run <= good_run + 1'b1;
      end
    end
  end

  // Flags, voted. A good window on a saturated count also sets them again, which
  // changes nothing in normal operation and repairs a flip of two copies.
  logic lost_next;
  logic steady_next;

  always_comb begin
    lost_next   = lost;
    steady_next = steady;
    if (window_end) begin
      if (!window_good) begin
        lost_next   = 1'b1;
        steady_next = 1'b0;
      end else if (good_run == RUN_BITS'(STEADY_WINDOWS - 1) || good_run[RUN_BITS-1]) begin
        lost_next   = 1'b0;
        steady_next = 1'b1;
      end
    end
  end

  dbfn_vote #(.WIDTH(1), .RESET_VALUE(1'b0)) u_lost_vote (
    .clk (clk),
    .rst (rst),
    .d   (lost_next),
    .q   (lost)
  );

  dbfn_vote #(.WIDTH(1), .RESET_VALUE(1'b0)) u_steady_vote (
    .clk (clk),
    .rst (rst),
    .d   (steady_next),
    .q   (steady)
  );

endmodule
