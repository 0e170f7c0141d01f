// Reset controller. The board reset and PLL lock reset the control domain,
// and the control domain then drives a request for every other domain from
// the soft-reset pulses, the ADC clock monitors and the edge-clock sequences.
// Each request asserts its domain reset at once and releases it through a
// synchronizer on the domain's own clock. An ADC domain stays in reset while
// its clock is not steady, and each edge-clock sequence request holds the
// domain in reset for SEQ_HOLD control cycles around the sequence. An ADC link
// soft reset only asks the link to leave at a block boundary, output link
// requests are levels that the links carry out themselves in dp_clk, and the
// control soft reset clears the register file's transfer and interrupt state.
module dbfn_reset_ctrl #(
  parameter int SOFT_HOLD = 16,
  parameter int SEQ_HOLD  = 32,
  // Longer than one SPI write at 20 MHz, so a table write issued at once
  // after the SOFT_RESET write waits in the control domain for the release.
  parameter int DP_HOLD   = 200,
  // One SPI word at 20 MHz, so a read issued at once after the SOFT_RESET
  // write has its address waiting at the boundary when the reset ends.
  parameter int CTL_HOLD  = 80
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       pll_locked,
  input  logic [5:0] soft_reset,
  input  logic [1:0] adc_steady,

  input  logic       dp_clk,
  input  logic       adc0_clk,
  input  logic       adc1_clk,

  output logic       ctl_rst,
  output logic       ctl_transfer_rst,
  output logic       spi_rst,
  output logic       dp_rst,
  output logic       dp_rst_all,
  output logic [1:0] adc_rst,
  output logic [1:0] link_request,
  output logic       link_pair,
  output logic [1:0] adc_seq_req,
  output logic [1:0] adc_leave_req
);

  // Control domain
  dbfn_ctl_reset_sync u_ctl_sync (
    .clk    (clk),
    .rst_in (!reset_n || !pll_locked),
    .rst    (ctl_rst)
  );

  assign spi_rst = ctl_rst;

  // Control transfer reset, asserted with the control domain and by the
  // control soft reset
  logic [6:0] ctl_count;

  always_ff @(posedge clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      ctl_count        <= '0;
      ctl_transfer_rst <= 1'b1;
    end else begin
      if (soft_reset[5])       ctl_count <= 7'(CTL_HOLD);
      else if (ctl_count != 0) ctl_count <= ctl_count - 7'd1;
      ctl_transfer_rst <= soft_reset[5] || ctl_count > 7'd1;
    end
  end

  // Soft-reset stretch
  // The link and ADC levels stand still while the datapath request is high, because
  // their synchronizers in dp_clk are held by dp_rst and would miss a shorter level.
  // dp_holding is a copy of dp_request that is not a reset net. The control soft
  // reset leaves the stretchers alone, so it never cuts the datapath hold.
  logic [7:0] soft_count [5];
  logic [4:0] soft_active;
  logic       dp_holding;

  always_ff @(posedge clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      for (int i = 0; i < 5; i++) soft_count[i] <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (soft_reset[i])             soft_count[i] <= 8'(i == 0 ? DP_HOLD : SOFT_HOLD);
        else if (i != 0 && dp_holding) soft_count[i] <= soft_count[i];
        else if (soft_count[i] != 0)   soft_count[i] <= soft_count[i] - 8'd1;
      end
    end
  end

  always_comb
    for (int i = 0; i < 5; i++) soft_active[i] = soft_count[i] != 0;

  // Both output links in one write
  logic [4:0] pair_count;

  always_ff @(posedge clk or posedge ctl_rst) begin
    if (ctl_rst)                 pair_count <= '0;
    else if (&soft_reset[4:3])   pair_count <= 5'(SOFT_HOLD);
    else if (dp_holding)         pair_count <= pair_count;
    else if (pair_count != 0)    pair_count <= pair_count - 5'd1;
  end

  // ADC link leave requests, a level the link takes into dp_clk
  always_ff @(posedge clk or posedge ctl_rst) begin
    if (ctl_rst) adc_leave_req <= '0;
    else         adc_leave_req <= soft_active[2:1];
  end

  // Edge-clock sequences
  logic [1:0] steady_prev;
  logic [1:0] adc_seq_now;
  logic [5:0] adc_hold [2];

  assign adc_seq_now = adc_steady & ~steady_prev;

  always_ff @(posedge clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      steady_prev <= '0;
      adc_seq_req <= '0;
      for (int l = 0; l < 2; l++) adc_hold[l] <= '0;
    end else begin
      steady_prev <= adc_steady;
      adc_seq_req <= adc_seq_now;
      for (int l = 0; l < 2; l++) begin
        if (adc_seq_now[l])        adc_hold[l] <= 6'(SEQ_HOLD);
        else if (adc_hold[l] != 0) adc_hold[l] <= adc_hold[l] - 6'd1;
      end
    end
  end

  // Requests, registered so that no glitch reaches an asynchronous reset
  logic       dp_request;
  logic [1:0] adc_request;

  always_ff @(posedge clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      dp_request   <= 1'b1;
      dp_holding   <= 1'b1;
      adc_request  <= '1;
      link_request <= '0;
      link_pair    <= 1'b0;
    end else begin
      dp_request   <= soft_active[0];
      dp_holding   <= soft_active[0];
      link_request <= soft_active[4:3];
      link_pair    <= pair_count != 0;
      for (int l = 0; l < 2; l++)
        adc_request[l] <= adc_hold[l] != 0 || adc_seq_now[l] || !adc_steady[l];
    end
  end

  // Per-domain release. dp_rst_all is the board reset and lock loss alone in
  // dp_clk, for the router counters' registers that a datapath reset keeps.
  dbfn_ctl_reset_sync u_dp_sync    (.clk(dp_clk),    .rst_in(dp_request),      .rst(dp_rst));
  dbfn_ctl_reset_sync u_dp_all     (.clk(dp_clk),    .rst_in(ctl_rst),         .rst(dp_rst_all));
  dbfn_ctl_reset_sync u_adc0_sync  (.clk(adc0_clk),  .rst_in(adc_request[0]),  .rst(adc_rst[0]));
  dbfn_ctl_reset_sync u_adc1_sync  (.clk(adc1_clk),  .rst_in(adc_request[1]),  .rst(adc_rst[1]));

endmodule
