// One output link: FIFO from dp_clk to the link clock, 4:1 output gearboxes and the clock pair.
// After every edge-clock sequence the divider phase is compared with dp_clk on the
// 200 MHz clock, and the divider is slipped by one edge-clock cycle until its rising
// edges fall half-way between those of dp_clk. The FIFO is released only then, so a
// word written in a given dp_clk cycle leaves the pins at the same time after every start.
module dbfn_tx_link #(
  // LINK only tells the two instances apart in reports and netlists.
  /* verilator lint_off UNUSEDPARAM */
  parameter int LINK = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        link_eclk,
  input  logic        eclk_source,

  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        seq_req,
  output logic        link_up,
  input  logic        link_rst,

  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic [15:0] tx_word,
  input  logic        tx_valid,

  output logic        link_clk,
  output logic        pin_clk,
  output logic [3:0]  pin_data
);

  localparam int STEP_CYCLES  = 8;
  localparam int CHECK_CYCLES = 64;
  localparam int SLIP_LIMIT   = 3;
  localparam int START_LEVEL  = 2;

  // The divider samples its reset on the edge clock while the gearboxes take it
  // asynchronously, as in the device.
  /* verilator lint_off SYNCASYNCNET */
  logic       divider_rst;
  /* verilator lint_on SYNCASYNCNET */

  // Phase detector on the 200 MHz clock
  // Both 100 MHz toggles are sampled one edge-clock cycle after they move. They move
  // in the same 200 MHz cycle exactly when the divider edges coincide with dp_clk edges.
  logic       dp_toggle;
  logic       link_toggle;
  logic [1:0] dp_seen;
  logic [1:0] link_seen;
  logic [5:0] window_count;
  logic       window_coincident;
  logic       window_dp_moved;
  logic       window_link_moved;
  logic       phase_wrong;
  logic       phase_valid;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) dp_toggle <= 1'b0;
    else        dp_toggle <= !dp_toggle;
  end

  always_ff @(posedge link_clk or posedge divider_rst) begin
    if (divider_rst) link_toggle <= 1'b0;
    else             link_toggle <= !link_toggle;
  end

  always_ff @(posedge link_eclk or posedge ctl_rst) begin
    if (ctl_rst) begin
      dp_seen           <= '0;
      link_seen         <= '0;
      window_count      <= '0;
      window_coincident <= 1'b0;
      window_dp_moved   <= 1'b0;
      window_link_moved <= 1'b0;
      phase_wrong       <= 1'b1;
      phase_valid       <= 1'b0;
    end else begin
      dp_seen      <= {dp_seen[0], dp_toggle};
      link_seen    <= {link_seen[0], link_toggle};
      window_count <= window_count + 1'b1;
      if (window_count == '1) begin
        phase_wrong       <= window_coincident;
        phase_valid       <= window_dp_moved && window_link_moved;
        window_coincident <= 1'b0;
        window_dp_moved   <= 1'b0;
        window_link_moved <= 1'b0;
      end else begin
        if (^dp_seen && ^link_seen) window_coincident <= 1'b1;
        if (^dp_seen) window_dp_moved <= 1'b1;
        if (^link_seen) window_link_moved <= 1'b1;
      end
    end
  end

  logic phase_wrong_ctl;
  logic phase_valid_ctl;

  dbfn_sync #(.WIDTH(2), .RESET_VALUE(2'b10)) u_sync_phase (
    .clk (ctl_clk),
    .rst (ctl_rst),
    .d   ({phase_wrong, phase_valid}),
    .q   ({phase_wrong_ctl, phase_valid_ctl})
  );

  // Edge-clock sequence, phase check and slip
  typedef enum logic [2:0] {IDLE, STOP, RESET, RELEASE, START, CHECK, SLIP, UP} seq_state_t;

  seq_state_t seq_state;
  logic [6:0] seq_count;
  logic [1:0] slip_count;
  logic       eclk_stop;
  logic       divider_slip;

  always_ff @(posedge ctl_clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      seq_state  <= STOP;
      seq_count  <= '0;
      slip_count <= '0;
    end else begin
      seq_count <= seq_count + 1'b1;
      if (seq_req) begin
        seq_state <= STOP;
        seq_count <= '0;
      end else begin
        unique case (seq_state)
          IDLE: seq_count <= '0;
          STOP, RESET, RELEASE, START: begin
            if (seq_count == 7'(STEP_CYCLES - 1)) begin
              seq_count  <= '0;
              slip_count <= '0;
              seq_state  <= seq_state == STOP ? RESET : seq_state == RESET ? RELEASE :
                            seq_state == RELEASE ? START : CHECK;
            end
          end
          CHECK: begin
            if (seq_count == 7'(CHECK_CYCLES - 1)) begin
              seq_count <= '0;
              if (!phase_valid_ctl) seq_state <= STOP;
              else if (!phase_wrong_ctl) seq_state <= UP;
              else if (slip_count == 2'(SLIP_LIMIT)) seq_state <= STOP;
              else seq_state <= SLIP;
            end
          end
          SLIP: begin
            if (seq_count == 7'(STEP_CYCLES - 1)) begin
              seq_count  <= '0;
              slip_count <= slip_count + 1'b1;
              seq_state  <= CHECK;
            end
          end
          UP: begin
            seq_count <= '0;
            if (!phase_valid_ctl) seq_state <= STOP;
          end
          default: seq_state <= STOP;
        endcase
      end
    end
  end

  always_ff @(posedge ctl_clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      eclk_stop    <= 1'b1;
      divider_rst  <= 1'b1;
      divider_slip <= 1'b0;
      link_up      <= 1'b0;
    end else begin
      eclk_stop    <= seq_state inside {STOP, RESET, RELEASE};
      divider_rst  <= seq_state == RESET;
      divider_slip <= seq_state == SLIP && seq_count < 7'(STEP_CYCLES / 2);
      link_up      <= seq_state == UP;
    end
  end

  // Edge clock, divider and gearboxes
  logic eclk;

  ECLKSYNCB u_eclksync (
    .ECLKI (eclk_source),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) u_clkdiv (
    .CLKI    (eclk),
    .RST     (divider_rst),
    .ALIGNWD (divider_slip),
    .CDIVX   (link_clk)
  );

  logic [15:0] send_word;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    ODDRX2F u_gearbox (
      .SCLK (link_clk),
      .ECLK (eclk),
      .RST  (divider_rst),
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
    .RST  (divider_rst),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (pin_clk)
  );

  // FIFO resets, held until the phase check has passed
  logic fifo_hold;
  logic read_rst;
  logic write_rst;

  assign fifo_hold = !link_up || link_rst || dp_rst;

  dbfn_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_link_reset (
    .clk (link_clk),
    .rst (fifo_hold),
    .d   (1'b0),
    .q   (read_rst)
  );

  dbfn_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_write_reset (
    .clk (dp_clk),
    .rst (fifo_hold),
    .d   (1'b0),
    .q   (write_rst)
  );

  // Hand-over FIFO
  logic [15:0] read_word;
  logic        read_empty;
  logic [4:0]  read_level;
  logic        reading;

  /* verilator lint_off PINCONNECTEMPTY */
  dbfn_async_fifo #(
    .WIDTH      (16),
    .ADDR_WIDTH (4)
  ) u_fifo (
    .wr_clk   (dp_clk),
    .wr_rst   (write_rst),
    .wr_en    (1'b1),
    .wr_data  (tx_valid ? tx_word : 16'h0000),
    .wr_full  (),
    .wr_level (),
    .rd_clk   (link_clk),
    .rd_rst   (read_rst),
    .rd_en    (reading),
    .rd_data  (read_word),
    .rd_empty (read_empty),
    .rd_level (read_level)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Reading starts at a fixed fill and then takes one word every cycle.
  always_ff @(posedge link_clk or posedge read_rst) begin
    if (read_rst) begin
      reading   <= 1'b0;
      send_word <= '0;
    end else begin
      if (read_level >= 5'(START_LEVEL)) reading <= 1'b1;
      send_word <= reading && !read_empty ? read_word : 16'h0000;
    end
  end

endmodule
