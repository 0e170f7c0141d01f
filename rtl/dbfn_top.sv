// embrun-dbfn top level: clocks, resets, ADC and output links, control and the datapath chain.
// The receive links deliver each grid cycle RX_LATENCY cycles after the timebase marks it,
// so the markers are delayed by that much before they enter the coarse delay. Everything
// after that travels with its own markers.
module dbfn_top #(
  parameter int SAMPLES = 64
) (
  input  logic       ref_clk,
  input  logic       reset_n,
  input  logic       pps,

  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output tri         spi_miso,
  output tri         irq_n,

  input  logic       adc0_dclk,
  input  logic       adc0_frame,
  input  logic [7:0] adc0_data,
  input  logic       adc1_dclk,
  input  logic       adc1_frame,
  input  logic [7:0] adc1_data,

  output logic       link0_clk,
  output logic [3:0] link0_data,
  output logic       link1_clk,
  output logic [3:0] link1_data
);

  // Grid cycle g leaves dbfn_rx_link in cycle g + RX_LATENCY.
  localparam int RX_LATENCY = 6;

  // Clocks
  logic dp_clk;
  logic link_eclk;
  logic link_eclk_bridged;
  logic ctl_clk;
  logic phase_ref;
  logic pll_locked;

  dbfn_clocks u_clocks (
    .ref_clk    (ref_clk),
    .pll_rst    (1'b0),
    .dp_clk     (dp_clk),
    .link_eclk  (link_eclk),
    .link_eclk_bridged (link_eclk_bridged),
    .ctl_clk    (ctl_clk),
    .phase_ref  (phase_ref),
    .pll_locked (pll_locked)
  );

  // Resets and clock monitors
  logic       ctl_rst;
  // The register file clears its transfer state on this reset and holds its
  // SPI edge detectors on it, so it is used both ways.
  /* verilator lint_off SYNCASYNCNET */
  logic       ctl_transfer_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic       spi_rst;
  // The router counters take a copy of the datapath reset on a clock edge, so
  // it is used both ways too.
  /* verilator lint_off SYNCASYNCNET */
  logic       dp_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic       dp_rst_all;
  logic [1:0] adc_rst;
  logic [1:0] link_request;
  logic       link_pair;
  logic [1:0] adc_seq_req;
  logic [1:0] adc_leave_req;
  logic [5:0] soft_reset;
  logic [1:0] adc_clk;
  logic [1:0] clock_lost;
  logic [1:0] clock_steady;

  dbfn_reset_ctrl u_reset_ctrl (
    .clk          (ctl_clk),
    .reset_n      (reset_n),
    .pll_locked   (pll_locked),
    .soft_reset   (soft_reset),
    .adc_steady   (clock_steady),
    .dp_clk       (dp_clk),
    .adc0_clk     (adc_clk[0]),
    .adc1_clk     (adc_clk[1]),
    .ctl_rst      (ctl_rst),
    .ctl_transfer_rst (ctl_transfer_rst),
    .spi_rst      (spi_rst),
    .dp_rst       (dp_rst),
    .dp_rst_all   (dp_rst_all),
    .adc_rst      (adc_rst),
    .link_request (link_request),
    .link_pair    (link_pair),
    .adc_seq_req  (adc_seq_req),
    .adc_leave_req (adc_leave_req)
  );

  for (genvar link = 0; link < 2; link++) begin : g_monitor
    dbfn_clock_monitor u_monitor (
      .clk     (ctl_clk),
      .rst     (ctl_rst),
      .adc_clk (adc_clk[link]),
      .lost    (clock_lost[link]),
      .steady  (clock_steady[link])
    );
  end

  // Deskew settings and status of both ADC links
  logic [1:0]  deskew_hold;
  logic [1:0]  deskew_override;
  logic [1:0]  deskew_train;
  logic [1:0]  deskew_write;
  logic [3:0]  deskew_write_pair;
  logic [7:0]  deskew_write_offset;
  logic [31:0] deskew_status [2];
  logic [23:0] deskew_tap [2][9];
  logic [1:0]  deskew_irq;

  // SPI and registers
  logic        spi_miso_data;
  logic        spi_miso_enable;
  logic        spi_wr_toggle;
  logic [15:0] spi_wr_addr;
  logic [31:0] spi_wr_data;
  logic        spi_rd_toggle;
  logic [15:0] spi_rd_addr;
  logic [31:0] spi_rd_data;
  logic        irq_active_n;

  dbfn_spi_slave u_spi (
    .clk       (spi_sclk),
    .rst       (spi_rst),
    .cs_n      (spi_cs_n),
    .mosi      (spi_mosi),
    .miso      (spi_miso_data),
    .miso_oe   (spi_miso_enable),
    .wr_toggle (spi_wr_toggle),
    .wr_addr   (spi_wr_addr),
    .wr_data   (spi_wr_data),
    .rd_toggle (spi_rd_toggle),
    .rd_addr   (spi_rd_addr),
    .rd_data   (spi_rd_data)
  );

  assign spi_miso = spi_miso_enable ? spi_miso_data : 1'bz;
  assign irq_n    = irq_active_n ? 1'bz : 1'b0;

  logic [9:0]  cfg_gain;
  logic [7:0]  cfg_delay [16];
  logic [1:0]  cfg_read_point [2];
  logic [31:0] cfg_pps_period;
  logic [31:0] cfg_pps_window;
  logic [7:0]  cfg_pps_relock;

  logic        tbl_we;
  logic        tbl_re;
  logic [15:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata;
  logic        tbl_rvalid;
  logic        tbl_drop;
  logic        shadow_ready;
  logic        inj_we;
  logic [31:0] inj_word;
  logic [2:0]  ecc_corr_count;
  logic [2:0]  ecc_uncorr_count;
  logic [15:0] ecc_addr;

  logic        cmd_commit;
  logic        cmd_arm;
  logic        cmd_disarm;
  logic        seconds_we;
  logic [31:0] cmd_data;

  logic [31:0] seconds;
  logic [31:0] ticks;
  logic        pps_locked;
  logic        pps_spurious_pulse;
  logic        pps_missing_pulse;
  logic        pps_step_pulse;
  logic [1:0]  change_state;
  logic [3:0]  change_refusal;
  logic [7:0]  active_sched_id;
  logic        grid_running;

  logic [1:0]  tx_up;
  logic [1:0]  rx_lost;
  logic [1:0]  rx_aligned;
  logic [1:0]  rx_alarm;
  logic [1:0]  rx_arrival_phase [2];
  logic [3:0]  rx_bit_offset [2];
  logic [15:0] lost_first_frame [2];
  logic [15:0] lost_last_frame [2];
  logic [1:0]  lost_slot_pulse;

  // Upset repairs, in UPSET_STATUS bit order
  logic       commit_expired;
  logic       switch_expired;
  logic       grid_realigned;
  logic [1:0] rx_fill_mismatch;
  logic [1:0] tx_fill_mismatch;
  logic       engine_expired;
  logic [9:0] upset_event;

  assign upset_event = {engine_expired, grid_realigned, tx_fill_mismatch, rx_fill_mismatch, 2'b00,
                        switch_expired, commit_expired};

  // Per-slice counters of the router
  logic        count_closed;
  logic        count_parity_failed;
  logic [10:0] cfg_count_blocks;

  dbfn_regs #(.SAMPLES(SAMPLES)) u_regs (
    .ctl_clk            (ctl_clk),
    .ctl_rst            (ctl_rst),
    .ctl_transfer_rst   (ctl_transfer_rst),
    .spi_wr_toggle      (spi_wr_toggle),
    .spi_wr_addr        (spi_wr_addr),
    .spi_wr_data        (spi_wr_data),
    .spi_rd_toggle      (spi_rd_toggle),
    .spi_rd_addr        (spi_rd_addr),
    .spi_rd_data        (spi_rd_data),
    .pll_locked         (pll_locked),
    .tx_up              (tx_up),
    .clk_lost           (clock_lost),
    .soft_reset         (soft_reset),
    .irq_n              (irq_active_n),
    .dp_clk             (dp_clk),
    .dp_rst             (dp_rst),
    .cfg_gain           (cfg_gain),
    .cfg_delay          (cfg_delay),
    .cfg_read_point     (cfg_read_point),
    .cfg_pps_period     (cfg_pps_period),
    .cfg_pps_window     (cfg_pps_window),
    .cfg_pps_relock     (cfg_pps_relock),
    .cfg_count_blocks   (cfg_count_blocks),
    .tbl_we             (tbl_we),
    .tbl_re             (tbl_re),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_rdata          (tbl_rdata),
    .tbl_rvalid         (tbl_rvalid),
    .shadow_ready       (shadow_ready),
    .tbl_drop           (tbl_drop),
    .inj_we             (inj_we),
    .inj_word           (inj_word),
    .ecc_corr_count     (ecc_corr_count),
    .ecc_uncorr_count   (ecc_uncorr_count),
    .ecc_addr           (ecc_addr),
    .cmd_commit         (cmd_commit),
    .cmd_arm            (cmd_arm),
    .cmd_disarm         (cmd_disarm),
    .seconds_we         (seconds_we),
    .cmd_data           (cmd_data),
    .seconds            (seconds),
    .ticks              (ticks),
    .pps_locked         (pps_locked),
    .pps_spurious_pulse (pps_spurious_pulse),
    .pps_missing_pulse  (pps_missing_pulse),
    .pps_step_pulse     (pps_step_pulse),
    .change_state       (change_state),
    .change_refusal     (change_refusal),
    .active_sched_id    (active_sched_id),
    .grid_running       (grid_running),
    .rx_lost            (rx_lost),
    .rx_aligned         (rx_aligned),
    .rx_alarm           (rx_alarm),
    .rx_arrival_phase   (rx_arrival_phase),
    .rx_bit_offset      (rx_bit_offset),
    .lost_first_frame   (lost_first_frame),
    .lost_last_frame    (lost_last_frame),
    .lost_slot_pulse    (lost_slot_pulse),
    .count_closed       (count_closed),
    .count_parity_failed (count_parity_failed),
    .deskew_hold        (deskew_hold),
    .deskew_override    (deskew_override),
    .deskew_train       (deskew_train),
    .deskew_write       (deskew_write),
    .deskew_write_pair  (deskew_write_pair),
    .deskew_write_offset (deskew_write_offset),
    .deskew_status      (deskew_status),
    .deskew_tap         (deskew_tap),
    .deskew_irq         (deskew_irq),
    .upset_event        (upset_event)
  );

  // Timebase
  logic        grid_frame;
  logic        grid_block;
  logic        grid_switch;
  logic [1:0]  grid_phase;
  logic [31:0] blk_seconds;
  logic [31:0] blk_ticks;
  logic [23:0] blk_seq;
  logic        commit_req;
  logic [7:0]  commit_sched_id;
  logic        commit_ack;
  logic [3:0]  commit_code;
  logic        read_switched;

  /* verilator lint_off PINCONNECTEMPTY */
  dbfn_timebase #(.SAMPLES(SAMPLES)) u_timebase (
    .clk                (dp_clk),
    .rst                (dp_rst),
    .phase_ref          (phase_ref),
    .pps                (pps),
    .cfg_pps_period     (cfg_pps_period),
    .cfg_pps_window     (cfg_pps_window),
    .cfg_pps_relock     (cfg_pps_relock),
    .cmd_commit         (cmd_commit),
    .cmd_arm            (cmd_arm),
    .cmd_disarm         (cmd_disarm),
    .seconds_we         (seconds_we),
    .cmd_data           (cmd_data),
    .grid_running       (grid_running),
    .grid_frame         (grid_frame),
    .grid_block         (grid_block),
    .grid_switch        (grid_switch),
    .grid_phase         (grid_phase),
    .grid_frame_count   (),
    .blk_seconds        (blk_seconds),
    .blk_ticks          (blk_ticks),
    .blk_seq            (blk_seq),
    .seconds            (seconds),
    .ticks              (ticks),
    .pps_locked         (pps_locked),
    .pps_spurious_pulse (pps_spurious_pulse),
    .pps_missing_pulse  (pps_missing_pulse),
    .pps_step_pulse     (pps_step_pulse),
    .commit_req         (commit_req),
    .commit_sched_id    (commit_sched_id),
    .commit_ack         (commit_ack),
    .commit_code        (commit_code),
    .read_switched      (read_switched),
    .change_state       (change_state),
    .change_refusal     (change_refusal),
    .commit_expired     (commit_expired),
    .switch_expired     (switch_expired),
    .grid_realigned     (grid_realigned)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ADC links
  logic [7:0] rx_re   [4];
  logic [7:0] rx_im   [4];
  logic [3:0] rx_zero;

  logic       adc_dclk  [2];
  logic       adc_frame [2];
  logic [7:0] adc_data  [2];

  assign adc_dclk  = '{adc0_dclk, adc1_dclk};
  assign adc_frame = '{adc0_frame, adc1_frame};
  assign adc_data  = '{adc0_data, adc1_data};

  for (genvar link = 0; link < 2; link++) begin : g_rx
    // Icarus connects no slice of a two-dimensional array to a port, so each link
    // reports its taps into an array of its own.
    logic [23:0] link_tap [9];

    for (genvar pair = 0; pair < 9; pair++) begin : g_tap
      assign deskew_tap[link][pair] = link_tap[pair];
    end

    logic [7:0] lane_re [2];
    logic [7:0] lane_im [2];
    logic [1:0] lane_zero;

    dbfn_rx_link #(.LINK(link)) u_rx (
      .adc_dclk         (adc_dclk[link]),
      .adc_frame        (adc_frame[link]),
      .adc_data         (adc_data[link]),
      .ctl_clk          (ctl_clk),
      .ctl_rst          (ctl_rst),
      .seq_req          (adc_seq_req[link]),
      .leave_req        (adc_leave_req[link]),
      .mon_lost         (clock_lost[link]),
      .mon_steady       (clock_steady[link]),
      .deskew_hold      (deskew_hold[link]),
      .deskew_override  (deskew_override[link]),
      .deskew_train     (deskew_train[link]),
      .deskew_write     (deskew_write[link]),
      .deskew_write_pair   (deskew_write_pair),
      .deskew_write_offset (deskew_write_offset),
      .deskew_status    (deskew_status[link]),
      .deskew_tap       (link_tap),
      .deskew_irq       (deskew_irq[link]),
      .adc_clk          (adc_clk[link]),
      .adc_rst          (adc_rst[link]),
      .dp_clk           (dp_clk),
      .dp_rst           (dp_rst),
      .grid_running     (grid_running),
      .grid_phase       (grid_phase),
      .grid_frame       (grid_frame),
      .grid_block       (grid_block),
      .cfg_read_point   (cfg_read_point[link]),
      .out_re           (lane_re),
      .out_im           (lane_im),
      .out_zero         (lane_zero),
      .rx_lost          (rx_lost[link]),
      .rx_aligned       (rx_aligned[link]),
      .rx_alarm         (rx_alarm[link]),
      .rx_arrival_phase (rx_arrival_phase[link]),
      .rx_bit_offset    (rx_bit_offset[link]),
      .lost_first_frame (lost_first_frame[link]),
      .lost_last_frame  (lost_last_frame[link]),
      .fill_mismatch    (rx_fill_mismatch[link])
    );

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign rx_re[2*link + lane]   = lane_re[lane];
      assign rx_im[2*link + lane]   = lane_im[lane];
      assign rx_zero[2*link + lane] = lane_zero[lane];
    end
  end

  // Markers delayed to the receive output
  logic [RX_LATENCY-1:0] frame_delay;
  logic [RX_LATENCY-1:0] block_delay;
  logic [RX_LATENCY-1:0] switch_delay;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      frame_delay  <= '0;
      block_delay  <= '0;
      switch_delay <= '0;
    end else begin
      frame_delay  <= {frame_delay[RX_LATENCY-2:0], grid_frame};
      block_delay  <= {block_delay[RX_LATENCY-2:0], grid_block};
      switch_delay <= {switch_delay[RX_LATENCY-2:0], grid_switch};
    end
  end

  // Front end per lane: coarse delay, filter bank, subband FFT, corner turn
  logic               ct_frame  [4];
  logic               ct_block  [4];
  logic               ct_switch [4];
  logic               ct_taint  [4];
  logic signed [15:0] ct_re     [4];
  logic signed [15:0] ct_im     [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_front
    logic              cd_frame, cd_block, cd_switch, cd_zero;
    logic signed [7:0] cd_re, cd_im;
    logic               pfb_frame, pfb_block, pfb_switch, pfb_taint;
    logic signed [15:0] pfb_re, pfb_im;
    logic               fft_frame, fft_block, fft_switch, fft_taint;
    logic signed [15:0] fft_re, fft_im;
    logic [7:0]         lane_delay [4];

    for (genvar element = 0; element < 4; element++) begin : g_delay
      assign lane_delay[element] = cfg_delay[4*lane + element];
    end

    dbfn_coarse_delay u_coarse_delay (
      .clk        (dp_clk),
      .rst        (dp_rst),
      .delay      (lane_delay),
      .in_frame   (frame_delay[RX_LATENCY-1]),
      .in_block   (block_delay[RX_LATENCY-1]),
      .in_switch  (switch_delay[RX_LATENCY-1]),
      .in_zero    (rx_zero[lane]),
      .in_re      (rx_re[lane]),
      .in_im      (rx_im[lane]),
      .out_frame  (cd_frame),
      .out_block  (cd_block),
      .out_switch (cd_switch),
      .out_zero   (cd_zero),
      .out_re     (cd_re),
      .out_im     (cd_im)
    );

    dbfn_pfb u_pfb (
      .clk        (dp_clk),
      .rst        (dp_rst),
      .in_frame   (cd_frame),
      .in_block   (cd_block),
      .in_switch  (cd_switch),
      .in_zero    (cd_zero),
      .in_re      (cd_re),
      .in_im      (cd_im),
      .out_frame  (pfb_frame),
      .out_block  (pfb_block),
      .out_switch (pfb_switch),
      .out_taint  (pfb_taint),
      .out_re     (pfb_re),
      .out_im     (pfb_im)
    );

    // The taint of a lane travels on the one-bit zero sideband of the lane units.
    dbfn_fft64 u_fft (
      .clk        (dp_clk),
      .rst        (dp_rst),
      .in_frame   (pfb_frame),
      .in_block   (pfb_block),
      .in_switch  (pfb_switch),
      .in_zero    (pfb_taint),
      .in_re      (pfb_re),
      .in_im      (pfb_im),
      .out_frame  (fft_frame),
      .out_block  (fft_block),
      .out_switch (fft_switch),
      .out_zero   (fft_taint),
      .out_re     (fft_re),
      .out_im     (fft_im)
    );

    dbfn_corner_turn u_corner_turn (
      .clk        (dp_clk),
      .rst        (dp_rst),
      .in_frame   (fft_frame),
      .in_block   (fft_block),
      .in_switch  (fft_switch),
      .in_zero    (fft_taint),
      .in_re      (fft_re),
      .in_im      (fft_im),
      .out_frame  (ct_frame[lane]),
      .out_block  (ct_block[lane]),
      .out_switch (ct_switch[lane]),
      .out_zero   (ct_taint[lane]),
      .out_re     (ct_re[lane]),
      .out_im     (ct_im[lane])
    );
  end

  // Per ADC link zero flags from the lane taints
  logic [1:0] link_taint;

  assign link_taint = {ct_taint[2] | ct_taint[3], ct_taint[0] | ct_taint[1]};

  // Weights
  logic               wt_frame  [4];
  logic               wt_block  [4];
  logic               wt_switch [4];
  logic [1:0]         wt_zero   [4];
  logic signed [15:0] wt_re     [4];
  logic signed [15:0] wt_im     [4];

  logic [31:0] weight_rdata  [4];
  logic        weight_rvalid [4];
  logic        weight_drop   [4];
  logic        weight_ready  [4];
  logic        weight_corr   [4];
  logic        weight_uncorr [4];
  logic [15:0] weight_addr   [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_weight
    dbfn_weight #(.LANE(lane)) u_weight (
      .clk           (dp_clk),
      .rst           (dp_rst),
      .in_frame      (ct_frame[lane]),
      .in_block      (ct_block[lane]),
      .in_switch     (ct_switch[lane]),
      .in_zero       (link_taint),
      .in_re         (ct_re[lane]),
      .in_im         (ct_im[lane]),
      .out_frame     (wt_frame[lane]),
      .out_block     (wt_block[lane]),
      .out_switch    (wt_switch[lane]),
      .out_zero      (wt_zero[lane]),
      .out_re        (wt_re[lane]),
      .out_im        (wt_im[lane]),
      .tbl_we        (tbl_we),
      .tbl_re        (tbl_re),
      .tbl_addr      (tbl_addr),
      .tbl_wdata     (tbl_wdata),
      .tbl_rdata     (weight_rdata[lane]),
      .tbl_rvalid    (weight_rvalid[lane]),
      .tbl_drop      (weight_drop[lane]),
      .shadow_ready  (weight_ready[lane]),
      .read_switched (read_switched),
      .inj_we        (inj_we),
      .inj_word      (inj_word),
      .ecc_corr      (weight_corr[lane]),
      .ecc_uncorr    (weight_uncorr[lane]),
      .ecc_addr      (weight_addr[lane])
    );
  end

  // Spatial FFT and requantization, markers of lane 0
  logic               sp_frame;
  logic               sp_block;
  logic               sp_switch;
  logic [1:0]         sp_zero;
  logic signed [15:0] sp_re [4];
  logic signed [15:0] sp_im [4];

  dbfn_spatial_fft u_spatial_fft (
    .clk        (dp_clk),
    .rst        (dp_rst),
    .in_frame   (wt_frame[0]),
    .in_block   (wt_block[0]),
    .in_switch  (wt_switch[0]),
    .in_zero    (wt_zero[0]),
    .in_re      (wt_re),
    .in_im      (wt_im),
    .out_frame  (sp_frame),
    .out_block  (sp_block),
    .out_switch (sp_switch),
    .out_zero   (sp_zero),
    .out_re     (sp_re),
    .out_im     (sp_im)
  );

  logic               rq_frame;
  logic               rq_block;
  logic               rq_switch;
  logic [1:0]         rq_zero;
  logic signed [11:0] rq_re  [4];
  logic signed [11:0] rq_im  [4];
  logic               rq_sat [4];

  dbfn_requant u_requant (
    .clk        (dp_clk),
    .rst        (dp_rst),
    .cfg_gain   (cfg_gain),
    .in_frame   (sp_frame),
    .in_block   (sp_block),
    .in_switch  (sp_switch),
    .in_zero    (sp_zero),
    .in_re      (sp_re),
    .in_im      (sp_im),
    .out_frame  (rq_frame),
    .out_block  (rq_block),
    .out_switch (rq_switch),
    .out_zero   (rq_zero),
    .out_re     (rq_re),
    .out_im     (rq_im),
    .out_sat    (rq_sat)
  );

  // Router and framers
  logic [31:0] router_rdata;
  logic        router_rvalid;
  logic        router_drop;
  logic        router_ready;
  logic        router_corr;
  logic        router_uncorr;
  logic [15:0] router_addr;

  logic        rec_start    [2];
  logic        rec_valid    [2];
  logic        rec_lost     [2];
  logic [3:0]  rec_beam     [2];
  logic [5:0]  rec_subband  [2];
  logic [6:0]  rec_slot     [2];
  logic [1:0]  rec_zero     [2];
  logic [7:0]  rec_sched_id [2];
  logic [23:0] rec_seq      [2];
  logic [31:0] rec_seconds  [2];
  logic [31:0] rec_ticks    [2];
  logic        smp_valid;
  logic        smp_link;
  logic [5:0]  smp_index;
  logic [23:0] smp_data;
  logic        smp_sat;

  dbfn_router #(.SAMPLES(SAMPLES)) u_router (
    .clk             (dp_clk),
    .rst             (dp_rst),
    .rst_all         (dp_rst_all),
    .in_re           (rq_re),
    .in_im           (rq_im),
    .in_sat          (rq_sat),
    .in_frame        (rq_frame),
    .in_block        (rq_block),
    .in_switch       (rq_switch),
    .in_zero         (rq_zero),
    .blk_seconds     (blk_seconds),
    .blk_ticks       (blk_ticks),
    .blk_seq         (blk_seq),
    .tbl_we          (tbl_we),
    .tbl_re          (tbl_re),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_rdata       (router_rdata),
    .tbl_rvalid      (router_rvalid),
    .shadow_ready    (router_ready),
    .tbl_drop        (router_drop),
    .inj_we          (inj_we),
    .inj_word        (inj_word),
    .ecc_corr        (router_corr),
    .ecc_uncorr      (router_uncorr),
    .ecc_addr        (router_addr),
    .commit_req      (commit_req),
    .commit_id       (commit_sched_id),
    .commit_ack      (commit_ack),
    .commit_code     (commit_code),
    .read_switched   (read_switched),
    .active_sched_id (active_sched_id),
    .lost_slot       (lost_slot_pulse),
    .rec_start       (rec_start),
    .rec_valid       (rec_valid),
    .rec_lost        (rec_lost),
    .rec_beam        (rec_beam),
    .rec_subband     (rec_subband),
    .rec_slot        (rec_slot),
    .rec_zero        (rec_zero),
    .rec_sched_id    (rec_sched_id),
    .rec_seq         (rec_seq),
    .rec_seconds     (rec_seconds),
    .rec_ticks       (rec_ticks),
    .smp_valid       (smp_valid),
    .smp_link        (smp_link),
    .smp_index       (smp_index),
    .smp_data        (smp_data),
    .smp_sat         (smp_sat),
    .cfg_count_blocks (cfg_count_blocks),
    .count_closed    (count_closed),
    .count_parity_failed (count_parity_failed),
    .engine_expired   (engine_expired)
  );

  logic [15:0] tx_word  [2];
  logic        tx_valid [2];
  logic [1:0]  tx_block_start;

  for (genvar link = 0; link < 2; link++) begin : g_framer
    /* verilator lint_off PINCONNECTEMPTY */
    dbfn_framer #(.SAMPLES(SAMPLES), .LINK(1'(link))) u_framer (
      .clk           (dp_clk),
      .rst           (dp_rst),
      .rec_start     (rec_start[link]),
      .rec_valid     (rec_valid[link]),
      .rec_lost      (rec_lost[link]),
      .rec_beam      (rec_beam[link]),
      .rec_subband   (rec_subband[link]),
      .rec_slot      (rec_slot[link]),
      .rec_zero      (rec_zero[link]),
      .rec_sched_id  (rec_sched_id[link]),
      .rec_seq       (rec_seq[link]),
      .rec_seconds   (rec_seconds[link]),
      .rec_ticks     (rec_ticks[link]),
      .smp_valid     (smp_valid),
      .smp_link      (smp_link),
      .smp_index     (smp_index),
      .smp_data      (smp_data),
      .smp_sat       (smp_sat),
      .tx_word       (tx_word[link]),
      .tx_valid      (tx_valid[link]),
      .tx_slot_start  (),
      .tx_block_start (tx_block_start[link])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Table bus returns
  always_comb begin
    tbl_rdata    = router_rdata;
    tbl_rvalid   = router_rvalid;
    tbl_drop     = router_drop;
    shadow_ready = router_ready;
    ecc_corr_count   = 3'(router_corr);
    ecc_uncorr_count = 3'(router_uncorr);
    ecc_addr         = router_corr || router_uncorr ? router_addr : '0;
    for (int lane = 0; lane < 4; lane++) begin
      tbl_rdata    = tbl_rdata | weight_rdata[lane];
      tbl_rvalid   = tbl_rvalid | weight_rvalid[lane];
      tbl_drop     = tbl_drop | weight_drop[lane];
      shadow_ready = shadow_ready & weight_ready[lane];
      ecc_corr_count   = ecc_corr_count + 3'(weight_corr[lane]);
      ecc_uncorr_count = ecc_uncorr_count + 3'(weight_uncorr[lane]);
      // Events that meet in one cycle are each counted, and the highest lane gives the address.
      if (weight_corr[lane] || weight_uncorr[lane]) ecc_addr = weight_addr[lane];
    end
  end

  // Output links
  logic link_pin_clk  [2];
  logic [3:0] link_pin_data [2];

  logic tx_eclk;
  logic tx_link_clk;
  logic tx_gear_rst;
  logic tx_clock_up;
  logic [1:0] tx_quiet;
  logic tx_phase_confirmed;

  dbfn_tx_clock u_tx_clock (
    .link_eclk   (link_eclk),
    .eclk_source (link_eclk_bridged),
    .ctl_clk     (ctl_clk),
    .ctl_rst     (ctl_rst),
    .pair_req    (link_pair),
    .clock_up    (tx_clock_up),
    .dp_clk      (dp_clk),
    .dp_rst      (dp_rst),
    .links_quiet (&tx_quiet),
    .phase_confirmed (tx_phase_confirmed),
    .eclk        (tx_eclk),
    .link_clk    (tx_link_clk),
    .gear_rst    (tx_gear_rst)
  );

  for (genvar link = 0; link < 2; link++) begin : g_tx
    dbfn_tx_link u_tx (
      .eclk      (tx_eclk),
      .link_clk  (tx_link_clk),
      .gear_rst  (tx_gear_rst),
      .clock_up  (tx_clock_up),
      .link_up   (tx_up[link]),
      .reset_request (link_request[link]),
      .dp_clk    (dp_clk),
      .dp_rst    (dp_rst),
      .tx_word   (tx_word[link]),
      .tx_valid  (tx_valid[link]),
      .block_start (tx_block_start[link]),
      .phase_confirmed (tx_phase_confirmed),
      .quiet     (tx_quiet[link]),
      .pin_clk   (link_pin_clk[link]),
      .pin_data  (link_pin_data[link]),
      .fill_mismatch (tx_fill_mismatch[link])
    );
  end

  assign link0_clk  = link_pin_clk[0];
  assign link0_data = link_pin_data[0];
  assign link1_clk  = link_pin_clk[1];
  assign link1_data = link_pin_data[1];

endmodule
