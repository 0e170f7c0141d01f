// One output link: FIFO from dp_clk to the shared link clock, 4:1 output gearboxes and the
// clock pair. The FIFO is released only once the shared divider has passed its phase check,
// so a word written in a given dp_clk cycle leaves the pins at the same time after every start.
// A reset of the link alone writes zeros from the next block start, restarts the FIFO and
// read side once the last packet has left, and sends again from the block start after.
// A FIFO fill that differs from the hand-over's on two reads running restarts the link in
// the same way, once the phase detector has found the divider phase good afterwards.
module dbfn_tx_link (
  input  logic        eclk,
  input  logic        link_clk,
  input  logic        gear_rst,
  input  logic        clock_up,
  output logic        link_up,
  input  logic        reset_request,

  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic [15:0] tx_word,
  input  logic        tx_valid,
  input  logic        block_start,
  input  logic        phase_confirmed,
  output logic        quiet,

  output logic        pin_clk,
  output logic [3:0]  pin_data,
  output logic        fill_mismatch
);

  localparam int START_LEVEL  = 1;
  localparam int DRAIN_CYCLES = 16;
  localparam int FLUSH_CYCLES = 8;

  logic [15:0] send_word;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    ODDRX2F u_gearbox (
      .SCLK (link_clk),
      .ECLK (eclk),
      .RST  (gear_rst),
      .D0   (send_word[4*pair + 3]),
      .D1   (send_word[4*pair + 2]),
      .D2   (send_word[4*pair + 1]),
      .D3   (send_word[4*pair]),
      .Q    (pin_data[pair])
    );
  end

  ODDRX2F u_clock_gearbox (
    .SCLK (link_clk),
    .ECLK (eclk),
    .RST  (gear_rst),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (pin_clk)
  );

  // Link reset in dp_clk
  typedef enum logic [2:0] {SEND, ARMED, MUTE, FLUSH, WAIT} link_state_t;

  link_state_t state;
  logic [3:0]  count;
  logic        request_dp;
  logic        request_seen;
  logic        request_new;
  logic        restart_new;
  logic        fill_restart;
  logic        again;
  logic        write_rst;
  logic        write_open;
  logic        resume;
  logic        muted;

  dbfn_sync u_request (
    .clk (dp_clk),
    .rst (dp_rst),
    .d   (reset_request),
    .q   (request_dp)
  );

  assign request_new = request_dp && !request_seen;
  assign restart_new = request_new || fill_restart;
  assign resume      = state == WAIT && block_start && write_open && !again && !restart_new;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      state        <= SEND;
      count        <= '0;
      request_seen <= 1'b0;
      again        <= 1'b0;
    end else begin
      request_seen <= request_dp;
      count        <= count + 1'b1;
      unique case (state)
        SEND: if (restart_new) state <= ARMED;
        ARMED: begin
          count <= '0;
          if (block_start) state <= MUTE;
        end
        MUTE: begin
          if (restart_new) again <= 1'b1;
          if (count == 4'(DRAIN_CYCLES - 1)) begin
            count <= '0;
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (restart_new) again <= 1'b1;
          if (count == 4'(FLUSH_CYCLES - 1)) state <= WAIT;
        end
        WAIT: begin
          count <= '0;
          if (restart_new) again <= 1'b1;
          // A request that came while the link was silent silences the next block too.
          if (resume) begin
            state <= SEND;
          end else if (block_start && write_open) begin
            again <= 1'b0;
            state <= MUTE;
          end
        end
        default: state <= SEND;
      endcase
    end
  end

  assign muted = (state == ARMED && block_start) || state == MUTE || state == FLUSH ||
                 (state == WAIT && !resume);
  assign quiet = state == FLUSH || state == WAIT;

  // FIFO resets
  // The shared hold covers the clock sequence and a datapath reset. The flush comes from
  // dp_clk and reaches the read side half a cycle before the write side, so the read side
  // is waiting when the first word arrives and the hand-over offset is kept.
  logic fifo_hold;
  logic flush;
  logic read_rst;

  assign fifo_hold = !clock_up || dp_rst;
  assign flush     = state == FLUSH;
  assign link_up   = clock_up && (state == SEND || state == ARMED);

  // The write pointer crosses into link_clk 5 ns before the capture edge. With the clock
  // cells and PLL skew at their assumed limits a direct route can reach the edge before,
  // so each Gray bit passes a chain of LUTs that sets its least delay. The flush needs no
  // chain: the read side only has to leave reset before the first pointer arrives, which
  // leaves it two link_clk cycles to spare.
  localparam int HOLD_STAGES = 3;

  dbfn_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_link_reset (
    .clk (link_clk),
    .rst (fifo_hold),
    .d   (flush),
    .q   (read_rst)
  );

  dbfn_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_write_reset (
    .clk (dp_clk),
    .rst (fifo_hold),
    .d   (flush),
    .q   (write_rst)
  );

  // Copy of the write reset for the resume decision, which must not read a reset net
  dbfn_sync u_write_open (
    .clk (dp_clk),
    .rst (fifo_hold),
    .d   (!flush),
    .q   (write_open)
  );

  // Write register
  // The word and its mute are registered before the FIFO, so the mute decision does not
  // have to reach the RAM across the die. The read side starts one word lower to match,
  // and every word leaves the pins at the same time as without the register.
  logic [15:0] write_word;
  logic        write_enable;

  always_ff @(posedge dp_clk) begin
    write_word <= tx_valid && !muted ? tx_word : 16'h0000;
  end

  always_ff @(posedge dp_clk or posedge write_rst) begin
    if (write_rst) write_enable <= 1'b0;
    else           write_enable <= 1'b1;
  end

  // Hand-over FIFO
  logic [15:0] read_word;
  // The fill as a number, for the testbenches; the check compares Gray codes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  read_level;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        reading;
  logic        read_empty;
  logic        fill_ok;

  /* verilator lint_off PINCONNECTEMPTY */
  dbfn_async_fifo #(
    .WIDTH       (16),
    .ADDR_WIDTH  (4),
    .HOLD_STAGES (HOLD_STAGES),
    .FREE_RUN    (1'b1),
    .FILL        (START_LEVEL + 1)
  ) u_fifo (
    .wr_clk   (dp_clk),
    .wr_rst   (write_rst),
    .wr_en    (write_enable),
    .wr_data  (write_word),
    .wr_full  (),
    .wr_level (),
    .rd_clk   (link_clk),
    .rd_rst   (read_rst),
    .rd_en    (reading),
    .rd_data  (read_word),
    .rd_empty (read_empty),
    .rd_level (read_level),
    .rd_fill_ok (fill_ok)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Reading starts at a fixed fill and then takes one word every cycle. The fill of
  // START_LEVEL (1) is the first word seen, so the Gray compare of empty decides it.
  always_ff @(posedge link_clk or posedge read_rst) begin
    if (read_rst) begin
      reading   <= 1'b0;
      send_word <= '0;
    end else begin
      if (!read_empty) reading <= 1'b1;
      send_word <= reading ? read_word : 16'h0000;
    end
  end

  // Fill check
  // Every read finds exactly START_LEVEL + 1 words. A wrong fill counts only after a wrong
  // read before it, because a flipped synchronizer flop spoils one read and no more, and
  // a right fill clears the failure again, so a flip of the flag itself is overwritten.
  logic fill_wrong;
  logic fill_failed;

  always_ff @(posedge link_clk or posedge read_rst) begin
    if (read_rst) begin
      fill_wrong  <= 1'b0;
      fill_failed <= 1'b0;
    end else begin
      fill_wrong <= reading && !fill_ok;
      if (fill_wrong && reading && !fill_ok) fill_failed <= 1'b1;
      else if (reading && fill_ok) fill_failed <= '0;
    end
  end

  // Restart on a failed fill
  // A divider slip spoils the fill too, and the detector takes up to a window to see it.
  // The restart therefore waits for the second good window after the failure reached
  // dp_clk, and the clock going down in the meantime clears it.
  logic       failed_dp;
  logic [1:0] confirm_count;

  dbfn_sync u_fill_failed (
    .clk (dp_clk),
    .rst (fifo_hold),
    .d   (fill_failed),
    .q   (failed_dp)
  );

  always_ff @(posedge dp_clk or posedge fifo_hold) begin
    if (fifo_hold) begin
      confirm_count <= '0;
      fill_restart  <= 1'b0;
    end else begin
      if (!failed_dp) confirm_count <= '0;
      else if (fill_restart) confirm_count <= 2'd3;
      else if (phase_confirmed && confirm_count < 2'd2) confirm_count <= confirm_count + 1'b1;

      // Armed, muted or flushing, the link's own flush clears the failure.
      fill_restart <= failed_dp && confirm_count == 2'd2 && (state == SEND || state == WAIT) &&
                      !fill_restart;
    end
  end

  assign fill_mismatch = fill_restart;

endmodule
