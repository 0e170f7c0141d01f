// Transmit edge clock and divider shared by both output links.
// One ECLKSYNCB behind the edge-clock bridge drives ECLK1 of banks 7 and 2, and one
// CLKDIVF makes the link clock of both. After every edge-clock sequence the divider
// phase is compared with dp_clk, and the divider is slipped by one edge-clock cycle
// until its rising edges fall half-way between those of dp_clk. The sequence runs after
// a control reset, after a loss of the divider phase, and when both links are reset in
// one write, in which case it starts when both links go quiet together after a block start.
module dbfn_tx_clock (
  input  logic        link_eclk,
  input  logic        eclk_source,

  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        pair_req,
  output logic        clock_up,

  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        links_quiet,
  output logic        phase_confirmed,

  output logic        eclk,
  output logic        link_clk,
  output logic        gear_rst
);

  localparam int STEP_CYCLES  = 8;
  localparam int CHECK_CYCLES = 64;
  localparam int SLIP_LIMIT   = 3;

  // The divider samples its reset on the edge clock while the gearboxes take it
  // asynchronously, as in the device.
  /* verilator lint_off SYNCASYNCNET */
  logic       divider_rst;
  /* verilator lint_on SYNCASYNCNET */

  // Phase detector on the 200 MHz clock
  // The dp_clk toggle is taken on the falling edge of link_eclk, half an edge-clock
  // cycle after it moves, because its rising edges coincide with those of dp_clk and a
  // same-edge capture would rest on clock skew in the device and on event order in
  // simulation. The link_clk toggle is taken on the next rising edge, since link_clk
  // comes out of the divider behind link_eclk. Both then move in the same 200 MHz
  // cycle exactly when the divider edges coincide with dp_clk edges.
  logic       dp_toggle;
  logic       link_toggle;
  logic       dp_half;
  logic [1:0] dp_seen;
  logic [1:0] link_seen;
  logic [5:0] window_count;
  logic       window_end;
  logic       window_coincident;
  logic       window_dp_moved;
  logic       window_link_moved;
  logic       phase_wrong;
  logic       phase_valid;
  logic       phase_good;
  logic       toggle_rst;

  // The toggle takes the control reset, not dp_rst, so a datapath reset leaves the
  // detector running and the link clock up. Only its edges matter, not its phase.
  dbfn_ctl_reset_sync u_toggle_reset (
    .clk    (dp_clk),
    .rst_in (ctl_rst),
    .rst    (toggle_rst)
  );

  always_ff @(posedge dp_clk or posedge toggle_rst) begin
    if (toggle_rst) dp_toggle <= 1'b0;
    else            dp_toggle <= !dp_toggle;
  end

  always_ff @(posedge link_clk or posedge divider_rst) begin
    if (divider_rst) link_toggle <= 1'b0;
    else             link_toggle <= !link_toggle;
  end

  always_ff @(negedge link_eclk or posedge ctl_rst) begin
    if (ctl_rst) dp_half <= 1'b0;
    else         dp_half <= dp_toggle;
  end

  always_ff @(posedge link_eclk or posedge ctl_rst) begin
    if (ctl_rst) begin
      dp_seen           <= '0;
      link_seen         <= '0;
      window_count      <= '0;
      window_end        <= 1'b0;
      window_coincident <= 1'b0;
      window_dp_moved   <= 1'b0;
      window_link_moved <= 1'b0;
      phase_wrong       <= 1'b1;
      phase_valid       <= 1'b0;
      phase_good        <= 1'b0;
    end else begin
      dp_seen      <= {dp_seen[0], dp_half};
      link_seen    <= {link_seen[0], link_toggle};
      window_count <= window_count + 1'b1;
      window_end   <= window_count == 6'd62;
      if (window_end) begin
        phase_wrong       <= window_coincident;
        phase_valid       <= window_dp_moved && window_link_moved;
        if (window_dp_moved && window_link_moved && !window_coincident) phase_good <= !phase_good;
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

  // Good windows for the transmit fill checks, one pulse each in dp_clk
  logic phase_good_dp;
  logic phase_good_seen;

  dbfn_sync u_sync_good (
    .clk (dp_clk),
    .rst (toggle_rst),
    .d   (phase_good),
    .q   (phase_good_dp)
  );

  always_ff @(posedge dp_clk or posedge toggle_rst) begin
    if (toggle_rst) phase_good_seen <= 1'b0;
    else            phase_good_seen <= phase_good_dp;
  end

  assign phase_confirmed = phase_good_dp != phase_good_seen;

  // Both links reset in one write
  // The request is taken into dp_clk beside the links' own, and the sequence is asked
  // for when both links go quiet together, 17 cycles after the block start that mutes
  // them. Links that are already quiet when the request comes wait for that block start,
  // because a sequence started late in a silent block would keep the FIFOs shut across
  // the next block start and cost a third block. The request is held until the control
  // side has seen it, because the clock may already be down when it is raised.
  logic pair_dp;
  logic pair_seen;
  logic pair_armed;
  logic links_quiet_prev;
  logic seq_request;
  logic seq_request_ctl;
  logic seq_request_back;

  dbfn_sync u_sync_pair (
    .clk (dp_clk),
    .rst (dp_rst),
    .d   (pair_req),
    .q   (pair_dp)
  );

  dbfn_sync u_sync_back (
    .clk (dp_clk),
    .rst (dp_rst),
    .d   (seq_request_ctl),
    .q   (seq_request_back)
  );

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      pair_seen        <= 1'b0;
      pair_armed       <= 1'b0;
      seq_request      <= 1'b0;
      links_quiet_prev <= 1'b0;
    end else begin
      pair_seen        <= pair_dp;
      links_quiet_prev <= links_quiet;
      if (pair_dp && !pair_seen) pair_armed <= 1'b1;
      else if (pair_armed && links_quiet && !links_quiet_prev && !seq_request && !seq_request_back) begin
        pair_armed  <= 1'b0;
        seq_request <= 1'b1;
      end
      if (seq_request && seq_request_back) seq_request <= 1'b0;
    end
  end

  logic seq_request_prev;
  logic seq_start;

  dbfn_sync u_sync_request (
    .clk (ctl_clk),
    .rst (ctl_rst),
    .d   (seq_request),
    .q   (seq_request_ctl)
  );

  always_ff @(posedge ctl_clk or posedge ctl_rst) begin
    if (ctl_rst) seq_request_prev <= 1'b0;
    else         seq_request_prev <= seq_request_ctl;
  end

  assign seq_start = seq_request_ctl && !seq_request_prev;

  // Edge-clock sequence, phase check and slip
  typedef enum logic [2:0] {STOP, RESET, RELEASE, START, CHECK, SLIP, UP} seq_state_t;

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
      if (seq_start) begin
        seq_state <= STOP;
        seq_count <= '0;
      end else begin
        unique case (seq_state)
          STOP, RESET, RELEASE, START: begin
            if (seq_count == 7'(STEP_CYCLES - 1)) begin
              seq_count  <= '0;
              slip_count <= '0;
              case (seq_state)
                STOP:    seq_state <= RESET;
                RESET:   seq_state <= RELEASE;
                RELEASE: seq_state <= START;
                default: seq_state <= CHECK;
              endcase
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
            if (!phase_valid_ctl || phase_wrong_ctl) seq_state <= STOP;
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
      clock_up     <= 1'b0;
    end else begin
      eclk_stop    <= seq_state == STOP || seq_state == RESET || seq_state == RELEASE;
      divider_rst  <= seq_state == RESET;
      divider_slip <= seq_state == SLIP && seq_count < 7'(STEP_CYCLES / 2);
      clock_up     <= seq_state == UP && !seq_start;
    end
  end

  // Edge clock and divider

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

  assign gear_rst = divider_rst;

endmodule
