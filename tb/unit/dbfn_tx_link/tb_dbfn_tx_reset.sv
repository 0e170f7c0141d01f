`timescale 1ps / 1ps
// Datapath soft resets against the output links, the shared link clock and the reset requests

module tb_dbfn_tx_reset;

  localparam int     BLOCK_CYCLES = 4096;
  localparam int     EVENTS       = 4;
  localparam longint DP_PS        = 10000;
  localparam longint CTL_PS       = 20000;
  localparam longint BIT_PS       = 2500;

  // Figures of the specification under test
  localparam longint PIN_OFFSET_PS  = 77500;
  localparam longint DP_HOLD_PS     = 4000000;
  localparam int     ORIGIN_CYCLES  = 2048;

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
  logic [5:0] soft_reset = '0;
  logic [5:0] soft_next = '0;
  logic       ctl_rst;
  logic       ctl_transfer_rst;
  logic       spi_rst;
  logic       dp_rst;
  logic [1:0] adc_rst;
  logic [1:0] adc_seq_req;
  logic [1:0] adc_leave_req;
  logic [1:0] link_request;
  logic       link_pair;

  dbfn_reset_ctrl u_reset_ctrl (
    .clk              (ctl_clk),
    .reset_n          (reset_n),
    .pll_locked       (pll_locked),
    .soft_reset       (soft_reset),
    .adc_steady       (2'b11),
    .dp_clk           (dp_clk),
    .adc0_clk         (dp_clk),
    .adc1_clk         (dp_clk),
    .ctl_rst          (ctl_rst),
    .ctl_transfer_rst (ctl_transfer_rst),
    .spi_rst          (spi_rst),
    .dp_rst           (dp_rst),
    .adc_rst          (adc_rst),
    .link_request     (link_request),
    .link_pair        (link_pair),
    .adc_seq_req      (adc_seq_req),
    .adc_leave_req    (adc_leave_req)
  );

  initial #200000 reset_n = 1'b1;

  always @(posedge ctl_clk) soft_reset <= soft_next;

  // ADC leave requests as the receive link takes them, through a synchronizer held by dp_rst
  logic [1:0] leave_dp;
  logic [1:0] leave_prev = '0;
  int         leaves_seen [2];

  initial leaves_seen = '{0, 0};

  dbfn_sync #(.WIDTH(2)) u_sync_leave (
    .clk (dp_clk),
    .rst (dp_rst),
    .d   (adc_leave_req),
    .q   (leave_dp)
  );

  always @(posedge dp_clk) begin
    for (int link = 0; link < 2; link++)
      if (leave_dp[link] && !leave_prev[link]) leaves_seen[link]++;
    leave_prev <= leave_dp;
  end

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
  logic [1:0] fill_mismatch;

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
      .pin_data      (pin_data[link]),
      .fill_mismatch (fill_mismatch[link])
    );
  end

  // Fill mismatches, none of which a reset or a clock sequence may give
  int mismatches = 0;

  always @(negedge dp_clk) for (int link = 0; link < 2; link++) if (fill_mismatch[link] === 1'b1) mismatches++;

  function automatic logic [15:0] word_of(int link, int cycle);
    logic [31:0] mixed;
    mixed = (cycle + 1) * 32'h9E37_79B1 + link * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[15:0] == 16'h0000 ? 16'h0001 : mixed[15:0];
  endfunction

  // Grid
  // The grid stops while dp_rst is asserted and starts again ORIGIN_CYCLES after its
  // release, as the timebase does. Every word put on tx_word is kept for the pin check.
  localparam int MAX_CYCLES = 200000;

  int          dp_cycle = -1;
  longint      dp_zero_ps = -1;
  int          origin = 2000;
  logic        dp_rst_seen = 1'b0;
  logic [15:0] sent [2][MAX_CYCLES];
  int          block_of [MAX_CYCLES];

  always @(posedge dp_clk) begin
    dp_cycle = dp_cycle + 1;
    if (dp_cycle == 0) dp_zero_ps = $time;
    if (dp_rst && pll_locked && reset_n && dp_cycle > 1000) dp_rst_seen = 1'b1;
    if (dp_rst_seen && !dp_rst) begin
      dp_rst_seen = 1'b0;
      origin = dp_cycle + ORIGIN_CYCLES;
    end
    tx_valid    <= !dp_rst && dp_cycle >= origin;
    block_start <= !dp_rst && dp_cycle >= origin && (dp_cycle - origin) % BLOCK_CYCLES == 0;
    for (int link = 0; link < 2; link++) begin
      tx_word[link] <= !dp_rst && dp_cycle >= origin ? word_of(link, dp_cycle) : 16'h0000;
      if (dp_cycle < MAX_CYCLES)
        sent[link][dp_cycle] = !dp_rst && dp_cycle >= origin ? word_of(link, dp_cycle) : 16'h0000;
    end
    if (dp_cycle < MAX_CYCLES) block_of[dp_cycle] = dp_cycle >= origin ? (dp_cycle - origin) / BLOCK_CYCLES : -1;
  end

  // Events
  // Each event is a datapath write, then optionally a second write `gap` ctl_clk
  // cycles later, while the datapath is still held. The edge that raises a pulse is
  // the write's arrival.
  int     first_bits [EVENTS];
  int     second_bits [EVENTS];
  int     second_gap [EVENTS];
  // links whose block 0 after the reset must be silent, and ADC links that must leave
  int     silent_links [EVENTS];
  int     leave_links [EVENTS];
  longint arrival_ps [EVENTS];
  longint dp_rst_rise_ps [EVENTS];
  longint dp_rst_fall_ps [EVENTS];
  int     event_origin [EVENTS];
  int     cut_cycle [EVENTS];
  int     events_done = 0;
  int     errors = 0;

  initial begin
    // datapath and control in one write
    first_bits[0] = 6'h21; second_bits[0] = 0;       second_gap[0] = 0;
    silent_links[0] = 0;   leave_links[0] = 0;
    // datapath, then control as soon as the interface allows
    first_bits[1] = 6'h01; second_bits[1] = 6'h20;   second_gap[1] = 150;
    silent_links[1] = 0;   leave_links[1] = 0;
    // datapath, then output link 0 and ADC link 1
    first_bits[2] = 6'h01; second_bits[2] = 6'h0C;   second_gap[2] = 150;
    silent_links[2] = 1;   leave_links[2] = 2;
    // datapath, then both output links
    first_bits[3] = 6'h01; second_bits[3] = 6'h18;   second_gap[3] = 150;
    silent_links[3] = 3;   leave_links[3] = 0;
  end

  int leaves_before [2];

  initial begin
    wait (dp_zero_ps >= 0);
    for (int index = 0; index < EVENTS; index++) begin
      // mid-block 1 of the first grid, mid-block 2 of each later one
      wait (dp_cycle == origin + (index == 0 ? 1 : 2) * BLOCK_CYCLES + 2000);
      for (int link = 0; link < 2; link++) leaves_before[link] = leaves_seen[link];
      @(posedge ctl_clk);
      #1000;
      soft_next = 6'(first_bits[index]);
      @(posedge ctl_clk);
      arrival_ps[index] = $time;
      cut_cycle[index] = dp_cycle;
      #1000;
      soft_next = '0;
      if (second_bits[index] != 0) begin
        repeat (second_gap[index] - 1) @(posedge ctl_clk);
        #1000;
        soft_next = 6'(second_bits[index]);
        @(posedge ctl_clk);
        #1000;
        soft_next = '0;
      end
      wait (dp_rst);
      dp_rst_rise_ps[index] = $time;
      wait (!dp_rst);
      dp_rst_fall_ps[index] = $time;
      @(posedge dp_clk);
      @(posedge dp_clk);
      event_origin[index] = origin;
      wait (dp_cycle == origin + 2 * BLOCK_CYCLES + 200);
      for (int link = 0; link < 2; link++) begin
        int want;
        want = (leave_links[index] >> link) & 1;
        if (leaves_seen[link] - leaves_before[link] != want) begin
          errors++;
          $display("ERROR event %0d: ADC link %0d leave request seen %0d times in dp_clk, expected %0d",
                   index, link, leaves_seen[link] - leaves_before[link], want);
        end
      end
      events_done = index + 1;
    end
  end

  // Datapath hold, from the arrival of the datapath write
  always @(negedge dp_rst) begin
    for (int index = 0; index < EVENTS; index++)
      if (index == events_done && arrival_ps[index] > 0) begin
        longint held;
        held = $time - arrival_ps[index];
        if (held < DP_HOLD_PS || held > DP_HOLD_PS + 4 * CTL_PS) begin
          errors++;
          $display("ERROR event %0d: dp_rst released %0d ps after the arrival, expected %0d to %0d",
                   index, held, DP_HOLD_PS, DP_HOLD_PS + 4 * CTL_PS);
        end
      end
  end

  // Sequences and the clock pair
  int sequences = 0;
  int clock_downs = 0;

  always @(posedge clock_up) sequences++;
  always @(negedge clock_up) if (sequences > 0) clock_downs++;

  // Both links read as up while the datapath is held
  int link_down_cycles = 0;

  always @(posedge dp_clk)
    if (dp_rst && dp_cycle > origin && link_up != 2'b11) begin
      if (link_down_cycles == 0) $display("ERROR link_up %b in a datapath reset at cycle %0d", link_up, dp_cycle);
      link_down_cycles++;
      errors++;
    end

  // Silent words and skipped words
  // The packet on the pins when dp_rst lands is cut, so the few words still in the FIFO
  // then are not compared.
  function automatic logic in_event(int cycle);
    for (int e = 0; e < events_done + 1 && e < EVENTS; e++)
      if (arrival_ps[e] > 0 && cycle >= cut_cycle[e] - 16 && cycle < cut_cycle[e] + 16)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic silent(int link, int cycle, logic both);
    for (int e = 0; e < EVENTS; e++)
      if (arrival_ps[e] > 0 && event_origin[e] > 0 && ((silent_links[e] >> link) & 1) == 1 &&
          (!both || silent_links[e] == 3) &&
          cycle >= event_origin[e] && cycle < event_origin[e] + BLOCK_CYCLES)
        return 1'b1;
    return 1'b0;
  endfunction

  int checked [2];
  int silent_words [2];
  int link_errors [2];
  int end_cycle = 0;

  initial begin
    checked = '{0, 0};
    silent_words = '{0, 0};
    link_errors = '{0, 0};
  end

  task automatic check_link(input int link);
    logic [15:0] got;
    logic [15:0] want;
    logic [3:0]  clock_bits;
    wait (dp_zero_ps >= 0);
    for (int cycle = origin - 64; end_cycle == 0 || cycle < end_cycle; cycle++) begin
      for (int b = 0; b < 4; b++) begin
        #(dp_zero_ps + cycle * DP_PS + PIN_OFFSET_PS + b * BIT_PS + BIT_PS / 2 - $time);
        for (int p = 0; p < 4; p++) got[4*p + 3 - b] = pin_data[link][p];
        clock_bits[3 - b] = pin_clk[link];
      end
      if (!silent(link, cycle, 1'b1) && clock_bits !== 4'b1010) begin
        link_errors[link]++;
        if (link_errors[link] <= 8)
          $display("ERROR link %0d cycle %0d: clock pair %b", link, cycle, clock_bits);
      end
      if (in_event(cycle)) continue;
      want = silent(link, cycle, 1'b0) ? 16'h0000 : sent[link][cycle];
      checked[link]++;
      if (want == 16'h0000) silent_words[link]++;
      if (got !== want) begin
        link_errors[link]++;
        if (link_errors[link] <= 8)
          $display("ERROR link %0d cycle %0d (block %0d): got %h want %h", link, cycle,
                   block_of[cycle], got, want);
      end
    end
  endtask

  initial check_link(0);
  initial check_link(1);

  // Result
  initial begin
    int total;
    wait (events_done == EVENTS);
    end_cycle = dp_cycle - 64;
    wait (dp_cycle > end_cycle + 80);
    #(PIN_OFFSET_PS + 8 * DP_PS);
    total = errors + link_errors[0] + link_errors[1];
    for (int index = 0; index < EVENTS; index++)
      $display("event %0d: writes %h then %h after %0d ctl_clk cycles, dp_rst held %0d ps, new grid at cycle %0d",
               index, 6'(first_bits[index]), 6'(second_bits[index]), second_gap[index],
               dp_rst_fall_ps[index] - arrival_ps[index], event_origin[index]);
    // board reset, then the both-links write of the last event
    if (sequences != 2 || clock_downs != 1) begin
      total++;
      $display("ERROR %0d clock sequences and %0d clock stops, expected 2 and 1", sequences, clock_downs);
    end
    if (mismatches != 0) begin
      total++;
      $display("ERROR %0d fill mismatch pulses, expected none", mismatches);
    end
    for (int link = 0; link < 2; link++)
      $display("link %0d: %0d words checked, %0d of them silent, %0d errors",
               link, checked[link], silent_words[link], link_errors[link]);
    if (total == 0) $display("PASS %0d words", checked[0] + checked[1]);
    else $display("FAIL %0d errors", total);
    $finish;
  end

endmodule
