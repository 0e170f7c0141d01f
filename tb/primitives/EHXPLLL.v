`timescale 1ps / 1ps
// ECP5 PLL, behavioural model with all phase settings at zero
/* verilator lint_off ZERODLY */
/* verilator lint_off BLKSEQ */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */

module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  // simulation only
  parameter integer LOCK_CYCLES = 16
) (
  input CLKI,
  input CLKFB,
  input PHASESEL1,
  input PHASESEL0,
  input PHASEDIR,
  input PHASESTEP,
  input PHASELOADREG,
  input STDBY,
  input PLLWAKESYNC,
  input RST,
  input ENCLKOP,
  input ENCLKOS,
  input ENCLKOS2,
  input ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  localparam integer FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP") ? CLKOP_DIV :
      (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? CLKOS_DIV :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : 0;
  localparam integer FEEDBACK_INDEX =
      (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP") ? 0 :
      (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? 1 :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 2 : 3;
  localparam EXTERNAL_FEEDBACK = FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "CLKOS" ||
                                 FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "CLKOS3";
  localparam integer LOOP_PRODUCT = CLKFB_DIV * (FEEDBACK_DIV > 0 ? FEEDBACK_DIV : 1);

  function integer greatest_common(input integer first, input integer second);
    integer a, b, remainder;
    begin
      a = first;
      b = second;
      while (b != 0) begin
        remainder = a % b;
        a = b;
        b = remainder;
      end
      greatest_common = a;
    end
  endfunction

  initial begin
    if (FEEDBACK_DIV == 0)
      $fatal(1, "%m: FEEDBK_PATH %0s is not modelled", FEEDBK_PATH);
    if (CLKI_DIV < 1 || CLKFB_DIV < 1)
      $fatal(1, "%m: CLKI_DIV and CLKFB_DIV must be at least 1");
  end

  // Reference measurement
  wire held = (RST === 1'b1) || (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

  realtime reference_edge = 0;
  realtime reference_period = 0;
  realtime measured = 0;
  realtime pfd_period = 0;
  integer reference_count = 0;
  integer pfd_count = 0;
  integer epoch = 0;
  integer feedback_edges = 0;
  event pfd_edge;

  initial LOCK = 1'b0;

  always @(posedge held) begin
    epoch = epoch + 1;
    reference_count = 0;
    pfd_count = 0;
    LOCK = 1'b0;
  end

  always @(posedge CLKFB) feedback_edges = feedback_edges + 1;

  // Edges without time between them (initial values at time zero) are not
  // reference edges.
  always @(posedge CLKI) begin
    if (!held && CLKI === 1'b1 && (reference_count == 0 || $realtime > reference_edge)) begin
      if (reference_count > 0) begin
        measured = $realtime - reference_edge;
        // A reference that moves by more than 0.1 % drops lock and starts over.
        if (reference_count > 1 &&
            (measured > reference_period * 1.001 || measured < reference_period * 0.999)) begin
          epoch = epoch + 1;
          reference_count = 0;
          pfd_count = 0;
          LOCK = 1'b0;
        end
        reference_period = measured;
      end
      reference_edge = $realtime;
      reference_count = reference_count + 1;

      if (reference_count >= 2 && (reference_count - 2) % CLKI_DIV == 0) begin
        pfd_period = reference_period * CLKI_DIV;
        if (pfd_count == 0) begin
          if (pfd_period / LOOP_PRODUCT < 1250.0 || pfd_period / LOOP_PRODUCT > 2500.0)
            $fatal(1, "%m: VCO at %0.1f MHz is outside 400 to 800 MHz",
                   1.0e6 * LOOP_PRODUCT / pfd_period);
          feedback_edges = 0;
        end
        pfd_count = pfd_count + 1;
        -> pfd_edge;
      end

      if (reference_count - 2 >= LOCK_CYCLES && !LOCK) begin
        if (EXTERNAL_FEEDBACK && feedback_edges == 0)
          $fatal(1, "%m: no clock on CLKFB with FEEDBK_PATH %0s", FEEDBK_PATH);
        LOCK = 1'b1;
      end
    end
  end

  // Output dividers
  // Every output restarts on the PFD edges that its divider shares with the
  // feedback loop, so all rising edges stay in phase with CLKI.
  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : divider
      localparam integer DIVIDE = index == 0 ? CLKOP_DIV : index == 1 ? CLKOS_DIV :
                                  index == 2 ? CLKOS2_DIV : CLKOS3_DIV;
      localparam ENABLED = index == 0 ? CLKOP_ENABLE == "ENABLED" :
                           index == 1 ? CLKOS_ENABLE == "ENABLED" :
                           index == 2 ? CLKOS2_ENABLE == "ENABLED" : CLKOS3_ENABLE == "ENABLED";
      localparam integer COMMON = greatest_common(LOOP_PRODUCT, DIVIDE);
      localparam integer SPAN = DIVIDE / COMMON;
      localparam integer CYCLES = LOOP_PRODUCT / COMMON;

      reg clock = 1'b0;
      reg late = 1'b0;
      realtime start;
      realtime half_period;
      integer half;
      integer start_epoch;

      always @(posedge held) clock = 1'b0;

      always @(pfd_edge) begin
        if (ENABLED && (pfd_count - 1) % SPAN == 0) begin
          start = $realtime;
          start_epoch = epoch;
          half_period = pfd_period * SPAN / (2.0 * CYCLES);
          clock = 1'b1;
          half = 1;
          while (half < 2 * CYCLES && epoch == start_epoch) begin
            #(start + half * half_period - $realtime);
            if (epoch == start_epoch)
              clock = ~clock;
            half = half + 1;
          end
          if (epoch != start_epoch)
            clock = 1'b0;
        end
      end

      always @(clock) late <= clock;
    end
  endgenerate

  // Event order
  // +pll_late=N hands output N (0 CLKOP, 1 CLKOS, 2 CLKOS2, 3 CLKOS3) out one
  // nonblocking update after the others, so that a testbench can show that its
  // result does not rest on the order of coincident edges within a time step.
  integer late_output;

  initial begin
    late_output = -1;
    if ($value$plusargs("pll_late=%d", late_output)) begin
    end
  end

  assign CLKOP = late_output == 0 ? divider[0].late : divider[0].clock;
  assign CLKOS = late_output == 1 ? divider[1].late : divider[1].clock;
  assign CLKOS2 = late_output == 2 ? divider[2].late : divider[2].clock;
  assign CLKOS3 = late_output == 3 ? divider[3].late : divider[3].clock;
  assign CLKINTFB = FEEDBACK_INDEX == 0 ? CLKOP : FEEDBACK_INDEX == 1 ? CLKOS :
                    FEEDBACK_INDEX == 2 ? CLKOS2 : CLKOS3;
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on SYNCASYNCNET */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
