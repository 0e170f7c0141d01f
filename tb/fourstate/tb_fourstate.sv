`timescale 1ps / 1ps
// Four-state run of dbfn_top from a board reset, with soft resets over SPI

module tb_fourstate #(
  parameter int SAMPLES = 16
);

  localparam longint REF_HALF_PS = 20000;
  localparam longint REF_PS = 2 * REF_HALF_PS;
  localparam longint BIT_PS = 2500;
  // ADC output latency and board delay of the top-level cases (7 ns and 20 ns)
  localparam longint ADC_START_PS = 27000;
  localparam longint RESET_LOW_PS = 1000000;
  localparam longint SPI_HALF_PS = 25000;
  localparam longint SPI_GAP_PS = 200000;
  localparam longint LIMIT_PS = 400000000;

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
  string stage = "board reset";

  task automatic fail(input string message);
    $display("FAIL %0t ps (%0s): %0s", $time, stage, message);
    failed++;
  endtask

  // Reference clock
  always #(REF_HALF_PS) ref_clk = !ref_clk;

  // ADC boards
  // Sample k leaves at reference edge k plus ADC_START_PS, 16 bits a pair
  // with the frame pair at 0xFF00 and a clock edge in the middle of every bit.
  task automatic drive_adc(input int link);
    logic [15:0] word;
    longint start;

    for (longint sample = 0; ; sample++) begin
      start = sample * REF_PS + ADC_START_PS;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        #(start + bit_index * BIT_PS - $time);
        adc_frame[link] = bit_index < 8;
        for (int pair = 0; pair < 8; pair++) begin
          word = 16'(sample * 37 + pair * 11 + link * 5);
          adc_data[link][pair] = word[15 - bit_index];
        end
        #(BIT_PS / 2);
        adc_dclk[link] = bit_index % 2 == 0;
      end
    end
  endtask

  // SPI master, mode 0, 20 MHz
  task automatic spi_transfer(input bit read, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] result);
    int bits;
    logic [63:0] frame;

    bits = read ? 64 : 56;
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
    spi_transfer(1'b0, address, data, ignored);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] result);
    spi_transfer(1'b1, address, 32'h0, result);
  endtask

  task automatic spi_read_check(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] result;
    spi_read(address, result);
    if (result !== expected)
      fail($sformatf("SPI read of %04h gave %08h, expected %08h", address, result, expected));
  endtask

  // Unknown check
  // Armed once the control domain leaves the board reset and kept to the end.
  // Every watched signal is checked when armed and at each change after that,
  // so a value that is unknown for any length of time is seen. The check waits
  // for #0 so that the continuous assignments behind a pin have settled.
  bit armed = 1'b0;

  function automatic bit unknown(input logic [31:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic report_unknown(input string name, input logic [31:0] value);
    unknown_events++;
    if (unknown_events <= 20) $display("FAIL %0t ps (%0s): %0s is %0b", $time, stage, name, value);
    failed++;
  endtask

  task automatic check_links();
    checks++;
    if (unknown(link0_clk)) report_unknown("link0_clk", link0_clk);
    if (unknown(link0_data)) report_unknown("link0_data", link0_data);
    if (unknown(link1_clk)) report_unknown("link1_clk", link1_clk);
    if (unknown(link1_data)) report_unknown("link1_data", link1_data);
  endtask

  // spi_miso is driven exactly while spi_cs_n is low. irq_n is open drain,
  // so it is either low or released.
  task automatic check_control();
    checks++;
    if (dut.spi_miso_enable !== !spi_cs_n)
      report_unknown("spi_miso output enable", dut.spi_miso_enable);
    if (spi_cs_n === 1'b0 && unknown(spi_miso)) report_unknown("spi_miso", spi_miso);
    if (spi_cs_n === 1'b1 && spi_miso !== 1'bz) report_unknown("spi_miso released", spi_miso);
    if (unknown(dut.irq_active_n)) report_unknown("interrupt", dut.irq_active_n);
    if (irq_n !== (dut.irq_active_n ? 1'bz : 1'b0)) report_unknown("irq_n", irq_n);
  endtask

  task automatic check_resets();
    checks++;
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

  task automatic wait_data_packets(input int link, input int total);
    wait (data_packets[link] >= total);
    $display("%0t ps: link %0d data packet %0d", $time, link, data_packets[link]);
  endtask

  // Slots 0 and 16 of each link, switched in at the next block
  task automatic load_schedule();
    logic [31:0] status;

    status = '0;
    while (status[4] !== 1'b1) spi_read(16'h0033, status);
    spi_write(16'h2000, {21'd0, 1'b1, 4'd3, 6'd5});
    spi_write(16'h2010, {21'd0, 1'b1, 4'd9, 6'd17});
    spi_write(16'h2080, {21'd0, 1'b1, 4'd12, 6'd40});
    spi_write(16'h2090, {21'd0, 1'b1, 4'd0, 6'd63});
    spi_write(16'h0030, 32'd7);
    status = '0;
    while (status[1:0] !== 2'd1 && status[11:8] === 4'd0) spi_read(16'h0033, status);
    if (status[11:8] !== 4'd0) fail($sformatf("commit refused, CHANGE_STATUS %08h", status));
    spi_write(16'h0031, 32'h8000_0000);
    $display("%0t ps: schedule armed", $time);
  endtask

  // Run
  // With +schedule the links carry data packets, which takes about a third
  // longer, so the plain run sends idle packets only.
  bit schedule;
  int data_seen;

  initial begin
    longint release_ps;

    schedule = $test$plusargs("schedule");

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
      drive_adc(0);
      drive_adc(1);
    join_none

    #(RESET_LOW_PS);
    reset_n = 1'b1;
    release_ps = $time;

    // Control domain out of reset
    stage = "control release";
    wait (dut.pll_locked === 1'b1);
    $display("%0t ps: PLL locked", $time);
    wait (dut.ctl_rst === 1'b0);
    $display("%0t ps: control domain released, check armed", $time);
    armed = 1'b1;
    check_links();
    check_control();
    check_resets();

    // Link start
    stage = "link start";
    wait (dut.dp_rst === 1'b0);
    $display("%0t ps: datapath released", $time);
    wait (dut.tx_up === 2'b11);
    $display("%0t ps: both output links up", $time);
    spi_read_check(16'h0000, 32'hDBF0_0001);
    spi_write(16'h0005, 32'h0000_003F);
    spi_read_check(16'h0005, 32'h0000_003F);
    if (schedule) load_schedule();
    wait_packets(0, 2);
    wait_packets(1, 2);
    if (schedule) begin
      wait_data_packets(0, 1);
      wait_data_packets(1, 1);
    end

    // Output link 0 soft reset
    stage = "output link 0 soft reset";
    data_seen = data_packets[0];
    spi_write(16'h0002, 32'h0000_0008);
    // The link goes silent from the next block start and sends again a block later.
    wait (dut.tx_up[0] === 1'b0);
    $display("%0t ps: output link 0 silent", $time);
    wait (dut.tx_up[0] === 1'b1);
    $display("%0t ps: output link 0 up again", $time);
    wait_packets(0, 2);
    wait_packets(1, 1);
    if (schedule) wait_data_packets(0, data_seen + 1);

    // Datapath soft reset
    stage = "datapath soft reset";
    spi_write(16'h0002, 32'h0000_0001);
    if (dut.dp_rst !== 1'b1) fail("dp_rst not asserted 200 ns after the write");
    wait (dut.dp_rst === 1'b0);
    $display("%0t ps: datapath released", $time);
    wait (dut.grid_running === 1'b1);
    $display("%0t ps: grid running", $time);
    wait_packets(0, 2);
    wait_packets(1, 2);
    spi_read_check(16'h0000, 32'hDBF0_0001);

    // Summary
    stage = "end";
    $display("reset_n released at %0t ps; first known: link0_clk %0t, link0_data %0t, link1_clk %0t, link1_data %0t, interrupt %0t, spi_miso enable %0t ps",
             release_ps, known_ps[0], known_ps[1], known_ps[2], known_ps[3], known_ps[4], known_ps[5]);
    $display("%0d checks, %0d unknown, packets seen: link 0 %0d (%0d data), link 1 %0d (%0d data)",
             checks, unknown_events, packets[0], data_packets[0], packets[1], data_packets[1]);
    if (failed == 0) $display("tb_fourstate PASSED at %0t ps", $time);
    else $display("tb_fourstate FAILED, %0d unknown values, %0d failures", unknown_events, failed);
    $finish;
  end

  // A stage that never ends fails the run.
  initial begin
    #(LIMIT_PS);
    fail("time-out");
    $display("tb_fourstate FAILED, %0d unknown values, %0d failures", unknown_events, failed);
    $finish;
  end

endmodule
