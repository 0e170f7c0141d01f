// Reset controller, clock monitors, SPI slave, register file and timebase, as in dbfn_top
module ooc_control #(
  parameter int SAMPLES = 64
) (
  input  logic        ctl_clk,
  input  logic        dp_clk,
  input  logic        adc0_clk,
  input  logic        adc1_clk,
  input  logic        spi_sclk,
  input  logic        reset_n,
  input  logic        pll_locked,
  input  logic        phase_ref,
  input  logic        pps,

  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso_data,
  output logic        spi_miso_enable,
  output logic        irq_active_n,

  output logic        ctl_rst,
  output logic        dp_rst,
  output logic        dp_rst_all,
  output logic [1:0]  adc_rst,
  output logic [1:0]  link_request,
  output logic        link_pair,
  output logic [1:0]  adc_seq_req,
  output logic [1:0]  adc_leave_req,
  output logic [1:0]  clock_lost,
  output logic [1:0]  clock_steady,

  output logic [9:0]  cfg_gain,
  output logic [7:0]  cfg_delay [16],
  output logic [1:0]  cfg_read_point [2],
  output logic [10:0] cfg_count_blocks,
  output logic        tbl_we,
  output logic        tbl_re,
  output logic [15:0] tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic [31:0] tbl_rdata,
  input  logic        tbl_rvalid,
  input  logic        shadow_ready,
  input  logic        tbl_drop,
  output logic        inj_we,
  output logic [31:0] inj_word,
  input  logic [2:0]  ecc_corr_count,
  input  logic [2:0]  ecc_uncorr_count,
  input  logic [15:0] ecc_addr,

  input  logic [1:0]  tx_up,
  input  logic [1:0]  rx_lost,
  input  logic [1:0]  rx_aligned,
  input  logic [1:0]  rx_alarm,
  input  logic [1:0]  rx_arrival_phase [2],
  input  logic [3:0]  rx_bit_offset [2],
  input  logic [15:0] lost_first_frame [2],
  input  logic [15:0] lost_last_frame [2],
  input  logic [1:0]  lost_slot_pulse,
  input  logic        count_closed,
  input  logic        count_parity_failed,
  output logic [1:0]  deskew_hold,
  output logic [1:0]  deskew_override,
  output logic [1:0]  deskew_train,
  output logic [1:0]  deskew_write,
  output logic [3:0]  deskew_write_pair,
  output logic [7:0]  deskew_write_offset,
  input  logic [31:0] deskew_status [2],
  input  logic [23:0] deskew_tap [2][9],
  input  logic [1:0]  deskew_irq,

  output logic        grid_running,
  output logic        grid_frame,
  output logic        grid_block,
  output logic        grid_switch,
  output logic [1:0]  grid_phase,
  output logic [31:0] blk_seconds,
  output logic [31:0] blk_ticks,
  output logic [23:0] blk_seq,
  output logic        commit_req,
  output logic [7:0]  commit_sched_id,
  input  logic        commit_ack,
  input  logic [3:0]  commit_code,
  input  logic        read_switched,
  input  logic [7:0]  active_sched_id
);

  // Resets and clock monitors
  logic       ctl_transfer_rst;
  logic       spi_rst;
  logic [5:0] soft_reset;
  logic [1:0] adc_clk;

  assign adc_clk = {adc1_clk, adc0_clk};

  dbfn_reset_ctrl u_reset_ctrl (
    .clk          (ctl_clk),
    .reset_n      (reset_n),
    .pll_locked   (pll_locked),
    .soft_reset   (soft_reset),
    .adc_steady   (clock_steady),
    .dp_clk       (dp_clk),
    .adc0_clk     (adc0_clk),
    .adc1_clk     (adc1_clk),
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

  // SPI and registers
  logic        spi_wr_toggle;
  logic [15:0] spi_wr_addr;
  logic [31:0] spi_wr_data;
  logic        spi_rd_toggle;
  logic [15:0] spi_rd_addr;
  logic [31:0] spi_rd_data;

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

  logic [31:0] cfg_pps_period;
  logic [31:0] cfg_pps_window;
  logic [7:0]  cfg_pps_relock;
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
    .deskew_irq         (deskew_irq)
  );

  // Timebase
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
    .change_refusal     (change_refusal)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
