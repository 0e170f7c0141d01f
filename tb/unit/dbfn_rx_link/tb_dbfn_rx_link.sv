`timescale 1ps / 1ps
// Unit testbench of dbfn_rx_link and its deskew against the ADC samples of gen_vectors.py

module tb_dbfn_rx_link;

  localparam int SAMPLE_COUNT     = 16384;
  localparam int FRAMES_PER_BLOCK = 4;
  localparam int BLOCK_CYCLES     = 256 * FRAMES_PER_BLOCK;
  localparam int RX_LATENCY       = 6;
  localparam int ORIGIN_EDGE      = 250;
  localparam int PROBE_SAMPLES    = 128;
  localparam int NOMINAL_LEAD     = 1600;
  localparam int TAP_PS           = 25;

  // Case settings
  int delay_ps;
  int read_point;
  int expect_lag;
  int expect_alarm;
  int dropout_edge;
  int dropout_bits;
  int dropout_tap;
  int leave_edge;
  int break_check;
  int end_edge;
  int train;
  int train_edge;
  int train_early;
  int expect_state;
  int expect_failing;
  int lead [9];
  int drift_ps;
  int drift_rate;
  int jitter_ps;
  int step_edge;
  int step_pair;
  int step_ps;
  int ramp_edge;
  int ramp_ps;
  int expect_range_tap;
  int expect_moved;
  int check_frame_tap;
  int expect_width;
  int break_taps;
  int cut_tap;
  int cut_kind;
  int cut_samples;
  int expect_cut_failing;
  int leave_block;
  int leave_cycles;
  int expect_zero_block;
  int override_pair;
  int override_offset;
  int line_offset;
  int plant_fill_edge;
  int link_drift_ps;
  int link_drift_rate;
  int link_drift_start;
  int point_edge;
  int point_phase;
  int point_new;
  int expect_new_lag;
  int flip_tap_pair;
  int expect_phases;
  int step_sample;
  int step_before;
  int expect_drop;
  int flip_sample;
  int flip_stage;
  logic       fill_mismatch;
  logic [1:0] point_now;

  logic [127:0] samples [SAMPLE_COUNT];

  // Clocks, all in phase at time zero as from the PLL
  logic dp_clk = 1'b1;
  logic ctl_clk = 1'b1;
  logic ctl_rst = 1'b0;
  logic dp_rst = 1'b0;

  // Resets rise at 1 ps, so every asynchronous reset sees its edge
  initial begin
    #1;
    ctl_rst = 1'b1;
    dp_rst  = 1'b1;
  end

  always #5000 dp_clk = !dp_clk;
  always #10000 ctl_clk = !ctl_clk;

  initial begin
    if (!$value$plusargs("delay_ps=%d", delay_ps)) delay_ps = 0;
    if (!$value$plusargs("read_point=%d", read_point)) read_point = 2;
    if (!$value$plusargs("expect_lag=%d", expect_lag)) expect_lag = -1;
    if (!$value$plusargs("expect_alarm=%d", expect_alarm)) expect_alarm = -1;
    if (!$value$plusargs("dropout_edge=%d", dropout_edge)) dropout_edge = -1;
    if (!$value$plusargs("dropout_bits=%d", dropout_bits)) dropout_bits = 0;
    if (!$value$plusargs("dropout_tap=%d", dropout_tap)) dropout_tap = -1;
    if (!$value$plusargs("leave_edge=%d", leave_edge)) leave_edge = -1;
    if (!$value$plusargs("break=%d", break_check)) break_check = 0;
    if (!$value$plusargs("end_edge=%d", end_edge)) end_edge = 4200;
    if (!$value$plusargs("train=%d", train)) train = 0;
    if (!$value$plusargs("train_edge=%d", train_edge)) train_edge = 100;
    if (!$value$plusargs("train_early=%d", train_early)) train_early = 0;
    if (!$value$plusargs("expect_state=%d", expect_state)) expect_state = 2;
    if (!$value$plusargs("expect_failing=%h", expect_failing)) expect_failing = 0;
    if (!$value$plusargs("drift_ps=%d", drift_ps)) drift_ps = 0;
    if (!$value$plusargs("drift_rate=%d", drift_rate)) drift_rate = 0;
    if (!$value$plusargs("jitter_ps=%d", jitter_ps)) jitter_ps = 0;
    if (!$value$plusargs("step_edge=%d", step_edge)) step_edge = -1;
    if (!$value$plusargs("step_pair=%d", step_pair)) step_pair = 8;
    if (!$value$plusargs("step_ps=%d", step_ps)) step_ps = 0;
    if (!$value$plusargs("ramp_edge=%d", ramp_edge)) ramp_edge = -1;
    if (!$value$plusargs("ramp_ps=%d", ramp_ps)) ramp_ps = 0;
    if (!$value$plusargs("expect_range_tap=%d", expect_range_tap)) expect_range_tap = -1;
    if (!$value$plusargs("expect_moved=%d", expect_moved)) expect_moved = -1;
    if (!$value$plusargs("check_frame_tap=%d", check_frame_tap)) check_frame_tap = 0;
    if (!$value$plusargs("expect_width=%d", expect_width)) expect_width = -1;
    if (!$value$plusargs("break_taps=%d", break_taps)) break_taps = 0;
    if (!$value$plusargs("cut_tap=%d", cut_tap)) cut_tap = -1;
    if (!$value$plusargs("cut_kind=%d", cut_kind)) cut_kind = 1;
    if (!$value$plusargs("cut_samples=%d", cut_samples)) cut_samples = 200;
    if (!$value$plusargs("expect_cut_failing=%h", expect_cut_failing)) expect_cut_failing = 'h0ff;
    if (!$value$plusargs("leave_block=%d", leave_block)) leave_block = -1;
    if (!$value$plusargs("leave_cycles=%d", leave_cycles)) leave_cycles = 7;
    if (!$value$plusargs("expect_zero_block=%d", expect_zero_block)) expect_zero_block = -1;
    if (!$value$plusargs("override_pair=%d", override_pair)) override_pair = -1;
    if (!$value$plusargs("override_offset=%d", override_offset)) override_offset = 0;
    if (!$value$plusargs("line_offset=%d", line_offset)) line_offset = 0;
    if (!$value$plusargs("plant_fill_edge=%d", plant_fill_edge)) plant_fill_edge = -1;
    if (!$value$plusargs("link_drift_ps=%d", link_drift_ps)) link_drift_ps = 0;
    if (!$value$plusargs("link_drift_rate=%d", link_drift_rate)) link_drift_rate = 0;
    if (!$value$plusargs("link_drift_start=%d", link_drift_start)) link_drift_start = 2400;
    if (!$value$plusargs("point_edge=%d", point_edge)) point_edge = -1;
    if (!$value$plusargs("point_phase=%d", point_phase)) point_phase = 0;
    if (!$value$plusargs("point_new=%d", point_new)) point_new = 2;
    if (!$value$plusargs("expect_new_lag=%d", expect_new_lag)) expect_new_lag = -1;
    if (!$value$plusargs("flip_tap_pair=%d", flip_tap_pair)) flip_tap_pair = -1;
    if (!$value$plusargs("expect_phases=%h", expect_phases)) expect_phases = 0;
    if (!$value$plusargs("step_sample=%d", step_sample)) step_sample = -1;
    if (!$value$plusargs("step_before=%d", step_before)) step_before = 2;
    if (!$value$plusargs("expect_drop=%d", expect_drop)) expect_drop = 2;
    if (!$value$plusargs("flip_sample=%d", flip_sample)) flip_sample = -1;
    if (!$value$plusargs("flip_stage=%d", flip_stage)) flip_stage = 2;
    point_now = 2'(read_point);
    for (int p = 0; p < 9; p++) lead[p] = NOMINAL_LEAD;
    if ($value$plusargs("lead0=%d", lead[0])) ;
    if ($value$plusargs("lead1=%d", lead[1])) ;
    if ($value$plusargs("lead2=%d", lead[2])) ;
    if ($value$plusargs("lead3=%d", lead[3])) ;
    if ($value$plusargs("lead4=%d", lead[4])) ;
    if ($value$plusargs("lead5=%d", lead[5])) ;
    if ($value$plusargs("lead6=%d", lead[6])) ;
    if ($value$plusargs("lead7=%d", lead[7])) ;
    if ($value$plusargs("lead8=%d", lead[8])) ;
    $display("leads %0d %0d %0d %0d %0d %0d %0d %0d frame %0d ps", lead[0], lead[1], lead[2], lead[3],
             lead[4], lead[5], lead[6], lead[7], lead[8]);
  end

  // Lead of pair p at ADC sample k: its own lead, the step and the ramp of the
  // case, and a triangular drift common to the link
  function automatic int lead_now(int p, int k);
    int value;
    int phase;
    value = lead[p];
    if (step_edge >= 0 && k >= step_edge && (p == step_pair || step_pair < 0)) value += step_ps;
    if (ramp_edge >= 0 && k >= ramp_edge) value += (k - ramp_edge) / 8 < ramp_ps ? (k - ramp_edge) / 8 : ramp_ps;
    if (drift_ps > 0 && drift_rate > 0) begin
      phase = (k * drift_rate / 100) % (4 * drift_ps);
      value += phase < 2 * drift_ps ? phase - drift_ps : 3 * drift_ps - phase;
    end
    return value;
  endfunction

  // ADC clock: edge b sits in the middle of bit b, which starts at delay_ps + 2500 b
  // at the gearbox once the pair's lead is taken out by its DELAYF.
  localparam int START_PS = 0;

  // Board delay of the whole link, clock and data together, from ADC sample
  // link_drift_start on: a triangle of link_drift_ps either side of delay_ps,
  // moving link_drift_rate ps every 100 samples, so the arrival crosses a
  // dp_clk edge and back
  function automatic int link_drift(longint k);
    longint phase;
    if (link_drift_ps <= 0 || link_drift_rate <= 0 || k < link_drift_start) return 0;
    phase = ((k - link_drift_start) * link_drift_rate / 100) % (4 * link_drift_ps);
    if (phase < link_drift_ps) return int'(phase);
    if (phase < 3 * link_drift_ps) return int'(2 * link_drift_ps - phase);
    return int'(phase - 4 * link_drift_ps);
  endfunction

  logic       adc_dclk = 1'b0;
  logic       dclk_gate = 1'b1;
  logic       deskew_mode = 1'b0;
  logic       dropout_now = 1'b0;
  longint     dropout_from = -1;
  logic       stop_now = 1'b0;
  longint     stop_from = -1;

  initial begin
    #1;
    for (longint b = 0; b < 16 * SAMPLE_COUNT; b++) begin
      longint edge_time;
      edge_time = 1 + START_PS + delay_ps + 1249 + 2500 * b + link_drift(b / 16);
      if (edge_time > $time) #(edge_time - $time);
      if (dropout_tap >= 0 && dropout_from < 0 && dropout_now) dropout_from = b;
      if (stop_from < 0 && stop_now) stop_from = b;
      dclk_gate = !((dropout_edge >= 0 && b >= 16 * dropout_edge && b < 16 * dropout_edge + dropout_bits) ||
                    (dropout_from >= 0 && b >= dropout_from && b < dropout_from + dropout_bits) ||
                    (stop_from >= 0 && b >= stop_from && b < stop_from + 16 * cut_samples));
      adc_dclk = dclk_gate ? (b % 2 == 0) : adc_dclk;
    end
  end

  // Pins, one process a pair. In deskew mode every data pair carries 0xFF00.
  logic [8:0] pins;

  for (genvar p = 0; p < 9; p++) begin : g_source
    logic pin = 1'b0;

    assign pins[p] = pin;

    initial begin
      longint t;
      int sample;
      int position;
      int jitter;
      #1;
      for (longint b = 2; b < 16 * SAMPLE_COUNT; b++) begin
        sample   = int'(b / 16);
        position = 15 - int'(b % 16);
        jitter   = jitter_ps > 0 ? $urandom_range(2 * jitter_ps) - jitter_ps : 0;
        t = START_PS + delay_ps + 2500 * b - lead_now(p, sample) + jitter + link_drift(sample);
        if (t > $time) #(t - $time);
        if (p == 8 || deskew_mode) pin = position >= 8;
        else pin = samples[sample][16*p + position];
      end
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
    $readmemh("samples.hex", samples);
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
  logic        hold = 1'b1;
  logic        override_taps = 1'b0;
  logic        train_pulse = 1'b0;
  logic        tap_write = 1'b0;
  logic [3:0]  tap_write_pair = '0;
  logic [7:0]  tap_write_offset = '0;
  logic [31:0] status;
  logic [23:0] tap_word [9];
  logic        deskew_irq;

  // Clock monitor and the reset controller's ADC requests as in the top level, for a
  // clock stop only. The link sees a steady clock until the monitor first reports one,
  // so its first link start keeps the timing of the other cases.
  localparam int SEQ_HOLD = 32;
  logic monitor_lost;
  logic monitor_steady;
  logic monitor_used;
  logic steady_seen = 1'b0;
  logic link_lost;
  logic link_steady;
  logic steady_before;
  logic seq_pulse;
  int   seq_hold;
  logic adc_request;
  logic adc_reset;

  dbfn_clock_monitor u_monitor (
    .clk     (ctl_clk),
    .rst     (ctl_rst),
    .adc_clk (adc_clk),
    .lost    (monitor_lost),
    .steady  (monitor_steady)
  );

  assign monitor_used = cut_tap >= 0 && cut_kind == 1;
  assign link_lost    = monitor_used && steady_seen && monitor_lost;
  assign link_steady  = !(monitor_used && steady_seen) || monitor_steady;

  always @(posedge ctl_clk) if (monitor_steady) steady_seen <= 1'b1;

  always @(posedge ctl_clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      steady_before <= 1'b1;
      seq_pulse     <= 1'b0;
      seq_hold      <= 0;
      adc_request   <= 1'b1;
    end else begin
      steady_before <= link_steady;
      seq_pulse     <= link_steady && !steady_before;
      if (link_steady && !steady_before) seq_hold <= SEQ_HOLD;
      else if (seq_hold != 0) seq_hold <= seq_hold - 1;
      adc_request   <= seq_hold != 0 || (link_steady && !steady_before) || !link_steady;
    end
  end

  dbfn_ctl_reset_sync u_adc_reset (
    .clk    (adc_clk),
    .rst_in (adc_request),
    .rst    (adc_reset)
  );

  dbfn_rx_link #(.LINK(0), .PROBE_SAMPLES(PROBE_SAMPLES)) dut (
    .adc_dclk            (adc_dclk),
    .adc_frame           (pins[8]),
    .adc_data            (pins[7:0]),
    .ctl_clk             (ctl_clk),
    .ctl_rst             (ctl_rst),
    .seq_req             (seq_pulse),
    .leave_req           (leave_req),
    .mon_lost            (link_lost),
    .mon_steady          (link_steady),
    .deskew_hold         (hold),
    .deskew_override     (override_taps),
    .deskew_train        (train_pulse),
    .deskew_write        (tap_write),
    .deskew_write_pair   (tap_write_pair),
    .deskew_write_offset (tap_write_offset),
    .deskew_status       (status),
    .deskew_tap          (tap_word),
    .deskew_irq          (deskew_irq),
    .adc_clk             (adc_clk),
    .adc_rst             (adc_reset),
    .dp_clk              (dp_clk),
    .dp_rst              (dp_rst),
    .grid_running        (grid_running),
    .grid_phase          (grid_phase),
    .grid_frame          (grid_frame),
    .grid_block          (grid_block),
    .cfg_read_point      (point_now),
    .out_re              (out_re),
    .out_im              (out_im),
    .out_zero            (out_zero),
    .rx_lost             (rx_lost),
    .rx_aligned          (rx_aligned),
    .rx_alarm            (rx_alarm),
    .rx_arrival_phase    (rx_arrival_phase),
    .rx_bit_offset       (rx_bit_offset),
    .lost_first_frame    (lost_first_frame),
    .lost_last_frame     (lost_last_frame),
    .fill_mismatch       (fill_mismatch)
  );

  int errors = 0;

  // Planted one-word-fuller FIFO: an extra write pointer step, as a flip of
  // its low bit would make at an even pointer
  int fill_pulses = 0;
  int event_grid = -1;

  always @(posedge dp_clk) if (fill_mismatch === 1'b1) fill_pulses++;

  // Arrival phases seen while joined
  logic [3:0] phases_seen = '0;

  always @(posedge dp_clk) if (dut.u_core.joined) phases_seen[rx_arrival_phase] <= 1'b1;

  initial begin
    #1;
    if (plant_fill_edge >= 0) begin
      #(64'(plant_fill_edge) * 40000);
      @(negedge adc_clk);
      dut.u_core.u_fifo.wr_ptr = dut.u_core.u_fifo.wr_ptr + 1'b1;
      event_grid = plant_fill_edge - ORIGIN_EDGE;
      $display("planted an extra write pointer step at sample %0d", plant_fill_edge);
    end
  end

  // Planted step of the FIFO and its whole crossing, made in the middle of the cycle
  // step_before cycles ahead of the read of grid sample step_sample, so the read side sees
  // the FIFO a word fuller from that cycle on and the first read to find it is that of
  // step_sample. The step also looks like an arrival in its own grid phase. A flip steps one synchronizer stage alone, which in Gray code changes
  // one bit, in the read cycle of flip_sample for the second stage and the cycle before it
  // for the first, so that one read alone finds a fill of 2.
  function automatic logic [3:0] gray_plus_one(logic [3:0] gray);
    logic [3:0] count;
    count[3] = gray[3];
    for (int i = 2; i >= 0; i--) count[i] = count[i + 1] ^ gray[i];
    count = count + 1'b1;
    return count ^ (count >> 1);
  endfunction

  function automatic int read_cycle_of(int sample);
    return 4 * ORIGIN_EDGE + 1 + 4 * sample + read_point;
  endfunction

  int flip_fill = -1;

  initial begin
    #1;
    if (step_sample >= 0) begin
      wait (dp_cycle == read_cycle_of(step_sample) - step_before);
      @(negedge dp_clk);
      dut.u_core.u_fifo.wr_ptr = dut.u_core.u_fifo.wr_ptr + 1'b1;
      dut.u_core.u_fifo.u_wr_ptr_to_rd.src_gray = gray_plus_one(dut.u_core.u_fifo.u_wr_ptr_to_rd.src_gray);
      dut.u_core.u_fifo.u_wr_ptr_to_rd.u_sync.sync_meta = gray_plus_one(dut.u_core.u_fifo.u_wr_ptr_to_rd.u_sync.sync_meta);
      dut.u_core.u_fifo.u_wr_ptr_to_rd.u_sync.sync_hold = gray_plus_one(dut.u_core.u_fifo.u_wr_ptr_to_rd.u_sync.sync_hold);
      event_grid = step_sample;
      $display("planted a step of the FIFO and its crossing %0d cycles before the read of grid sample %0d",
               step_before, step_sample);
    end
  end

  initial begin
    #1;
    if (flip_sample >= 0) begin
      wait (dp_cycle == read_cycle_of(flip_sample) - (flip_stage == 1 ? 1 : 0));
      @(negedge dp_clk);
      if (flip_stage == 1)
        dut.u_core.u_fifo.u_wr_ptr_to_rd.u_sync.sync_meta = gray_plus_one(dut.u_core.u_fifo.u_wr_ptr_to_rd.u_sync.sync_meta);
      else
        dut.u_core.u_fifo.u_wr_ptr_to_rd.u_sync.sync_hold = gray_plus_one(dut.u_core.u_fifo.u_wr_ptr_to_rd.u_sync.sync_hold);
      if (flip_stage == 1) @(negedge dp_clk);
      #1000;
      if (!dut.u_core.read_now) begin
        errors++;
        $display("ERROR the flip of stage %0d missed the read of grid sample %0d", flip_stage, flip_sample);
      end
      flip_fill = int'(dut.u_core.read_level);
      $display("flipped synchronizer stage %0d for the read of grid sample %0d, which finds a fill of %0d",
               flip_stage, flip_sample, flip_fill);
    end
  end

  // Read point written at a chosen phase of the grid against the read
  initial begin
    #1;
    if (point_edge >= 0) begin
      #(64'(point_edge) * 40000);
      do @(posedge dp_clk); while (grid_phase != 2'(point_phase));
      #1 point_now = 2'(point_new);
      event_grid = point_edge - ORIGIN_EDGE;
      $display("read point %0d to %0d in grid phase %0d at sample %0d", read_point, point_new, point_phase,
               point_edge);
    end
  end

  // Soft reset timed against the read of a block's first sample. The level rises 4
  // cycles after the write's arrival, as from the reset controller.
  localparam int LEVEL_CYCLES = 4;
  longint read_cycle = -1;
  logic   read_seen = 1'b0;

  initial begin
    #1;
    if (leave_block >= 0) begin
      // The link registers the grid inputs once, so its read comes a cycle after the
      // grid shows the read point.
      read_cycle = 4 * ORIGIN_EDGE + 1 + leave_block * BLOCK_CYCLES + read_point;
      if ((read_cycle - leave_cycles + LEVEL_CYCLES) % 2 != 0) begin
        errors++;
        $display("ERROR the request level would rise off a ctl_clk edge");
      end
      wait (dp_cycle == read_cycle - leave_cycles + LEVEL_CYCLES - 1);
      @(posedge dp_clk);
      leave_req <= 1'b1;
      repeat (16) @(posedge ctl_clk);
      leave_req <= 1'b0;
    end
  end

  // Read of the block's first sample, confirmed in the link
  always @(posedge dp_clk) begin
    if (read_cycle >= 0 && dp_cycle == read_cycle) begin
      read_seen <= 1'b1;
      if (!(dut.u_core.read_now && dut.u_core.block_now)) begin
        errors++;
        $display("ERROR cycle %0d does not read the first sample of block %0d", read_cycle, leave_block);
      end else begin
        $display("block %0d read in cycle %0d, request arrived %0d cycles before", leave_block,
                 read_cycle, leave_cycles);
      end
    end
  end

  // Payload computer: without training the taps are taken as they are (override),
  // otherwise the ADC goes into deskew mode, the link is trained while held and the
  // hold is released once the ADC is back on data.
  int irq_count = 0;
  int done_edge = -1;
  logic [23:0] trained_word [9];

  always @(posedge ctl_clk) if (deskew_irq) irq_count++;

  task automatic pulse_train();
    @(posedge ctl_clk);
    train_pulse <= 1'b1;
    @(posedge ctl_clk);
    train_pulse <= 1'b0;
  endtask

  task automatic request_training();
    pulse_train();
    repeat (2) @(posedge ctl_clk);
    if (status[1:0] != 2'd1) begin
      errors++;
      $display("ERROR state %0d at once after the train request, expected 1", status[1:0]);
    end
    wait (status[1:0] == 2'd2 || status[1:0] == 2'd3);
  endtask

  // A training cut short must fail with the interrupt, keep the link out after its
  // release and leave the offsets alone. The second request is made held, in deskew mode.
  int cut_irq = -1;

  task automatic check_cut_training();
    // The interrupt pulse comes with the state and is counted at the next edge.
    repeat (2) @(posedge ctl_clk);
    $display("cut training state %0d at sample %0d, failing %03h, irq %0d", status[1:0],
             int'(($time - START_PS) / 40000), status[16:8], irq_count);
    cut_irq = irq_count;
    if (status[1:0] != 2'd3 || int'(status[16:8]) != expect_cut_failing || irq_count == 0) begin
      errors++;
      $display("ERROR cut training: state %0d failing %03h irq %0d, expected 3, %03h and an interrupt",
               status[1:0], status[16:8], irq_count, expect_cut_failing);
    end
    deskew_mode = 1'b0;
    #2000000;
    hold = 1'b0;
    #40000000;
    if (first_join >= 0) begin
      errors++;
      $display("ERROR the link joined after a failed training");
    end
    for (int p = 0; p < 8; p++) begin
      if (tap_word[p][23:16] != 8'd0) begin
        errors++;
        $display("ERROR pair %0d offset %0d after the failed training, expected 0", p,
                 $signed(tap_word[p][23:16]));
      end
    end
    hold = 1'b1;
    deskew_mode = 1'b1;
    #2000000;
  endtask

  initial begin
    #1;
    if (train == 0) begin
      override_taps = 1'b1;
      hold          = 1'b0;
    end else begin
      // A train while hold is 0 is dropped
      if (train == 2) begin
        hold = 1'b0;
        #200000;
        pulse_train();
        repeat (4) @(posedge ctl_clk);
        if (status[1:0] != 2'd0) begin
          errors++;
          $display("ERROR a train with hold 0 changed the state to %0d", status[1:0]);
        end
        hold = 1'b1;
      end
      deskew_mode = 1'b1;
      #(64'(train_edge) * 40000);
      request_training();
      if (cut_tap >= 0) begin
        check_cut_training();
        request_training();
      end
      done_edge = int'(($time - START_PS) / 40000);
      $display("deskew state %0d at sample %0d, failing %03h, frame tap %0d, irq %0d",
               status[1:0], done_edge, status[16:8], status[30:24], irq_count);
      #2000000;
      trained_word = tap_word;
      deskew_mode = 1'b0;
      #2000000;
      hold = 1'b0;
      if (override_pair >= 0) override_after_failure();
      if (flip_tap_pair >= 0) flip_and_retrain();
    end
  end

  // A tap counter moved off its DELAYF by a flip, on a joined link, must agree
  // with it again once the next pattern training has loaded every DELAYF to
  // its reset tap
  bit tap_flipped = 1'b0;
  bit tap_loaded = 1'b0;
  bit tap_retrained = 1'b0;
  bit retraining = 1'b0;
  int flip_mismatches = 0;

  task automatic flip_and_retrain();
    wait (first_join >= 0);
    #8000000;
    @(negedge adc_clk);
    dut.u_deskew.taps[flip_tap_pair] = dut.u_deskew.taps[flip_tap_pair] + 1'b1;
    tap_flipped = 1'b1;
    $display("flipped the tap counter of pair %0d to %0d at sample %0d", flip_tap_pair,
             dut.u_deskew.taps[flip_tap_pair], int'(($time - START_PS) / 40000));
    #20000000;

    // the pattern reaches the joined link's data, which is not compared from here on
    retraining = 1'b1;
    hold = 1'b1;
    deskew_mode = 1'b1;
    #2000000;
    request_training();
    $display("second training state %0d, failing %03h, DELAYF load seen %0b", status[1:0], status[16:8], tap_loaded);
    if (status[1:0] != 2'd2) begin
      errors++;
      $display("ERROR second training ended in state %0d", status[1:0]);
    end
    deskew_mode = 1'b0;
    #2000000;
    tap_retrained = 1'b1;
    hold = 1'b0;
  endtask

  always @(negedge adc_clk) if (tap_flipped && !dut.u_deskew.delay_loadn) tap_loaded = 1'b1;

  // Override after a failed training: the failing pair's offset is written, the link joins
  // with it, and an offset past the line end then raises the range alarm and its interrupt.
  int override_irq = -1;

  task automatic write_offset(int pair, int offset);
    @(posedge ctl_clk);
    tap_write        <= 1'b1;
    tap_write_pair   <= 4'(pair);
    tap_write_offset <= 8'(offset);
    @(posedge ctl_clk);
    tap_write <= 1'b0;
    #4000000;
  endtask

  task automatic override_after_failure();
    int irq_before;
    write_offset(override_pair, override_offset);
    override_taps = 1'b1;
    #40000000;
    irq_before = irq_count;
    write_offset(override_pair, line_offset);
    $display("override: pair %0d tap %0d, offset %0d, range alarm %0b, %0d interrupts after the line end",
             override_pair, tap_word[override_pair][6:0], $signed(tap_word[override_pair][23:16]), status[4],
             irq_count - irq_before);
    override_irq = irq_count - irq_before;
    if (!status[4] || int'(tap_word[override_pair][6:0]) != 0 || override_irq != 1) begin
      errors++;
      $display("ERROR override past the line end: alarm %0b, tap %0d, %0d interrupts, expected 1, 0 and 1",
               status[4], tap_word[override_pair][6:0], override_irq);
    end
    write_offset(override_pair, override_offset);
    if (status[4]) begin
      errors++;
      $display("ERROR range alarm still set with the offset back inside the line");
    end
  endtask

  // Tap counters against the DELAYF step counts, whenever no step is in flight
  int tap_checks = 0;

  always @(negedge adc_clk) begin
    if (dut.u_deskew.delay_loadn && !ctl_rst) begin
      for (int p = 0; p < 9; p++) begin
        int steps;
        int count;
        steps = p == 0 ? dut.g_pair[0].u_delay.steps : p == 1 ? dut.g_pair[1].u_delay.steps :
                p == 2 ? dut.g_pair[2].u_delay.steps : p == 3 ? dut.g_pair[3].u_delay.steps :
                p == 4 ? dut.g_pair[4].u_delay.steps : p == 5 ? dut.g_pair[5].u_delay.steps :
                p == 6 ? dut.g_pair[6].u_delay.steps : p == 7 ? dut.g_pair[7].u_delay.steps :
                dut.g_pair[8].u_delay.steps;
        count = int'(dut.u_deskew.taps[p]);
        if (break_taps != 0 && tap_checks >= 5000 && tap_checks < 5009 && p == 0) count++;
        tap_checks++;
        if (count != steps && p == flip_tap_pair && tap_flipped && !tap_loaded) begin
          flip_mismatches++;
        end else if (count != steps) begin
          errors++;
          if (errors < 10) $display("ERROR pair %0d: tap counter %0d, DELAYF at %0d", p, count, steps);
        end
      end
    end
  end

  // Trace of the deskew controller
  initial begin
    int trace;
    #1;
    if ($value$plusargs("trace=%d", trace)) begin
      forever begin
        #(64'(trace) * 1000);
        $display("%0t delayf %0d state %0d tap %0d target %0d timer %0d settled %b seen %b position %0d aligned %b status %08h",
                 $time, dut.g_pair[8].u_delay.steps, dut.u_deskew.sweep_state, dut.u_deskew.taps[8],
                 dut.u_deskew.follow ? dut.u_deskew.frame_centre : dut.u_deskew.frame_target,
                 dut.u_deskew.frame_timer, dut.u_deskew.settled, dut.u_deskew.sample_seen[8],
                 dut.u_deskew.sample_position[8], dut.adc_aligned, status);
      end
    end
  end

  initial begin
    int trace_taps;
    #1;
    if ($value$plusargs("trace_taps=%d", trace_taps)) begin
      forever begin
        @(posedge adc_clk);
        if (dut.u_deskew.eye_step)
          $display("tap %0d pair %0d seen %b position %0d", dut.u_deskew.sweep_tap, trace_taps,
                   dut.u_deskew.tap_good[trace_taps], dut.u_deskew.tap_position[trace_taps]);
        if (int'(dut.u_deskew.sweep_state) == 19)
          $display("%0t probe mode %0d pass %b taps %0d %0d centre %0d lead %0d", $time, dut.u_deskew.probe_mode,
                   dut.u_deskew.probe_pass, dut.u_deskew.probe_tap[0], dut.u_deskew.probe_tap[1],
                   dut.u_deskew.frame_centre, lead_now(8, int'($time / 40000)));
        if (int'(dut.u_deskew.sweep_state) == 11 && int'(dut.u_deskew.frame_timer) < 1799 &&
            dut.u_deskew.sample_strobe)
          $display("padding at sample %0d", dut.u_deskew.frame_timer);
      end
    end
  end

  // Dropout at a given tap of the first frame sweep
  initial begin
    #1;
    if (dropout_tap >= 0) begin
      wait (int'(dut.u_deskew.sweep_state) == 4 &&
            int'(dut.u_deskew.sweep_tap) == dropout_tap);
      dropout_now = 1'b1;
      $display("dropout at frame tap %0d", dropout_tap);
    end
  end

  // Training cut short in its data sweep, by a clock stop or a link soft reset
  initial begin
    #1;
    if (cut_tap >= 0) begin
      wait (dut.u_deskew.data_sweep && int'(dut.u_deskew.sweep_tap) == cut_tap);
      $display("cut at data tap %0d, sample %0d", cut_tap, int'(($time - START_PS) / 40000));
      if (cut_kind == 1) begin
        stop_now = 1'b1;
      end else begin
        @(posedge ctl_clk);
        leave_req <= 1'b1;
        repeat (16) @(posedge ctl_clk);
        leave_req <= 1'b0;
      end
    end
  end

  // Edge-clock sequences
  int sequences = 0;

  always @(posedge dut.divider_rst) if (!ctl_rst) sequences++;

  // Fixed length of a link-start training
  int train_start = -1;
  int train_length = -1;

  always @(posedge adc_clk) begin
    if (int'(dut.u_deskew.sweep_state) == 0 && !dut.u_deskew.logic_rst)
      train_start <= 0;
    else if (train_start >= 0 && dut.u_deskew.sweeping) train_start <= train_start + 1;
    if (train_start >= 0 && !dut.u_deskew.sweeping && train_length < 0) begin
      train_length = train_start;
      $display("link-start training %0d adc_clk cycles, work done after %0d samples",
               train_length, dut.u_deskew.frame_timer);
    end
  end

  // Alarms
  int range_tap = -1;
  int moved_tap = -1;

  always @(posedge ctl_clk) begin
    if (status[4] && range_tap < 0 && done_edge >= 0) begin
      range_tap = int'(dut.u_deskew.frame_centre);
      $display("range alarm with the frame tap at %0d", range_tap);
    end
    if (status[5] && moved_tap < 0 && done_edge >= 0) begin
      moved_tap = int'(dut.u_deskew.frame_centre);
      $display("moved alarm with the frame tap at %0d", moved_tap);
    end
  end

  // Frame tap against the lead of the frame pair while tracking
  int track_checks = 0;
  int track_worst = 0;

  always @(posedge ctl_clk) begin
    int want;
    int error_taps;
    if (check_frame_tap != 0 && done_edge >= 0 && int'(dut.u_deskew.sweep_state) == 15 &&
        int'(($time - START_PS) / 40000) > done_edge + 500) begin
      want = (lead_now(8, int'(($time - START_PS) / 40000)) + TAP_PS / 2) / TAP_PS;
      error_taps = int'(dut.u_deskew.frame_centre) - want;
      if (error_taps < 0) error_taps = -error_taps;
      if (error_taps > track_worst) track_worst = error_taps;
      track_checks++;
    end
  end

  // Checker
  // Grid sample n must carry ADC sample ORIGIN_EDGE + n - lag. The link first joins
  // after its link-start training. After a dropout or leave, zeros follow up to a
  // block boundary and the good stream resumes there with the same lag.
  int checked = 0;
  int lag = -1;
  int first_join = -1;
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
    if (grid >= 0 && dp_cycle < 4 * end_edge) begin
      n = grid / 4;
      element = grid % 4;
      if (out_zero[0] !== out_zero[1]) begin
        errors++;
        $display("ERROR grid %0d: zero bits differ %b", grid, out_zero);
      end
      if (out_zero[0]) begin
        if (first_join >= 0) begin
          if ((dropout_edge < 0 && dropout_tap < 0 && leave_edge < 0 && leave_block < 0 && step_edge < 0 &&
               plant_fill_edge < 0 && step_sample < 0 && point_edge < 0 && flip_tap_pair < 0) || rejoin >= 0) begin
            errors++;
            if (errors < 10) $display("ERROR grid %0d: zero bit set", grid);
          end
          if (zero_first < 0) zero_first = n;
          zero_last = n;
        end
        if (out_re[0] != 0 || out_im[0] != 0 || out_re[1] != 0 || out_im[1] != 0) begin
          errors++;
          $display("ERROR grid %0d: zeroed sample carries data", grid);
        end
      end else begin
        if (first_join < 0) begin
          first_join = n;
          $display("first join at grid sample %0d", n);
          if ((4 * n) % BLOCK_CYCLES != 0) begin
            errors++;
            $display("ERROR grid sample %0d: join off a block boundary", n);
          end
        end
        if (zero_first >= 0 && rejoin < 0) begin
          rejoin = n;
          if (point_edge >= 0) lag = -1;
          if ((4 * n) % BLOCK_CYCLES != 0) begin
            errors++;
            $display("ERROR grid sample %0d: rejoin off a block boundary", n);
          end
        end
        for (int lane = 0; lane < 2 && !(event_grid >= 0 && zero_first < 0 && n >= event_grid - 8) && !retraining;
             lane++) begin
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
    if (rx_aligned && alarm_seen < 0 && first_join >= 0) alarm_seen = int'(rx_alarm);
  end

  // Link-start training in samples, with the sequence and the aligner's confirm
  localparam int JOIN_READY = 1900;
  int want_join = JOIN_READY;

  initial begin
    #(64'(end_edge) * 40000 + 100000);
    if (expect_lag >= 0 && point_edge < 0 && lag != expect_lag) begin
      errors++;
      $display("ERROR lag %0d, expected %0d", lag, expect_lag);
    end
    if (expect_alarm >= 0 && alarm_seen != expect_alarm) begin
      errors++;
      $display("ERROR alarm %0d, expected %0d", alarm_seen, expect_alarm);
    end
    // A glitch in the frame sweep costs one more link-start training, with the alarm
    if (dropout_tap >= 0) begin
      want_join = JOIN_READY + 1800;
      $display("frame tap %0d after the glitch, lead %0d ps, %0d interrupts", dut.u_deskew.frame_centre,
               lead[8], irq_count);
      if (irq_count == 0 || int'(dut.u_deskew.frame_centre) > (lead[8] + TAP_PS / 2) / TAP_PS + 2 ||
          int'(dut.u_deskew.frame_centre) < (lead[8] + TAP_PS / 2) / TAP_PS - 2) begin
        errors++;
        $display("ERROR after the glitch: %0d interrupts, frame tap %0d", irq_count, dut.u_deskew.frame_centre);
      end
    end
    if (train == 0 && (first_join < 0 || ORIGIN_EDGE + first_join < want_join ||
                       ORIGIN_EDGE + first_join >= want_join + BLOCK_CYCLES / 4)) begin
      errors++;
      $display("ERROR first join at grid sample %0d, expected the first block after ADC sample %0d",
               first_join, JOIN_READY);
    end
    if (dropout_edge >= 0 || leave_edge >= 0 || leave_block >= 0 || plant_fill_edge >= 0 || step_sample >= 0 ||
        point_edge >= 0) begin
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

        // A soft reset leaves at the first block boundary after the request, and the
        // link rejoins at the first block boundary after its link-start training.
        if (leave_edge >= 0) begin
          if ((4 * zero_first) % BLOCK_CYCLES != 0 || zero_first <= leave_edge - ORIGIN_EDGE ||
              zero_first > leave_edge - ORIGIN_EDGE + BLOCK_CYCLES / 4) begin
            errors++;
            $display("ERROR first zeroed sample %0d is not the first block start after the request",
                     zero_first);
          end
        end
        if (leave_block >= 0 && zero_first != expect_zero_block * BLOCK_CYCLES / 4) begin
          errors++;
          $display("ERROR first zeroed sample %0d, expected the start of block %0d", zero_first,
                   expect_zero_block);
        end
        if (rejoin < zero_first + JOIN_READY - 100 || rejoin > zero_first + JOIN_READY + BLOCK_CYCLES / 4) begin
          errors++;
          $display("ERROR rejoin at %0d, expected the first block after %0d", rejoin, zero_first + JOIN_READY - 100);
        end
      end
    end

    // Fill check: one mismatch for the planted fuller FIFO, the link out after
    // two failing reads, and none on a healthy link or after a one-read flip. A
    // changed read point drops the link at once.
    $display("fill mismatch pulses %0d, arrival phases seen while joined %b", fill_pulses, phases_seen);
    if ((phases_seen & 4'(expect_phases)) != 4'(expect_phases)) begin
      errors++;
      $display("ERROR arrival phases %b seen while joined, expected %b among them", phases_seen, 4'(expect_phases));
    end
    if (plant_fill_edge >= 0 || step_sample >= 0) begin
      if (fill_pulses != 1) begin
        errors++;
        $display("ERROR %0d fill mismatch pulses for one planted step, expected 1", fill_pulses);
      end
      if (plant_fill_edge >= 0 && (zero_first < event_grid - 4 || zero_first > event_grid + 4)) begin
        errors++;
        $display("ERROR link out at grid sample %0d, the step was planted at %0d", zero_first, event_grid);
      end
      // Both failing reads still send their samples, and zeros start with the read after
      // the second.
      if (step_sample >= 0 && zero_first != step_sample + expect_drop) begin
        errors++;
        $display("ERROR link out at grid sample %0d, expected %0d for a step found first by the read of %0d",
                 zero_first, step_sample + expect_drop, step_sample);
      end
    end else if (dropout_edge < 0 && dropout_tap < 0 && leave_edge < 0 && leave_block < 0 && step_edge < 0 &&
                 cut_tap < 0 && point_edge < 0 && flip_tap_pair < 0 && fill_pulses != 0) begin
      errors++;
      $display("ERROR %0d fill mismatch pulses on a healthy link", fill_pulses);
    end
    if (flip_sample >= 0 && flip_fill != 2) begin
      errors++;
      $display("ERROR the flipped stage showed a fill of %0d at the read, expected 2", flip_fill);
    end
    if (point_edge >= 0) begin
      $display("lag %0d after the read point write", lag);
      if (zero_first < event_grid - 4 || zero_first > event_grid + 4) begin
        errors++;
        $display("ERROR link out at grid sample %0d, the read point was written at %0d", zero_first, event_grid);
      end
      if (expect_new_lag >= 0 && lag != expect_new_lag) begin
        errors++;
        $display("ERROR lag %0d after the read point write, expected %0d", lag, expect_new_lag);
      end
    end

    // Training results
    if (train != 0) begin
      if (done_edge < 0) begin
        errors++;
        $display("ERROR training never ended");
      end else if (int'(status[1:0]) != expect_state || int'(status[16:8]) != expect_failing) begin
        errors++;
        $display("ERROR state %0d failing %03h, expected %0d and %03h", status[1:0], status[16:8],
                 expect_state, expect_failing);
      end
      if (expect_state == 3 && ((first_join >= 0) != (override_pair >= 0) || irq_count == 0)) begin
        errors++;
        $display("ERROR a failed link joined (%0d) or raised no interrupt (%0d)", first_join, irq_count);
      end
      if (expect_state == 2 && first_join < 0) begin
        errors++;
        $display("ERROR the trained link never joined");
      end
      if (expect_state == 2 && check_frame_tap == 0 && ramp_edge < 0 && step_edge < 0) begin
        for (int p = 0; p < 9; p++) begin
          int want;
          int got;
          want = (lead_now(p, done_edge) + TAP_PS / 2) / TAP_PS;
          got  = int'(trained_word[p][6:0]);
          $display("pair %0d: lead %0d ps, tap %0d, width %0d, offset %0d", p, lead_now(p, done_edge), got,
                   trained_word[p][14:8], $signed(trained_word[p][23:16]));
          if (got > want + 2 || got < want - 2) begin
            errors++;
            $display("ERROR pair %0d at tap %0d, expected %0d +- 2", p, got, want);
          end
          if (expect_width >= 0 && (int'(trained_word[p][14:8]) > expect_width + 4 ||
                                    int'(trained_word[p][14:8]) < expect_width - 4)) begin
            errors++;
            $display("ERROR pair %0d eye width %0d, expected %0d +- 4", p, trained_word[p][14:8], expect_width);
          end
        end
      end
    end
    if (expect_range_tap >= 0 && (range_tap < expect_range_tap - 1 || range_tap > expect_range_tap + 1)) begin
      errors++;
      $display("ERROR range alarm at frame tap %0d, expected %0d +- 1", range_tap, expect_range_tap);
    end
    if (expect_moved >= 0 && (moved_tap < 0) == (expect_moved != 0)) begin
      errors++;
      $display("ERROR moved alarm %0d, expected %0d", moved_tap >= 0, expect_moved);
    end
    if (check_frame_tap != 0) begin
      $display("frame tap against its lead: worst %0d taps over %0d checks", track_worst, track_checks);
      if (track_checks < 100 || track_worst > check_frame_tap) begin
        errors++;
        $display("ERROR frame tap off its lead by %0d taps, limit %0d", track_worst, check_frame_tap);
      end
    end
    $display("%0d edge-clock sequences", sequences);
    if (train_length < 0) begin
      errors++;
      $display("ERROR no link-start training seen");
    end
    if (leave_block >= 0 && !read_seen) begin
      errors++;
      $display("ERROR the read of block %0d was never reached", leave_block);
    end
    if (override_pair >= 0 && override_irq < 0) begin
      errors++;
      $display("ERROR the override never ran");
    end
    if (cut_tap >= 0 && cut_irq < 0) begin
      errors++;
      $display("ERROR the training was never cut");
    end
    if (dut.g_pair[8].u_delay.setup_errors != 0) begin
      errors++;
      $display("ERROR DIRECTION changed too close to MOVE");
    end
    if (flip_tap_pair >= 0) begin
      $display("tap counter flip: %0d mismatches before the DELAYF load, load seen %0b, retrained %0b",
               flip_mismatches, tap_loaded, tap_retrained);
      if (flip_mismatches == 0 || !tap_loaded || !tap_retrained) begin
        errors++;
        $display("ERROR tap counter flip: %0d mismatches before the load, DELAYF load %0b, second training %0b",
                 flip_mismatches, tap_loaded, tap_retrained);
      end
    end
    if (tap_checks < 1000) begin
      errors++;
      $display("ERROR only %0d tap checks", tap_checks);
    end
    if (checked < 1000 && (expect_state != 3 || override_pair >= 0)) begin
      errors++;
      $display("ERROR only %0d words checked", checked);
    end
    if (errors == 0) $display("PASS %0d words, %0d tap checks", checked, tap_checks);
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
