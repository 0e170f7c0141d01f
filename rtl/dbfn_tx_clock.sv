// Transmit edge clock and divider shared by both output links.
// One ECLKSYNCB behind the edge-clock bridge drives ECLK1 of banks 7 and 2, and one
// CLKDIVF makes the link clock of both. After every edge-clock sequence the divider
// phase is compared with dp_clk on the 200 MHz clock, and the divider is slipped by one
// edge-clock cycle until its rising edges fall half-way between those of dp_clk.
module dbfn_tx_clock (
  input  logic        link_eclk,
  input  logic        eclk_source,

  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        seq_req,
  output logic        clock_up,

  input  logic        dp_clk,
  input  logic        dp_rst,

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
              if (seq_state == STOP)         seq_state <= RESET;
              else if (seq_state == RESET)   seq_state <= RELEASE;
              else if (seq_state == RELEASE) seq_state <= START;
              else                           seq_state <= CHECK;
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
      clock_up     <= 1'b0;
    end else begin
      eclk_stop    <= seq_state == STOP || seq_state == RESET || seq_state == RELEASE;
      divider_rst  <= seq_state == RESET;
      divider_slip <= seq_state == SLIP && seq_count < 7'(STEP_CYCLES / 2);
      clock_up     <= seq_state == UP;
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
