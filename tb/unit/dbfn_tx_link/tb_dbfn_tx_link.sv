`timescale 1ps / 1ps
// Unit testbench of dbfn_tx_clock and dbfn_tx_link: words of gen_vectors.py decoded from the pins

module tb_dbfn_tx_link;

  localparam int WORD_COUNT  = 4096;
  localparam int START_CYCLE = 2000;

  int expect_offset;
  int break_check;

  logic [15:0] words [WORD_COUNT];

  // Clocks in phase as from the PLL
  logic link_eclk = 1'b1;
  logic dp_clk = 1'b1;
  logic ctl_clk = 1'b1;
  logic ctl_rst = 1'b1;
  logic dp_rst = 1'b1;

  always #2500 link_eclk = !link_eclk;
  always #5000 dp_clk = !dp_clk;
  always #10000 ctl_clk = !ctl_clk;

  initial begin
    if (!$value$plusargs("expect_offset=%d", expect_offset)) expect_offset = -1;
    if (!$value$plusargs("break=%d", break_check)) break_check = 0;
    $readmemh("words.hex", words);
    #95000 ctl_rst = 1'b0;
    #10000 dp_rst = 1'b0;
  end

  // Word of dp_clk cycle START_CYCLE + i is words[i]
  int          dp_cycle = 0;
  logic [15:0] tx_word = '0;
  logic        tx_valid = 1'b0;

  always @(posedge dp_clk) begin
    dp_cycle <= dp_cycle + 1;
    if (dp_cycle + 1 >= START_CYCLE && dp_cycle + 1 < START_CYCLE + WORD_COUNT) begin
      tx_valid <= 1'b1;
      tx_word  <= words[dp_cycle + 1 - START_CYCLE];
    end else begin
      tx_valid <= 1'b0;
      tx_word  <= '0;
    end
  end

  logic       link_up;
  logic       link_clk;
  logic       pin_clk;
  logic [3:0] pin_data;

  logic       eclk;
  logic       gear_rst;
  logic       clock_up;

  dbfn_tx_clock clock (
    .link_eclk   (link_eclk),
    .eclk_source (link_eclk),
    .ctl_clk     (ctl_clk),
    .ctl_rst     (ctl_rst),
    .seq_req     (1'b0),
    .clock_up    (clock_up),
    .dp_clk      (dp_clk),
    .dp_rst      (dp_rst),
    .eclk        (eclk),
    .link_clk    (link_clk),
    .gear_rst    (gear_rst)
  );

  dbfn_tx_link dut (
    .eclk      (eclk),
    .link_clk  (link_clk),
    .gear_rst  (gear_rst),
    .clock_up  (clock_up),
    .link_up   (link_up),
    .link_rst  (1'b0),
    .dp_clk    (dp_clk),
    .dp_rst    (dp_rst),
    .tx_word   (tx_word),
    .tx_valid  (tx_valid),
    .pin_clk   (pin_clk),
    .pin_data  (pin_data)
  );

  // Pin decoder, one sample in the middle of every 2.5 ns bit
  int          bit_count = 0;
  logic [63:0] shift [4];
  logic [3:0]  clock_shift = '0;
  int          first_bit = -1;
  int          errors = 0;
  int          checked = 0;
  int          slips = -1;

  int link_edge_ps = -1;

  always @(posedge link_up) slips = int'(clock.slip_count);
  int late_starts = 0;

  always @(negedge clock.divider_rst) #1 begin
    late_starts += int'(clock.u_clkdiv.wait_one);
    $display("%0t divider release, late %0b", $time, clock.u_clkdiv.wait_one);
  end
  always @(posedge clock.divider_slip) $display("%0t slip", $time);
  always @(posedge link_clk) link_edge_ps = int'($time % 10000);

  function automatic logic [15:0] gather(int age);
    logic [15:0] word;
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 4; b++) word[4*p + 3 - b] = shift[p][age + 3 - b];
    return word;
  endfunction

  initial begin
    for (int p = 0; p < 4; p++) shift[p] = '0;
    #1250;
    forever begin
      for (int p = 0; p < 4; p++) shift[p] = {shift[p][62:0], pin_data[p]};
      clock_shift = {clock_shift[2:0], pin_clk};
      bit_count++;
      // The first word is found by its value, every later one must follow four bits on.
      if (first_bit < 0 && link_up && gather(0) == words[0] && gather(4) == 16'h0000)
        first_bit = bit_count;
      if (first_bit >= 0 && (bit_count - first_bit) % 4 == 0 &&
          (bit_count - first_bit) / 4 < WORD_COUNT) begin
        logic [15:0] want;
        want = words[(bit_count - first_bit) / 4];
        if (break_check != 0 && checked == 100) want = ~want;
        checked++;
        if (gather(0) !== want) begin
          errors++;
          if (errors < 10) $display("ERROR word %0d: got %h want %h",
                                    (bit_count - first_bit) / 4, gather(0), want);
        end
        if (clock_shift !== 4'b1010) begin
          errors++;
          if (errors < 10) $display("ERROR clock pair %b", clock_shift);
        end
      end
      #2500;
    end
  end

  initial begin
    int offset_ps;
    #((START_CYCLE + WORD_COUNT + 100) * 10000);
    // Pin time of the first bit of word 0, from the dp_clk edge that launched it
    offset_ps = (first_bit - 4) * 2500 - 10000 * START_CYCLE;
    $display("link_clk rises %0d ps after dp_clk, late divider starts %0d", link_edge_ps, late_starts);
    $display("slips %0d, first bit of word 0 at %0d ps after its dp_clk edge", slips, offset_ps);
    if (expect_offset >= 0 && offset_ps != expect_offset) begin
      errors++;
      $display("ERROR offset %0d ps, expected %0d", offset_ps, expect_offset);
    end
    if (checked != WORD_COUNT) begin
      errors++;
      $display("ERROR %0d words checked of %0d", checked, WORD_COUNT);
    end
    if (errors == 0) $display("PASS %0d words", checked);
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
