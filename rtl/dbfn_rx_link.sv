// One ADC link: input delays and their deskew controller, 4:1 gearboxes, edge clock and
// divider, and the receive fabric. A small control-clock sequencer stops the edge clock,
// resets the divider and restarts it, once after reset, on request, and again on its own
// whenever the link has to be realigned and the clock monitor reports the clock steady.
module dbfn_rx_link #(
  // LINK only tells the two instances apart in reports and netlists.
  /* verilator lint_off UNUSEDPARAM */
  parameter int LINK          = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int PROBE_SAMPLES = 1024
) (
  input  logic        adc_dclk,
  input  logic        adc_frame,
  input  logic [7:0]  adc_data,

  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        seq_req,
  input  logic        leave_req,
  input  logic        mon_lost,
  input  logic        mon_steady,
  input  logic        deskew_hold,
  input  logic        deskew_override,
  input  logic        deskew_train,
  input  logic        deskew_write,
  input  logic [3:0]  deskew_write_pair,
  input  logic [7:0]  deskew_write_offset,
  output logic [31:0] deskew_status,
  output logic [23:0] deskew_tap [9],
  output logic        deskew_irq,
  output logic        adc_clk,
  input  logic        adc_rst,

  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        grid_running,
  input  logic [1:0]  grid_phase,
  input  logic        grid_frame,
  input  logic        grid_block,
  input  logic [1:0]  cfg_read_point,

  output logic [7:0]  out_re [2],
  output logic [7:0]  out_im [2],
  output logic [1:0]  out_zero,

  output logic        rx_lost,
  output logic        rx_aligned,
  output logic        rx_alarm,
  output logic [1:0]  rx_arrival_phase,
  output logic [3:0]  rx_bit_offset,
  output logic [15:0] lost_first_frame,
  output logic [15:0] lost_last_frame,
  output logic        fill_mismatch
);

  localparam int STEP_CYCLES    = 4;
  localparam int HOLDOFF_CYCLES = 1024;

  // Edge-clock sequencer
  typedef enum logic [2:0] {IDLE, STOP, RESET, RELEASE, START, HOLDOFF} seq_state_t;

  seq_state_t  seq_state;
  logic [9:0]  seq_count;
  logic        seq_done_toggle;
  logic        eclk_stop;
  // The divider samples its reset on the edge clock while the gearboxes take it
  // asynchronously, as in the device.
  /* verilator lint_off SYNCASYNCNET */
  logic        divider_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic        logic_rst_request;
  logic        restart_needed_dp;
  logic        restart_needed_ctl;
  logic        aligned_ctl;
  logic        adc_aligned;
  logic        restart_wanted;
  logic        training_ctl;

  // A link that is not aligned restarts on its own, except while deskew training
  // holds the aligner.
  assign restart_wanted = mon_steady && !mon_lost &&
                          (restart_needed_ctl || (!aligned_ctl && !training_ctl));

  always_ff @(posedge ctl_clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      seq_state       <= STOP;
      seq_count       <= '0;
      seq_done_toggle <= 1'b0;
    end else begin
      seq_count <= seq_count + 1'b1;
      unique case (seq_state)
        IDLE: begin
          seq_count <= '0;
          if (seq_req || restart_wanted) seq_state <= STOP;
        end
        STOP, RESET, RELEASE: begin
          if (seq_count == 10'(STEP_CYCLES - 1)) begin
            seq_count <= '0;
            if (seq_state == STOP)       seq_state <= RESET;
            else if (seq_state == RESET) seq_state <= RELEASE;
            else                         seq_state <= START;
          end
        end
        START: begin
          if (seq_count == 10'(STEP_CYCLES - 1)) begin
            seq_count       <= '0;
            seq_state       <= HOLDOFF;
            seq_done_toggle <= !seq_done_toggle;
          end
        end
        HOLDOFF: begin
          if (seq_req) begin
            seq_count <= '0;
            seq_state <= STOP;
          end else if (seq_count == 10'(HOLDOFF_CYCLES - 1)) begin
            seq_state <= IDLE;
          end
        end
        default: seq_state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge ctl_clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      eclk_stop         <= 1'b1;
      divider_rst       <= 1'b1;
      logic_rst_request <= 1'b1;
    end else begin
      eclk_stop         <= seq_state == STOP || seq_state == RESET || seq_state == RELEASE;
      divider_rst       <= seq_state == RESET;
      logic_rst_request <= seq_state == STOP || seq_state == RESET || seq_state == RELEASE
                           || seq_state == START;
    end
  end

  logic link_ready_dp;
  logic link_ready_ctl;
  logic adc_down_ctl;
  logic adc_logic_rst;

  dbfn_sync #(.WIDTH(4)) u_sync_ctl (
    .clk (ctl_clk),
    .rst (ctl_rst),
    .d   ({restart_needed_dp, adc_aligned, link_ready_dp, adc_logic_rst}),
    .q   ({restart_needed_ctl, aligned_ctl, link_ready_ctl, adc_down_ctl})
  );

  // Edge clock and divider
  logic adc_eclk;

  ECLKSYNCB u_eclksync (
    .ECLKI (adc_dclk),
    .STOP  (eclk_stop),
    .ECLKO (adc_eclk)
  );

  CLKDIVF #(.DIV("2.0")) u_clkdiv (
    .CLKI    (adc_eclk),
    .RST     (divider_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (adc_clk)
  );

  // Input delays and gearboxes, pair 8 is the frame pair
  logic [8:0] pins;
  logic [8:0] delayed;
  logic [3:0] gear [9];
  logic       delay_loadn;
  logic [8:0] delay_move;
  logic [8:0] delay_direction;

  assign pins = {adc_frame, adc_data};

  for (genvar pair = 0; pair < 9; pair++) begin : g_pair
    // Tap 64 is the board's nominal lead of 1,600 ps.
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (64)
    ) u_delay (
      .A         (pins[pair]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move[pair]),
      .DIRECTION (delay_direction[pair]),
      .Z         (delayed[pair]),
      .CFLAG     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F u_gearbox (
      .D       (delayed[pair]),
      .SCLK    (adc_clk),
      .ECLK    (adc_eclk),
      .RST     (divider_rst),
      .ALIGNWD (1'b0),
      .Q0      (gear[pair][0]),
      .Q1      (gear[pair][1]),
      .Q2      (gear[pair][2]),
      .Q3      (gear[pair][3])
    );
  end

  // Resets of the ADC clock domain and of the FIFO read side. The tap counters take
  // only the control domain's own reset, which follows the board reset and PLL lock.
  logic adc_rst_async;
  logic tap_rst;
  logic logic_rst_dp;
  logic fifo_rd_rst;

  assign adc_rst_async = logic_rst_request || adc_rst || dp_rst;

  dbfn_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_adc_reset (
    .clk (adc_clk),
    .rst (adc_rst_async),
    .d   (1'b0),
    .q   (adc_logic_rst)
  );

  // The deskew controller takes its own copy of the ADC logic reset as a level,
  // because its taps must survive that reset.
  logic deskew_restart;

  dbfn_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_deskew_restart (
    .clk (adc_clk),
    .rst (adc_rst_async),
    .d   (1'b0),
    .q   (deskew_restart)
  );

  dbfn_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_sync_logic_rst (
    .clk (dp_clk),
    .rst (dp_rst),
    .d   (logic_rst_request),
    .q   (logic_rst_dp)
  );

  assign fifo_rd_rst = dp_rst || logic_rst_dp;

  dbfn_ctl_reset_sync u_tap_reset (
    .clk    (adc_clk),
    .rst_in (ctl_rst),
    .rst    (tap_rst)
  );

  // Monitor and sequencer status into dp_clk
  logic clock_lost_dp;
  logic done_toggle_dp;
  logic done_toggle_seen;
  logic restart_done;

  dbfn_sync #(.WIDTH(2)) u_sync_dp (
    .clk (dp_clk),
    .rst (dp_rst),
    .d   ({mon_lost, seq_done_toggle}),
    .q   ({clock_lost_dp, done_toggle_dp})
  );

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) done_toggle_seen <= 1'b0;
    else        done_toggle_seen <= done_toggle_dp;
  end

  assign restart_done = done_toggle_dp != done_toggle_seen;

  // Soft reset of the link, taken by the core at the next block boundary
  logic leave_req_dp;
  logic leave_req_seen;
  logic leave;

  dbfn_sync u_sync_leave (
    .clk (dp_clk),
    .rst (dp_rst),
    .d   (leave_req),
    .q   (leave_req_dp)
  );

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) leave_req_seen <= 1'b0;
    else        leave_req_seen <= leave_req_dp;
  end

  // The link also leaves when deskew stops allowing it to join, for instance on hold.
  logic join_allowed_ctl;
  logic join_allowed_dp;
  logic join_allowed_seen;

  dbfn_sync u_sync_join (
    .clk (dp_clk),
    .rst (dp_rst),
    .d   (join_allowed_ctl),
    .q   (join_allowed_dp)
  );

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) join_allowed_seen <= 1'b0;
    else        join_allowed_seen <= join_allowed_dp;
  end

  assign leave = (leave_req_dp && !leave_req_seen) || (join_allowed_seen && !join_allowed_dp);

  // Deskew
  logic       sweeping;
  logic [1:0] probe_side;

  dbfn_rx_deskew #(.PROBE_SAMPLES(PROBE_SAMPLES)) u_deskew (
    .adc_clk          (adc_clk),
    .tap_rst          (tap_rst),
    .logic_rst        (deskew_restart),
    .gear             (gear),
    .adc_aligned      (adc_aligned),
    .sweeping         (sweeping),
    .probe_side       (probe_side),
    .delay_loadn      (delay_loadn),
    .delay_move       (delay_move),
    .delay_direction  (delay_direction),
    .ctl_clk          (ctl_clk),
    .ctl_rst          (ctl_rst),
    .hold             (deskew_hold),
    .override_taps    (deskew_override),
    .train            (deskew_train),
    .tap_write        (deskew_write),
    .tap_write_pair   (deskew_write_pair),
    .tap_write_offset (deskew_write_offset),
    .link_ready       (link_ready_ctl),
    .link_down        (logic_rst_request || mon_lost || adc_down_ctl),
    .training_ctl     (training_ctl),
    .join_allowed     (join_allowed_ctl),
    .status           (deskew_status),
    .tap_word         (deskew_tap),
    .irq              (deskew_irq)
  );

  // Receive fabric
  logic [3:0] gear_data [8];

  always_comb begin
    for (int p = 0; p < 8; p++) gear_data[p] = gear[p];
  end

  dbfn_rx_core u_core (
    .adc_clk          (adc_clk),
    .adc_rst          (adc_logic_rst),
    .gear_data        (gear_data),
    .gear_frame       (gear[8]),
    .sweeping         (sweeping),
    .probe_side       (probe_side),
    .adc_aligned      (adc_aligned),
    .dp_clk           (dp_clk),
    .dp_rst           (dp_rst),
    .fifo_rd_rst      (fifo_rd_rst),
    .grid_running     (grid_running),
    .grid_phase       (grid_phase),
    .grid_frame       (grid_frame),
    .grid_block       (grid_block),
    .read_point       (cfg_read_point),
    .clock_lost       (clock_lost_dp),
    .restart_done     (restart_done),
    .leave            (leave),
    .join_allowed     (join_allowed_dp),
    .restart_needed   (restart_needed_dp),
    .link_ready       (link_ready_dp),
    .out_re           (out_re),
    .out_im           (out_im),
    .out_zero         (out_zero),
    .rx_lost          (rx_lost),
    .rx_aligned       (rx_aligned),
    .rx_alarm         (rx_alarm),
    .rx_arrival_phase (rx_arrival_phase),
    .rx_bit_offset    (rx_bit_offset),
    .lost_first_frame (lost_first_frame),
    .lost_last_frame  (lost_last_frame),
    .fill_mismatch    (fill_mismatch)
  );

endmodule
