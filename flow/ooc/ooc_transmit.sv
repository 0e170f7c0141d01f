// Framers, transmit clock and output links, as in dbfn_top
module ooc_transmit #(
  parameter int SAMPLES = 64
) (
  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        link_eclk,
  input  logic        link_eclk_bridged,
  input  logic        link_pair,
  input  logic [1:0]  link_request,
  output logic [1:0]  tx_up,

  input  logic        rec_start    [2],
  input  logic        rec_valid    [2],
  input  logic        rec_lost     [2],
  input  logic [3:0]  rec_beam     [2],
  input  logic [5:0]  rec_subband  [2],
  input  logic [6:0]  rec_slot     [2],
  input  logic [1:0]  rec_zero     [2],
  input  logic [7:0]  rec_sched_id [2],
  input  logic [23:0] rec_seq      [2],
  input  logic [31:0] rec_seconds  [2],
  input  logic [31:0] rec_ticks    [2],
  input  logic        smp_valid,
  input  logic        smp_link,
  input  logic [5:0]  smp_index,
  input  logic [23:0] smp_data,
  input  logic        smp_sat,

  output logic        link0_clk,
  output logic [3:0]  link0_data,
  output logic        link1_clk,
  output logic [3:0]  link1_data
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

  // Output links
  logic       link_pin_clk  [2];
  logic [3:0] link_pin_data [2];
  logic       tx_eclk;
  logic       tx_link_clk;
  logic       tx_gear_rst;
  logic       tx_clock_up;
  logic [1:0] tx_quiet;
  logic       tx_phase_confirmed;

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
      .pin_data  (link_pin_data[link])
    );
  end

  assign link0_clk  = link_pin_clk[0];
  assign link0_data = link_pin_data[0];
  assign link1_clk  = link_pin_clk[1];
  assign link1_data = link_pin_data[1];

endmodule
