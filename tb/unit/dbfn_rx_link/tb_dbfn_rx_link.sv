`timescale 1ps / 1ps
// Unit testbench of dbfn_rx_link against the ADC samples of gen_vectors.py

module tb_dbfn_rx_link;

  localparam int SAMPLE_COUNT     = 4096;
  localparam int FRAMES_PER_BLOCK = 4;
  localparam int BLOCK_CYCLES     = 256 * FRAMES_PER_BLOCK;
  localparam int RX_LATENCY       = 6;
  localparam int ORIGIN_EDGE      = 250;
  localparam int END_EDGE         = 3800;

  // Case settings
  int delay_ps;
  int read_point;
  int expect_lag;
  int expect_alarm;
  int dropout_edge;
  int dropout_bits;
  int leave_edge;
  int break_check;

  logic [127:0] samples [SAMPLE_COUNT];

  // Clocks, all in phase at time zero as from the PLL
  logic dp_clk = 1'b1;
  logic ctl_clk = 1'b1;
  logic ctl_rst = 1'b1;
  logic dp_rst = 1'b1;

  always #5000 dp_clk = !dp_clk;
  always #10000 ctl_clk = !ctl_clk;

  // ADC: bit b of the stream starts at delay_ps + 2500 b, the clock edge sits mid-bit
  logic       adc_dclk = 1'b0;
  logic       adc_frame = 1'b0;
  logic [7:0] adc_data = '0;
  logic       dclk_gate = 1'b1;

  initial begin
    longint bit_index;
    int sample;
    int position;
    if (!$value$plusargs("delay_ps=%d", delay_ps)) delay_ps = 0;
    if (!$value$plusargs("read_point=%d", read_point)) read_point = 2;
    if (!$value$plusargs("expect_lag=%d", expect_lag)) expect_lag = -1;
    if (!$value$plusargs("expect_alarm=%d", expect_alarm)) expect_alarm = -1;
    if (!$value$plusargs("dropout_edge=%d", dropout_edge)) dropout_edge = -1;
    if (!$value$plusargs("dropout_bits=%d", dropout_bits)) dropout_bits = 0;
    if (!$value$plusargs("leave_edge=%d", leave_edge)) leave_edge = -1;
    if (!$value$plusargs("break=%d", break_check)) break_check = 0;
    $readmemh("samples.hex", samples);
    #(delay_ps);
    for (bit_index = 0; bit_index < 16 * SAMPLE_COUNT; bit_index++) begin
      sample   = int'(bit_index / 16);
      position = 15 - int'(bit_index % 16);
      adc_frame = position >= 8;
      for (int p = 0; p < 8; p++) adc_data[p] = samples[sample][16*p + position];
      #1250;
      dclk_gate = !(dropout_edge >= 0 && bit_index >= 16 * dropout_edge &&
                    bit_index < 16 * dropout_edge + dropout_bits);
      adc_dclk = dclk_gate ? (bit_index % 2 == 0) : adc_dclk;
      #1250;
    end
  end

  // Grid, with phase 0 on every reference edge
  int         dp_cycle = 0;
  logic       grid_running = 1'b0;
  logic [1:0] grid_phase = '0;
  logic       grid_frame = 1'b0;
  logic       grid_block = 1'b0;

  always @(posedge dp_clk) begin
    int grid;
    dp_cycle <= dp_cycle + 1;
    grid = dp_cycle + 1 - 4 * ORIGIN_EDGE;
    grid_phase   <= 2'((dp_cycle + 1) % 4);
    grid_running <= grid >= 0;
    grid_frame   <= grid >= 0 && grid % 256 == 0;
    grid_block   <= grid >= 0 && grid % BLOCK_CYCLES == 0;
  end

  initial begin
    #95000 ctl_rst = 1'b0;
    #10000 dp_rst = 1'b0;
  end

  // Soft reset of the link, held for as many control cycles as the reset controller holds it
  logic leave_req = 1'b0;

  initial begin
    #1;
    if (leave_edge >= 0) begin
      #(64'(leave_edge) * 40000);
      @(posedge ctl_clk);
      leave_req <= 1'b1;
      repeat (16) @(posedge ctl_clk);
      leave_req <= 1'b0;
    end
  end

  // Device under test
  logic [7:0]  out_re [2];
  logic [7:0]  out_im [2];
  logic [1:0]  out_zero;
  logic        rx_lost, rx_aligned, rx_alarm;
  logic [1:0]  rx_arrival_phase;
  logic [3:0]  rx_bit_offset;
  logic [15:0] lost_first_frame, lost_last_frame;
  logic        adc_clk;

  dbfn_rx_link #(.LINK(0)) dut (
    .adc_dclk         (adc_dclk),
    .adc_frame        (adc_frame),
    .adc_data         (adc_data),
    .ctl_clk          (ctl_clk),
    .ctl_rst          (ctl_rst),
    .seq_req          (1'b0),
    .leave_req        (leave_req),
    .mon_lost         (1'b0),
    .mon_steady       (1'b1),
    .adc_clk          (adc_clk),
    .adc_rst          (1'b0),
    .dp_clk           (dp_clk),
    .dp_rst           (dp_rst),
    .grid_running     (grid_running),
    .grid_phase       (grid_phase),
    .grid_frame       (grid_frame),
    .grid_block       (grid_block),
    .cfg_read_point   (2'(read_point)),
    .out_re           (out_re),
    .out_im           (out_im),
    .out_zero         (out_zero),
    .rx_lost          (rx_lost),
    .rx_aligned       (rx_aligned),
    .rx_alarm         (rx_alarm),
    .rx_arrival_phase (rx_arrival_phase),
    .rx_bit_offset    (rx_bit_offset),
    .lost_first_frame (lost_first_frame),
    .lost_last_frame  (lost_last_frame)
  );

  // Checker
  // Grid sample n must carry ADC sample ORIGIN_EDGE + n - lag. Without a dropout every
  // sample is good; with one, the good stream stops at some sample, zeros follow up to a
  // block boundary and the good stream resumes there with the same lag.
  int errors = 0;
  int checked = 0;
  int lag = -1;
  int zero_first = -1;
  int zero_last = -1;
  int rejoin = -1;
  int alarm_seen = -1;

  function automatic logic [15:0] element_word(int sample, int pair);
    if (sample < 0 || sample >= SAMPLE_COUNT) return 16'hxxxx;
    return samples[sample][16*pair +: 16];
  endfunction

  always @(posedge dp_clk) begin
    int grid;
    int n;
    int element;
    logic [15:0] want;
    logic [15:0] got;
    grid = dp_cycle - 4 * ORIGIN_EDGE - RX_LATENCY;
    if (grid >= 0 && dp_cycle < 4 * END_EDGE) begin
      n = grid / 4;
      element = grid % 4;
      if (out_zero[0] !== out_zero[1]) begin
        errors++;
        $display("ERROR grid %0d: zero bits differ %b", grid, out_zero);
      end
      if (out_zero[0]) begin
        if ((dropout_edge < 0 && leave_edge < 0) || rejoin >= 0) begin
          errors++;
          if (errors < 10) $display("ERROR grid %0d: zero bit set", grid);
        end
        if (zero_first < 0) zero_first = n;
        zero_last = n;
        if (out_re[0] != 0 || out_im[0] != 0 || out_re[1] != 0 || out_im[1] != 0) begin
          errors++;
          $display("ERROR grid %0d: zeroed sample carries data", grid);
        end
      end else begin
        if (zero_first >= 0 && rejoin < 0) begin
          rejoin = n;
          if ((4 * n) % BLOCK_CYCLES != 0) begin
            errors++;
            $display("ERROR grid sample %0d: rejoin off a block boundary", n);
          end
        end
        for (int lane = 0; lane < 2; lane++) begin
          got = {out_re[lane], out_im[lane]};
          if (lag < 0) begin
            for (int candidate = 0; candidate < 16; candidate++)
              if (element_word(ORIGIN_EDGE + n - candidate, 4 * lane + element) == got &&
                  element_word(ORIGIN_EDGE + n + 1 - candidate, 4 * lane + element) != got &&
                  lag < 0) lag = candidate;
            $display("lag %0d samples, bit offset %0d, arrival phase %0d, alarm %0b",
                     lag, rx_bit_offset, rx_arrival_phase, rx_alarm);
          end
          want = element_word(ORIGIN_EDGE + n - lag, 4 * lane + element);
          if (break_check != 0 && checked == 100) want = ~want;
          checked++;
          if (got !== want) begin
            errors++;
            if (errors < 10)
              $display("ERROR grid %0d lane %0d: got %h want %h", grid, lane, got, want);
          end
        end
      end
    end
    if (rx_aligned && alarm_seen < 0 && grid > 64) alarm_seen = int'(rx_alarm);
  end

  initial begin
    #(64'(END_EDGE) * 40000 + 100000);
    if (expect_lag >= 0 && lag != expect_lag) begin
      errors++;
      $display("ERROR lag %0d, expected %0d", lag, expect_lag);
    end
    if (expect_alarm >= 0 && alarm_seen != expect_alarm) begin
      errors++;
      $display("ERROR alarm %0d, expected %0d", alarm_seen, expect_alarm);
    end
    if (dropout_edge >= 0 || leave_edge >= 0) begin
      if (zero_first < 0 || rejoin < 0) begin
        errors++;
        $display("ERROR dropout not seen as a loss (first %0d, rejoin %0d)", zero_first, rejoin);
      end else begin
        $display("zeroed grid samples %0d to %0d, frames %0d to %0d, rejoin at %0d",
                 zero_first, zero_last, lost_first_frame, lost_last_frame, rejoin);
        if (32'(lost_first_frame) != zero_first / 64 || 32'(lost_last_frame) != zero_last / 64) begin
          errors++;
          $display("ERROR LOST_FRAMES %0d..%0d, expected %0d..%0d",
                   lost_first_frame, lost_last_frame, zero_first / 64, zero_last / 64);
        end
        if (dropout_edge >= 0 &&
            (zero_first > dropout_edge - ORIGIN_EDGE + 4 || zero_first < dropout_edge - ORIGIN_EDGE - 4)) begin
          errors++;
          $display("ERROR first zeroed sample %0d too far from the dropout", zero_first);
        end

        // A soft reset leaves at the first block boundary after the request and
        // rejoins at the next one
        if (leave_edge >= 0) begin
          if ((4 * zero_first) % BLOCK_CYCLES != 0 || zero_first <= leave_edge - ORIGIN_EDGE ||
              zero_first > leave_edge - ORIGIN_EDGE + BLOCK_CYCLES / 4) begin
            errors++;
            $display("ERROR first zeroed sample %0d is not the first block start after the request",
                     zero_first);
          end
          if (rejoin != zero_first + BLOCK_CYCLES / 4) begin
            errors++;
            $display("ERROR rejoin at %0d, expected %0d", rejoin, zero_first + BLOCK_CYCLES / 4);
          end
        end
      end
    end
    if (checked < 1000) begin
      errors++;
      $display("ERROR only %0d words checked", checked);
    end
    if (errors == 0) $display("PASS %0d words", checked);
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
