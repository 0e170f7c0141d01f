// dbfn_regs testbench: SPI master, dbfn_spi_slave and dbfn_regs, with a table owner model
`timescale 1ns / 1ps

module tb_dbfn_regs;

  localparam int SAMPLES = 16;

  // Clocks and resets
  logic ctl_clk = 1'b0;
  logic dp_clk = 1'b0;
  logic ctl_rst = 1'b1;
  logic dp_rst = 1'b1;

  initial begin
    #3;
    forever #10 ctl_clk = !ctl_clk;
  end

  always #5 dp_clk = !dp_clk;

  realtime last_ctl_edge = 0.0;
  always @(posedge ctl_clk) last_ctl_edge = $realtime;

  // Edges at which IRQ_STATUS bits 7 and 8 go from 0 to 1, and the edge at
  // which a clearing write of bit 8 takes effect
  realtime    set_edge [7:8];
  realtime    clear_edge = -1.0;
  logic [8:7] status_before = '0;

  always @(posedge ctl_clk) begin
    #0.5;
    for (int b = 7; b <= 8; b++)
      if (dut.irq_status[b] === 1'b1 && status_before[b] !== 1'b1) set_edge[b] = $realtime - 0.5;
    status_before = dut.irq_status[8:7];
  end

  always @(negedge ctl_clk)
    if (dut.spi_write === 1'b1 && dut.wr_addr == 16'h0004 && dut.wr_data[8]) clear_edge = $realtime + 10.0;

  // Soft reset arrival: the ctl_clk edge at which the register file raises
  // its SOFT_RESET pulse
  realtime soft_arrival = -1.0;

  always @(posedge ctl_clk) begin
    #0.5;
    if (soft_reset[5] === 1'b1) soft_arrival = $realtime - 0.5;
  end

  // SPI
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_miso_oe;

  logic        spi_wr_toggle;
  logic [15:0] spi_wr_addr;
  logic [31:0] spi_wr_data;
  logic        spi_rd_toggle;
  logic [15:0] spi_rd_addr;
  logic [31:0] spi_rd_data;

  dbfn_spi_slave u_spi (
    .clk       (spi_sclk),
    .rst       (ctl_rst),
    .cs_n      (spi_cs_n),
    .mosi      (spi_mosi),
    .miso      (spi_miso),
    .miso_oe   (spi_miso_oe),
    .wr_toggle (spi_wr_toggle),
    .wr_addr   (spi_wr_addr),
    .wr_data   (spi_wr_data),
    .rd_toggle (spi_rd_toggle),
    .rd_addr   (spi_rd_addr),
    .rd_data   (spi_rd_data)
  );

  // Register file
  logic        pll_locked = 1'b1;
  logic [1:0]  tx_up = '0;
  logic [1:0]  clk_lost = '0;
  logic [5:0]  soft_reset;
  logic        irq_n;
  logic [9:0]  cfg_gain;
  logic [7:0]  cfg_delay [16];
  logic [1:0]  cfg_read_point [2];
  logic [31:0] cfg_pps_period;
  logic [31:0] cfg_pps_window;
  logic [7:0]  cfg_pps_relock;
  logic [10:0] cfg_count_blocks;
  logic        tbl_we;
  logic        tbl_re;
  logic [15:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata = '0;
  logic        tbl_rvalid = 1'b0;
  logic        shadow_ready = 1'b1;
  logic        tbl_drop = 1'b0;
  logic        inj_we;
  logic [31:0] inj_word;
  logic [2:0]  ecc_corr_count = '0;
  logic [2:0]  ecc_uncorr_count = '0;
  logic [15:0] ecc_addr = '0;
  logic        cmd_commit;
  logic        cmd_arm;
  logic        cmd_disarm;
  logic        seconds_we;
  logic [31:0] cmd_data;
  logic [31:0] seconds = '0;
  logic [31:0] ticks = '0;
  logic        pps_locked = 1'b0;
  logic        pps_spurious_pulse = 1'b0;
  logic        pps_missing_pulse = 1'b0;
  logic        pps_step_pulse = 1'b0;
  logic [1:0]  change_state = '0;
  logic [3:0]  change_refusal = '0;
  logic [7:0]  active_sched_id = '0;
  logic        grid_running = 1'b0;
  logic [1:0]  rx_lost = '0;
  logic [1:0]  rx_aligned = '0;
  logic [1:0]  rx_alarm = '0;
  logic [1:0]  rx_arrival_phase [2] = '{default: '0};
  logic [3:0]  rx_bit_offset [2] = '{default: '0};
  logic [15:0] lost_first_frame [2] = '{default: '0};
  logic [15:0] lost_last_frame [2] = '{default: '0};
  logic [1:0]  lost_slot_pulse = '0;
  logic        count_closed = 1'b0;
  logic        count_parity_failed = 1'b0;

  // Reset controller for the control transfer reset
  logic       ctl_transfer_rst;
  logic [1:0] adc_leave_req;

  /* verilator lint_off PINCONNECTEMPTY */
  dbfn_reset_ctrl u_reset_ctrl (
    .clk              (ctl_clk),
    .reset_n          (!ctl_rst),
    .pll_locked       (1'b1),
    .soft_reset       (soft_reset),
    .adc_steady       (2'b11),
    .dp_clk           (dp_clk),
    .adc0_clk         (ctl_clk),
    .adc1_clk         (ctl_clk),
    .ctl_rst          (),
    .ctl_transfer_rst (ctl_transfer_rst),
    .spi_rst          (),
    .dp_rst           (),
    .adc_rst          (),
    .link_request     (),
    .link_pair        (),
    .adc_seq_req      (),
    .adc_leave_req    (adc_leave_req)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Deskew ports, idle in these cases
  logic [1:0]  deskew_hold;
  logic [1:0]  deskew_override;
  logic [1:0]  deskew_train;
  logic [1:0]  deskew_write;
  logic [3:0]  deskew_write_pair;
  logic [7:0]  deskew_write_offset;
  logic [31:0] deskew_status [2] = '{default: '0};
  logic [23:0] deskew_tap [2][9] = '{default: '{default: '0}};
  logic [1:0]  deskew_irq = '0;
  logic [9:0]  upset_event = '0;

  dbfn_regs #(.SAMPLES(SAMPLES)) dut (.*);

  // SPI words taken in the first control cycle after a control soft reset
  logic transfer_rst_before = 1'b1;
  int   first_cycle_reads = 0;

  always @(posedge ctl_clk) begin
    if (transfer_rst_before && !ctl_transfer_rst && !ctl_rst) begin
      if (dut.spi_read) first_cycle_reads++;
    end
    transfer_rst_before <= ctl_transfer_rst;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%0t: %s", $time, message);
  endtask

  // Table owner: answers two cycles after a read strobe, or never while silent
  logic [31:0] table_mem [int];
  logic [15:0] read_pipe [2];
  logic [1:0]  read_valid = '0;
  logic        table_silent = 1'b0;

  always @(posedge dp_clk) begin
    if (tbl_we) table_mem[int'(tbl_addr)] = tbl_wdata;
    read_valid   <= {read_valid[0], tbl_re};
    read_pipe[0] <= tbl_addr;
    read_pipe[1] <= read_pipe[0];
    tbl_rvalid   <= read_valid[1] && !table_silent;
    tbl_rdata    <= (read_valid[1] && table_mem.exists(int'(read_pipe[1])))
                    ? table_mem[int'(read_pipe[1])] : 32'd0;
  end

  // Expected strobes in order
  string       event_kind [$];
  logic [31:0] event_a [$];
  logic [31:0] event_b [$];

  task automatic strobe(input string kind, input logic [31:0] a, input logic [31:0] b);
    if (event_kind.size() == 0) begin
      fail($sformatf("unexpected %s %h %h", kind, a, b));
      return;
    end
    if (kind != event_kind[0] || a !== event_a[0] || b !== event_b[0])
      fail($sformatf("%s %h %h, expected %s %h %h", kind, a, b, event_kind[0], event_a[0],
                     event_b[0]));
    void'(event_kind.pop_front());
    void'(event_a.pop_front());
    void'(event_b.pop_front());
  endtask

  // After a datapath reset nothing may reach the tables before the shadow
  // has first reported ready
  logic cleared_seen = 1'b0;

  always @(posedge dp_clk) begin
    if (dp_rst)            cleared_seen <= 1'b0;
    else if (shadow_ready) cleared_seen <= 1'b1;
  end

  always @(posedge dp_clk) begin
    #1;
    if (!cleared_seen && (tbl_we || tbl_re || cmd_commit || cmd_arm || cmd_disarm || seconds_we
                          || inj_we))
      fail("datapath strobe before the tables are cleared");
    if (tbl_we)     strobe("tbl_we", 32'(tbl_addr), tbl_wdata);
    if (tbl_re)     strobe("tbl_re", 32'(tbl_addr), 0);
    if (cmd_commit) strobe("commit", 0, cmd_data);
    if (cmd_arm)    strobe("arm", 0, cmd_data);
    if (cmd_disarm) strobe("disarm", 0, cmd_data);
    if (seconds_we) strobe("seconds", 0, cmd_data);
    if (inj_we)     strobe("inj", 0, inj_word);
  end

  always @(posedge ctl_clk) begin
    #1;
    if (soft_reset != 0) strobe("soft", 32'(soft_reset), 0);
  end

  // Datapath answers held back around the read time-out. From the cycle of
  // spi_read (cycle 0) the control domain's copy of the bridge acknowledge is
  // forced low and let go 1 ns after the edge that begins cycle hold_cycles,
  // so the answer reaches the control domain in that cycle. The cycle in which
  // it is first seen there is kept in arrival. +plant=hold lets go a cycle late.
  string plant = "";
  int    hold_cycles = 0;
  int    arrival = -1;

  initial begin
    void'($value$plusargs("plant=%s", plant));
    forever begin
      @(negedge ctl_clk iff (hold_cycles > 0 && dut.spi_read === 1'b1));
      force dut.bridge_ack_ctl = 1'b0;
      arrival = -1;
      for (int cycle = 1; cycle <= 40 && arrival < 0; cycle++) begin
        @(posedge ctl_clk);
        if (cycle == hold_cycles + (plant == "hold" ? 1 : 0)) #1 release dut.bridge_ack_ctl;
        @(negedge ctl_clk);
        if (dut.bridge_ack_ctl === 1'b1) arrival = cycle;
      end
      hold_cycles = 0;
    end
  end

  // SPI master, 20 MHz
  task automatic spi(input logic [7:0] command, input logic [15:0] address, input int words,
                     input logic [31:0] data [16], output logic [31:0] result [16]);
    int bits;
    logic [31:0] shift;
    bits = (command == 8'h03) ? 32 : 24;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits + 32 * words; i++) begin
      int word;
      int bit_index;
      word = (i - bits) / 32;
      bit_index = 31 - (i - bits) % 32;
      if (i < 8)          spi_mosi = command[7 - i];
      else if (i < 24)    spi_mosi = address[23 - i];
      else if (i < bits)  spi_mosi = 1'b0;
      else                spi_mosi = command == 8'h02 ? data[word][bit_index] : 1'b0;
      #25 spi_sclk = 1'b1;
      if (i >= bits) begin
        shift = {shift[30:0], spi_miso};
        if (bit_index == 0) result[word] = shift;
      end
      #25 spi_sclk = 1'b0;
    end
    #25 spi_cs_n = 1'b1;
    #200;
  endtask

  task automatic control_reset();
    ctl_rst = 1'b1;
    dp_rst  = 1'b1;
    #500;
    @(posedge ctl_clk);
    #1 ctl_rst = 1'b0;
    fork
      begin
        repeat (3) @(posedge dp_clk);
        #1 dp_rst = 1'b0;
      end
    join_none
    #4;
  endtask

  task automatic set_status(input string name, input int value);
    case (name)
      "pll_locked":      pll_locked = value[0];
      "tx_up":           tx_up = value[1:0];
      "clk_lost":        clk_lost = value[1:0];
      "rx_lost":         rx_lost = value[1:0];
      "rx_aligned":      rx_aligned = value[1:0];
      "rx_alarm":        rx_alarm = value[1:0];
      "arrival0":        rx_arrival_phase[0] = value[1:0];
      "arrival1":        rx_arrival_phase[1] = value[1:0];
      "offset0":         rx_bit_offset[0] = value[3:0];
      "offset1":         rx_bit_offset[1] = value[3:0];
      "first0":          lost_first_frame[0] = value[15:0];
      "first1":          lost_first_frame[1] = value[15:0];
      "last0":           lost_last_frame[0] = value[15:0];
      "last1":           lost_last_frame[1] = value[15:0];
      "shadow_ready":    shadow_ready = value[0];
      "change_state":    change_state = value[1:0];
      "change_refusal":  change_refusal = value[3:0];
      "active_sched_id": active_sched_id = value[7:0];
      "grid_running":    grid_running = value[0];
      "table_silent":    table_silent = value[0];
      "pps_locked":      pps_locked = value[0];
      "seconds":         seconds = value;
      "ticks":           ticks = value;
      default:           $fatal(1, "unknown status %s", name);
    endcase
    #300;
  endtask

  task automatic pulse(input string name, input logic [15:0] address);
    @(posedge dp_clk);
    #1;
    case (name)
      "corr":     begin ecc_corr_count = 3'd1; ecc_addr = address; end
      "uncorr":   begin ecc_uncorr_count = 3'd1; ecc_addr = address; end
      "corr3":    begin ecc_corr_count = 3'd3; ecc_addr = address; end
      "uncorr2":  begin ecc_uncorr_count = 3'd2; ecc_addr = address; end
      "spurious": pps_spurious_pulse = 1'b1;
      "missing":  pps_missing_pulse = 1'b1;
      "step":     pps_step_pulse = 1'b1;
      "lost0":    lost_slot_pulse[0] = 1'b1;
      "lost1":    lost_slot_pulse[1] = 1'b1;
      "drop":     tbl_drop = 1'b1;
      default:    $fatal(1, "unknown pulse %s", name);
    endcase
    @(posedge dp_clk);
    #1;
    {ecc_corr_count, ecc_uncorr_count, pps_spurious_pulse, pps_missing_pulse, pps_step_pulse} = '0;
    lost_slot_pulse = '0;
    tbl_drop = 1'b0;
    #300;
  endtask

  // One-cycle parity failure in the dp_clk cycle that begins at the given time
  task automatic failure_at(input realtime begins);
    #(begins + 1.0 - $realtime);
    count_parity_failed = 1'b1;
    #10 count_parity_failed = 1'b0;
  endtask

  task automatic clear_bit8();
    logic [31:0] data [16];
    logic [31:0] result [16];
    data[0] = 32'h180;
    spi(8'h02, 16'h0004, 1, data, result);
    #200;
    if (dut.irq_status[8] !== 1'b0) fail("IRQ_STATUS bit 8 not cleared by a write of 1");
  endtask

  task automatic read_irq_status(output logic [31:0] value);
    logic [31:0] data [16];
    logic [31:0] result [16];
    spi(8'h03, 16'h0004, 1, data, result);
    value = result[0];
  endtask

  initial begin
    string       dir;
    int          fd;
    int          count;
    string       op;
    string       name;
    logic [31:0] address;
    logic [31:0] words;
    logic [31:0] value;
    logic [31:0] data [16];
    logic [31:0] result [16];
    logic [31:0] expected_cfg [22];
    logic [31:0] actual_cfg [22];

    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    fd = $fopen({dir, "/events.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%d\n", count) != 1) $fatal(1, "bad events.txt");
    for (int i = 0; i < count; i++) begin
      if ($fscanf(fd, "%s %h %h\n", name, address, value) != 3) $fatal(1, "bad event line");
      event_kind.push_back(name);
      event_a.push_back(address);
      event_b.push_back(value);
    end
    $fclose(fd);

    fd = $fopen({dir, "/ops.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%d\n", count) != 1) $fatal(1, "bad ops.txt");
    for (int n = 0; n < count; n++) begin
      if ($fscanf(fd, "%s", op) != 1) $fatal(1, "bad op %0d", n);
      case (op)
        "CTLRST": control_reset();
        "DPRST": begin
          if ($fscanf(fd, "%h", value) != 1) $fatal(1, "bad DPRST");
          if (value[0]) begin
            dp_rst = 1'b1;
            #100;
          end else begin
            @(posedge dp_clk);
            #1 dp_rst = 1'b0;
            #4;
          end
        end
        "W", "R": begin
          if ($fscanf(fd, "%h %h", address, words) != 2) $fatal(1, "bad %s", op);
          for (int i = 0; i < int'(words); i++)
            if ($fscanf(fd, "%h", data[i]) != 1) $fatal(1, "bad %s data", op);
          spi(op == "W" ? 8'h02 : 8'h03, address[15:0], int'(words), data, result);
          if (op == "R")
            for (int i = 0; i < int'(words); i++)
              if (result[i] !== data[i])
                fail($sformatf("read %h is %h, expected %h", address + i, result[i], data[i]));
        end
        "FIRST": begin
          if ($fscanf(fd, "%h", value) != 1) $fatal(1, "bad FIRST");
          if (first_cycle_reads != int'(value))
            fail($sformatf("%0d reads in the first cycle after a control soft reset, expected %0d",
                           first_cycle_reads, value));
        end
        "ST": begin
          if ($fscanf(fd, "%s %h", name, value) != 2) $fatal(1, "bad ST");
          set_status(name, int'(value));
        end
        "EV": begin
          if ($fscanf(fd, "%s %h", name, value) != 2) $fatal(1, "bad EV");
          pulse(name, value[15:0]);
        end
        "CHECK": begin
          if ($fscanf(fd, "%h", value) != 1) $fatal(1, "bad CHECK");
          for (int i = 0; i < 22; i++)
            if ($fscanf(fd, "%h", expected_cfg[i]) != 1) $fatal(1, "bad CHECK field");
          #1000;
          if (irq_n !== value[0]) fail($sformatf("irq_n is %b, expected %b", irq_n, value[0]));
          actual_cfg[0] = 32'(cfg_gain);
          actual_cfg[1] = cfg_pps_period;
          actual_cfg[2] = cfg_pps_window;
          actual_cfg[3] = 32'(cfg_pps_relock);
          actual_cfg[4] = 32'(cfg_read_point[0]);
          actual_cfg[5] = 32'(cfg_read_point[1]);
          for (int e = 0; e < 16; e++) actual_cfg[6 + e] = 32'(cfg_delay[e]);
          for (int i = 0; i < 22; i++)
            if (actual_cfg[i] !== expected_cfg[i])
              fail($sformatf("configuration field %0d is %h, expected %h", i, actual_cfg[i],
                             expected_cfg[i]));
        end
        default: $fatal(1, "unknown op %s", op);
      endcase
    end
    #2000;

    // IRQ_STATUS bit 7 after a counter close, with the close in both phases of
    // ctl_clk. The close is registered on arrival and then takes the event
    // stretcher and the level register, so bit 7 sets on the third ctl_clk edge
    // after the dp_clk edge that begins cycle C + 3. With the two clocks in
    // phase, as the PLL gives them, that is the first ctl_clk edge at or after
    // C + 8.
    for (int phase = 0; phase < 2; phase++) begin
      realtime close_time, first_edge, set_edge;
      data[0] = 32'h80;
      spi(8'h02, 16'h0004, 1, data, result);
      #500;
      if (dut.irq_status[7]) fail("IRQ_STATUS bit 7 not cleared before the close");
      @(posedge ctl_clk);
      @(posedge dp_clk);
      if (phase == 1) @(posedge dp_clk);
      close_time = $realtime;
      #1 count_closed = 1'b1;
      @(posedge dp_clk);
      #1 count_closed = 1'b0;
      #(close_time + 30.5 - $realtime);
      @(posedge ctl_clk);
      first_edge = $realtime;
      wait (dut.irq_status[7]);
      set_edge = last_ctl_edge;
      if (set_edge != first_edge + 40.0)
        fail($sformatf("IRQ_STATUS bit 7 set at the ctl_clk edge %0.1f ns after the close, expected %0.1f",
                       set_edge - close_time, first_edge + 40.0 - close_time));
      $display("close to IRQ_STATUS bit 7: ctl_clk edge %0.1f ns after the close", set_edge - close_time);
    end

    // A counter read whose answer arrives in cycle 15 or 16 after spi_read
    // gives its data, and one that arrives in cycle 17 gives 0xFFFF_FFFF and
    // BRIDGE_STATUS bit 1, and its late answer is dropped. +plant=timeout
    // expects the time-out a cycle late.
    for (int hold = 15; hold <= 17; hold++) begin
      logic [31:0] answer;
      logic [31:0] first_word;
      bit          refused;
      data[0] = 32'h3;
      spi(8'h02, 16'h0006, 1, data, result);
      answer = 32'h00C0_0000 + 32'(hold);
      table_mem[32'h0035] = answer;
      table_mem[32'h0036] = ~answer;
      // the SPI slave fetches the word after each read word too
      for (int address = 16'h0035; address <= 16'h0036; address++) begin
        event_kind.push_back("tbl_re");
        event_a.push_back(32'(address));
        event_b.push_back(0);
      end
      hold_cycles = hold;
      spi(8'h03, 16'h0035, 1, data, result);
      if (hold_cycles != 0) fail($sformatf("hold of %0d cycles: no datapath read seen", hold));
      if (arrival != hold)
        fail($sformatf("hold of %0d cycles: the answer reached the control domain in cycle %0d", hold, arrival));
      refused = hold > (plant == "timeout" ? 17 : 16);
      first_word = result[0];
      if (first_word !== (refused ? 32'hFFFF_FFFF : answer))
        fail($sformatf("answer held back %0d cycles: COUNT_PERIOD read %h, expected %h", hold, first_word,
                       refused ? 32'hFFFF_FFFF : answer));
      spi(8'h03, 16'h0006, 1, data, result);
      if (result[0] !== (refused ? 32'h2 : 32'h0))
        fail($sformatf("answer held back %0d cycles: BRIDGE_STATUS %h, expected %h", hold, result[0],
                       refused ? 32'h2 : 32'h0));

      // the next read gets its own answer, and the refusal flag stays until cleared
      for (int address = 16'h0036; address <= 16'h0037; address++) begin
        event_kind.push_back("tbl_re");
        event_a.push_back(32'(address));
        event_b.push_back(0);
      end
      spi(8'h03, 16'h0036, 1, data, result);
      if (result[0] !== ~answer)
        fail($sformatf("read after an answer held back %0d cycles: COUNT_FIRST %h, expected %h", hold, result[0],
                       ~answer));
      spi(8'h03, 16'h0006, 1, data, result);
      if (result[0] !== (refused ? 32'h2 : 32'h0))
        fail($sformatf("read after an answer held back %0d cycles: BRIDGE_STATUS %h, expected %h", hold,
                       result[0], refused ? 32'h2 : 32'h0));
      $display("answer held back %0d cycles: arrived in cycle %0d, first word %h", hold, arrival, first_word);
    end

    // IRQ_STATUS bit 8 after a parity failure seen in cycle f sets at the
    // edge of bit 7 for a close in f, with the failure in both phases of
    // ctl_clk, alone and beside a close in the same cycle. +plant=parity_edge
    // expects it a ctl_clk cycle early.
    for (int run = 0; run < 4; run++) begin
      int      phase;
      bit      with_close;
      realtime failure_time, first_edge, expected;
      string   note;
      phase      = run % 2;
      with_close = run >= 2;
      note       = with_close ? ", close in the same cycle" : "";
      data[0] = 32'h180;
      spi(8'h02, 16'h0004, 1, data, result);
      #500;
      if (dut.irq_status[8:7] !== 2'b00) fail("IRQ_STATUS bits 7 and 8 not cleared before the failure");
      set_edge[7] = -1.0;
      set_edge[8] = -1.0;
      @(posedge ctl_clk);
      @(posedge dp_clk);
      if (phase == 1) @(posedge dp_clk);
      failure_time = $realtime;
      #1;
      count_parity_failed = 1'b1;
      count_closed        = with_close;
      @(posedge dp_clk);
      #1;
      count_parity_failed = 1'b0;
      count_closed        = 1'b0;
      #(failure_time + 30.5 - $realtime);
      @(posedge ctl_clk);
      first_edge = $realtime;
      #200;
      expected = first_edge + (plant == "parity_edge" ? 20.0 : 40.0);
      if (set_edge[8] != expected)
        fail($sformatf("IRQ_STATUS bit 8 set at the ctl_clk edge %0.1f ns after the failure (phase %0d%0s), expected %0.1f",
                       set_edge[8] - failure_time, phase, note, expected - failure_time));
      if (with_close && set_edge[7] != set_edge[8])
        fail($sformatf("close and failure in one cycle: bit 7 set %0.1f ns and bit 8 %0.1f ns after it",
                       set_edge[7] - failure_time, set_edge[8] - failure_time));
      if (!with_close && set_edge[7] >= 0.0) fail("IRQ_STATUS bit 7 set by a parity failure");
      $display("parity failure to IRQ_STATUS bit 8 (phase %0d%0s): ctl_clk edge %0.1f ns after the failure",
               phase, note, set_edge[8] - failure_time);
    end

    // A clearing write of bit 8 and a failure that sets it at an edge before,
    // at and after the edge at which the write takes effect. The write is
    // started 1 ns after a ctl_clk edge, so its edge is found once and holds
    // for every later write started the same way. +plant=clear_wins expects
    // the write to win at the same edge.
    begin
      realtime start, write_offset, set_at;
      logic [31:0] status;
      @(posedge ctl_clk);
      #1;
      start = $realtime;
      clear_edge = -1.0;
      clear_bit8();
      write_offset = clear_edge - start;
      if (clear_edge < 0.0) fail("no clearing write of IRQ_STATUS seen");
      for (int offset = -1; offset <= 1; offset++) begin
        bit expect_set;
        clear_bit8();
        set_edge[8] = -1.0;
        clear_edge  = -1.0;
        @(posedge ctl_clk);
        #1;
        start  = $realtime;
        set_at = start + write_offset + 20.0 * offset;

        // a failure in the dp_clk cycle that begins 2 ns after a ctl_clk
        // edge Y sets bit 8 at Y + 80
        data[0] = 32'h100;
        fork
          spi(8'h02, 16'h0004, 1, data, result);
          failure_at(set_at - 78.0);
        join
        #200;
        if (clear_edge != start + write_offset)
          fail($sformatf("clearing write took effect %0.1f ns after its start, expected %0.1f",
                         clear_edge - start, write_offset));
        if (set_edge[8] != set_at)
          fail($sformatf("bit 8 set %0.1f ns from the clearing edge, expected %0.1f", set_edge[8] - clear_edge,
                         set_at - clear_edge));
        read_irq_status(status);
        expect_set = offset != -1 && !(plant == "clear_wins" && offset == 0);
        if (status[8] !== expect_set)
          fail($sformatf("failure setting bit 8 %0d ctl_clk cycles from a clearing write: IRQ_STATUS %h, bit 8 expected %b",
                         offset, status, expect_set));
        $display("failure setting bit 8 %0d ctl_clk cycles from its clearing write: IRQ_STATUS bit 8 reads %b",
                 offset, status[8]);
      end
    end

    // Control soft reset with bit 8 set: cleared, and a failure seen in a
    // cycle that begins 1,500 ns after the arrival sets it 1,640 ns after the
    // arrival, one 1,490 ns after leaves it clear. +plant=soft_window expects
    // the earlier failure to set it too.
    for (int late = 1; late >= 0; late--) begin
      realtime failure_time;
      logic [31:0] status;
      bit expect_set;
      clear_bit8();
      @(posedge dp_clk);
      failure_at($realtime + 100.0);
      #300;
      if (dut.irq_status[8] !== 1'b1) fail("IRQ_STATUS bit 8 not set before the control soft reset");
      event_kind.push_back("soft");
      event_a.push_back(32'h20);
      event_b.push_back(0);
      soft_arrival = -1.0;
      data[0] = 32'h20;
      fork
        spi(8'h02, 16'h0002, 1, data, result);
        begin
          wait (soft_arrival >= 0.0);
          set_edge[8] = -1.0;

          // the dp_clk cycle that begins with the arrival's edge starts 2 ns after it
          failure_time = soft_arrival + 2.0 + (late ? 1500.0 : 1490.0);
          failure_at(failure_time);
        end
      join
      #(soft_arrival + 1600.0 - $realtime);
      if (dut.irq_status !== '0) fail($sformatf("IRQ_STATUS %h during the control soft reset", dut.irq_status));
      #(soft_arrival + 2500.0 - $realtime);
      expect_set = late || plant == "soft_window";
      if (dut.irq_status[8] !== expect_set)
        fail($sformatf("failure %0.0f ns after a control soft reset's arrival: bit 8 is %b, expected %b",
                       failure_time - soft_arrival - 2.0, dut.irq_status[8], expect_set));
      if (late && set_edge[8] != soft_arrival + 1640.0)
        fail($sformatf("failure 1,500 ns after a control soft reset's arrival: bit 8 set %0.1f ns after it, expected 1640",
                       set_edge[8] - soft_arrival));
      read_irq_status(status);
      if (status[8] !== expect_set)
        fail($sformatf("IRQ_STATUS %h after a control soft reset and a failure %0.0f ns after its arrival",
                       status, failure_time - soft_arrival - 2.0));
      if (status[8])
        $display("failure %0.0f ns after a control soft reset's arrival: bit 8 set %0.1f ns after the arrival",
                 failure_time - soft_arrival - 2.0, set_edge[8] - soft_arrival);
      else
        $display("failure %0.0f ns after a control soft reset's arrival: bit 8 reads 0",
                 failure_time - soft_arrival - 2.0);
    end

    // Datapath reset rising in cycle t, which begins on a ctl_clk edge: a
    // failure seen from t - 4 to t + 1 sets bit 8 at its usual edge, since the
    // event registers are not on the datapath reset. +plant=reset_window
    // expects t - 3 to leave it clear.
    for (int lead = 4; lead >= -1; lead--) begin
      realtime reset_time, failure_time;
      bit expect_set;
      clear_bit8();
      set_edge[8] = -1.0;
      @(posedge ctl_clk);
      reset_time   = $realtime + 100.0 + 2.0;
      failure_time = reset_time - 10.0 * lead;
      fork
        failure_at(failure_time);
        begin
          #(reset_time + 1.0 - $realtime);
          dp_rst = 1'b1;
          #200;
          @(posedge dp_clk);
          #1 dp_rst = 1'b0;
        end
      join
      #400;
      expect_set = !(plant == "reset_window" && lead == 3);
      if (dut.irq_status[8] !== expect_set)
        fail($sformatf("failure seen in t - %0d with dp_rst rising in t: bit 8 is %b, expected %b", lead,
                       dut.irq_status[8], expect_set));
      // the failure begins 2 ns after a ctl_clk edge for even leads and 12 ns after for odd ones
      if (expect_set && set_edge[8] != failure_time + (lead % 2 == 0 ? 78.0 : 88.0))
        fail($sformatf("failure seen in t - %0d: bit 8 set %0.1f ns after it, expected %0.1f", lead,
                       set_edge[8] - failure_time, lead % 2 == 0 ? 78.0 : 88.0));
      $display("failure seen %0d cycles from t, with dp_rst rising in t: bit 8 is %b", -lead, dut.irq_status[8]);
    end

    if (event_kind.size() != 0) fail($sformatf("%0d strobes missing, next %s %h %h",
                                     event_kind.size(), event_kind[0], event_a[0], event_b[0]));
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS: %0d operations", count);
    $finish;
  end

endmodule
