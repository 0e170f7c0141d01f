`timescale 1ps / 1ps
// Four-state run of dbfn_top through every reset of the specification

module tb_fourstate #(
  parameter int SAMPLES = 16
);

  localparam longint REF_HALF_PS = 20000;
  localparam longint REF_PS = 2 * REF_HALF_PS;
  localparam longint BIT_PS = 2500;
  // ADC output latency and board delay of the top-level cases (7 ns and 20 ns)
  localparam longint ADC_START_PS = 27000;
  // The board's nominal pair lead, which tap 64 of the input delay cancels
  localparam longint LEAD_PS = 1600;
  localparam longint RESET_LOW_PS = 1000000;
  localparam longint SPI_HALF_PS = 25000;
  localparam longint SPI_GAP_PS = 200000;
  localparam longint PPS_OFFSET_PS = 5000;
  localparam longint PPS_HIGH_PS = 1000000;
  localparam longint PPS_SPURIOUS_PS = 12000000;
  // One PPS second is 750 reference edges, 3,000 ticks of PPS_PERIOD.
  localparam int PPS_EDGES = 750;
  localparam logic [31:0] PPS_PERIOD = 32'd3000;
  localparam logic [31:0] PPS_WINDOW = 32'd100;
  localparam longint ADC_STOP_SAMPLES = 125;
  localparam longint LOCK_LOW_PS = 1600000;
  localparam longint STAGE_LIMIT_PS = 400000000;
  localparam int STAGES = 20;

  // Registers
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_SOFT_RESET = 16'h0002;
  localparam logic [15:0] A_STATUS = 16'h0003;
  localparam logic [15:0] A_IRQ_STATUS = 16'h0004;
  localparam logic [15:0] A_IRQ_ENABLE = 16'h0005;
  localparam logic [15:0] A_GAIN = 16'h0008;
  localparam logic [15:0] A_DESKEW_CONTROL = 16'h0028;
  localparam logic [15:0] A_DESKEW_STATUS0 = 16'h002A;
  localparam logic [15:0] A_DESKEW_STATUS1 = 16'h002B;
  localparam logic [15:0] A_COMMIT = 16'h0030;
  localparam logic [15:0] A_ARM = 16'h0031;
  localparam logic [15:0] A_CHANGE_STATUS = 16'h0033;
  localparam logic [15:0] A_SECONDS = 16'h0040;
  localparam logic [15:0] A_PPS_PERIOD = 16'h0042;
  localparam logic [15:0] A_PPS_WINDOW = 16'h0043;
  localparam logic [15:0] A_PPS_COUNTS = 16'h0045;
  localparam logic [15:0] A_SCHEDULE = 16'h2000;

  // Pins
  logic ref_clk = 1'b0;
  logic reset_n;
  logic pps;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  wire  spi_miso;
  wire  irq_n;
  logic [1:0] adc_dclk;
  logic [1:0] adc_frame;
  logic [7:0] adc_data [2];
  wire  link0_clk;
  wire  [3:0] link0_data;
  wire  link1_clk;
  wire  [3:0] link1_data;

  dbfn_top #(.SAMPLES(SAMPLES)) dut (
    .ref_clk    (ref_clk),
    .reset_n    (reset_n),
    .pps        (pps),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq_n      (irq_n),
    .adc0_dclk  (adc_dclk[0]),
    .adc0_frame (adc_frame[0]),
    .adc0_data  (adc_data[0]),
    .adc1_dclk  (adc_dclk[1]),
    .adc1_frame (adc_frame[1]),
    .adc1_data  (adc_data[1]),
    .link0_clk  (link0_clk),
    .link0_data (link0_data),
    .link1_clk  (link1_clk),
    .link1_data (link1_data)
  );

  // Results
  int failed = 0;
  int unknown_events = 0;
  int checks = 0;
  longint release_ps;
  string stage = "board reset";
  int stage_index = 0;
  string stage_names [STAGES];
  longint stage_start [STAGES];
  int stage_checks [STAGES];
  int stage_unknowns [STAGES];
  int stage_packets0 [STAGES];
  int stage_packets1 [STAGES];
  int stage_data0 [STAGES];
  int stage_data1 [STAGES];

  task automatic fail(input string message);
    $display("FAIL %0t ps (%0s): %0s", $time, stage, message);
    failed++;
  endtask

  // Reference clock
  // A pause starts after a falling edge and lasts whole cycles, so the edges
  // after it stay on the grid of the ADC samples.
  bit ref_paused = 1'b0;

  always #(REF_HALF_PS) ref_clk = !ref_clk && !ref_paused;

  task automatic pause_reference(input int cycles);
    @(negedge ref_clk);
    ref_paused = 1'b1;
    #(cycles * REF_PS + 1);
    ref_paused = 1'b0;
  endtask

  // ADC boards
  // Sample k leaves at reference edge k plus ADC_START_PS, 16 bits a pair,
  // with a clock edge in the middle of every bit and every pair LEAD_PS
  // early. The frame pair sends 0xFF00, and so does every data pair in
  // deskew mode. A stopped clock holds the clock and every pair low.
  longint stop_first [2] = '{-1, -1};
  longint stop_end [2] = '{-1, -1};
  bit deskew_mode [2] = '{1'b0, 1'b0};

  function automatic bit stopped(input int link, input longint sample);
    return sample >= stop_first[link] && sample < stop_end[link];
  endfunction

  function automatic longint sample_now();
    return ($time - ADC_START_PS) / REF_PS;
  endfunction

  task automatic drive_adc_clock(input int link);
    longint start;
    bit gap;

    for (longint sample = 0; ; sample++) begin
      start = sample * REF_PS + ADC_START_PS;
      gap = stopped(link, sample);
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        #(start + bit_index * BIT_PS + BIT_PS / 2 - $time);
        adc_dclk[link] = !gap && bit_index % 2 == 0;
      end
    end
  endtask

  task automatic drive_adc_data(input int link);
    logic [15:0] words [8];
    longint start;
    bit gap;

    for (longint sample = 0; ; sample++) begin
      start = sample * REF_PS + ADC_START_PS - LEAD_PS;
      gap = stopped(link, sample);
      for (int pair = 0; pair < 8; pair++)
        words[pair] = deskew_mode[link] ? 16'hFF00 : 16'(sample * 37 + pair * 11 + link * 5);
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        #(start + bit_index * BIT_PS - $time);
        adc_frame[link] = !gap && bit_index < 8;
        for (int pair = 0; pair < 8; pair++)
          adc_data[link][pair] = !gap && words[pair][15 - bit_index];
      end
    end
  endtask

  task automatic stop_adc_clock(input int link);
    stop_first[link] = sample_now() + 4;
    stop_end[link] = stop_first[link] + ADC_STOP_SAMPLES;
  endtask

  // PPS
  // A pulse 5 ns after every 750th reference edge, 1 us high. Every eighth
  // second has no pulse and a spurious one follows every eighth pulse by
  // 12 us, so each grid sees missing, spurious and accepted edges.
  task automatic pulse_pps();
    pps = 1'b1;
    #(PPS_HIGH_PS);
    pps = 1'b0;
  endtask

  task automatic drive_pps();
    for (int second = 1; ; second++) begin
      #(REF_HALF_PS + second * PPS_EDGES * REF_PS + PPS_OFFSET_PS - $time);
      if (second % 8 != 5) pulse_pps();
      if (second % 8 == 2) begin
        #(PPS_SPURIOUS_PS - PPS_HIGH_PS);
        pulse_pps();
      end
    end
  endtask

  // SPI master, mode 0, 20 MHz
  // A cut transfer raises spi_cs_n after that many spi_sclk cycles.
  task automatic spi_transfer(input bit read, input logic [15:0] address, input logic [31:0] data,
                              input int cut, output logic [31:0] result);
    int bits;
    logic [63:0] frame;

    bits = cut > 0 ? cut : read ? 64 : 56;
    frame = read ? {8'h03, address, 8'h00, 32'h0} : {8'h02, address, data, 8'h00};
    result = '0;
    spi_cs_n = 1'b0;
    spi_mosi = frame[63];
    #(SPI_HALF_PS);
    for (int index = 0; index < bits; index++) begin
      if (read && index >= 32) result = {result[30:0], spi_miso};
      spi_sclk = 1'b1;
      #(SPI_HALF_PS);
      spi_sclk = 1'b0;
      if (index + 1 < bits) spi_mosi = frame[62 - index];
      #(SPI_HALF_PS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_GAP_PS);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    spi_transfer(1'b0, address, data, 0, ignored);
  endtask

  task automatic spi_write_cut(input logic [15:0] address, input logic [31:0] data, input int cut);
    logic [31:0] ignored;
    spi_transfer(1'b0, address, data, cut, ignored);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] result);
    spi_transfer(1'b1, address, 32'h0, 0, result);
  endtask

  task automatic spi_read_check(input logic [15:0] address, input logic [31:0] expected,
                                input logic [31:0] mask);
    logic [31:0] result;
    spi_read(address, result);
    if ((result & mask) !== (expected & mask))
      fail($sformatf("SPI read of %04h gave %08h, expected %08h under mask %08h", address, result,
                     expected, mask));
  endtask

  // Unknown check
  // Armed once the control domain leaves the board reset and kept to the end,
  // through every later reset. Every watched signal is checked when armed and
  // at each change after that, so a value that is unknown for any length of
  // time is seen. The check waits for #0 so that the continuous assignments
  // behind a pin have settled.
  bit armed = 1'b0;

  function automatic bit unknown(input logic [31:0] value);
    return ^value === 1'bx;
  endfunction

  // The first report of every signal is printed, and at most 20 in all besides.
  string unknown_names [$];

  task automatic report_unknown(input string name, input logic [31:0] value);
    bit seen;

    seen = 1'b0;
    foreach (unknown_names[index]) if (unknown_names[index] == name) seen = 1'b1;
    if (!seen) unknown_names.push_back(name);
    unknown_events++;
    stage_unknowns[stage_index]++;
    if (!seen || unknown_events <= 20)
      $display("FAIL %0t ps (%0s): %0s is %0b", $time, stage, name, value);
    failed++;
  endtask

  task automatic count_check();
    checks++;
    stage_checks[stage_index]++;
  endtask

  task automatic check_links();
    count_check();
    if (unknown(link0_clk)) report_unknown("link0_clk", link0_clk);
    if (unknown(link0_data)) report_unknown("link0_data", link0_data);
    if (unknown(link1_clk)) report_unknown("link1_clk", link1_clk);
    if (unknown(link1_data)) report_unknown("link1_data", link1_data);
  endtask

  // spi_miso is driven exactly while spi_cs_n is low. irq_n is open drain,
  // so it is either low or released.
  task automatic check_control();
    count_check();
    if (unknown(dut.spi_miso_enable) || dut.spi_miso_enable !== !spi_cs_n)
      report_unknown("spi_miso output enable", dut.spi_miso_enable);
    if (spi_cs_n !== 1'b1 && unknown(spi_miso)) report_unknown("spi_miso", spi_miso);
    if (spi_cs_n === 1'b1 && spi_miso !== 1'bz) report_unknown("spi_miso released", spi_miso);
    if (unknown(dut.irq_active_n)) report_unknown("interrupt", dut.irq_active_n);
    if (irq_n !== (dut.irq_active_n ? 1'bz : 1'b0)) report_unknown("irq_n", irq_n);
  endtask

  task automatic check_resets();
    count_check();
    if (unknown(dut.ctl_rst)) report_unknown("ctl_rst", dut.ctl_rst);
    if (unknown(dut.dp_rst)) report_unknown("dp_rst", dut.dp_rst);
    if (unknown(dut.adc_rst)) report_unknown("adc_rst", dut.adc_rst);
    if (unknown(dut.link_request)) report_unknown("link_request", dut.link_request);
    if (unknown(dut.link_pair)) report_unknown("link_pair", dut.link_pair);
    if (unknown(dut.tx_clock_up)) report_unknown("transmit clock up", dut.tx_clock_up);
    if (unknown(dut.tx_up)) report_unknown("link up", dut.tx_up);
  endtask

  always @(link0_clk, link0_data, link1_clk, link1_data) begin
    #0;
    if (armed) check_links();
  end

  always @(spi_cs_n, spi_miso, dut.spi_miso_enable, irq_n, dut.irq_active_n) begin
    #0;
    if (armed) check_control();
  end

  always @(dut.ctl_rst, dut.dp_rst, dut.adc_rst, dut.link_request, dut.link_pair, dut.tx_clock_up,
           dut.tx_up) begin
    #0;
    if (armed) check_resets();
  end

  // First known time of each pin, for the log
  longint known_ps [6];
  initial for (int index = 0; index < 6; index++) known_ps[index] = -1;

  always @(link0_clk) if (known_ps[0] < 0 && !unknown(link0_clk)) known_ps[0] = $time;
  always @(link0_data) if (known_ps[1] < 0 && !unknown(link0_data)) known_ps[1] = $time;
  always @(link1_clk) if (known_ps[2] < 0 && !unknown(link1_clk)) known_ps[2] = $time;
  always @(link1_data) if (known_ps[3] < 0 && !unknown(link1_data)) known_ps[3] = $time;
  always @(dut.irq_active_n) if (known_ps[4] < 0 && !unknown(dut.irq_active_n)) known_ps[4] = $time;
  always @(dut.spi_miso_enable) if (known_ps[5] < 0 && !unknown(dut.spi_miso_enable)) known_ps[5] = $time;

  // Planted unknowns
  // With +plant each watched output is made unknown for 20 ns in turn once
  // both output links are up, and the run ends. It must fail on every one. The output enable of
  // spi_miso gets its unknown from spi_cs_n, and spi_miso from the shift
  // register during a read.
  task automatic plant_unknowns();
    logic [31:0] ignored;

    stage_begin("planted unknowns");
    force dut.g_tx[0].u_tx.u_clock_gearbox.Q = 1'bx;
    #20000 release dut.g_tx[0].u_tx.u_clock_gearbox.Q;
    #20000 force dut.g_tx[0].u_tx.g_pair[2].u_gearbox.Q = 1'bx;
    #20000 release dut.g_tx[0].u_tx.g_pair[2].u_gearbox.Q;
    #20000 force dut.g_tx[1].u_tx.u_clock_gearbox.Q = 1'bx;
    #20000 release dut.g_tx[1].u_tx.u_clock_gearbox.Q;
    #20000 force dut.g_tx[1].u_tx.g_pair[0].u_gearbox.Q = 1'bx;
    #20000 release dut.g_tx[1].u_tx.g_pair[0].u_gearbox.Q;
    #20000 force dut.u_regs.irq_n = 1'bx;
    #20000 release dut.u_regs.irq_n;
    #20000 spi_cs_n = 1'bx;
    #20000 spi_cs_n = 1'b1;
    #(SPI_GAP_PS);
    fork
      spi_read(A_ID, ignored);
      begin
        #(40 * SPI_HALF_PS);
        force dut.u_spi.out_shift = 'x;
        #20000 release dut.u_spi.out_shift;
      end
    join
  endtask

  // Packet starts
  // Each pair is sampled a quarter bit after every edge of its forwarded
  // clock. A packet starts where every pair has just sent its share of
  // FFFF FFFF 0000 BA98, that is eight ones, four zeros and the nibble 8 + p.
  // The next bit of pair 3 is the valid bit of the packet.
  logic [15:0] pair_history [2][4];
  int packets [2] = '{0, 0};
  int data_packets [2] = '{0, 0};
  bit header_next [2] = '{1'b0, 1'b0};

  task automatic sample_link(input int link, input logic [3:0] data);
    bit found;
    if (header_next[link] && data[3] === 1'b1) data_packets[link]++;
    header_next[link] = 1'b0;
    found = 1'b1;
    for (int pair = 0; pair < 4; pair++) begin
      pair_history[link][pair] = {pair_history[link][pair][14:0], data[pair]};
      if (pair_history[link][pair] !== {8'hFF, 4'h0, 4'(8 + pair)}) found = 1'b0;
    end
    if (found) begin
      packets[link]++;
      header_next[link] = 1'b1;
    end
  endtask

  always @(link0_clk) begin
    #(BIT_PS / 4);
    sample_link(0, link0_data);
  end

  always @(link1_clk) begin
    #(BIT_PS / 4);
    sample_link(1, link1_data);
  end

  task automatic wait_packets(input int link, input int count);
    int target;
    target = packets[link] + count;
    wait (packets[link] >= target);
    $display("%0t ps: link %0d packet %0d", $time, link, packets[link]);
  endtask

  task automatic wait_data_packets(input int link, input int count);
    int target;
    target = data_packets[link] + count;
    wait (data_packets[link] >= target);
    $display("%0t ps: link %0d data packet %0d", $time, link, data_packets[link]);
  endtask

  task automatic wait_traffic(input bit data);
    fork
      if (data) wait_data_packets(0, 1);
      else wait_packets(0, 2);
      if (data) wait_data_packets(1, 1);
      else wait_packets(1, 2);
    join
  endtask

  // Stages
  // Each stage must end within STAGE_LIMIT_PS, so a wait that is never met
  // fails the run with the stage's name.
  task automatic stage_begin(input string name);
    stage_index++;
    stage = name;
    stage_names[stage_index] = name;
    stage_start[stage_index] = $time;
    stage_packets0[stage_index] = packets[0];
    stage_packets1[stage_index] = packets[1];
    stage_data0[stage_index] = data_packets[0];
    stage_data1[stage_index] = data_packets[1];
    $display("%0t ps: stage %0d, %0s", $time, stage_index, name);
    fork watch_stage(stage_index); join_none
  endtask

  task automatic watch_stage(input int index);
    #(STAGE_LIMIT_PS);
    if (stage_index == index) begin
      fail($sformatf("stage still running after %0d us", STAGE_LIMIT_PS / 1000000));
      finish();
    end
  endtask

  task automatic finish();
    longint end_ps;

    $display("reset_n first released at %0t ps; first known: link0_clk %0t, link0_data %0t, link1_clk %0t, link1_data %0t, interrupt %0t, spi_miso enable %0t ps",
             release_ps, known_ps[0], known_ps[1], known_ps[2], known_ps[3], known_ps[4], known_ps[5]);
    $display("stage | from us | checks | unknown | packets link 0 (data) | link 1 (data)");
    for (int index = 0; index <= stage_index; index++) begin
      $display("%0d %0s | %0.2f | %0d | %0d | %0d (%0d) | %0d (%0d)", index, stage_names[index],
               stage_start[index] / 1.0e6, stage_checks[index], stage_unknowns[index],
               (index < stage_index ? stage_packets0[index + 1] : packets[0]) - stage_packets0[index],
               (index < stage_index ? stage_data0[index + 1] : data_packets[0]) - stage_data0[index],
               (index < stage_index ? stage_packets1[index + 1] : packets[1]) - stage_packets1[index],
               (index < stage_index ? stage_data1[index + 1] : data_packets[1]) - stage_data1[index]);
      if (index > 0 && stage_checks[index] == 0) begin
        stage = stage_names[index];
        fail("no check ran in this stage");
      end
    end
    end_ps = $time;
    $display("%0d checks, %0d unknown, packets seen: link 0 %0d (%0d data), link 1 %0d (%0d data), %0.1f us simulated",
             checks, unknown_events, packets[0], data_packets[0], packets[1], data_packets[1],
             end_ps / 1.0e6);
    foreach (unknown_names[index]) $display("unknown: %0s", unknown_names[index]);
    if (failed == 0) $display("tb_fourstate PASSED at %0t ps", $time);
    else $display("tb_fourstate FAILED, %0d unknown values, %0d failures", unknown_events, failed);
    $finish;
  endtask

  // Schedules
  // Variant 0 fills slots 0 and 16 of each link and variant 1 adds slots 5 and
  // 21. The change is armed for the next block, or for the second after next.
  task automatic load_schedule(input int variant, input bit on_second);
    logic [31:0] status;
    logic [31:0] seconds;

    status = '0;
    while (status[4] !== 1'b1) spi_read(A_CHANGE_STATUS, status);
    if (variant == 0) begin
      spi_write(A_SCHEDULE, {21'd0, 1'b1, 4'd3, 6'd5});
      spi_write(A_SCHEDULE + 16'd16, {21'd0, 1'b1, 4'd9, 6'd17});
      spi_write(A_SCHEDULE + 16'd128, {21'd0, 1'b1, 4'd12, 6'd40});
      spi_write(A_SCHEDULE + 16'd144, {21'd0, 1'b1, 4'd0, 6'd63});
    end else begin
      spi_write(A_SCHEDULE + 16'd5, {21'd0, 1'b1, 4'd7, 6'd2});
      spi_write(A_SCHEDULE + 16'd21, {21'd0, 1'b1, 4'd15, 6'd33});
      spi_write(A_SCHEDULE + 16'd133, {21'd0, 1'b1, 4'd1, 6'd60});
      spi_write(A_SCHEDULE + 16'd149, {21'd0, 1'b1, 4'd8, 6'd8});
    end
    spi_write(A_COMMIT, 32'(7 + variant));
    status = '0;
    while (status[1:0] !== 2'd1 && status[11:8] === 4'd0) spi_read(A_CHANGE_STATUS, status);
    if (status[11:8] !== 4'd0) fail($sformatf("commit refused, CHANGE_STATUS %08h", status));
    if (on_second) begin
      spi_read(A_SECONDS, seconds);
      spi_write(A_ARM, seconds + 32'd2);
      $display("%0t ps: schedule %0d armed for second %0d", $time, variant, seconds + 32'd2);
    end else begin
      spi_write(A_ARM, 32'h8000_0000);
      $display("%0t ps: schedule %0d armed for the next block", $time, variant);
    end
  endtask

  task automatic wait_schedule(input logic [7:0] identifier);
    logic [31:0] status;

    status = '0;
    while (status[23:16] !== identifier || status[1:0] !== 2'd0) spi_read(A_CHANGE_STATUS, status);
    $display("%0t ps: schedule %0d active", $time, identifier);
  endtask

  // Start-up after a board reset or a loss of PLL lock: interrupts, PPS
  // timing and a schedule, then packets on both links.
  task automatic start_up(input bit data);
    wait (dut.dp_rst === 1'b0);
    wait (dut.tx_up === 2'b11);
    $display("%0t ps: both output links up", $time);
    spi_read_check(A_ID, 32'hDBF0_0001, '1);
    spi_write(A_IRQ_ENABLE, 32'h0000_007F);
    spi_read_check(A_IRQ_ENABLE, 32'h0000_007F, '1);
    spi_write(A_PPS_PERIOD, PPS_PERIOD);
    spi_write(A_PPS_WINDOW, PPS_WINDOW);
    load_schedule(0, 1'b0);
    wait_traffic(data);
  endtask

  // Link training after a reset of every domain: both ADCs in deskew mode and
  // hold and train written for both links, then the results read, the ADCs
  // back on data and the holds released.
  task automatic request_training();
    wait (dut.dp_rst === 1'b0);
    deskew_mode[0] = 1'b1;
    deskew_mode[1] = 1'b1;
    spi_write(A_DESKEW_CONTROL, 32'h0000_0033);
  endtask

  task automatic join_links();
    wait (dut.deskew_status[0][1:0] !== 2'd1 && dut.deskew_status[1][1:0] !== 2'd1);
    spi_read_check(A_DESKEW_STATUS0, 32'h2, 32'h0001_FF03);
    spi_read_check(A_DESKEW_STATUS1, 32'h2, 32'h0001_FF03);
    deskew_mode[0] = 1'b0;
    deskew_mode[1] = 1'b0;
    spi_write(A_DESKEW_CONTROL, 32'h0);
    wait_link_back(0);
    wait_link_back(1);
    wait_traffic(1'b1);
  endtask

  task automatic wait_link_out(input int link);
    wait (dut.rx_lost[link] === 1'b1);
    $display("%0t ps: ADC link %0d out", $time, link);
  endtask

  task automatic wait_link_back(input int link);
    wait (dut.rx_lost[link] === 1'b0);
    $display("%0t ps: ADC link %0d joined", $time, link);
  endtask

  // Run
  // +long trains both ADC links after the board reset and after each loss of
  // lock, so that they join and the packets carry samples, runs the ADC link
  // resets, the stopped clock and a second loss of lock with the PLL clocks
  // running, and ends with a board reset in data traffic. Without it the links
  // stay held, those stages are left out and the run ends after the loss of lock.
  bit long_run;
  bit plant;

  initial begin
    logic [31:0] result;

    long_run = $test$plusargs("long");
    plant = $test$plusargs("plant");
    stage_names[0] = "board reset";
    stage_start[0] = 0;

    // reset_n and the other inputs get their first edge at 1 ps, because an
    // asynchronous reset that holds its level from time zero never fires.
    #1;
    reset_n = 1'b0;
    pps = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    adc_dclk = '0;
    adc_frame = '0;
    adc_data[0] = '0;
    adc_data[1] = '0;
    fork
      drive_adc_clock(0);
      drive_adc_clock(1);
      drive_adc_data(0);
      drive_adc_data(1);
      drive_pps();
    join_none

    #(RESET_LOW_PS);
    reset_n = 1'b1;
    release_ps = $time;

    wait (dut.pll_locked === 1'b1);
    $display("%0t ps: PLL locked", $time);
    wait (dut.ctl_rst === 1'b0);
    $display("%0t ps: control domain released, check armed", $time);
    armed = 1'b1;
    check_links();
    check_control();
    check_resets();
    if (plant) begin
      wait (dut.tx_up === 2'b11);
      plant_unknowns();
      finish();
    end

    if (long_run) request_training();
    start_up(1'b1);

    // The SPI work of later stages is placed in the silent blocks, where it
    // costs no simulated time. A change timed by PPS is armed here and must
    // be active before the datapath reset.
    stage_begin("output link 0 soft reset");
    spi_write(A_SOFT_RESET, 32'h0000_0008);
    spi_read_check(A_ID, 32'hDBF0_0001, '1);
    fork
      load_schedule(1, 1'b1);
      begin
        wait (dut.tx_up[0] === 1'b0);
        $display("%0t ps: output link 0 silent", $time);
        wait (dut.tx_up[0] === 1'b1);
        $display("%0t ps: output link 0 up again", $time);
      end
    join
    wait_packets(0, 2);

    stage_begin("control soft reset");
    spi_write(A_SOFT_RESET, 32'h0000_0020);
    spi_read_check(A_IRQ_ENABLE, 32'h0, '1);
    spi_read_check(A_GAIN, 32'd16, '1);
    spi_write(A_IRQ_STATUS, 32'h0000_007F);
    spi_write(A_IRQ_ENABLE, 32'h0000_007F);

    // A write cut before its last bit leaves no trace.
    stage_begin("SPI reset");
    spi_write_cut(A_GAIN, 32'h0000_03FF, 55);
    spi_read_check(A_GAIN, 32'd16, '1);
    spi_write_cut(A_GAIN, 32'h0000_03FF, 12);
    spi_read_check(A_GAIN, 32'd16, '1);

    stage_begin("output link 1 soft reset");
    spi_write(A_SOFT_RESET, 32'h0000_0010);
    spi_read_check(A_ID, 32'hDBF0_0001, '1);
    wait (dut.tx_up[1] === 1'b0);
    $display("%0t ps: output link 1 silent", $time);
    wait (dut.tx_up[1] === 1'b1);
    $display("%0t ps: output link 1 up again", $time);
    wait_packets(1, 2);

    // PPS has been locked since the second pulse, with spurious and missing
    // edges counted.
    stage_begin("both output links soft reset");
    spi_write(A_SOFT_RESET, 32'h0000_0018);
    spi_read_check(A_ID, 32'hDBF0_0001, '1);
    fork
      begin
        spi_read_check(A_STATUS, 32'h0000_0008, 32'h0000_0008);
        spi_read(A_PPS_COUNTS, result);
        if (result[15:0] == 16'd0 || result[31:16] == 16'd0)
          fail($sformatf("PPS_COUNTS %08h, expected spurious and missing edges", result));
      end
      begin
        wait (dut.tx_up === 2'b00);
        wait (dut.tx_clock_up === 1'b0);
        $display("%0t ps: both output links silent, transmit clock stopped", $time);
        wait (dut.tx_clock_up === 1'b1);
        wait (dut.tx_up === 2'b11);
        $display("%0t ps: both output links up again", $time);
      end
    join
    wait_traffic(1'b0);

    if (long_run) begin
      stage_begin("deskew training and join");
      join_links();

      for (int link = 0; link < 2; link++) begin
        stage_begin($sformatf("ADC link %0d soft reset", link));
        spi_write(A_SOFT_RESET, 32'(2 << link));
        spi_read(A_STATUS, result);
        wait_link_out(link);
        wait_link_back(link);
        wait_traffic(1'b1);
      end

      stage_begin("ADC clock 1 stopped for 5 us");
      stop_adc_clock(1);
      wait (dut.clock_lost[1] === 1'b1);
      $display("%0t ps: ADC clock 1 lost", $time);
      wait_link_out(1);
      wait (dut.clock_lost[1] === 1'b0);
      $display("%0t ps: ADC clock 1 steady again", $time);
      wait_link_back(1);
      wait_traffic(1'b1);
    end

    // The tables are cleared, so the schedule is loaded again.
    stage_begin("datapath soft reset");
    wait_schedule(8'd8);
    spi_write(A_SOFT_RESET, 32'h0000_0001);
    if (dut.dp_rst !== 1'b1) fail("dp_rst not asserted 200 ns after the write");
    spi_read_check(A_ID, 32'hDBF0_0001, '1);
    wait (dut.dp_rst === 1'b0);
    $display("%0t ps: datapath released", $time);
    wait (dut.grid_running === 1'b1);
    $display("%0t ps: grid running", $time);
    load_schedule(0, 1'b0);
    if (long_run) begin
      wait_link_back(0);
      wait_link_back(1);
    end
    wait_traffic(1'b1);

    // Ten missing reference edges. The PLL sees the long period at the next
    // edge, drops its lock and locks again 17 edges later.
    stage_begin("loss of PLL lock");
    pause_reference(10);
    wait (dut.pll_locked === 1'b0);
    $display("%0t ps: PLL lock lost", $time);
    wait (dut.ctl_rst === 1'b1);
    wait (dut.pll_locked === 1'b1);
    $display("%0t ps: PLL locked", $time);
    wait (dut.ctl_rst === 1'b0);
    $display("%0t ps: control domain released", $time);
    if (long_run) request_training();
    start_up(long_run);

    // Every domain is reset, the ADC links too, so the long run trains them again.
    if (long_run) begin
      stage_begin("deskew training and join after the loss of lock");
      join_links();

      // The PLL clocks run on while LOCK is low, unlike the pause above, so
      // every domain is reset with its clock running.
      stage_begin("PLL lock dropped, clocks running");
      force dut.u_clocks.u_pll.LOCK = 1'b0;
      wait (dut.ctl_rst === 1'b1);
      $display("%0t ps: PLL lock dropped", $time);
      #(LOCK_LOW_PS);
      force dut.u_clocks.u_pll.LOCK = 1'b1;
      release dut.u_clocks.u_pll.LOCK;
      wait (dut.ctl_rst === 1'b0);
      $display("%0t ps: control domain released", $time);
      request_training();
      start_up(1'b1);

      stage_begin("deskew training and join after the lock drop");
      join_links();

      stage_begin("board reset in data traffic");
      reset_n = 1'b0;
      #(RESET_LOW_PS);
      reset_n = 1'b1;
      wait (dut.ctl_rst === 1'b1);
      wait (dut.ctl_rst === 1'b0);
      $display("%0t ps: control domain released", $time);
      start_up(1'b0);
    end

    finish();
  end

endmodule
