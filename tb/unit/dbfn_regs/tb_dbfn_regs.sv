// dbfn_regs testbench: SPI master, dbfn_spi_slave and dbfn_regs, with a table owner model
`timescale 1ns / 1ps

module tb_dbfn_regs;

  parameter int SAMPLES = 16;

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
    if (flip_case) begin
      if (tbl_we) begin
        seen_kind.push_back("tbl_we");
        seen_a.push_back(32'(tbl_addr));
        seen_b.push_back(tbl_wdata);
      end
      if (tbl_re) begin
        seen_kind.push_back("tbl_re");
        seen_a.push_back(32'(tbl_addr));
        seen_b.push_back(0);
      end
    end else begin
      if (tbl_we) strobe("tbl_we", 32'(tbl_addr), tbl_wdata);
      if (tbl_re) strobe("tbl_re", 32'(tbl_addr), 0);
    end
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

  // Upset plants
  localparam logic [15:0] UPSET_STATUS = 16'h0007;

  function automatic logic [224:0] cfg_outputs();
    logic [224:0] word;
    word[9:0] = cfg_gain;
    for (int e = 0; e < 16; e++) word[10 + 8 * e +: 8] = cfg_delay[e];
    for (int l = 0; l < 2; l++) word[138 + 2 * l +: 2] = cfg_read_point[l];
    word[173:142] = cfg_pps_period;
    word[205:174] = cfg_pps_window;
    word[213:206] = cfg_pps_relock;
    word[224:214] = cfg_count_blocks;
    return word;
  endfunction

  function automatic string cfg_field(int b);
    if (b < 10)  return "gain";
    if (b < 138) return $sformatf("delay[%0d]", (b - 10) / 8);
    if (b < 142) return $sformatf("read_point[%0d]", (b - 138) / 2);
    if (b < 174) return "pps_period";
    if (b < 206) return "pps_window";
    if (b < 214) return "pps_relock";
    return "count_blocks";
  endfunction

  task automatic write_word(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data [16];
    logic [31:0] result [16];
    data[0] = value;
    spi(8'h02, address, 1, data, result);
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] data [16];
    logic [31:0] result [16];
    spi(8'h03, address, 1, data, result);
    value = result[0];
  endtask

  task automatic expect_strobe(input string kind, input logic [31:0] a, input logic [31:0] b);
    event_kind.push_back(kind);
    event_a.push_back(a);
    event_b.push_back(b);
  endtask

  task automatic table_write(input logic [15:0] address, input logic [31:0] value);
    expect_strobe("tbl_we", 32'(address), value);
    write_word(address, value);
  endtask

  task automatic expect_register(input string what, input logic [15:0] address, input logic [31:0] value);
    logic [31:0] got;
    read_word(address, got);
    if (got !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, got, value));
  endtask

  // Every copy of every bit of the datapath configuration, each flipped alone
  // one ns after a dp_clk edge: outvoted at once and rewritten at the next edge
  task automatic plant_cfg_flips();
    logic [224:0] expected_word;
    int           flips = 0;
    int           failures = 0;
    write_word(16'h0008, 32'h2A5);
    write_word(16'h0015, 32'hC3);
    write_word(16'h0021, 32'h1);
    write_word(16'h0044, 32'h5A);
    write_word(16'h0039, 32'h555);
    #1000;
    @(posedge dp_clk);
    #1;
    expected_word = cfg_outputs();
    for (int copy = 0; copy < 3; copy++) begin
      for (int b = 0; b < 225; b++) begin
        bit bad;
        case (copy)
          0: dut.u_cfg_vote.copy_a[b] = !dut.u_cfg_vote.copy_a[b];
          1: dut.u_cfg_vote.copy_b[b] = !dut.u_cfg_vote.copy_b[b];
          default: dut.u_cfg_vote.copy_c[b] = !dut.u_cfg_vote.copy_c[b];
        endcase
        flips++;
        #1;
        bad = cfg_outputs() !== expected_word;
        @(posedge dp_clk);
        #1;
        bad = bad || cfg_outputs() !== expected_word || dut.u_cfg_vote.copy_a !== expected_word
              || dut.u_cfg_vote.copy_b !== expected_word || dut.u_cfg_vote.copy_c !== expected_word;
        if (bad) begin
          failures++;
          if (failures <= 5)
            fail($sformatf("flip of copy %0d bit %0d (%s) reached the cfg outputs or stayed in its copy", copy, b,
                           cfg_field(b)));
          dut.u_cfg_vote.copy_a = expected_word;
          dut.u_cfg_vote.copy_b = expected_word;
          dut.u_cfg_vote.copy_c = expected_word;
        end
      end
    end
    $display("cfg copies: %0d single flips, %0d reached an output", flips, failures);
  endtask

  // A flip in one copy every cycle while a configuration write crosses: the
  // delay output shows the old value and then the new one, nothing else
  task automatic plant_cfg_flips_in_transfer();
    logic [7:0] seen [$];
    int         cycle = 0;
    bit         writing = 1'b1;
    logic [31:0] data [16];
    logic [31:0] result [16];
    data[0] = 32'h3C;
    fork
      begin
        spi(8'h02, 16'h0015, 1, data, result);
        #2000;
        writing = 1'b0;
      end
      while (writing) begin
        int b;
        @(posedge dp_clk);
        #1;
        if (seen.size() == 0 || seen[$] !== cfg_delay[5]) seen.push_back(cfg_delay[5]);
        b = 10 + 8 * 5 + cycle % 8;
        case (cycle % 3)
          0: dut.u_cfg_vote.copy_a[b] = !dut.u_cfg_vote.copy_a[b];
          1: dut.u_cfg_vote.copy_b[b] = !dut.u_cfg_vote.copy_b[b];
          default: dut.u_cfg_vote.copy_c[b] = !dut.u_cfg_vote.copy_c[b];
        endcase
        cycle++;
      end
    join
    @(posedge dp_clk);
    #1;
    if (seen[$] !== cfg_delay[5]) seen.push_back(cfg_delay[5]);
    if (seen.size() != 2 || seen[0] !== 8'hC3 || seen[1] !== 8'h3C)
      fail($sformatf("cfg_delay[5] under flips across its write took %0d values, from %h to %h, expected c3 then 3c",
                     seen.size(), seen[0], seen[$]));
    $display("cfg_delay[5] under a flip every cycle across its write: %0d values, %0d flips", seen.size(), cycle);
  endtask

  // A flip of the control copy of GAIN (16 read as 272) is seen by a read back
  // and reaches cfg_gain only with the next configuration write
  task automatic plant_control_flip();
    logic [31:0] value;
    write_word(16'h0008, 32'd16);
    #1000;
    if (cfg_gain !== 10'd16) fail($sformatf("cfg_gain %0d after a write of 16", cfg_gain));
    @(negedge ctl_clk);
    dut.gain[8] = !dut.gain[8];
    read_word(16'h0008, value);
    if (value !== 32'd272) fail($sformatf("GAIN with its bit 8 flipped reads %0d, expected 272", value));
    for (int wait_us = 0; wait_us < 10; wait_us++) begin
      #1000;
      if (cfg_gain !== 10'd16) fail($sformatf("cfg_gain %0d %0d us after a flip of the control copy, expected 16",
                                              cfg_gain, wait_us + 1));
    end
    write_word(16'h0044, 32'h5A);
    #1000;
    if (cfg_gain !== 10'd272) fail($sformatf("cfg_gain %0d after the next configuration write, expected 272",
                                             cfg_gain));
    $display("GAIN control copy flipped to 272: read back %0d, cfg_gain %0d after the next write", value, cfg_gain);
    write_word(16'h0008, 32'd16);
  endtask

  // UPSET_STATUS: set by each event, cleared by a write of 1, kept by a write
  // of 0, and IRQ_STATUS bit 9 with irq_n through IRQ_ENABLE bit 9
  realtime upset_set_edge [10];
  logic [9:0] upset_before = '0;
  realtime upset_clear_edge = -1.0;

  always @(posedge ctl_clk) begin
    #0.5;
    for (int b = 0; b < 10; b++)
      if (dut.upset_status[b] === 1'b1 && upset_before[b] !== 1'b1) upset_set_edge[b] = $realtime - 0.5;
    upset_before = dut.upset_status;
  end

  always @(negedge ctl_clk)
    if (dut.spi_write === 1'b1 && dut.wr_addr == UPSET_STATUS) upset_clear_edge = $realtime + 10.0;

  task automatic upset_pulse_at(input int b, input realtime begins);
    #(begins + 1.0 - $realtime);
    upset_event[b] = 1'b1;
    #10 upset_event[b] = 1'b0;
  endtask

  task automatic check_upset_status();
    int bits [8] = '{0, 1, 4, 5, 6, 7, 8, 9};
    logic [31:0] value;
    write_word(16'h0005, 32'h200);
    foreach (bits[k]) begin
      int b;
      b = bits[k];
      write_word(UPSET_STATUS, 32'h3FF);
      write_word(16'h0004, 32'h3FF);
      expect_register("UPSET_STATUS expected_word an event", UPSET_STATUS, 32'h0);
      if (irq_n !== 1'b1) fail("irq_n low with IRQ_STATUS clear");
      @(posedge dp_clk);
      upset_pulse_at(b, $realtime);
      #500;
      expect_register($sformatf("UPSET_STATUS after event %0d", b), UPSET_STATUS, 32'(1) << b);
      read_word(16'h0004, value);
      if (value[9] !== 1'b1) fail($sformatf("IRQ_STATUS %h after UPSET_STATUS bit %0d rose", value, b));
      if (irq_n !== 1'b0) fail($sformatf("irq_n high with UPSET_STATUS bit %0d and IRQ_ENABLE bit 9", b));
      write_word(UPSET_STATUS, ~(32'(1) << b));
      expect_register($sformatf("UPSET_STATUS bit %0d after writing 1 to every other bit", b), UPSET_STATUS,
                      32'(1) << b);
      write_word(UPSET_STATUS, 32'(1) << b);
      expect_register($sformatf("UPSET_STATUS bit %0d after writing 1 to it", b), UPSET_STATUS, 32'h0);
      read_word(16'h0004, value);
      if (value[9] !== 1'b1) fail("IRQ_STATUS bit 9 cleared by a write to UPSET_STATUS");
    end
    write_word(16'h0004, 32'h200);
    #200;
    if (irq_n !== 1'b1) fail("irq_n low after IRQ_STATUS bit 9 was cleared");
    $display("UPSET_STATUS: events 0, 1 and 4 to 9 each set their bit and IRQ_STATUS bit 9");
  endtask

  // An event that sets its bit at the edge at which a clearing write takes
  // effect leaves it set. The write's edge and the event's delay are measured
  // first, then the event is placed a cycle expected_word, at and after that edge.
  task automatic check_upset_clear_race();
    realtime start, write_offset, latency, set_at;
    logic [31:0] value;
    write_word(UPSET_STATUS, 32'h3FF);
    @(posedge ctl_clk);
    upset_set_edge[4] = -1.0;
    @(posedge dp_clk);
    start = $realtime;
    upset_pulse_at(4, start + 10.0);
    #500;
    latency = upset_set_edge[4] - (start + 10.0);
    if (upset_set_edge[4] < 0.0) begin
      fail("UPSET_STATUS bit 4 never set");
      return;
    end
    @(posedge ctl_clk);
    #1;
    start = $realtime;
    upset_clear_edge = -1.0;
    write_word(UPSET_STATUS, 32'h10);
    write_offset = upset_clear_edge - start;
    if (upset_clear_edge < 0.0) fail("no clearing write of UPSET_STATUS seen");
    for (int offset = -1; offset <= 1; offset++) begin
      bit expect_set;
      write_word(UPSET_STATUS, 32'h3FF);
      upset_set_edge[4] = -1.0;
      upset_clear_edge  = -1.0;
      @(posedge ctl_clk);
      #1;
      start  = $realtime;
      set_at = start + write_offset + 20.0 * offset;
      fork
        write_word(UPSET_STATUS, 32'h10);
        upset_pulse_at(4, set_at - latency);
      join
      #200;
      if (upset_clear_edge != start + write_offset)
        fail($sformatf("UPSET_STATUS clearing write took effect %0.1f ns after its start, expected %0.1f",
                       upset_clear_edge - start, write_offset));
      if (upset_set_edge[4] != set_at)
        fail($sformatf("UPSET_STATUS bit 4 set %0.1f ns from the clearing edge, expected %0.1f",
                       upset_set_edge[4] - upset_clear_edge, set_at - upset_clear_edge));
      read_word(UPSET_STATUS, value);
      expect_set = offset != -1;
      if (value[4] !== expect_set)
        fail($sformatf("event setting UPSET_STATUS bit 4 %0d ctl_clk cycles from a clearing write: reads %h",
                       offset, value));
      $display("event setting UPSET_STATUS bit 4 %0d ctl_clk cycles from its clearing write: bit 4 reads %b",
               offset, value[4]);
    end
    write_word(UPSET_STATUS, 32'h3FF);
  endtask

  // The control soft reset clears UPSET_STATUS and IRQ_STATUS bit 9
  task automatic check_upset_soft_reset();
    logic [31:0] value;
    for (int b = 0; b < 10; b++)
      if (b != 2 && b != 3) begin
        @(posedge dp_clk);
        upset_pulse_at(b, $realtime);
      end
    #500;
    expect_register("UPSET_STATUS with every event", UPSET_STATUS, 32'h3F3);
    expect_strobe("soft", 32'h20, 0);
    write_word(16'h0002, 32'h20);
    #3000;
    expect_register("UPSET_STATUS after a control soft reset", UPSET_STATUS, 32'h0);
    read_word(16'h0004, value);
    if (value[9] !== 1'b0) fail($sformatf("IRQ_STATUS %h after a control soft reset", value));
    $display("control soft reset: UPSET_STATUS and IRQ_STATUS bit 9 cleared");
  endtask

  // Bridge plants. While a flip case runs the datapath strobes are recorded
  // rather than matched, and each case then counts its own.
  bit          flip_case = 1'b0;
  string       seen_kind [$];
  logic [31:0] seen_a [$];
  logic [31:0] seen_b [$];

  localparam logic [15:0] PROBE_ADDR = 16'h1390;
  localparam logic [31:0] PROBE_WORD = 32'h5A5A_0F0F;

  // Legal states of each end, as coded in dbfn_regs
  localparam logic [2:0] CTL_IDLE    = 3'b000;
  localparam logic [2:0] CTL_REQUEST = 3'b011;
  localparam logic [2:0] CTL_RELEASE = 3'b110;
  localparam logic [3:0] DP_CLEAR      = 4'b0000;
  localparam logic [3:0] DP_IDLE       = 4'b0110;
  localparam logic [3:0] DP_TABLE_READ = 4'b1010;
  localparam logic [3:0] DP_ACK        = 4'b0011;

  // The control end gives up after 2,048 ctl_clk cycles
  localparam realtime CTL_EXPIRY = 2048 * 20.0;

  // Time-outs. A transfer that the bridge never ends, or a wait that is never
  // met, ends the run at once with a failure, rather than leaving it to run
  // until the CI limit. No legal transfer keeps the control end out of idle
  // past its watchdog, and the whole run takes about 3 ms.
  localparam int      TRANSFER_LIMIT = 2048 + 16;
  localparam realtime RUN_LIMIT      = 10.0e6;

  task automatic abandon_run(input string message);
    $display("FAILURE: %s, at %0.2f us with %0d errors before it", message, $realtime / 1000.0, errors);
    $fatal(1);
  endtask

  int busy_cycles = 0;

  always @(posedge ctl_clk) begin
    busy_cycles = !ctl_rst && dut.bridge_state !== CTL_IDLE ? busy_cycles + 1 : 0;
    if (busy_cycles == TRANSFER_LIMIT)
      abandon_run($sformatf("bridge control end out of idle for %0d ctl_clk cycles, a transfer that never ends",
                            TRANSFER_LIMIT));
  end

  initial begin
    #(RUN_LIMIT);
    abandon_run($sformatf("run not ended after %0.1f ms", RUN_LIMIT / 1.0e6));
  end

  task automatic bridge_status_clear();
    write_word(UPSET_STATUS, 32'h3FF);
    write_word(16'h0004, 32'h3FF);
    write_word(16'h0006, 32'h7);
  endtask

  // The probe word is read until it comes back right, within the bound
  task automatic await_answers(input string what, input realtime flipped, input realtime bound);
    logic [31:0] value;
    int          refused = 0;
    bit          answered = 1'b0;
    while (!answered && $realtime < flipped + bound + 4000.0) begin
      read_word(PROBE_ADDR, value);
      if (value === PROBE_WORD) answered = 1'b1;
      else if (value === 32'hFFFF_FFFF) refused++;
      else fail($sformatf("%s: probe read answered %h", what, value));
    end
    if (!answered)
      fail($sformatf("%s: bridge still refusing %0.2f us after the flip", what, ($realtime - flipped) / 1000.0));
    else if (refused != 0)
      $display("%s: %0d probe reads refused, answering %0.2f us after the flip", what, refused,
               ($realtime - flipped) / 1000.0);
  endtask

  task automatic flip_flop(input string target, input int index);
    case (target)
      "control state":  dut.bridge_state[index] = !dut.bridge_state[index];
      "datapath state": dut.dp_state[index] = !dut.dp_state[index];
      "request sync 1": dut.u_req_sync.sync_meta[0] = !dut.u_req_sync.sync_meta[0];
      "request sync 2": dut.u_req_sync.sync_hold[0] = !dut.u_req_sync.sync_hold[0];
      "acknowledge sync 1": dut.u_ack_sync.sync_meta[0] = !dut.u_ack_sync.sync_meta[0];
      "acknowledge sync 2": dut.u_ack_sync.sync_hold[0] = !dut.u_ack_sync.sync_hold[0];
      default: $fatal(1, "unknown flip target %s", target);
    endcase
  endtask

  // One flip into a flop of one end while the other end is in the given
  // state. A transfer in flight is made once, or lost with an UPSET_STATUS or
  // BRIDGE_STATUS bit; a read gives its own word or is refused with
  // BRIDGE_STATUS bit 1; no other transfer is made; the bridge answers again
  // within the control end's expiry; a state flip sets its end's
  // UPSET_STATUS bit, since every state is two flips from the others, and a
  // synchronizer flip sets nothing. A datapath end that aborts under a
  // waiting request holds until the control end gives up, which sets bit 2
  // as well.
  int bridge_flips = 0;

  task automatic bridge_case(input string target, input int index, input string scenario, input int serial);
    string       what;
    bit          control_side;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] result;
    logic [31:0] bridge_status;
    logic [31:0] upset;
    logic [31:0] irq;
    realtime     flipped = -1.0;
    int          writes = 0;
    int          reads = 0;
    control_side = target == "control state" || target == "acknowledge sync 1" || target == "acknowledge sync 2";
    what = $sformatf("%s bit %0d flipped, %s", target, index, scenario);
    address = 16'h13A0 + 16'(serial % 64);
    value   = 32'hB000_0000 + 32'(serial);

    // the last transfer before each case is a write, so a replay would show
    table_write(16'h139F, 32'hA000_0000 + 32'(serial));
    #500;
    seen_kind.delete();
    seen_a.delete();
    seen_b.delete();
    flip_case = 1'b1;
    if (scenario == "datapath end clearing") begin
      shadow_ready = 1'b0;
      dp_rst = 1'b1;
      #200;
    end

    fork
      if (scenario == "datapath end reading a table" || scenario == "control end requesting a read") begin
        read_word(PROBE_ADDR, result);
      end else if (scenario != "both ends idle") begin
        write_word(address, value);
      end
      begin
        if (scenario == "both ends idle") begin
          @(posedge (control_side ? ctl_clk : dp_clk));
        end else if (control_side) begin
          logic [3:0] dp_target;
          dp_target = scenario == "datapath end clearing" ? DP_CLEAR :
                      scenario == "datapath end reading a table" ? DP_TABLE_READ : DP_ACK;
          do begin
            @(posedge dp_clk);
            #1;
          end while (dut.dp_state !== dp_target || (dp_target == DP_CLEAR && dut.bridge_state !== CTL_REQUEST));
          @(posedge ctl_clk);
          if (dut.dp_state !== dp_target) fail($sformatf("%s: the datapath end left its state before the flip", what));
        end else begin
          logic [2:0] ctl_target;
          ctl_target = scenario == "control end releasing a write" ? CTL_RELEASE : CTL_REQUEST;
          do begin
            @(posedge ctl_clk);
            #1;
          end while (dut.bridge_state !== ctl_target);
          @(posedge dp_clk);
          if (dut.bridge_state !== ctl_target) fail($sformatf("%s: the control end left its state before the flip",
                                                              what));
        end
        #1;
        flip_flop(target, index);
        flipped = $realtime;
        bridge_flips++;
        if (scenario == "datapath end clearing") begin
          #1000;
          @(posedge dp_clk);
          #1 dp_rst = 1'b0;
          #2000;
          shadow_ready = 1'b1;
        end
      end
    join
    #1000;

    // the transfer in flight
    read_word(16'h0006, bridge_status);
    read_word(UPSET_STATUS, upset);
    foreach (seen_kind[k]) begin
      if (seen_kind[k] == "tbl_we" && seen_a[k] == 32'(address) && seen_b[k] == value) writes++;
      else if (seen_kind[k] == "tbl_re" && seen_a[k] == 32'(PROBE_ADDR)) reads++;
      else if (seen_kind[k] != "tbl_re")
        fail($sformatf("%s: %s %h %h made at the datapath", what, seen_kind[k], seen_a[k], seen_b[k]));
    end
    if (scenario == "datapath end reading a table" || scenario == "control end requesting a read") begin
      if (reads > 1) fail($sformatf("%s: the read made %0d times", what, reads));
      if (result !== PROBE_WORD && !(result === 32'hFFFF_FFFF && bridge_status[1]))
        fail($sformatf("%s: read answered %h with BRIDGE_STATUS %h", what, result, bridge_status));
    end else if (scenario != "both ends idle") begin
      if (writes > 1) fail($sformatf("%s: the write made %0d times", what, writes));
      if (writes == 0 && upset[3:2] == 0 && !bridge_status[0])
        fail($sformatf("%s: the write lost with UPSET_STATUS %h and BRIDGE_STATUS %h", what, upset, bridge_status));
    end

    // the bridge afterwards, with no write made meanwhile
    seen_kind.delete();
    await_answers(what, flipped, CTL_EXPIRY);
    foreach (seen_kind[k])
      if (seen_kind[k] != "tbl_re") fail($sformatf("%s: %s %h %h made later", what, seen_kind[k], seen_a[k], seen_b[k]));
    flip_case = 1'b0;

    read_word(UPSET_STATUS, upset);
    read_word(16'h0004, irq);
    if (target == "control state" && upset !== 32'h4
        || target == "datapath state" && (upset[3] !== 1'b1 || (upset & ~32'hC) != 0)
        || target != "control state" && target != "datapath state" && upset !== 32'h0)
      fail($sformatf("%s: UPSET_STATUS %h", what, upset));
    if (irq[9] !== (upset != 0) || irq_n !== !(upset != 0))
      fail($sformatf("%s: UPSET_STATUS %h, IRQ_STATUS %h, irq_n %b", what, upset, irq, irq_n));
    $display("%s: write made %0d times, read answered %h, BRIDGE_STATUS %h, UPSET_STATUS %h", what, writes,
             result, bridge_status, upset);
    bridge_status_clear();
  endtask

  task automatic bridge_flips_all();
    string control_scenarios [4] = '{"both ends idle", "datapath end clearing", "datapath end reading a table",
                                     "datapath end acknowledging a write"};
    string datapath_scenarios [3] = '{"both ends idle", "control end requesting a read",
                                      "control end releasing a write"};
    string control_targets [3] = '{"control state", "acknowledge sync 1", "acknowledge sync 2"};
    string datapath_targets [3] = '{"datapath state", "request sync 1", "request sync 2"};
    int    serial = 0;
    table_write(PROBE_ADDR, PROBE_WORD);
    write_word(16'h0005, 32'h200);
    bridge_status_clear();
    foreach (control_targets[t])
      for (int index = 0; index < (t == 0 ? 3 : 1); index++)
        foreach (control_scenarios[s]) bridge_case(control_targets[t], index, control_scenarios[s], serial++);
    foreach (datapath_targets[t])
      for (int index = 0; index < (t == 0 ? 4 : 1); index++)
        foreach (datapath_scenarios[s]) bridge_case(datapath_targets[t], index, datapath_scenarios[s], serial++);
    $display("bridge: %0d flips", bridge_flips);
  endtask

  // Longest legal runs. A write held through two datapath resets, 18.4 us,
  // with the top bit of the control end's count flipped as it starts, and a
  // table read that its owner leaves unanswered; neither may trip a watchdog.
  task automatic bridge_legal_runs();
    realtime held;
    logic [31:0] value;
    shadow_ready = 1'b0;
    dp_rst = 1'b1;
    #200;
    held = $realtime;
    fork
      table_write(16'h1396, 32'h3333_0001);
      begin
        wait (dut.bridge_state === CTL_REQUEST);
        @(posedge ctl_clk);
        #1 dut.bridge_watch[10] = !dut.bridge_watch[10];
      end
    join
    for (int reset = 0; reset < 2; reset++) begin
      #(held + 9200.0 * reset + 4000.0 - $realtime);
      @(posedge dp_clk);
      #1 dp_rst = 1'b0;
      #(held + 9200.0 * (reset + 1) - $realtime);
      if (reset == 0) dp_rst = 1'b1;
    end
    shadow_ready = 1'b1;
    #2000;
    expect_strobe("tbl_re", 32'h1396, 0);
    expect_strobe("tbl_re", 32'h1397, 0);
    expect_register("write held 18.4 us through two datapath resets", 16'h1396, 32'h3333_0001);
    read_word(UPSET_STATUS, value);
    if (value !== 32'h0) fail($sformatf("UPSET_STATUS %h after a write held 18.4 us", value));
    $display("write held 18.4 us through two datapath resets, its watchdog's top bit flipped: UPSET_STATUS %h", value);

    table_silent = 1'b1;
    expect_strobe("tbl_re", 32'h1396, 0);
    expect_strobe("tbl_re", 32'h1397, 0);
    expect_register("table read left unanswered", 16'h1396, 32'h0);
    table_silent = 1'b0;
    read_word(UPSET_STATUS, value);
    if (value !== 32'h0) fail($sformatf("UPSET_STATUS %h after a table read left unanswered", value));
    $display("table read left unanswered by its owner: UPSET_STATUS %h", value);
  endtask

  // Expiries. A write waits through a datapath reset held for 45 us, and the
  // control end gives up after 2,048 ctl_clk cycles; the request seen high at
  // the datapath end for 25 us keeps it acknowledging until it gives up after
  // 2,048 dp_clk cycles. Each sets its UPSET_STATUS bit and IRQ_STATUS bit 9.
  realtime expiry_start;

  task automatic bridge_expiries();
    logic [31:0] value;
    logic [31:0] irq;
    realtime     set_at;
    flip_case = 1'b1;
    seen_kind.delete();
    shadow_ready = 1'b0;
    dp_rst = 1'b1;
    #200;
    fork
      write_word(16'h1398, 32'h4444_0001);
      begin
        wait (dut.bridge_state === CTL_REQUEST);
        @(posedge ctl_clk);
        expiry_start = $realtime;
      end
    join
    #(expiry_start + 45000.0 - $realtime);
    set_at = upset_set_edge[2];
    @(posedge dp_clk);
    #1 dp_rst = 1'b0;
    #2000;
    shadow_ready = 1'b1;
    await_answers("control end held 45 us", expiry_start, 50000.0);
    read_word(UPSET_STATUS, value);
    read_word(16'h0004, irq);
    if (set_at - expiry_start < 2040 * 20.0 || set_at - expiry_start > 2056 * 20.0)
      fail($sformatf("control-end expiry %0.0f ctl_clk cycles after the request, expected 2,048",
                     (set_at - expiry_start) / 20.0));
    if (value !== 32'h4 || irq[9] !== 1'b1 || irq_n !== 1'b0)
      fail($sformatf("control end held 45 us: UPSET_STATUS %h, IRQ_STATUS %h, irq_n %b", value, irq, irq_n));
    $display("control end held 45 us: expired %0.0f ctl_clk cycles after its request, UPSET_STATUS %h",
             (set_at - expiry_start) / 20.0, value);
    flip_case = 1'b0;
    bridge_status_clear();

    flip_case = 1'b1;
    fork
      write_word(16'h1399, 32'h4444_0002);
      begin
        wait (dut.dp_state === DP_ACK);
        @(posedge dp_clk);
        expiry_start = $realtime;
        force dut.u_req_sync.sync_hold = 1'b1;
        #25000;
        release dut.u_req_sync.sync_hold;
      end
    join
    set_at = upset_set_edge[3];
    await_answers("datapath end held 25 us", expiry_start, 30000.0);
    read_word(UPSET_STATUS, value);
    read_word(16'h0004, irq);
    if (set_at - expiry_start < 2040 * 10.0 || set_at - expiry_start > 2048 * 10.0 + 200.0)
      fail($sformatf("datapath-end expiry %0.0f dp_clk cycles after it acknowledged, expected 2,048",
                     (set_at - expiry_start) / 10.0));
    if (value !== 32'h8 || irq[9] !== 1'b1 || irq_n !== 1'b0)
      fail($sformatf("datapath end held 25 us: UPSET_STATUS %h, IRQ_STATUS %h, irq_n %b", value, irq, irq_n));
    $display("datapath end held 25 us: expired %0.0f dp_clk cycles after it acknowledged, UPSET_STATUS %h",
             (set_at - expiry_start) / 10.0, value);
    flip_case = 1'b0;
    bridge_status_clear();
  endtask

  // Queue-full case as single writes: a datapath reset with shadow_ready held
  // low, six single writes to 0x1200..0x1205, BRIDGE_STATUS read, a seventh
  // single write to 0x1206, then the reads and control writes of the burst
  // form before the datapath comes back. The first write waits in the bridge
  // for about 48 us, longer than the control end's 2,048 cycles, so its
  // watchdog gives that transfer up and sets UPSET_STATUS bit 2 and
  // BRIDGE_STATUS bits 2 and 3. Five writes wait and the sixth and seventh
  // are refused, BRIDGE_STATUS keeping 0x1205.
  // Whether the given-up write and the four queued behind it land is not
  // specified, so they are reported, each checked to land at most once, in
  // order and as its read back shows.
  task automatic queue_full_single_writes();
    logic [31:0] value;
    logic [31:0] irq;
    logic [31:0] upset;
    realtime     request_at;
    realtime     ready_at;
    realtime     set_at;
    int          landed [7];
    string       outcome;
    write_word(16'h0005, 32'h200);
    bridge_status_clear();
    flip_case = 1'b1;
    seen_kind.delete();
    seen_a.delete();
    seen_b.delete();
    upset_set_edge[2] = -1.0;

    dp_rst = 1'b1;
    #100;
    shadow_ready = 1'b0;
    #300;
    fork
      for (int k = 0; k < 6; k++) write_word(16'h1200 + 16'(k), 32'h5100_0000 + 32'(k));
      begin
        wait (dut.bridge_state === CTL_REQUEST);
        @(posedge ctl_clk);
        request_at = $realtime;
      end
    join
    expect_register("six single writes held", 16'h0006, 32'h1205_0001);
    write_word(16'h1206, 32'h5100_0006);
    expect_register("seventh single write held", 16'h0006, 32'h1205_0001);
    read_word(16'h1207, value);
    if (value !== 32'hFFFF_FFFF) fail($sformatf("datapath read while held answered %h", value));
    expect_register("read refused while held", 16'h0006, 32'h1205_0003);
    write_word(16'h0008, 32'h155);
    expect_register("ID while held", 16'h0000, 32'hDBF0_0001);
    expect_register("GAIN while held", 16'h0008, 32'h155);
    @(posedge dp_clk);
    #1 dp_rst = 1'b0;
    #4;
    expect_register("ID after the release", 16'h0000, 32'hDBF0_0001);
    write_word(16'h0008, 32'h156);
    shadow_ready = 1'b1;
    ready_at = $realtime;
    #300;
    set_at = upset_set_edge[2];
    $display("queue full as single writes: shadow_ready rose %0.2f us after the first write's request",
             (ready_at - request_at) / 1000.0);

    // the watchdog, not the datapath, ended the wait
    if (set_at < 0.0 || set_at - request_at < 2040 * 20.0 || set_at - request_at > 2056 * 20.0)
      fail($sformatf("queue full as single writes: UPSET_STATUS bit 2 set %0.0f ctl_clk cycles after the request",
                     (set_at - request_at) / 20.0));
    if (set_at >= ready_at)
      fail("queue full as single writes: the datapath came back before the control end's expiry");
    #3000;
    read_word(UPSET_STATUS, upset);
    read_word(16'h0004, irq);
    if (upset !== 32'h4 || irq[9] !== 1'b1 || irq_n !== 1'b0)
      fail($sformatf("queue full as single writes: UPSET_STATUS %h, IRQ_STATUS %h, irq_n %b", upset, irq, irq_n));
    expect_register("after the hold", 16'h0006, 32'h1205_000F);

    // what reached the tables, and what reads back
    foreach (landed[k]) landed[k] = 0;
    foreach (seen_kind[k]) begin
      if (seen_kind[k] == "tbl_we" && seen_a[k] >= 32'h1200 && seen_a[k] <= 32'h1206
          && seen_b[k] == 32'h5100_0000 + seen_a[k] - 32'h1200) begin
        int index;
        index = int'(seen_a[k] - 32'h1200);
        for (int later = index + 1; later < 7; later++)
          if (landed[later] != 0) fail($sformatf("queue full as single writes: %h landed after %h", seen_a[k],
                                                 32'h1200 + later));
        landed[index]++;
      end else if (seen_kind[k] != "tbl_re") begin
        fail($sformatf("queue full as single writes: %s %h %h made at the datapath", seen_kind[k], seen_a[k],
                       seen_b[k]));
      end
    end
    outcome = "";
    for (int k = 0; k < 7; k++) begin
      logic [15:0] address;
      address = 16'h1200 + 16'(k);
      read_word(address, value);
      if (landed[k] > 1) fail($sformatf("queue full as single writes: %h made %0d times", address, landed[k]));
      if (k >= 5 && landed[k] != 0) fail($sformatf("queue full as single writes: refused write %h made", address));
      if ((value === 32'h5100_0000 + 32'(k)) != (landed[k] != 0))
        fail($sformatf("queue full as single writes: %h reads %h with its write made %0d times", address, value,
                       landed[k]));
      outcome = {outcome, $sformatf(" %h %s", address, landed[k] != 0 ? "made" : "lost")};
    end
    $display("queue full as single writes: UPSET_STATUS %h after %0.0f ctl_clk cycles, BRIDGE_STATUS 1205_000f,",
             upset, (set_at - request_at) / 20.0);
    $display("queue full as single writes:%s", outcome);

    // the bridge afterwards
    seen_kind.delete();
    flip_case = 1'b0;
    table_write(16'h1207, 32'h5100_0007);
    expect_strobe("tbl_re", 32'h1207, 0);
    expect_strobe("tbl_re", 32'h1208, 0);
    expect_register("write after the hold", 16'h1207, 32'h5100_0007);
    bridge_status_clear();
  endtask

  // Bridge record. The request synchronizer at the datapath end is held low,
  // so the datapath end never sees the request and the control end's watchdog
  // gives the transfer up. A read is refused by its time-out long before.
  localparam logic [15:0] BRIDGE_LOST = 16'h0009;

  task automatic unanswered(input bit write, input logic [15:0] address, input logic [31:0] waiting,
                            output logic [31:0] answer);
    realtime started;
    force dut.u_req_sync.sync_hold = 1'b0;
    started = $realtime;
    if (write) write_word(address, 32'h6B00_0000 + 32'(address));
    else       read_word(address, answer);
    #(started + CTL_EXPIRY / 2.0 - $realtime);
    expect_register($sformatf("%s of %h waiting in the bridge", write ? "write" : "read", address), 16'h0006,
                    waiting);
    #(started + CTL_EXPIRY + 4000.0 - $realtime);
    release dut.u_req_sync.sync_hold;
    #200;
  endtask

  task automatic expect_record(input string what, input logic [31:0] status, input logic [31:0] lost);
    expect_register(what, 16'h0006, status);
    expect_register(what, BRIDGE_LOST, lost);
  endtask

  task automatic bridge_record_cases();
    logic [31:0] answer;
    logic [31:0] data [16];
    logic [31:0] result [16];
    realtime     started;
    write_word(UPSET_STATUS, 32'h3FF);
    write_word(16'h0006, 32'h7);
    expect_record("before any give-up", 32'h0, 32'h0);

    // a write given up, then a read given up, which keeps the first record
    write_word(16'h0006, 32'h7);
    unanswered(1'b1, 16'h13B0, 32'h0, answer);
    expect_record("write given up", 32'hC, 32'h13B0);
    expect_register("write given up", UPSET_STATUS, 32'h4);
    unanswered(1'b0, 16'h13B4, 32'hE, answer);
    if (answer !== 32'hFFFF_FFFF) fail($sformatf("read given up answered %h", answer));
    expect_record("read given up after a write given up", 32'hE, 32'h13B0);

    // clearing bits 0 and 1 keeps the record, clearing bit 2 drops it
    write_word(16'h0006, 32'h3);
    expect_record("bits 0 and 1 cleared", 32'hC, 32'h13B0);
    write_word(16'h0006, 32'h4);
    expect_record("bit 2 cleared", 32'h0, 32'h0);

    // a read given up alone
    unanswered(1'b0, 16'h13B8, 32'h2, answer);
    if (answer !== 32'hFFFF_FFFF) fail($sformatf("read given up answered %h", answer));
    expect_record("read given up", 32'h6, 32'h13B8);
    write_word(16'h0006, 32'h4);
    expect_record("bit 2 cleared after a read given up", 32'h2, 32'h0);
    write_word(16'h0006, 32'h2);
    $display("bridge record: write given up c 13b0, then a read e 13b0, read given up alone 6 13b8, each cleared");

    // A burst of six writes into a datapath held in reset for 45 us: five
    // wait, the sixth is refused, and the first is given up. Clearing bit 2
    // leaves bit 0 and the refused address. The queued writes land or not as
    // the queue-full case allows, so their strobes are only recorded.
    flip_case = 1'b1;
    shadow_ready = 1'b0;
    dp_rst = 1'b1;
    #200;
    for (int k = 0; k < 6; k++) data[k] = 32'h6C00_0000 + 32'(k);
    started = $realtime;
    spi(8'h02, 16'h13C0, 6, data, result);
    #(started + CTL_EXPIRY + 4000.0 - $realtime);
    expect_record("write given up beside a refused one", 32'h13C5_000D, 32'h13C0);
    @(posedge dp_clk);
    #1 dp_rst = 1'b0;
    #2000;
    shadow_ready = 1'b1;
    #3000;
    flip_case = 1'b0;
    seen_kind.delete();
    seen_a.delete();
    seen_b.delete();
    expect_record("after the datapath is back", 32'h13C5_000D, 32'h13C0);
    write_word(16'h0006, 32'h4);
    expect_record("bit 2 cleared beside a refused write", 32'h13C5_0001, 32'h0);
    write_word(16'h0006, 32'h1);

    // normal transfers leave the record clear
    table_write(16'h13C8, 32'h6D00_0001);
    expect_strobe("tbl_re", 32'h13C8, 0);
    expect_strobe("tbl_re", 32'h13C9, 0);
    expect_register("normal transfers", 16'h13C8, 32'h6D00_0001);
    expect_record("normal transfers", 32'h0, 32'h0);
    write_word(UPSET_STATUS, 32'h3FF);
    write_word(16'h0004, 32'h3FF);
    $display("bridge record: given up beside a refused write 13c5000d 13c0, normal transfers 0 0");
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
    // failure or a close seen from t - 4 to t + 1 sets its bit at the usual
    // edge, since the event registers are not on the datapath reset.
    // +plant=reset_window expects t - 3 to leave the bit clear.
    for (int bit_index = 8; bit_index >= 7; bit_index--) begin
      string what;
      what = bit_index == 8 ? "failure" : "close";
      for (int lead = 4; lead >= -1; lead--) begin
        realtime reset_time, event_time;
        bit expect_set;
        data[0] = 32'h180;
        spi(8'h02, 16'h0004, 1, data, result);
        #200;
        if (dut.irq_status[8:7] !== 2'b00) fail("IRQ_STATUS bits 7 and 8 not cleared before the reset");
        set_edge[bit_index] = -1.0;
        @(posedge ctl_clk);
        reset_time = $realtime + 100.0 + 2.0;
        event_time = reset_time - 10.0 * lead;
        fork
          if (bit_index == 8) failure_at(event_time);
          else begin
            #(event_time + 1.0 - $realtime);
            count_closed = 1'b1;
            #10 count_closed = 1'b0;
          end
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
        if (dut.irq_status[bit_index] !== expect_set)
          fail($sformatf("%s seen in t - %0d with dp_rst rising in t: bit %0d is %b, expected %b", what, lead,
                         bit_index, dut.irq_status[bit_index], expect_set));
        // the event begins 2 ns after a ctl_clk edge for even leads and 12 ns after for odd ones
        if (expect_set && set_edge[bit_index] != event_time + (lead % 2 == 0 ? 78.0 : 88.0))
          fail($sformatf("%s seen in t - %0d: bit %0d set %0.1f ns after it, expected %0.1f", what, lead, bit_index,
                         set_edge[bit_index] - event_time, lead % 2 == 0 ? 78.0 : 88.0));
        $display("%s seen %0d cycles from t, with dp_rst rising in t: bit %0d is %b", what, -lead, bit_index,
                 dut.irq_status[bit_index]);
      end
    end

    // Release 3.2 upset plants
    plant_cfg_flips();
    plant_cfg_flips_in_transfer();
    plant_control_flip();
    check_upset_status();
    check_upset_clear_race();
    check_upset_soft_reset();
    bridge_flips_all();
    bridge_legal_runs();
    bridge_expiries();
    queue_full_single_writes();
    bridge_record_cases();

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
