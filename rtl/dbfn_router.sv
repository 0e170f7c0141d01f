// Router and reorder buffer
//
// The writer puts every kept slice of a block into one half of four banks, as the
// committed write map says, and the read side fetches each link's slots from the
// other half on a fixed slot grid, one sample every other cycle per link. The
// schedule unit holds the tables, checks and allocates a commit, and runs the
// scrubber. Packet records and samples go to one framer per link.
module dbfn_router #(
  parameter int SAMPLES    = 64,
  parameter int BANK_SLOTS = 64
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_all,

  // requantizer stream
  input  logic signed [11:0] in_re [4],
  input  logic signed [11:0] in_im [4],
  input  logic               in_sat [4],
  input  logic               in_frame,
  input  logic               in_block,
  input  logic               in_switch,
  input  logic [1:0]         in_zero,

  input  logic [31:0]        blk_seconds,
  input  logic [31:0]        blk_ticks,
  input  logic [23:0]        blk_seq,

  // table bus
  input  logic               tbl_we,
  input  logic               tbl_re,
  input  logic [15:0]        tbl_addr,
  input  logic [31:0]        tbl_wdata,
  output logic [31:0]        tbl_rdata,
  output logic               tbl_rvalid,
  output logic               shadow_ready,
  output logic               tbl_drop,
  input  logic               inj_we,
  input  logic [31:0]        inj_word,
  output logic               ecc_corr,
  output logic               ecc_uncorr,
  output logic [15:0]        ecc_addr,

  // schedule changes
  input  logic               commit_req,
  input  logic [7:0]         commit_id,
  output logic               commit_ack,
  output logic [3:0]         commit_code,
  output logic               read_switched,
  output logic [7:0]         active_sched_id,
  output logic [1:0]         lost_slot,

  // framer records, per link
  output logic               rec_start    [2],
  output logic               rec_valid    [2],
  output logic               rec_lost     [2],
  output logic [3:0]         rec_beam     [2],
  output logic [5:0]         rec_subband  [2],
  output logic [6:0]         rec_slot     [2],
  output logic [1:0]         rec_zero     [2],
  output logic [7:0]         rec_sched_id [2],
  output logic [23:0]        rec_seq      [2],
  output logic [31:0]        rec_seconds  [2],
  output logic [31:0]        rec_ticks    [2],

  // sample bus shared by the framers
  output logic               smp_valid,
  output logic               smp_link,
  output logic [5:0]         smp_index,
  output logic [23:0]        smp_data,
  output logic               smp_sat,

  // counters
  input  logic [10:0]        cfg_count_blocks,
  output logic               count_closed,
  output logic               count_parity_failed,
  output logic               engine_expired
);

  // injection decode
  logic inj_schedule, inj_map;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_inj;
  assign unused_inj = ^{inj_word[31:30], inj_word[27], inj_word[13]};
  // verilator lint_on UNUSEDSIGNAL

  assign inj_schedule = inj_we && inj_word[29:28] == 2'd1 && inj_word[12:8] == '0;
  assign inj_map      = inj_we && inj_word[29:28] == 2'd2 && inj_word[12:10] == '0;

  // writer
  logic        map_commit_valid, map_busy, map_we, map_sel, map_switched;
  logic [8:0]  map_addr;
  logic [63:0] map_data;
  logic        map_evt_valid, map_evt_uncorr, map_evt_ready;
  logic [9:0]  map_evt_slice;
  logic        bank_we   [4];
  logic [12:0] bank_addr [4];
  logic [24:0] bank_data [4];
  logic        bank_last [4];
  logic        clr_en;
  logic [6:0]  clr_addr;
  logic        mark, mark_half, mark_switch;
  logic [31:0] hdr_seconds [2];
  logic [31:0] hdr_ticks   [2];
  logic [23:0] hdr_seq     [2];
  logic [1:0]  hdr_zero    [2];

  dbfn_router_writer #(.SAMPLES(SAMPLES)) u_writer (
    .clk              (clk),
    .rst              (rst),
    .in_re            (in_re),
    .in_im            (in_im),
    .in_sat           (in_sat),
    .in_frame         (in_frame),
    .in_block         (in_block),
    .in_switch        (in_switch),
    .in_zero          (in_zero),
    .blk_seconds      (blk_seconds),
    .blk_ticks        (blk_ticks),
    .blk_seq          (blk_seq),
    .map_commit_valid (map_commit_valid),
    .map_busy         (map_busy),
    .map_we           (map_we),
    .map_addr         (map_addr),
    .map_data         (map_data),
    .map_sel          (map_sel),
    .map_switched     (map_switched),
    .inj_we           (inj_map),
    .inj_slice        (inj_word[9:0]),
    .inj_first        (inj_word[19:14]),
    .inj_second       (inj_word[25:20]),
    .inj_two          (inj_word[26]),
    .evt_valid        (map_evt_valid),
    .evt_uncorr       (map_evt_uncorr),
    .evt_slice        (map_evt_slice),
    .evt_ready        (map_evt_ready),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_data        (bank_data),
    .bank_last        (bank_last),
    .clr_en           (clr_en),
    .clr_addr         (clr_addr),
    .mark             (mark),
    .mark_half        (mark_half),
    .mark_switch      (mark_switch),
    .hdr_seconds      (hdr_seconds),
    .hdr_ticks        (hdr_ticks),
    .hdr_seq          (hdr_seq),
    .hdr_zero         (hdr_zero)
  );

  // schedule tables
  logic       lookup_req, lookup_link, lookup_switch;
  logic [6:0] lookup_slot;
  logic       lookup_valid, lookup_link_q, lookup_used, lookup_bad, lookup_lost;
  logic [3:0] lookup_beam;
  logic [5:0] lookup_subband, lookup_place;
  logic [1:0] lookup_bank;
  logic [7:0] lookup_id;
  logic       tbl_evt_corr, tbl_evt_uncorr;
  logic [7:0] tbl_evt_entry;
  logic [31:0] sched_rdata;
  logic        sched_rvalid;

  dbfn_router_sched #(.SAMPLES(SAMPLES), .BANK_SLOTS(BANK_SLOTS)) u_sched (
    .clk              (clk),
    .rst              (rst),
    .tbl_we           (tbl_we),
    .tbl_re           (tbl_re),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata        (sched_rdata),
    .tbl_rvalid       (sched_rvalid),
    .shadow_ready     (shadow_ready),
    .tbl_drop         (tbl_drop),
    .inj_we           (inj_schedule),
    .inj_entry        (inj_word[7:0]),
    .inj_first        (inj_word[19:14]),
    .inj_second       (inj_word[25:20]),
    .inj_two          (inj_word[26]),
    .evt_corr         (tbl_evt_corr),
    .evt_uncorr       (tbl_evt_uncorr),
    .evt_entry        (tbl_evt_entry),
    .scrub_start      (mark),
    .commit_req       (commit_req),
    .commit_id        (commit_id),
    .commit_ack       (commit_ack),
    .commit_code      (commit_code),
    .lookup_req       (lookup_req),
    .lookup_link      (lookup_link),
    .lookup_slot      (lookup_slot),
    .lookup_switch    (lookup_switch),
    .lookup_valid     (lookup_valid),
    .lookup_link_q    (lookup_link_q),
    .lookup_used      (lookup_used),
    .lookup_beam      (lookup_beam),
    .lookup_subband   (lookup_subband),
    .lookup_bank      (lookup_bank),
    .lookup_place     (lookup_place),
    .lookup_bad       (lookup_bad),
    .lookup_lost      (lookup_lost),
    .lookup_id        (lookup_id),
    .read_switched    (read_switched),
    .map_sel          (map_sel),
    .map_switched     (map_switched),
    .map_commit_valid (map_commit_valid),
    .map_busy         (map_busy),
    .map_we           (map_we),
    .map_addr         (map_addr),
    .map_data         (map_data)
  );

  // banks
  logic [6:0]  flag_addr;
  logic        flag_bank [4];
  logic [12:0] read_addr;
  logic [24:0] read_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    // A copy of the read address per bank keeps the fanout local to each bank.
    (* keep *) logic [12:0] bank_read_addr;

    always_ff @(posedge clk) bank_read_addr <= read_addr;

`ifndef SYNTHESIS
    // The fetch reads a half at least 111 cycles ahead of the writer's return
    // to it, so a read that the fetch uses never meets a write of its word and
    // the bank waives its collision check. Reads before the first round can
    // meet a write, but their data leave with smp_valid low.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
      end else if (u_fetch.read_valid[1] && bank_we[bank] && bank_addr[bank] == bank_read_addr) begin
        $error("router: bank %0d read of word %0d met its write", bank, bank_read_addr);
      end
    end
`endif

    dbfn_router_bank u_bank (
      .clk       (clk),
      .wr_en     (bank_we[bank]),
      .wr_addr   (bank_addr[bank]),
      .wr_data   (bank_data[bank]),
      .wr_last   (bank_last[bank]),
      .clr_en    (clr_en),
      .clr_addr  (clr_addr),
      .rd_addr   (bank_read_addr),
      .rd_data   (read_data[bank]),
      .flag_addr (flag_addr),
      .flag      (flag_bank[bank])
    );
  end

  // read side
  dbfn_router_fetch #(.SAMPLES(SAMPLES)) u_fetch (
    .clk             (clk),
    .rst             (rst),
    .mark            (mark),
    .mark_half       (mark_half),
    .mark_switch     (mark_switch),
    .hdr_seconds     (hdr_seconds),
    .hdr_ticks       (hdr_ticks),
    .hdr_seq         (hdr_seq),
    .hdr_zero        (hdr_zero),
    .lookup_req      (lookup_req),
    .lookup_link     (lookup_link),
    .lookup_slot     (lookup_slot),
    .lookup_switch   (lookup_switch),
    .lookup_valid    (lookup_valid),
    .lookup_link_q   (lookup_link_q),
    .lookup_used     (lookup_used),
    .lookup_beam     (lookup_beam),
    .lookup_subband  (lookup_subband),
    .lookup_bank     (lookup_bank),
    .lookup_place    (lookup_place),
    .lookup_bad      (lookup_bad),
    .lookup_lost     (lookup_lost),
    .lookup_id       (lookup_id),
    .flag_addr       (flag_addr),
    .flag_bank       (flag_bank),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .read_switched   (read_switched),
    .active_sched_id (active_sched_id),
    .lost_slot       (lost_slot),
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
    .smp_sat         (smp_sat)
  );

  // per-entry counters
  logic [31:0] count_rdata;
  logic        count_rvalid;

  dbfn_router_counters #(.SAMPLES(SAMPLES)) u_counters (
    .clk              (clk),
    .rst              (rst),
    .rst_all          (rst_all),
    .cfg_count_blocks (cfg_count_blocks),
    .read_switched    (read_switched),
    .rec_start        (rec_start),
    .rec_valid        (rec_valid),
    .rec_slot         (rec_slot),
    .rec_sched_id     (rec_sched_id),
    .rec_seq          (rec_seq),
    .smp_valid        (smp_valid),
    .smp_link         (smp_link),
    .smp_index        (smp_index),
    .smp_data         (smp_data),
    .smp_sat          (smp_sat),
    .tbl_re           (tbl_re),
    .tbl_addr         (tbl_addr),
    .cnt_rdata        (count_rdata),
    .cnt_rvalid       (count_rvalid),
    .closed           (count_closed),
    .parity_failed    (count_parity_failed)
  );

  // Each side answers its own addresses only and holds zero otherwise.
  assign tbl_rdata  = sched_rdata | count_rdata;
  assign tbl_rvalid = sched_rvalid || count_rvalid;

  // error events: the table scrubber pulses, the map scrubber waits its turn
  assign map_evt_ready = !(tbl_evt_corr || tbl_evt_uncorr);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ecc_corr   <= 1'b0;
      ecc_uncorr <= 1'b0;
      ecc_addr   <= '0;
    end else if (tbl_evt_corr || tbl_evt_uncorr) begin
      ecc_corr   <= tbl_evt_corr;
      ecc_uncorr <= tbl_evt_uncorr;
      ecc_addr   <= {8'h20, tbl_evt_entry};
    end else begin
      ecc_corr   <= map_evt_valid && !map_evt_uncorr;
      ecc_uncorr <= map_evt_valid && map_evt_uncorr;
      if (map_evt_valid) ecc_addr <= {6'b0010_01, map_evt_slice};
    end
  end

  assign engine_expired = 1'b0;

endmodule
