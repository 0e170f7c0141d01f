`timescale 1ps / 1ps
// Output links with their shared clock and reset controller, decoded at the pins

module tb_dbfn_tx_link;

  localparam int     BLOCK_CYCLES = 4096;
  localparam int     BLOCKS       = 16;
  localparam int     EVENTS       = 7;
  localparam longint DP_PS        = 10000;
  localparam longint BIT_PS       = 2500;

  // Figures of the specification under test
  localparam longint PIN_OFFSET_PS   = 77500;
  localparam longint REQUEST_LEAD_PS = 70000;

  int break_check;
  int grid_offset;

  initial begin
    if (!$value$plusargs("break=%d", break_check)) break_check = 0;
    if (!$value$plusargs("grid_offset=%d", grid_offset)) grid_offset = 0;
  end

  // Clocks from the PLL model
  logic ref_clk = 1'b0;
  logic dp_clk;
  logic link_eclk;
  logic link_eclk_bridged;
  logic ctl_clk;
  logic phase_ref;
  logic pll_locked;

  initial begin
    forever begin
      ref_clk = 1'b1;
      #20000;
      ref_clk = 1'b0;
      #20000;
    end
  end

  dbfn_clocks u_clocks (
    .ref_clk           (ref_clk),
    .pll_rst           (1'b0),
    .dp_clk            (dp_clk),
    .link_eclk         (link_eclk),
    .link_eclk_bridged (link_eclk_bridged),
    .ctl_clk           (ctl_clk),
    .phase_ref         (phase_ref),
    .pll_locked        (pll_locked)
  );

  // Resets
  logic       reset_n = 1'b0;
  logic [4:0] soft_reset = 5'b00000;
  logic [4:0] soft_next = 5'b00000;
  logic       ctl_rst;
  logic       spi_rst;
  logic       dp_rst;
  logic [1:0] adc_rst;
  logic [1:0] adc_seq_req;
  logic [1:0] link_request;
  logic       link_pair;

  dbfn_reset_ctrl u_reset_ctrl (
    .clk          (ctl_clk),
    .reset_n      (reset_n),
    .pll_locked   (pll_locked),
    .soft_reset   (soft_reset),
    .adc_steady   (2'b00),
    .dp_clk       (dp_clk),
    .adc0_clk     (1'b0),
    .adc1_clk     (1'b0),
    .ctl_rst      (ctl_rst),
    .spi_rst      (spi_rst),
    .dp_rst       (dp_rst),
    .adc_rst      (adc_rst),
    .link_request (link_request),
    .link_pair    (link_pair),
    .adc_seq_req  (adc_seq_req)
  );

  initial #200000 reset_n = 1'b1;

  // Transmit clock and both links
  logic       eclk;
  logic       link_clk;
  logic       gear_rst;
  logic       clock_up;
  logic [1:0] link_up;
  logic [1:0] quiet;
  logic [1:0] pin_clk;
  logic [3:0] pin_data [2];
  logic [15:0] tx_word [2];
  logic       tx_valid = 1'b0;
  logic       block_start = 1'b0;

  logic       phase_confirmed;

  dbfn_tx_clock u_tx_clock (
    .link_eclk   (link_eclk),
    .eclk_source (link_eclk_bridged),
    .ctl_clk     (ctl_clk),
    .ctl_rst     (ctl_rst),
    .pair_req    (link_pair),
    .clock_up    (clock_up),
    .dp_clk      (dp_clk),
    .dp_rst      (dp_rst),
    .links_quiet (&quiet),
    .phase_confirmed (phase_confirmed),
    .eclk        (eclk),
    .link_clk    (link_clk),
    .gear_rst    (gear_rst)
  );

  for (genvar link = 0; link < 2; link++) begin : g_link
    dbfn_tx_link u_link (
      .eclk          (eclk),
      .link_clk      (link_clk),
      .gear_rst      (gear_rst),
      .clock_up      (clock_up),
      .link_up       (link_up[link]),
      .reset_request (link_request[link]),
      .dp_clk        (dp_clk),
      .dp_rst        (dp_rst),
      .tx_word       (tx_word[link]),
      .tx_valid      (tx_valid),
      .block_start   (block_start),
      .phase_confirmed (phase_confirmed),
      .quiet         (quiet[link]),
      .pin_clk       (pin_clk[link]),
      .pin_data      (pin_data[link])
    );
  end

  // Word of every dp_clk cycle, never zero, different on the two links
  function automatic logic [15:0] word_of(int link, int cycle);
    logic [31:0] mixed;
    mixed = (cycle + 1) * 32'h9E37_79B1 + link * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[15:0] == 16'h0000 ? 16'h0001 : mixed[15:0];
  endfunction

  // Slot grid
  // The grid starts at dp_clk cycle grid_cycle, which the clock sequence after the
  // board reset has long finished by. grid_offset moves it by one cycle, so that block
  // starts fall either on ctl_clk edges or between them.
  int     dp_cycle = -1;
  longint dp_zero_ps = -1;
  int     grid_cycle;
  int     end_cycle;
  int     timing_errors = 0;

  initial begin
    grid_cycle = 2000 + grid_offset;
    end_cycle  = grid_cycle + BLOCKS * BLOCK_CYCLES;
  end

  always @(posedge dp_clk) begin
    dp_cycle = dp_cycle + 1;
    if (dp_cycle == 0) dp_zero_ps = $time;
    else if ($time != dp_zero_ps + dp_cycle * DP_PS) timing_errors++;
    tx_valid    <= dp_cycle >= grid_cycle;
    block_start <= dp_cycle >= grid_cycle && (dp_cycle - grid_cycle) % BLOCK_CYCLES == 0;
    for (int link = 0; link < 2; link++)
      tx_word[link] <= dp_cycle >= grid_cycle ? word_of(link, dp_cycle) : 16'h0000;
  end

  function automatic longint cycle_ps(int cycle);
    return dp_zero_ps + cycle * DP_PS;
  endfunction

  function automatic longint block_ps(int block);
    return cycle_ps(grid_cycle + block * BLOCK_CYCLES);
  endfunction

  // Soft resets
  // Each event pulses SOFT_RESET bits for one ctl_clk cycle from a register, as the
  // register file does, lead ps before the start of a block. The edge that raises the
  // pulse is the write's arrival.
  always @(posedge ctl_clk) soft_reset <= soft_next;

  int     event_mask [EVENTS];
  int     event_block [EVENTS];
  longint event_lead [EVENTS];
  longint event_arrival [EVENTS];
  int     silent_block [EVENTS];
  int     event_slips [EVENTS];
  int     events_done = 0;
  int     setup_errors = 0;

  initial begin
    // mid-traffic: link 0, link 1, both
    event_mask[0] = 1; event_block[0] = 2;  event_lead[0] = 20480000 + grid_offset * DP_PS;
    event_mask[1] = 2; event_block[1] = 4;  event_lead[1] = 20480000 + grid_offset * DP_PS;
    event_mask[2] = 3; event_block[2] = 6;  event_lead[2] = 20480000 + grid_offset * DP_PS;
    // close to a block start, either side of the request latency
    event_mask[3] = 1; event_block[3] = 8;  event_lead[3] = grid_offset ? 70000 : 80000;
    event_mask[4] = 2; event_block[4] = 10; event_lead[4] = grid_offset ? 50000 : 40000;
    // both links again, 960 ns before the end of the block that the first write silences
    event_mask[5] = 3; event_block[5] = 12; event_lead[5] = 20480000 + grid_offset * DP_PS;
    event_mask[6] = 3; event_block[6] = 13; event_lead[6] = 960000 + grid_offset * DP_PS;
  end

  // First block whose slot 0 word 0 is on the framer side no earlier than the
  // request latency after the arrival
  function automatic int first_silent(longint arrival);
    longint lead;
    lead = REQUEST_LEAD_PS + (break_check == 3 ? DP_PS : 0);
    for (int block = 0; block < BLOCKS; block++)
      if (block_ps(block) >= arrival + lead) return block + (break_check == 1 ? 1 : 0);
    return BLOCKS;
  endfunction

  initial begin
    wait (dp_zero_ps >= 0);
    for (int index = 0; index < EVENTS; index++) begin
      longint target;
      target = block_ps(event_block[index]) - event_lead[index] - 2 * DP_PS;
      #(target - 1000 - $time);
      @(posedge ctl_clk);
      if ($time != target) begin
        setup_errors++;
        $display("ERROR event %0d: no ctl_clk edge at %0d ps (next at %0d)", index, target, $time);
      end
      // The pulse register takes the bits at the next edge, the arrival.
      #(DP_PS);
      soft_next = 5'(event_mask[index] << 3);
      event_arrival[index] = $time + DP_PS;
      silent_block[index] = first_silent(event_arrival[index]);
      #(2 * DP_PS);
      soft_next = 5'b00000;
      events_done = index + 1;
    end
  end

  // Slips of every sequence, taken when the clock comes up
  int sequences = 0;
  int first_slips = -1;

  always @(posedge clock_up) begin
    if (sequences == 0) first_slips = int'(u_tx_clock.slip_count);
    for (int index = 0; index < events_done; index++)
      if (event_mask[index] == 3 && event_slips[index] < 0)
        event_slips[index] = int'(u_tx_clock.slip_count);
    sequences++;
    $display("%0t clock up, slips %0d", $time, u_tx_clock.slip_count);
  end

  initial for (int index = 0; index < EVENTS; index++) event_slips[index] = -1;

  // A word is silent when its cycle lies in the silent block of an event that
  // reset its link; all_links keeps to the events that reset both.
  function automatic logic silent(int link, int cycle, logic all_links);
    int first;
    logic found;
    found = 1'b0;
    for (int index = 0; index < events_done; index++) begin
      first = grid_cycle + silent_block[index] * BLOCK_CYCLES;
      if (((event_mask[index] >> link) & 1) == 1 && (!all_links || event_mask[index] == 3) &&
          cycle >= first && cycle < first + BLOCK_CYCLES)
        found = 1'b1;
    end
    return found;
  endfunction

  // Pin decoders
  // Word of cycle c must start on the pins PIN_OFFSET_PS after the dp_clk edge that
  // put it on tx_word, and the clock pair must show 1010 across it. Each bit is taken
  // in the middle of its 2.5 ns.
  int errors [2];
  int checked [2];
  int silent_words [2];

  initial begin
    errors = '{0, 0};
    checked = '{0, 0};
    silent_words = '{0, 0};
  end

  task automatic check_link(input int link);
    longint      offset;
    logic [15:0] got;
    logic [15:0] want;
    logic [3:0]  clock_bits;
    wait (dp_zero_ps >= 0);
    offset = PIN_OFFSET_PS + (break_check == 2 ? BIT_PS : 0);
    for (int cycle = grid_cycle - 64; cycle < end_cycle; cycle++) begin
      for (int b = 0; b < 4; b++) begin
        #(cycle_ps(cycle) + offset + b * BIT_PS + BIT_PS / 2 - $time);
        for (int p = 0; p < 4; p++) got[4*p + 3 - b] = pin_data[link][p];
        clock_bits[3 - b] = pin_clk[link];
      end
      want = cycle < grid_cycle || silent(link, cycle, 1'b0) ? 16'h0000 : word_of(link, cycle);
      checked[link]++;
      if (want == 16'h0000 && cycle >= grid_cycle) silent_words[link]++;
      if (got !== want) begin
        errors[link]++;
        if (errors[link] <= 8)
          $display("ERROR link %0d cycle %0d (block %0d word %0d): got %h want %h", link, cycle,
                   (cycle - grid_cycle) / BLOCK_CYCLES, (cycle - grid_cycle) % BLOCK_CYCLES, got, want);
      end
      if (!silent(link, cycle, 1'b1) && clock_bits !== 4'b1010) begin
        errors[link]++;
        if (errors[link] <= 8)
          $display("ERROR link %0d cycle %0d: clock pair %b", link, cycle, clock_bits);
      end
    end
  endtask

  initial check_link(0);
  initial check_link(1);

  // Result
  initial begin
    int total;
    wait (dp_zero_ps >= 0);
    #(cycle_ps(end_cycle + 64) - $time);
    total = errors[0] + errors[1] + timing_errors + setup_errors;
    if (timing_errors != 0) $display("ERROR dp_clk edges off the 10 ns grid: %0d", timing_errors);
    for (int index = 0; index < EVENTS; index++)
      $display("event %0d: links %b, arrival %0d ps, %0d ps before block %0d, silent block %0d, sequence slips %0d",
               index, 2'(event_mask[index]), event_arrival[index], event_lead[index],
               event_block[index], silent_block[index], event_slips[index]);
    if (events_done != EVENTS) begin
      total++;
      $display("ERROR %0d events of %0d", events_done, EVENTS);
    end
    // board reset, then one for each event that resets both links
    if (sequences != 4) begin
      total++;
      $display("ERROR %0d clock sequences, expected 4", sequences);
    end
    for (int link = 0; link < 2; link++)
      $display("link %0d: %0d words checked, %0d of them silent, %0d errors",
               link, checked[link], silent_words[link], errors[link]);
    $display("slips %0d, first sequence", first_slips);
    if (total == 0) $display("PASS %0d words", checked[0] + checked[1]);
    else $display("FAIL %0d errors", total);
    $finish;
  end

endmodule
