// Register file. The control side (ctl_clk) decodes the SPI toggles, keeps
// the identity, status, interrupt and configuration registers, and passes every
// other access to the datapath side through a four-phase request and
// acknowledge with held address and data, one transfer at a time. Each end
// drives its handshake line from its own state and gives up a transfer that
// lasts too long. The datapath side (dp_clk) runs the table bus and the change
// commands, counts the status pulses, and keeps the configuration in three
// voted copies (cfg_*). The transfer and interrupt state of the control side
// sits on its own reset (ctl_transfer_rst), which the control soft reset
// asserts without touching the configuration registers.
module dbfn_regs #(
  parameter int SAMPLES = 64,
  // Writes that can wait behind the one in the bridge, a power of two. Four
  // words at 20 MHz reach the bridge between a datapath SOFT_RESET write and
  // the end of the table clearing that follows it.
  parameter int WRITE_QUEUE = 4
) (
  // Control domain
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        ctl_transfer_rst,

  input  logic        spi_wr_toggle,
  input  logic [15:0] spi_wr_addr,
  input  logic [31:0] spi_wr_data,
  input  logic        spi_rd_toggle,
  input  logic [15:0] spi_rd_addr,
  output logic [31:0] spi_rd_data,

  input  logic        pll_locked,
  input  logic [1:0]  tx_up,
  input  logic [1:0]  clk_lost,
  output logic [5:0]  soft_reset,
  output logic        irq_n,

  // Datapath domain
  input  logic        dp_clk,
  input  logic        dp_rst,

  output logic [9:0]  cfg_gain,
  output logic [7:0]  cfg_delay [16],
  output logic [1:0]  cfg_read_point [2],
  output logic [31:0] cfg_pps_period,
  output logic [31:0] cfg_pps_window,
  output logic [7:0]  cfg_pps_relock,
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

  output logic        cmd_commit,
  output logic        cmd_arm,
  output logic        cmd_disarm,
  output logic        seconds_we,
  output logic [31:0] cmd_data,

  input  logic [31:0] seconds,
  input  logic [31:0] ticks,
  input  logic        pps_locked,
  input  logic        pps_spurious_pulse,
  input  logic        pps_missing_pulse,
  input  logic        pps_step_pulse,
  input  logic [1:0]  change_state,
  input  logic [3:0]  change_refusal,
  input  logic [7:0]  active_sched_id,
  input  logic        grid_running,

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

  // Deskew of the ADC links, control domain
  output logic [1:0]  deskew_hold,
  output logic [1:0]  deskew_override,
  output logic [1:0]  deskew_train,
  output logic [1:0]  deskew_write,
  output logic [3:0]  deskew_write_pair,
  output logic [7:0]  deskew_write_offset,
  input  logic [31:0] deskew_status [2],
  input  logic [23:0] deskew_tap [2][9],
  input  logic [1:0]  deskew_irq,

  // UPSET_STATUS events, dp_clk pulses (bits 2 and 3 come from the bridge)
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  upset_event
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [31:0] ID_VALUE = 32'hDBF0_0001;
  localparam int COUNT_BITS = $clog2(WRITE_QUEUE + 1);
  localparam int SLOT_BITS  = $clog2(WRITE_QUEUE);
  // ctl_clk cycles from spi_read to the refusal of an unanswered datapath read
  localparam int READ_TIMEOUT = 16;
  localparam logic [31:0] REFUSED_DATA = 32'hFFFF_FFFF;
  // Bridge watchdogs, in cycles of each end's own clock
  localparam int BRIDGE_EXPIRY = 2048;
  localparam int WATCH_BITS    = $clog2(BRIDGE_EXPIRY);

  localparam logic [15:0] A_ID            = 16'h0000;
  localparam logic [15:0] A_BUILD         = 16'h0001;
  localparam logic [15:0] A_SOFT_RESET    = 16'h0002;
  localparam logic [15:0] A_STATUS        = 16'h0003;
  localparam logic [15:0] A_IRQ_STATUS    = 16'h0004;
  localparam logic [15:0] A_IRQ_ENABLE    = 16'h0005;
  localparam logic [15:0] A_BRIDGE_STATUS = 16'h0006;
  localparam logic [15:0] A_UPSET_STATUS  = 16'h0007;
  localparam logic [15:0] A_GAIN          = 16'h0008;
  localparam logic [15:0] A_BRIDGE_LOST   = 16'h0009;
  localparam logic [15:0] A_READ_POINT0   = 16'h0020;
  localparam logic [15:0] A_READ_POINT1   = 16'h0021;
  localparam logic [15:0] A_RX_STATUS0    = 16'h0022;
  localparam logic [15:0] A_RX_STATUS1    = 16'h0023;
  localparam logic [15:0] A_LOST_FRAMES0  = 16'h0024;
  localparam logic [15:0] A_LOST_FRAMES1  = 16'h0025;
  localparam logic [15:0] A_LOST_SLOTS0   = 16'h0026;
  localparam logic [15:0] A_LOST_SLOTS1   = 16'h0027;
  localparam logic [15:0] A_DESKEW_CONTROL = 16'h0028;
  localparam logic [15:0] A_DESKEW_STATUS0 = 16'h002A;
  localparam logic [15:0] A_DESKEW_STATUS1 = 16'h002B;
  localparam logic [15:0] A_COMMIT        = 16'h0030;
  localparam logic [15:0] A_ARM           = 16'h0031;
  localparam logic [15:0] A_DISARM        = 16'h0032;
  localparam logic [15:0] A_CHANGE_STATUS = 16'h0033;
  localparam logic [15:0] A_COUNT_BLOCKS  = 16'h0034;
  localparam logic [15:0] A_COUNT_PERIOD  = 16'h0035;
  localparam logic [15:0] A_COUNT_DISCARD = 16'h0038;
  localparam logic [15:0] A_SECONDS       = 16'h0040;
  localparam logic [15:0] A_TICKS         = 16'h0041;
  localparam logic [15:0] A_PPS_PERIOD    = 16'h0042;
  localparam logic [15:0] A_PPS_WINDOW    = 16'h0043;
  localparam logic [15:0] A_PPS_RELOCK    = 16'h0044;
  localparam logic [15:0] A_PPS_COUNTS    = 16'h0045;
  localparam logic [15:0] A_ECC_COUNTS    = 16'h0050;
  localparam logic [15:0] A_ECC_LAST      = 16'h0051;
  localparam logic [15:0] A_ECC_INJECT    = 16'h0052;

  function automatic logic is_table(input logic [15:8] addr);
    return addr[15:10] == 6'b000100 || addr[15:8] == 8'h20;
  endfunction

  // Counter record and closed bank, answered by the router on the table bus
  function automatic logic is_counter(input logic [15:0] addr);
    return (addr >= A_COUNT_PERIOD && addr <= A_COUNT_DISCARD) || addr[15:9] == 7'b0011_000;
  endfunction

  function automatic logic is_delay(input logic [15:4] addr);
    return addr[15:4] == 12'h001;
  endfunction

  // DESKEW_TAP[l][p] at 0x0060 + 16l + p
  function automatic logic is_deskew_tap(input logic [15:0] addr);
    /* verilator lint_off UNUSEDSIGNAL */
    logic link_bit;
    /* verilator lint_on UNUSEDSIGNAL */
    link_bit = addr[4];
    return addr[15:5] == 11'h003 && addr[3:0] <= 4'd8;
  endfunction

  function automatic logic dp_readable(input logic [15:0] addr);
    return is_table(addr[15:8]) || is_counter(addr)
        || (addr >= A_RX_STATUS0 && addr <= A_LOST_SLOTS1)
        || addr == A_CHANGE_STATUS || addr == A_SECONDS || addr == A_TICKS
        || addr == A_PPS_COUNTS || addr == A_ECC_COUNTS || addr == A_ECC_LAST;
  endfunction

  function automatic logic dp_writable(input logic [15:0] addr);
    return is_table(addr[15:8]) || addr == A_COMMIT || addr == A_ARM || addr == A_DISARM
        || addr == A_SECONDS || addr == A_ECC_INJECT;
  endfunction

  // Control side
  logic [9:0]  gain;
  logic [7:0]  delay [16];
  logic [1:0]  read_point [2];
  logic [31:0] pps_period;
  logic [31:0] pps_window;
  logic [7:0]  pps_relock;
  logic [10:0] count_blocks;
  logic        cfg_toggle;

  logic [9:0]  irq_status;
  logic [9:0]  irq_enable;
  logic [9:0]  upset_status;

  logic        write_refused;
  logic        read_refused;
  logic [15:0] refused_addr;
  logic        transfer_lost;
  logic        lost_write;
  logic [15:0] lost_addr;

  // SPI toggles
  logic [1:0] spi_toggles;
  logic       wr_seen;
  logic       rd_seen;
  logic       spi_write;
  logic       spi_read;

  dbfn_sync #(.WIDTH(2)) u_spi_sync (
    .clk (ctl_clk),
    .rst (ctl_rst),
    .d   ({spi_rd_toggle, spi_wr_toggle}),
    .q   (spi_toggles)
  );

  // The toggles are levels, so a soft reset holds the edge detectors instead
  // of clearing them. Clearing would replay the last word, which is the
  // SOFT_RESET write itself. A word that crosses during the reset waits here
  // and is taken in the first cycle after it.
  assign spi_write = (spi_toggles[0] ^ wr_seen) && !ctl_transfer_rst;
  assign spi_read  = (spi_toggles[1] ^ rd_seen) && !ctl_transfer_rst;

  // A datapath read that waited here through the reset could not be answered
  // before the SPI slave loads its data, so read_held marks it for refusal.
  logic read_held;

  always_ff @(posedge ctl_clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      wr_seen   <= 1'b0;
      rd_seen   <= 1'b0;
      read_held <= 1'b0;
    end else begin
      read_held <= ctl_transfer_rst && (spi_toggles[1] ^ rd_seen);
      if (!ctl_transfer_rst) begin
        wr_seen <= spi_toggles[0];
        rd_seen <= spi_toggles[1];
      end
    end
  end

  // Levels from other domains. Events are listed in EVENTS order: the
  // uncorrectable entry, PPS missing, PPS step, counter close, square-table
  // parity, then UPSET_STATUS bits 0 to 9.
  localparam int EVENTS = 15;

  logic [5:0]        dp_levels;
  logic [5:0]        dp_levels_ctl;
  logic [EVENTS-1:0] event_cross;
  logic [EVENTS-1:0] event_ctl;
  logic              pll_locked_ctl;
  logic [1:0]        tx_up_ctl;

  dbfn_sync #(.WIDTH(9 + EVENTS)) u_level_sync (
    .clk (ctl_clk),
    .rst (ctl_rst),
    .d   ({pll_locked, tx_up, event_cross, dp_levels}),
    .q   ({pll_locked_ctl, tx_up_ctl, event_ctl, dp_levels_ctl})
  );

  logic       grid_running_ctl;
  logic       pps_locked_ctl;
  logic [1:0] rx_alarm_ctl;
  logic [1:0] rx_lost_ctl;

  assign {grid_running_ctl, pps_locked_ctl, rx_alarm_ctl, rx_lost_ctl} = dp_levels_ctl;

  // Local reads
  logic [1:0]  link_lost;
  logic [31:0] local_rdata;

  assign link_lost = clk_lost | rx_lost_ctl;

  always_comb begin
    local_rdata = '0;
    if (is_delay(spi_rd_addr[15:4])) local_rdata[7:0] = delay[spi_rd_addr[3:0]];
    case (spi_rd_addr)
      A_ID:          local_rdata = ID_VALUE;
      A_BUILD:       local_rdata[7:0] = 8'(SAMPLES);
      A_STATUS:      local_rdata[6:0] = {grid_running_ctl, tx_up_ctl, pps_locked_ctl, link_lost,
                                         pll_locked_ctl};
      A_IRQ_STATUS:  local_rdata[9:0] = irq_status;
      A_IRQ_ENABLE:  local_rdata[9:0] = irq_enable;
      A_BRIDGE_STATUS: local_rdata = {refused_addr, 12'd0, lost_write, transfer_lost, read_refused,
                                      write_refused};
      A_BRIDGE_LOST: local_rdata[15:0] = lost_addr;
      A_UPSET_STATUS: local_rdata[9:0] = upset_status;
      A_GAIN:        local_rdata[9:0] = gain;
      A_READ_POINT0: local_rdata[1:0] = read_point[0];
      A_READ_POINT1: local_rdata[1:0] = read_point[1];
      A_PPS_PERIOD:  local_rdata = pps_period;
      A_PPS_WINDOW:  local_rdata = pps_window;
      A_PPS_RELOCK:  local_rdata[7:0] = pps_relock;
      A_COUNT_BLOCKS: local_rdata[10:0] = count_blocks;
      A_DESKEW_CONTROL: local_rdata[9:0] = {deskew_override, 6'd0, deskew_hold};
      A_DESKEW_STATUS0: local_rdata = deskew_status[0];
      A_DESKEW_STATUS1: local_rdata = deskew_status[1];
      default: ;
    endcase
    if (is_deskew_tap(spi_rd_addr)) local_rdata = {8'd0, deskew_tap[spi_rd_addr[4]][spi_rd_addr[3:0]]};
  end

  // Local writes
  logic [15:0] wr_addr;
  logic [31:0] wr_data;

  assign wr_addr = spi_wr_addr;
  assign wr_data = spi_wr_data;

  always_ff @(posedge ctl_clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      gain          <= 10'd16;
      for (int e = 0; e < 16; e++) delay[e] <= '0;
      for (int l = 0; l < 2; l++) read_point[l] <= 2'd2;
      pps_period    <= 32'd100_000_000;
      pps_window    <= 32'd2_000;
      pps_relock    <= 8'd3;
      count_blocks  <= 11'd2047;
      cfg_toggle    <= 1'b0;
      soft_reset    <= '0;
    end else begin
      soft_reset <= '0;
      if (spi_write) begin
        if (is_delay(wr_addr[15:4])) delay[wr_addr[3:0]] <= wr_data[7:0];
        case (wr_addr)
          A_SOFT_RESET:  soft_reset    <= wr_data[5:0];
          A_GAIN:        gain          <= wr_data[9:0];
          A_READ_POINT0: read_point[0] <= wr_data[1:0];
          A_READ_POINT1: read_point[1] <= wr_data[1:0];
          A_PPS_PERIOD:  pps_period    <= wr_data;
          A_PPS_WINDOW:  pps_window    <= wr_data;
          A_PPS_RELOCK:  pps_relock    <= wr_data[7:0];
          A_COUNT_BLOCKS: if (wr_data[10:0] != 0) count_blocks <= wr_data[10:0];
          default: ;
        endcase
        if (is_delay(wr_addr[15:4]) || wr_addr == A_GAIN || wr_addr == A_READ_POINT0
            || wr_addr == A_READ_POINT1 || wr_addr == A_PPS_PERIOD
            || wr_addr == A_PPS_WINDOW || wr_addr == A_PPS_RELOCK || wr_addr == A_COUNT_BLOCKS)
          cfg_toggle <= !cfg_toggle;
      end
    end
  end

  // Deskew control. Hold is set after a board reset, so the ADC links join only
  // once trained. Train and tap writes are pulses to the link's own controller.
  always_ff @(posedge ctl_clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      deskew_hold         <= 2'b11;
      deskew_override     <= 2'b00;
      deskew_train        <= 2'b00;
      deskew_write        <= 2'b00;
      deskew_write_pair   <= '0;
      deskew_write_offset <= '0;
    end else begin
      deskew_train <= 2'b00;
      deskew_write <= 2'b00;
      if (spi_write && wr_addr == A_DESKEW_CONTROL) begin
        deskew_hold     <= wr_data[1:0];
        deskew_train    <= wr_data[5:4];
        deskew_override <= wr_data[9:8];
      end
      if (spi_write && is_deskew_tap(wr_addr)) begin
        deskew_write[wr_addr[4]] <= 1'b1;
        deskew_write_pair        <= wr_addr[3:0];
        deskew_write_offset      <= wr_data[23:16];
      end
    end
  end

  // Interrupts
  logic [1:0]        link_lost_prev;
  logic [1:0]        alarm_prev;
  logic [EVENTS-1:0] event_prev;
  logic [EVENTS-1:0] event_rise;
  logic [9:0]        irq_set;
  logic [9:0]        irq_clear;
  logic [9:0]        upset_set;
  logic [9:0]        upset_clear;

  assign event_rise   = event_ctl & ~event_prev;
  assign irq_set[1:0] = link_lost & ~link_lost_prev;
  assign irq_set[4:2] = event_rise[2:0];
  assign irq_set[5]   = |(rx_alarm_ctl & ~alarm_prev);
  assign irq_set[6]   = |deskew_irq;
  assign irq_set[8:7] = event_rise[4:3];
  // An event at the edge of a clearing write counts as a rise
  assign irq_set[9]   = |(upset_set & ~(upset_status & ~upset_clear));
  assign irq_clear    = (spi_write && wr_addr == A_IRQ_STATUS) ? wr_data[9:0] : 10'd0;

  always_ff @(posedge ctl_clk or posedge ctl_transfer_rst) begin
    if (ctl_transfer_rst) begin
      link_lost_prev <= '0;
      alarm_prev     <= '0;
      event_prev     <= '0;
      irq_status     <= '0;
      irq_enable     <= '0;
      irq_n          <= 1'b1;
    end else begin
      link_lost_prev <= link_lost;
      alarm_prev     <= rx_alarm_ctl;
      event_prev     <= event_ctl;
      irq_status     <= (irq_status & ~irq_clear) | irq_set;
      irq_n          <= !(|(irq_status & irq_enable));
      if (spi_write && wr_addr == A_IRQ_ENABLE) irq_enable <= wr_data[9:0];
    end
  end

  // Bridge, control end. While the datapath is in reset or clearing its
  // tables, one write waits in the bridge and up to WRITE_QUEUE more in the
  // queue, in order, and a write that finds the queue full is refused and
  // flagged in BRIDGE_STATUS. A datapath read that is not answered within
  // READ_TIMEOUT cycles of spi_read is refused: the SPI slave gets
  // REFUSED_DATA, the flag is set and a late answer is dropped. A refused read
  // that has not yet entered the bridge is withdrawn.
  // A soft reset drops the request and the queue. The acknowledge
  // synchronizer stays out of that reset, and no new request starts until it
  // reads low, so the datapath end always finishes its handshake before the
  // next one begins. The held write flag, address and data sit on the board
  // reset alone and change only as a new request rises, after the request
  // has been low for two cycles, so the datapath end never takes a request
  // whose fields are moving.
  // The states are two flips apart and bit 0 is the request line itself, so a
  // flipped state bit can raise the request for one ctl_clk cycle at most. The
  // encoding attribute stops synthesis from recoding them.
  typedef enum logic [2:0] {
    B_IDLE    = 3'b000,
    B_REQUEST = 3'b011,
    B_RELEASE = 3'b110
  } bridge_t;

  (* fsm_encoding = "none" *) bridge_t bridge_state;
  logic        bridge_req;
  logic        bridge_ack;
  logic        bridge_we;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic [31:0] bridge_rdata;
  logic [47:0] queue_mem [WRITE_QUEUE];
  logic [SLOT_BITS-1:0]  queue_head;
  logic [SLOT_BITS-1:0]  queue_tail;
  logic [COUNT_BITS-1:0] queue_count;
  logic        queue_pop;
  logic        queue_push;
  logic        read_waiting;
  logic [15:0] read_waiting_addr;
  logic        read_live;
  logic        read_pending;
  logic [3:0]  read_timer_ctl;
  logic        read_answer;
  logic        read_timeout;
  logic        write_refuse;
  logic        bridge_unanswered;

  assign bridge_req = bridge_state[0];

  logic request_before;
  logic bridge_rested;

  always_ff @(posedge ctl_clk or posedge ctl_rst)
    if (ctl_rst) request_before <= 1'b0;
    else         request_before <= bridge_req;

  assign bridge_rested = !bridge_req && !request_before;

  // Acknowledge, taken as high, and as low for a new request, only in two
  // cycles running, so that one flipped flop never hands over an answer
  logic ack_sync_ctl;
  logic ack_before_ctl;
  logic bridge_ack_ctl;
  logic ack_low_ctl;

  dbfn_sync #(.WIDTH(1)) u_ack_sync (
    .clk (ctl_clk),
    .rst (ctl_rst),
    .d   (bridge_ack),
    .q   (ack_sync_ctl)
  );

  always_ff @(posedge ctl_clk or posedge ctl_rst)
    if (ctl_rst) ack_before_ctl <= 1'b0;
    else         ack_before_ctl <= ack_sync_ctl;

  assign bridge_ack_ctl = ack_sync_ctl && ack_before_ctl;
  assign ack_low_ctl    = !ack_sync_ctl && !ack_before_ctl;

  // Watchdog. The expiry is registered a cycle ahead and only counts while the
  // end is still out of idle. bridge_unanswered follows the requesting state
  // and keeps its value through the one cycle of an illegal code, so a flip out
  // of that state still counts as a lost transfer and one out of the others
  // does not.
  logic                  bridge_busy;
  logic [WATCH_BITS-1:0] bridge_watch;
  logic                  bridge_expiring;
  logic                  bridge_illegal;
  logic                  bridge_abort;
  logic                  bridge_lost;

  assign bridge_busy    = bridge_state != B_IDLE;
  assign bridge_illegal = bridge_state != B_IDLE && bridge_state != B_REQUEST
                          && bridge_state != B_RELEASE;
  assign bridge_abort   = bridge_illegal || (bridge_expiring && bridge_busy);
  assign bridge_lost    = bridge_abort && bridge_unanswered;

  always_ff @(posedge ctl_clk or posedge ctl_transfer_rst) begin
    if (ctl_transfer_rst) begin
      bridge_watch    <= '0;
      bridge_expiring <= 1'b0;
    end else begin
      bridge_watch    <= bridge_busy ? bridge_watch + 1'b1 : '0;
      bridge_expiring <= bridge_busy && bridge_watch == WATCH_BITS'(BRIDGE_EXPIRY - 2);
    end
  end

  assign queue_pop    = bridge_state == B_IDLE && bridge_rested && ack_low_ctl && queue_count != 0;
  assign queue_push   = spi_write && dp_writable(wr_addr)
                        && (queue_count != COUNT_BITS'(WRITE_QUEUE) || queue_pop);
  assign write_refuse = spi_write && dp_writable(wr_addr) && !queue_push;

  // The answer of the cycle that would time out still counts. A bridge that
  // gives up refuses a read still waiting, as its time-out would.
  assign read_answer  = bridge_state == B_REQUEST && bridge_ack_ctl && !bridge_we && read_live
                        && !bridge_expiring;
  assign read_timeout = read_pending && (read_timer_ctl == 0 || bridge_abort) && !read_answer;

  // Write queue, a small distributed RAM
  always_ff @(posedge ctl_clk)
    if (queue_push) queue_mem[queue_tail] <= {wr_addr, wr_data};

  logic read_start;

  assign read_start = bridge_state == B_IDLE && !queue_pop && bridge_rested && ack_low_ctl
                      && read_waiting && !read_timeout;

  // Held fields
  always_ff @(posedge ctl_clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      bridge_we    <= 1'b0;
      bridge_addr  <= '0;
      bridge_wdata <= '0;
    end else if (queue_pop) begin
      bridge_we    <= 1'b1;
      {bridge_addr, bridge_wdata} <= queue_mem[queue_head];
    end else if (read_start) begin
      bridge_we    <= 1'b0;
      bridge_addr  <= read_waiting_addr;
    end
  end

  always_ff @(posedge ctl_clk or posedge ctl_transfer_rst) begin
    if (ctl_transfer_rst) begin
      bridge_state      <= B_IDLE;
      queue_head        <= '0;
      queue_tail        <= '0;
      queue_count       <= '0;
      read_waiting      <= 1'b0;
      read_waiting_addr <= '0;
      read_live         <= 1'b0;
      read_pending      <= 1'b0;
      read_timer_ctl    <= '0;
      spi_rd_data       <= '0;
      bridge_unanswered <= 1'b0;
    end else begin
      bridge_unanswered <= 1'b0;
      case (bridge_state)
        B_IDLE:
          if (queue_pop) begin
            bridge_state <= B_REQUEST;
            bridge_unanswered <= 1'b1;
          end else if (read_start) begin
            read_waiting <= 1'b0;
            read_live    <= 1'b1;
            bridge_state <= B_REQUEST;
            bridge_unanswered <= 1'b1;
          end
        B_REQUEST:
          if (bridge_expiring) begin
            bridge_state <= B_IDLE;
          end else if (bridge_ack_ctl) begin
            if (read_answer) begin
              spi_rd_data  <= bridge_rdata;
              read_pending <= 1'b0;
            end
            bridge_state <= B_RELEASE;
          end else begin
            bridge_unanswered <= 1'b1;
          end
        B_RELEASE:
          if (bridge_expiring || !ack_sync_ctl) bridge_state <= B_IDLE;
        default:
          bridge_state <= B_IDLE;
      endcase

      // Write queue, oldest first
      if (queue_pop)  queue_head <= queue_head + 1'b1;
      if (queue_push) queue_tail <= queue_tail + 1'b1;
      if (queue_push && !queue_pop)      queue_count <= queue_count + 1'b1;
      else if (queue_pop && !queue_push) queue_count <= queue_count - 1'b1;

      // Read time-out
      if (read_pending && read_timer_ctl != 0) read_timer_ctl <= read_timer_ctl - 1'b1;
      if (read_timeout) begin
        spi_rd_data  <= REFUSED_DATA;
        read_pending <= 1'b0;
        read_waiting <= 1'b0;
        read_live    <= 1'b0;
      end

      // A newer read makes the answer of one still in the bridge stale
      if (spi_read) begin
        read_live    <= 1'b0;
        read_pending <= dp_readable(spi_rd_addr) && !read_held;
        read_timer_ctl <= 4'(READ_TIMEOUT - 1);
        if (!dp_readable(spi_rd_addr)) begin
          spi_rd_data <= local_rdata;
        end else if (read_held) begin
          spi_rd_data  <= REFUSED_DATA;
          read_waiting <= 1'b0;
        end else begin
          read_waiting      <= 1'b1;
          read_waiting_addr <= spi_rd_addr;
        end
      end
    end
  end

  // Bridge refusals and lost transfers, sticky until cleared by a write of 1.
  // Only the control end records a lost transfer. A datapath end that gives up
  // leaves the request unanswered, so the control end gives the same transfer
  // up in turn, unless its answer had already been taken.
  logic lost_clear;

  assign lost_clear = spi_write && wr_addr == A_BRIDGE_STATUS && wr_data[2];

  always_ff @(posedge ctl_clk or posedge ctl_transfer_rst) begin
    if (ctl_transfer_rst) begin
      write_refused <= 1'b0;
      read_refused  <= 1'b0;
      refused_addr  <= '0;
      transfer_lost <= 1'b0;
      lost_write    <= 1'b0;
      lost_addr     <= '0;
    end else begin
      if (spi_write && wr_addr == A_BRIDGE_STATUS) begin
        if (wr_data[0]) begin
          write_refused <= 1'b0;
          refused_addr  <= '0;
        end
        if (wr_data[1]) read_refused <= 1'b0;
      end
      if (write_refuse) begin
        write_refused <= 1'b1;
        if (!write_refused) refused_addr <= wr_addr;
      end
      if (read_timeout || (spi_read && read_held && dp_readable(spi_rd_addr))) read_refused <= 1'b1;

      if (lost_clear) begin
        transfer_lost <= 1'b0;
        lost_write    <= 1'b0;
        lost_addr     <= '0;
      end
      if (bridge_lost) begin
        transfer_lost <= 1'b1;
        if (!transfer_lost || lost_clear) begin
          lost_write <= bridge_we;
          lost_addr  <= bridge_addr;
        end
      end
    end
  end

  // Upsets, sticky until cleared by a write of 1. Bit 2 is the control end's
  // own, and the rest come from the datapath.
  assign upset_clear = (spi_write && wr_addr == A_UPSET_STATUS) ? wr_data[9:0] : 10'd0;
  assign upset_set   = event_rise[EVENTS-1:5] | {7'd0, bridge_abort, 2'd0};

  always_ff @(posedge ctl_clk or posedge ctl_transfer_rst)
    if (ctl_transfer_rst) upset_status <= '0;
    else                  upset_status <= (upset_status & ~upset_clear) | upset_set;

  // Datapath side

  // Request, taken only when high in three cycles running. One flipped
  // control-end flop holds it for a whole ctl_clk cycle, which is two dp_clk
  // samples, so two would not be enough. It is taken as low after two.
  logic       req_sync_dp;
  logic [1:0] req_before_dp;
  logic       req_high_dp;
  logic       req_low_dp;

  dbfn_sync #(.WIDTH(1)) u_req_sync (
    .clk (dp_clk),
    .rst (dp_rst),
    .d   (bridge_req),
    .q   (req_sync_dp)
  );

  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst) req_before_dp <= '0;
    else        req_before_dp <= {req_before_dp[0], req_sync_dp};

  assign req_high_dp = req_sync_dp && &req_before_dp;
  assign req_low_dp  = !req_sync_dp && !req_before_dp[0];

  // Configuration copies. The control copies are taken one cycle after the
  // synchronized toggle moves, so they have been stable for at least two
  // dp_clk cycles, and in the first cycle after every datapath reset, so the
  // datapath picks up settings written while it was in reset. Otherwise the
  // three copies keep their vote and nothing refreshes them.
  localparam int CFG_BITS = 225;
  localparam logic [CFG_BITS-1:0] CFG_RESET = {11'd2047, 8'd3, 32'd2_000, 32'd100_000_000, 2'd2, 2'd2,
                                               128'd0, 10'd16};

  logic                cfg_toggle_dp;
  logic                cfg_toggle_seen;
  logic                cfg_loaded;
  logic [CFG_BITS-1:0] cfg_control;
  logic [CFG_BITS-1:0] cfg_voted;

  dbfn_sync #(.WIDTH(1)) u_cfg_sync (
    .clk (dp_clk),
    .rst (dp_rst),
    .d   (cfg_toggle),
    .q   (cfg_toggle_dp)
  );

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      cfg_toggle_seen <= 1'b0;
      cfg_loaded      <= 1'b0;
    end else begin
      cfg_toggle_seen <= cfg_toggle_dp;
      cfg_loaded      <= 1'b1;
    end
  end

  always_comb begin
    cfg_control[9:0] = gain;
    for (int e = 0; e < 16; e++) cfg_control[10 + 8*e +: 8] = delay[e];
    for (int l = 0; l < 2; l++) cfg_control[138 + 2*l +: 2] = read_point[l];
    cfg_control[173:142] = pps_period;
    cfg_control[205:174] = pps_window;
    cfg_control[213:206] = pps_relock;
    cfg_control[224:214] = count_blocks;
  end

  dbfn_vote #(.WIDTH(CFG_BITS), .RESET_VALUE(CFG_RESET)) u_cfg_vote (
    .clk (dp_clk),
    .rst (dp_rst),
    .d   ((!cfg_loaded || cfg_toggle_dp != cfg_toggle_seen) ? cfg_control : cfg_voted),
    .q   (cfg_voted)
  );

  always_comb begin
    cfg_gain = cfg_voted[9:0];
    for (int e = 0; e < 16; e++) cfg_delay[e] = cfg_voted[10 + 8*e +: 8];
    for (int l = 0; l < 2; l++) cfg_read_point[l] = cfg_voted[138 + 2*l +: 2];
    cfg_pps_period   = cfg_voted[173:142];
    cfg_pps_window   = cfg_voted[205:174];
    cfg_pps_relock   = cfg_voted[213:206];
    cfg_count_blocks = cfg_voted[224:214];
  end

  // Status counters
  logic [31:0] lost_slots [2];
  logic [15:0] spurious_count;
  logic [15:0] missing_count;
  logic [15:0] corr_count;
  logic [15:0] uncorr_count;
  logic [15:0] last_corr_addr;
  logic [15:0] last_uncorr_addr;
  logic        drop_sticky;
  logic [31:0] ticks_snapshot;

  // Several tables can report an error event in one cycle.
  function automatic logic [15:0] add16(input logic [15:0] count, input logic [2:0] events);
    return (count > 16'hFFFF - 16'(events)) ? 16'hFFFF : count + 16'(events);
  endfunction

  function automatic logic [15:0] bump16(input logic [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  function automatic logic [31:0] bump32(input logic [31:0] count);
    return (count == 32'hFFFF_FFFF) ? count : count + 32'd1;
  endfunction

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      for (int l = 0; l < 2; l++) lost_slots[l] <= '0;
      spurious_count   <= '0;
      missing_count    <= '0;
      corr_count       <= '0;
      uncorr_count     <= '0;
      last_corr_addr   <= '0;
      last_uncorr_addr <= '0;
    end else begin
      for (int l = 0; l < 2; l++)
        if (lost_slot_pulse[l]) lost_slots[l] <= bump32(lost_slots[l]);
      if (pps_spurious_pulse) spurious_count <= bump16(spurious_count);
      if (pps_missing_pulse)  missing_count  <= bump16(missing_count);
      if (ecc_corr_count != 0) begin
        corr_count     <= add16(corr_count, ecc_corr_count);
        last_corr_addr <= ecc_addr;
      end
      if (ecc_uncorr_count != 0) begin
        uncorr_count     <= add16(uncorr_count, ecc_uncorr_count);
        last_uncorr_addr <= ecc_addr;
      end
    end
  end

  // Levels for the control side
  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst) dp_levels <= '0;
    else        dp_levels <= {grid_running, pps_locked, rx_alarm, rx_lost};

  // Stretched events for the control side. Each pulse is held for seven
  // cycles so that a two-flop synchronizer on ctl_clk always sees it. These
  // registers sit on the board reset alone, because an event seen as the
  // datapath reset begins must still reach IRQ_STATUS and UPSET_STATUS.
  logic              event_rst;
  logic [2:0]        event_stretch [EVENTS];
  logic [EVENTS-1:0] event_pulse;
  logic [EVENTS-1:0] event_level;
  logic              dp_bridge_upset;

  dbfn_ctl_reset_sync u_event_reset (
    .clk    (dp_clk),
    .rst_in (ctl_rst),
    .rst    (event_rst)
  );

  // The counters' close and parity failure cross the die from the router, so
  // they take a register on arrival. IRQ_STATUS bits 7 and 8 then set at the
  // first ctl_clk edge at or after 8 dp_clk cycles from the event. The keep
  // holds the arrival registers' own names, so that synthesis does not name the
  // stretchers after the counters' outputs and the unit table counts them here.
  (* keep *) logic count_closed_q, count_parity_failed_q;

  assign event_pulse = {upset_event[9:4], dp_bridge_upset, 1'b0, upset_event[1:0],
                        count_parity_failed_q, count_closed_q, pps_step_pulse, pps_missing_pulse,
                        ecc_uncorr_count != 0};

  always_ff @(posedge dp_clk or posedge event_rst) begin
    if (event_rst) begin
      count_closed_q        <= 1'b0;
      count_parity_failed_q <= 1'b0;
      for (int i = 0; i < EVENTS; i++) event_stretch[i] <= '0;
      event_level <= '0;
      event_cross <= '0;
    end else begin
      count_closed_q        <= count_closed;
      count_parity_failed_q <= count_parity_failed;
      for (int i = 0; i < EVENTS; i++) begin
        if (event_pulse[i])             event_stretch[i] <= 3'd7;
        else if (event_stretch[i] != 0) event_stretch[i] <= event_stretch[i] - 3'd1;
        event_level[i] <= event_pulse[i] || event_stretch[i] > 3'd1;
      end
      event_cross <= event_level;
    end
  end

  // Datapath reads
  logic [31:0] status_rdata;
  logic        link;

  assign link = bridge_addr[0];

  always_comb begin
    status_rdata = '0;
    case (bridge_addr)
      A_RX_STATUS0, A_RX_STATUS1:
        status_rdata[11:0] = {rx_bit_offset[link], 2'b00, rx_alarm[link], rx_aligned[link], 2'b00,
                              rx_arrival_phase[link]};
      A_LOST_FRAMES0, A_LOST_FRAMES1:
        status_rdata = {lost_last_frame[link], lost_first_frame[link]};
      A_LOST_SLOTS0, A_LOST_SLOTS1:
        status_rdata = lost_slots[link];
      A_CHANGE_STATUS:
        status_rdata[23:0] = {active_sched_id, 4'b0000, change_refusal, 2'b00, drop_sticky,
                              shadow_ready, 2'b00, change_state};
      A_SECONDS:    status_rdata = seconds;
      A_TICKS:      status_rdata = ticks_snapshot;
      A_PPS_COUNTS: status_rdata = {missing_count, spurious_count};
      A_ECC_COUNTS: status_rdata = {uncorr_count, corr_count};
      A_ECC_LAST:   status_rdata = {last_uncorr_addr, last_corr_addr};
      default: ;
    endcase
  end

  // Bridge, datapath end
  // After a reset the router clears its tables for 512 cycles and drops any
  // write meanwhile, so the datapath end starts in D_CLEAR and takes no
  // request until the shadow has first reported ready. The states are two
  // flips apart and bit 0 is the acknowledge line itself. An illegal state or
  // an expiry goes to D_ABORT, which holds the acknowledge low until the
  // request has fallen, so the transfer is never made a second time, and then
  // waits for the shadow as after a reset.
  typedef enum logic [3:0] {
    D_CLEAR      = 4'b0000,
    D_IDLE       = 4'b0110,
    D_TABLE_READ = 4'b1010,
    D_ABORT      = 4'b1100,
    D_ACK        = 4'b0011
  } dp_state_t;

  (* fsm_encoding = "none" *) dp_state_t dp_state;
  logic [2:0] read_timer;

  assign bridge_ack = dp_state[0];

  // Watchdog on the table read and the acknowledge. D_CLEAR waits on the
  // router, and D_ABORT on the control end, each bounded by its own watchdog.
  logic                  dp_busy;
  logic [WATCH_BITS-1:0] dp_watch;
  logic                  dp_expiring;
  logic                  dp_illegal;

  assign dp_busy    = dp_state == D_TABLE_READ || dp_state == D_ACK;
  assign dp_illegal = dp_state != D_CLEAR && dp_state != D_IDLE && dp_state != D_TABLE_READ
                      && dp_state != D_ABORT && dp_state != D_ACK;
  assign dp_bridge_upset = dp_illegal || (dp_expiring && dp_busy);

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      dp_watch    <= '0;
      dp_expiring <= 1'b0;
    end else begin
      dp_watch    <= dp_busy ? dp_watch + 1'b1 : '0;
      dp_expiring <= dp_busy && dp_watch == WATCH_BITS'(BRIDGE_EXPIRY - 2);
    end
  end

  // The answer sits on the board reset alone. A datapath reset drops the
  // acknowledge, which the control end can still see high for a few cycles,
  // and the answer it then takes must be the one that went with it.
  always_ff @(posedge dp_clk or posedge event_rst) begin
    if (event_rst) begin
      bridge_rdata <= '0;
    end else begin
      if (dp_state == D_IDLE && req_high_dp && !bridge_we && !is_table(bridge_addr[15:8])
          && !is_counter(bridge_addr))
        bridge_rdata <= status_rdata;
      else if (dp_state == D_TABLE_READ && !dp_expiring && (tbl_rvalid || read_timer == 0))
        bridge_rdata <= tbl_rvalid ? tbl_rdata : 32'd0;
    end
  end

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      dp_state       <= D_CLEAR;
      read_timer     <= '0;
      tbl_we         <= 1'b0;
      tbl_re         <= 1'b0;
      tbl_addr       <= '0;
      tbl_wdata      <= '0;
      inj_we         <= 1'b0;
      inj_word       <= '0;
      cmd_commit     <= 1'b0;
      cmd_arm        <= 1'b0;
      cmd_disarm     <= 1'b0;
      seconds_we     <= 1'b0;
      cmd_data       <= '0;
      drop_sticky    <= 1'b0;
      ticks_snapshot <= '0;
    end else begin
      tbl_we     <= 1'b0;
      tbl_re     <= 1'b0;
      inj_we     <= 1'b0;
      cmd_commit <= 1'b0;
      cmd_arm    <= 1'b0;
      cmd_disarm <= 1'b0;
      seconds_we <= 1'b0;
      if (tbl_drop) drop_sticky <= 1'b1;

      case (dp_state)
        D_CLEAR:
          if (shadow_ready) dp_state <= D_IDLE;
        D_IDLE:
          if (req_high_dp) begin
            if (bridge_we) begin
              if (is_table(bridge_addr[15:8])) begin
                tbl_we    <= 1'b1;
                tbl_addr  <= bridge_addr;
                tbl_wdata <= bridge_wdata;
              end
              case (bridge_addr)
                A_COMMIT: begin
                  cmd_commit  <= 1'b1;
                  drop_sticky <= 1'b0;
                end
                A_ARM:        cmd_arm    <= 1'b1;
                A_DISARM:     cmd_disarm <= 1'b1;
                A_SECONDS:    seconds_we <= 1'b1;
                A_ECC_INJECT: inj_we     <= 1'b1;
                default: ;
              endcase
              cmd_data <= bridge_wdata;
              inj_word <= (bridge_addr == A_ECC_INJECT) ? bridge_wdata : inj_word;
              dp_state <= D_ACK;
            end else if (is_table(bridge_addr[15:8]) || is_counter(bridge_addr)) begin
              tbl_re     <= 1'b1;
              tbl_addr   <= bridge_addr;
              read_timer <= 3'd7;
              dp_state   <= D_TABLE_READ;
            end else begin
              if (bridge_addr == A_SECONDS) ticks_snapshot <= ticks;
              dp_state     <= D_ACK;
            end
          end
        D_TABLE_READ:
          if (dp_expiring) begin
            dp_state <= D_ABORT;
          end else if (tbl_rvalid || read_timer == 0) begin
            dp_state     <= D_ACK;
          end else begin
            read_timer <= read_timer - 3'd1;
          end
        D_ACK:
          if (dp_expiring)     dp_state <= D_ABORT;
          else if (req_low_dp) dp_state <= D_IDLE;
        D_ABORT:
          if (req_low_dp) dp_state <= D_CLEAR;
        default:
          dp_state <= D_ABORT;
      endcase
    end
  end

endmodule
