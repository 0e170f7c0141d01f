// Router and both framers against the model's packets

// Copies and vote of both voted selects, overridden to plant into another design
`ifndef ACT_SEL_COPY_A
`define ACT_SEL_COPY_A dut.u_sched.u_act_sel_vote.copy_a
`define ACT_SEL_COPY_B dut.u_sched.u_act_sel_vote.copy_b
`define ACT_SEL_COPY_C dut.u_sched.u_act_sel_vote.copy_c
`define ACT_SEL_VOTE dut.u_sched.u_act_sel_vote.q
`endif
`ifndef MAP_SEL_COPY_A
`define MAP_SEL_COPY_A dut.u_writer.u_map_sel_vote.copy_a
`define MAP_SEL_COPY_B dut.u_writer.u_map_sel_vote.copy_b
`define MAP_SEL_COPY_C dut.u_writer.u_map_sel_vote.copy_c
`define MAP_SEL_VOTE dut.u_writer.u_map_sel_vote.q
`endif

// Voted change flags and the engine's cleared flag, overridden in the same way
`ifndef SWITCH_PENDING_COPY_A
`define SWITCH_PENDING_COPY_A dut.u_sched.u_switch_pending_vote.copy_a
`define SWITCH_PENDING_COPY_B dut.u_sched.u_switch_pending_vote.copy_b
`define SWITCH_PENDING_COPY_C dut.u_sched.u_switch_pending_vote.copy_c
`define SWITCH_PENDING_VOTE dut.u_sched.u_switch_pending_vote.q
`endif
`ifndef MAP_COMMIT_COPY_A
`define MAP_COMMIT_COPY_A dut.u_sched.u_map_commit_valid_vote.copy_a
`define MAP_COMMIT_COPY_B dut.u_sched.u_map_commit_valid_vote.copy_b
`define MAP_COMMIT_COPY_C dut.u_sched.u_map_commit_valid_vote.copy_c
`define MAP_COMMIT_VOTE dut.u_sched.u_map_commit_valid_vote.q
`endif
`ifndef CLEARED_COPY_A
`define CLEARED_COPY_A dut.u_sched.u_cleared_vote.copy_a
`define CLEARED_COPY_B dut.u_sched.u_cleared_vote.copy_b
`define CLEARED_COPY_C dut.u_sched.u_cleared_vote.copy_c
`define CLEARED_VOTE dut.u_sched.u_cleared_vote.q
`endif

module tb_dbfn_router;

  parameter int SAMPLES    = 16;
  parameter int BANK_SLOTS = 64;

  localparam int SLOTS = 2 * SAMPLES;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_all = 1'b1;

  always #5 clk = ~clk;

  // stimulus
  logic signed [11:0] in_re [4], in_im [4];
  logic               in_sat [4];
  logic               in_frame, in_block, in_switch;
  logic [1:0]         in_zero;
  logic [31:0]        blk_seconds, blk_ticks;
  logic [23:0]        blk_seq;
  logic               tbl_we, tbl_re, inj_we, commit_req;
  logic [15:0]        tbl_addr;
  logic [31:0]        tbl_wdata, inj_word;
  logic [7:0]         commit_id;
  logic [10:0]        cfg_count_blocks = SAMPLES == 16 ? 11'd2 : 11'd1;

  // router outputs
  logic [31:0] tbl_rdata;
  logic        tbl_rvalid, shadow_ready, tbl_drop, ecc_corr, ecc_uncorr;
  logic [15:0] ecc_addr;
  logic        commit_ack, read_switched;
  logic [3:0]  commit_code;
  logic [7:0]  active_sched_id;
  logic [1:0]  lost_slot;
  logic        rec_start [2], rec_valid [2], rec_lost [2];
  logic [3:0]  rec_beam [2];
  logic [5:0]  rec_subband [2];
  logic [6:0]  rec_slot [2];
  logic [1:0]  rec_zero [2];
  logic [7:0]  rec_sched_id [2];
  logic [23:0] rec_seq [2];
  logic [31:0] rec_seconds [2], rec_ticks [2];
  logic        smp_valid, smp_link, smp_sat;
  logic [5:0]  smp_index;
  logic [23:0] smp_data;
  logic        count_closed, count_parity_failed;
  logic        engine_expired;
  logic [15:0] tx_word [2];
  logic        tx_valid [2], tx_slot_start [2];

  dbfn_router #(.SAMPLES(SAMPLES), .BANK_SLOTS(BANK_SLOTS)) dut (.*);

  int counter_errors = 0;

  // Left out when the router's outputs are compared with a commit that has no
  // counters.
`ifndef NO_COUNTER_CHECK
  counter_check #(.SAMPLES(SAMPLES)) u_counter_check (
    .clk              (clk),
    .rst              (rst),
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
    .closed           (count_closed),
    .parity_failed    (count_parity_failed),
    .errors           (counter_errors)
  );
`endif

  for (genvar link = 0; link < 2; link++) begin : g_framer
    dbfn_framer #(.SAMPLES(SAMPLES), .LINK(link[0])) u_framer (
      .clk           (clk),
      .rst           (rst),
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
      .tx_slot_start (tx_slot_start[link])
    );
  end

  // case files
  string dir;
  int    errors = 0;
  int    cycles, expected_packets, expected_lost [2], expected_switches, last_id, expected_ecc;
  logic [15:0] expect_words [2][$];
  longint      expect_start [2][$];
  longint      expect_switch [$];
  longint      expect_lost [2][$];
  int          ecc_kind [$];
  int          ecc_address [$];
  longint      ecc_first [$];
  longint      ecc_last [$];
  int          expect_meets = 0;
  int          expected_expiries = 0;
  int          expected_drops = 0;
  logic [31:0] block_seconds [$], block_ticks [$];
  logic [23:0] block_seq [$];
  longint      event_cycle [$];
  int          event_op [$];
  logic [31:0] event_a [$], event_b [$];

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("FAIL: %s", message);
  endtask

  task automatic read_meta();
    int fd;
    string name;
    int value;
    fd = $fopen({dir, "/meta.txt"}, "r");
    if (fd == 0) $fatal(1, "no meta.txt in %s", dir);
    while ($fscanf(fd, "%s %d\n", name, value) == 2) begin
      case (name)
        "cycles":   cycles = value;
        "packets":  expected_packets = value;
        "lost0":    expected_lost[0] = value;
        "lost1":    expected_lost[1] = value;
        "switches": expected_switches = value;
        "last_id":  last_id = value;
        "ecc":      expected_ecc = value;
        "meets":    expect_meets = value;
        "expiries": expected_expiries = value;
        "drops":    expected_drops = value;
        default:    $fatal(1, "unknown meta line %s", name);
      endcase
    end
    $fclose(fd);
  endtask

  task automatic read_lists();
    int fd, op;
    longint number, window_end;
    logic [31:0] a, b, c;
    for (int link = 0; link < 2; link++) begin
      fd = $fopen($sformatf("%s/link%0d.pkt", dir, link), "r");
      if (fd == 0) $fatal(1, "no link%0d.pkt", link);
      while ($fscanf(fd, "%h\n", a) == 1) expect_words[link].push_back(a[15:0]);
      $fclose(fd);
      fd = $fopen($sformatf("%s/link%0d.start", dir, link), "r");
      if (fd == 0) $fatal(1, "no link%0d.start", link);
      while ($fscanf(fd, "%d\n", number) == 1) expect_start[link].push_back(number);
      $fclose(fd);
    end
    for (int link = 0; link < 2; link++) begin
      fd = $fopen($sformatf("%s/lost%0d.txt", dir, link), "r");
      if (fd == 0) $fatal(1, "no lost%0d.txt", link);
      while ($fscanf(fd, "%d\n", number) == 1) expect_lost[link].push_back(number);
      $fclose(fd);
    end
    fd = $fopen({dir, "/switch.txt"}, "r");
    if (fd == 0) $fatal(1, "no switch.txt");
    while ($fscanf(fd, "%d\n", number) == 1) expect_switch.push_back(number);
    $fclose(fd);
    fd = $fopen({dir, "/ecc.txt"}, "r");
    if (fd == 0) $fatal(1, "no ecc.txt");
    while ($fscanf(fd, "%d %h %d %d\n", op, a, number, window_end) == 4) begin
      ecc_kind.push_back(op);
      ecc_address.push_back(int'(a));
      ecc_first.push_back(number);
      ecc_last.push_back(window_end);
    end
    $fclose(fd);
    fd = $fopen({dir, "/blocks.txt"}, "r");
    if (fd == 0) $fatal(1, "no blocks.txt");
    while ($fscanf(fd, "%h %h %h\n", a, b, c) == 3) begin
      block_seconds.push_back(a);
      block_ticks.push_back(b);
      block_seq.push_back(c[23:0]);
    end
    $fclose(fd);
    fd = $fopen({dir, "/events.txt"}, "r");
    if (fd == 0) $fatal(1, "no events.txt");
    while ($fscanf(fd, "%d %d %h %h\n", number, op, a, b) == 4) begin
      event_cycle.push_back(number);
      event_op.push_back(op);
      event_a.push_back(a);
      event_b.push_back(b);
    end
    $fclose(fd);
    if (expect_words[0].size() != 128 * expected_packets
        || expect_words[1].size() != 128 * expected_packets
        || expect_start[0].size() != expected_packets
        || expect_lost[0].size() != expected_lost[0] || expect_lost[1].size() != expected_lost[1]
        || expect_switch.size() != expected_switches || ecc_kind.size() != expected_ecc)
      $fatal(1, "case files do not agree with meta.txt");
  endtask

  // cycle count, advanced at every rising edge after reset
  longint cycle = 0;

  always @(posedge clk) if (!rst) cycle <= cycle + 1;

  // stream driver: line n is sampled at the edge that ends cycle n
  int stream_fd;
  int block_index = -1;

  task automatic drive_line();
    logic [107:0] word;
    if ($fscanf(stream_fd, "%h\n", word) != 1) word = '0;
    in_frame  = word[107];
    in_block  = word[106];
    in_switch = word[105];
    in_zero   = {word[103], word[104]};
    for (int lane = 0; lane < 4; lane++) begin
      in_sat[lane] = word[99 + lane];
      in_re[lane]  = word[24*lane + 12 +: 12];
      in_im[lane]  = word[24*lane +: 12];
    end
    if (in_block) begin
      block_index++;
      blk_seconds = block_seconds[block_index];
      blk_ticks   = block_ticks[block_index];
      blk_seq     = block_seq[block_index];
    end
  endtask

  // register-bus checks that finish later
  task automatic check_read(input logic [15:0] address, input logic [31:0] expected);
    int waited = 0;
    @(posedge clk);
    while (!tbl_rvalid && waited < 8) begin
      @(posedge clk);
      waited++;
    end
    // The register read gives up seven cycles after the request.
    if (!tbl_rvalid || waited > 4)
      fail($sformatf("read of %h answered after %0d cycles", address, waited + 1));
    else if (tbl_rdata !== expected)
      fail($sformatf("read of %h gave %h, expected %h", address, tbl_rdata, expected));
  endtask

  task automatic check_commit(input logic [7:0] ident, input logic [3:0] expected);
    int waited = 0;
    // Code 15 stands for a commit that the router must never answer, up to the next commit
    if (expected == 4'd15) begin
      @(posedge clk);
      do begin
        @(posedge clk);
        waited++;
      end while (!commit_ack && !commit_req && waited < 8000);
      if (commit_ack) fail($sformatf("commit %h answered with code %0d after %0d cycles, expected no answer",
                                     ident, commit_code, waited + 1));
      else $display("commit %h: no answer in %0d cycles", ident, waited + 1);
      return;
    end
    @(posedge clk);
    while (!commit_ack && waited < 2100) begin
      @(posedge clk);
      waited++;
    end
    if (!commit_ack || waited >= 2000)
      fail($sformatf("commit %h answered after %0d cycles", ident, waited + 1));
    else if (commit_code !== expected)
      fail($sformatf("commit %h gave code %0d, expected %0d", ident, commit_code, expected));
    else
      $display("commit %h: code %0d after %0d cycles", ident, commit_code, waited + 1);
  endtask

  // shadow writes that the case expects to be dropped
  longint drop_until = -1;
  int     drops_seen = 0;

  // packet capture per link
  int     received [2] = '{0, 0};
  int     word_index [2] = '{-1, -1};
  int     lost_count [2] = '{0, 0};
  int     switch_count = 0;
  bit     seen_ecc [$];
  bit     started [2] = '{1'b0, 1'b0};
  int     dump_fd [2] = '{0, 0};

  for (genvar link = 0; link < 2; link++) begin : g_capture
    always @(posedge clk) begin
      if (!rst) begin
        if (tx_slot_start[link]) begin
          if (word_index[link] >= 0 && word_index[link] < 128)
            fail($sformatf("link %0d packet %0d cut at word %0d", link, received[link], word_index[link]));
          if (received[link] < expected_packets
              && cycle != expect_start[link][received[link]])
            fail($sformatf("link %0d packet %0d starts in cycle %0d, expected %0d", link,
                           received[link], cycle, expect_start[link][received[link]]));
          word_index[link] = 0;
          started[link] = 1'b1;
        end
        if (!started[link] && (tx_valid[link] || tx_word[link] != 16'h0))
          fail($sformatf("link %0d sends before its first slot", link));
        if (started[link] && !tx_valid[link])
          fail($sformatf("link %0d drops tx_valid", link));
        if (word_index[link] >= 0 && word_index[link] < 128) begin
          if (dump_fd[link] != 0) $fdisplay(dump_fd[link], "%h", tx_word[link]);
          if (received[link] < expected_packets) begin
            automatic logic [15:0] want = expect_words[link][128 * received[link] + word_index[link]];
            if (tx_word[link] !== want)
              fail($sformatf("link %0d packet %0d word %0d is %h, expected %h", link,
                             received[link], word_index[link], tx_word[link], want));
          end
          word_index[link]++;
          if (word_index[link] == 128) received[link]++;
        end
        if (lost_slot[link]) begin
          if (lost_count[link] >= expected_lost[link] || cycle != expect_lost[link][lost_count[link]])
            fail($sformatf("link %0d lost-slot pulse in cycle %0d", link, cycle));
          lost_count[link]++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (read_switched) begin
        if (switch_count >= expected_switches || cycle != expect_switch[switch_count])
          fail($sformatf("read_switched in cycle %0d", cycle));
        switch_count++;
      end
      if (tbl_drop) begin
        if (cycle > drop_until) fail($sformatf("shadow write dropped in cycle %0d", cycle));
        drops_seen++;
      end
      if (ecc_corr || ecc_uncorr) begin
        automatic bit known = 1'b0;
        if (dump_fd[0] != 0) $display("cycle %0d error event %0d at %h", cycle, ecc_uncorr, ecc_addr);
        // every upset is reported exactly once, in the window of its visit
        for (int i = 0; i < ecc_kind.size(); i++) begin
          if (ecc_address[i] == int'(ecc_addr) && ecc_kind[i] == int'(ecc_uncorr) && !seen_ecc[i]
              && cycle >= ecc_first[i] && cycle <= ecc_last[i]) begin
            known = 1'b1;
            seen_ecc[i] = 1'b1;
          end
        end
        if (!known) fail($sformatf("unexpected error event %0d at %h in cycle %0d", ecc_uncorr,
                                   ecc_addr, cycle));
      end
    end
  end

  // Requests that meet in the tables, seen from inside, so that a scenario
  // whose timing drifts cannot pass without exercising them
  int meet_shadow = 0, meet_table_inject = 0, meet_table_visit = 0, meet_map_inject = 0;
  longint last_map_visit = -1;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.u_sched.bus_wr && dut.u_sched.scrub_wr_req) meet_shadow++;
      // engine 1 idle, 2 injecting; scrubber state 0 waiting
      if (dut.u_sched.inj_pending && dut.u_sched.engine == 4'd1 && !dut.u_sched.scrub_idle
          && !dut.u_sched.copy_pending && !dut.u_sched.commit_pending)
        meet_table_inject++;
      if (dut.u_sched.scrub_due && dut.u_sched.scrub_state == 3'd0 && dut.u_sched.engine == 4'd2)
        meet_table_visit++;
      if (dut.u_writer.inj_pending && dut.u_writer.scrub_hit
          && dut.u_writer.s3_addr[7:0] == dut.u_writer.inj_group)
        meet_map_inject++;
      if (dut.u_sched.scrub_tick && dut.u_sched.scrub_due)
        fail($sformatf("read schedule scrub visit missed in cycle %0d", cycle));
      if (dut.u_writer.scrub_hit) begin
        if (last_map_visit >= 0 && cycle != last_map_visit + 65)
          fail($sformatf("write map visit in cycle %0d, 65 after %0d expected", cycle, last_map_visit));
        last_map_visit = cycle;
      end
    end
  end

  // Table engine runs and its watchdog, seen in the middle of each cycle. A
  // run starts in the first cycle out of idle. engine_expired must come only
  // where the case expects it, in the 4,096th cycle of a run, for one cycle,
  // with the engine idle in the next. The longest run that ends by itself is
  // reported.
  longint run_start = -1;
  longint expired_at = -1;
  int     expiries_seen = 0;
  int     longest_run = 0;
  bit     engine_out = 1'b0;

  always @(negedge clk) begin
    if (!rst) begin
      #2;
      if (expired_at >= 0 && cycle == expired_at + 1) begin
        if (engine_expired) fail($sformatf("engine_expired high for a second cycle in %0d", cycle));
        if (dut.u_sched.engine != 4'd1) fail($sformatf("engine not idle in cycle %0d after its expiry", cycle));
      end
      if (engine_expired) begin
        expiries_seen++;
        expired_at = cycle;
        if (expiries_seen > expected_expiries)
          fail($sformatf("engine_expired in cycle %0d, %0d expected in the case", cycle, expected_expiries));
        else if (run_start < 0 || cycle != run_start + 4095)
          fail($sformatf("engine_expired in cycle %0d, %0d cycles after the run began in %0d", cycle,
                         cycle - run_start, run_start));
        else
          $display("engine_expired in cycle %0d, the 4,096th cycle of the run from %0d", cycle, run_start);
      end
      // engine 0 clearing, 1 idle
      if (dut.u_sched.engine != 4'd1 && dut.u_sched.engine != 4'd0 && !engine_out) begin
        engine_out = 1'b1;
        run_start = cycle;
      end else if (dut.u_sched.engine == 4'd1 && engine_out) begin
        engine_out = 1'b0;
        if (cycle != expired_at + 1 && cycle - run_start > longest_run) longest_run = int'(cycle - run_start);
      end
    end
  end

  // every router output, one line a cycle, for compare.sh
  int trace_fd = 0;

  always @(negedge clk) begin
    if (trace_fd != 0 && !rst) begin
      $fwrite(trace_fd, "%h %b %b%b %b%b %h %b %h %b %h %b ", tbl_rdata, tbl_rvalid, shadow_ready, tbl_drop,
              ecc_corr, ecc_uncorr, ecc_addr, commit_ack, commit_code, read_switched,
              active_sched_id, lost_slot);
      for (int link = 0; link < 2; link++)
        $fwrite(trace_fd, "%b%b%b %h %h %h %h %h %h %h %h ", rec_start[link], rec_valid[link],
                rec_lost[link], rec_beam[link], rec_subband[link], rec_slot[link], rec_zero[link],
                rec_sched_id[link], rec_seq[link], rec_seconds[link], rec_ticks[link]);
      $fwrite(trace_fd, "%b%b %h %h %b\n", smp_valid, smp_link, smp_index, smp_data, smp_sat);
    end
  end

`ifdef UPSET_PLANTS
  // Planted flips: target 0 to 2 the act_sel copies, 3 to 5 the map_sel
  // copies, 6 to 8 switch_pending, 9 to 11 map_commit_valid and 12 to 14 the
  // cleared flag. A flip is made in the middle of its cycle and lasts to the
  // next edge. Targets from 15 wait for a state of the engine from their cycle
  // on: 15 flips bit 0 of an idle engine, which gives the clear state, 16 bit 8
  // of done_count in a copy at count 10, which never ends, and 17 the top bit
  // of the watchdog age in the first cycle of a run.
  longint plant_cycle [$];
  int     plant_target [$];
  int     planted = 0, plants_listed = 0;
  int     select_fd = 0;
  logic   act_seen, map_seen, pending_seen, commit_valid_seen, cleared_seen;
  int     waiting [$];

  task automatic read_plants();
    string path;
    int fd, target;
    longint number;
    if ($value$plusargs("plants=%s", path)) begin
      fd = $fopen(path, "r");
      if (fd == 0) $fatal(1, "cannot open %s", path);
      while ($fscanf(fd, "%d %d\n", number, target) == 2) begin
        plant_cycle.push_back(number);
        plant_target.push_back(target);
      end
      if (!$feof(fd) || plant_cycle.size() == 0) $fatal(1, "plants file %s not parsed", path);
      $fclose(fd);
      plants_listed = plant_cycle.size();
    end
    if ($value$plusargs("votes=%s", path)) begin
      votes_fd = $fopen(path, "w");
      if (votes_fd == 0) $fatal(1, "cannot write %s", path);
    end
    if ($value$plusargs("select_log=%s", path)) begin
      select_fd = $fopen(path, "w");
      if (select_fd == 0) $fatal(1, "cannot write %s", path);
    end
  endtask

  task automatic plant(input longint n);
    while (plant_cycle.size() != 0 && plant_cycle[0] == n) begin
      case (plant_target[0])
        0: `ACT_SEL_COPY_A = ~`ACT_SEL_COPY_A;
        1: `ACT_SEL_COPY_B = ~`ACT_SEL_COPY_B;
        2: `ACT_SEL_COPY_C = ~`ACT_SEL_COPY_C;
        3: `MAP_SEL_COPY_A = ~`MAP_SEL_COPY_A;
        4: `MAP_SEL_COPY_B = ~`MAP_SEL_COPY_B;
        5: `MAP_SEL_COPY_C = ~`MAP_SEL_COPY_C;
        6: `SWITCH_PENDING_COPY_A = ~`SWITCH_PENDING_COPY_A;
        7: `SWITCH_PENDING_COPY_B = ~`SWITCH_PENDING_COPY_B;
        8: `SWITCH_PENDING_COPY_C = ~`SWITCH_PENDING_COPY_C;
        9: `MAP_COMMIT_COPY_A = ~`MAP_COMMIT_COPY_A;
        10: `MAP_COMMIT_COPY_B = ~`MAP_COMMIT_COPY_B;
        11: `MAP_COMMIT_COPY_C = ~`MAP_COMMIT_COPY_C;
        12: `CLEARED_COPY_A = ~`CLEARED_COPY_A;
        13: `CLEARED_COPY_B = ~`CLEARED_COPY_B;
        14: `CLEARED_COPY_C = ~`CLEARED_COPY_C;
        default: waiting.push_back(plant_target[0]);
      endcase
      if (plant_target[0] < 15) planted++;
      void'(plant_cycle.pop_front());
      void'(plant_target.pop_front());
    end

    // engine plants, each in the first cycle whose state fits
    for (int k = 0; k < waiting.size(); k++) begin
      bit done = 1'b0;
      case (waiting[k])
        15: if (dut.u_sched.engine == 4'd1) begin
          dut.u_sched.engine[0] = 1'b0;
          $display("engine flipped from idle to clear in cycle %0d", n);
          done = 1'b1;
        end
        16: if (dut.u_sched.engine == 4'd7 && dut.u_sched.done_count == 9'd10) begin
          dut.u_sched.done_count[8] = 1'b1;
          $display("copy's done_count flipped from 10 to 266 in cycle %0d", n);
          done = 1'b1;
        end
        17: if (dut.u_sched.engine != 4'd1 && dut.u_sched.engine != 4'd0) begin
          dut.u_sched.engine_age[11] = ~dut.u_sched.engine_age[11];
          $display("engine age bit 11 flipped in cycle %0d, engine state %0d", n, dut.u_sched.engine);
          done = 1'b1;
        end
        default: $fatal(1, "unknown plant target %0d", waiting[k]);
      endcase
      if (done) begin
        planted++;
        waiting.delete(k);
        k--;
      end
    end
  endtask

  // No clear state after the reset-time clear may write a table, scratch or
  // write-map word, and each lasts one cycle
  bit     clear_over = 1'b0;
  longint clear_seen_at = -1;
  int     clear_states = 0;

  always @(negedge clk) begin
    if (!rst) begin
      #2;
      if (dut.u_sched.engine == 4'd0 && clear_over) begin
        clear_states++;
        if (dut.u_sched.eng_wr_req || dut.u_sched.scr_we || dut.u_sched.map_we)
          fail($sformatf("clear state in cycle %0d writes: table %b, scratch %b, map %b", cycle,
                         dut.u_sched.eng_wr_req, dut.u_sched.scr_we, dut.u_sched.map_we));
        if (clear_seen_at == cycle - 1) fail($sformatf("engine still in its clear state in cycle %0d", cycle));
        clear_seen_at = cycle;
      end
      if (dut.u_sched.engine == 4'd1) clear_over = 1'b1;
    end
  end

  // Votes of every voted register, one line a cycle. A single flip must never
  // change a vote, even one that no output shows at once, such as the cleared
  // flag.
  int votes_fd = 0;

  always @(negedge clk) begin
    if (!rst && votes_fd != 0)
      $fdisplay(votes_fd, "%b%b%b%b%b", `ACT_SEL_VOTE, `MAP_SEL_VOTE, `SWITCH_PENDING_VOTE, `MAP_COMMIT_VOTE,
                `CLEARED_VOTE);
  end

  // The cycle whose closing edge moves a select, for placing flips around it
  always @(negedge clk) begin
    if (!rst && select_fd != 0) begin
      if (`ACT_SEL_VOTE !== act_seen) $fdisplay(select_fd, "%0d 0", cycle - 1);
      if (`MAP_SEL_VOTE !== map_seen) $fdisplay(select_fd, "%0d 1", cycle - 1);
      if (`SWITCH_PENDING_VOTE !== pending_seen) $fdisplay(select_fd, "%0d 2", cycle - 1);
      if (`MAP_COMMIT_VOTE !== commit_valid_seen) $fdisplay(select_fd, "%0d 3", cycle - 1);
      if (commit_req) $fdisplay(select_fd, "%0d 4", cycle);
      if (commit_ack) $fdisplay(select_fd, "%0d 5", cycle);
      if (`CLEARED_VOTE !== cleared_seen) $fdisplay(select_fd, "%0d 6", cycle - 1);
    end
    act_seen = `ACT_SEL_VOTE;
    map_seen = `MAP_SEL_VOTE;
    pending_seen = `SWITCH_PENDING_VOTE;
    commit_valid_seen = `MAP_COMMIT_VOTE;
    cleared_seen = `CLEARED_VOTE;
  end
`endif

  initial begin
    int next_event = 0;
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir=");
`ifdef UPSET_PLANTS
    read_plants();
`endif
    if ($test$plusargs("trace")) trace_fd = $fopen({dir, "/trace.txt"}, "w");
    read_meta();
    read_lists();
    seen_ecc = '{};
    for (int i = 0; i < ecc_kind.size(); i++) seen_ecc.push_back(1'b0);
    if ($test$plusargs("dump")) begin
      dump_fd[0] = $fopen({dir, "/got0.pkt"}, "w");
      dump_fd[1] = $fopen({dir, "/got1.pkt"}, "w");
    end
    stream_fd = $fopen({dir, "/stream.hex"}, "r");
    if (stream_fd == 0) $fatal(1, "no stream.hex");

    in_frame = 0; in_block = 0; in_switch = 0; in_zero = '0;
    for (int lane = 0; lane < 4; lane++) begin
      in_re[lane] = '0; in_im[lane] = '0; in_sat[lane] = 1'b0;
    end
    blk_seconds = '0; blk_ticks = '0; blk_seq = '0;
    tbl_we = 0; tbl_re = 0; tbl_addr = '0; tbl_wdata = '0;
    inj_we = 0; inj_word = '0; commit_req = 0; commit_id = '0;

    repeat (5) @(posedge clk);
    @(negedge clk) begin
      rst     = 1'b0;
      rst_all = 1'b0;
    end

    // the line for cycle n is set after the edge that ends cycle n - 1
    for (longint n = 0; n < cycles; n++) begin
      drive_line();
      tbl_we = 0; tbl_re = 0; inj_we = 0; commit_req = 0;
      if (next_event < event_cycle.size() && event_cycle[next_event] == n) begin
        automatic logic [31:0] a = event_a[next_event];
        automatic logic [31:0] b = event_b[next_event];
        case (event_op[next_event])
          1: begin tbl_we = 1; tbl_addr = a[15:0]; tbl_wdata = b; end
          2: begin
            tbl_re = 1; tbl_addr = a[15:0];
            fork check_read(a[15:0], b); join_none
          end
          3: begin
            commit_req = 1; commit_id = a[7:0];
            fork check_commit(a[7:0], b[3:0]); join_none
          end
          4: begin inj_we = 1; inj_word = a; end
          5: begin
            tbl_we = 1; tbl_addr = a[15:0]; tbl_wdata = b;
            drop_until = n + 4;
          end
          default: $fatal(1, "unknown event %0d", event_op[next_event]);
        endcase
        next_event++;
      end
`ifdef UPSET_PLANTS
      plant(n);
`endif
      @(negedge clk);
    end

    if (next_event != event_cycle.size()) fail("events left over");
    for (int link = 0; link < 2; link++) begin
      if (received[link] < expected_packets)
        fail($sformatf("link %0d: %0d packets of %0d", link, received[link], expected_packets));
      if (lost_count[link] != expected_lost[link])
        fail($sformatf("link %0d: %0d lost-slot pulses, expected %0d", link,
                       lost_count[link], expected_lost[link]));
    end
    if (switch_count != expected_switches)
      fail($sformatf("%0d read switches, expected %0d", switch_count, expected_switches));
    if (expected_packets > 0 && active_sched_id != 8'(last_id))
      fail($sformatf("active schedule %h, expected %h", active_sched_id, last_id));
    for (int i = 0; i < ecc_kind.size(); i++)
      if (!seen_ecc[i]) fail($sformatf("no error event %0d at %h in cycles %0d to %0d", ecc_kind[i],
                                       ecc_address[i], ecc_first[i], ecc_last[i]));
    if (expiries_seen != expected_expiries)
      fail($sformatf("%0d engine expiries, expected %0d", expiries_seen, expected_expiries));
    if (drops_seen != expected_drops)
      fail($sformatf("%0d shadow writes dropped, expected %0d", drops_seen, expected_drops));
    $display("engine: longest run that ended by itself %0d cycles, %0d expiries", longest_run, expiries_seen);
    if (expect_meets != 0) begin
      $display("meets: shadow write and write-back %0d, injection held %0d, visit held %0d, map %0d",
               meet_shadow, meet_table_inject, meet_table_visit, meet_map_inject);
      if (meet_shadow == 0 || meet_table_inject == 0 || meet_table_visit == 0 || meet_map_inject == 0)
        fail("a planned meeting of requests did not happen");
    end

`ifdef UPSET_PLANTS
    if (planted != plants_listed) fail($sformatf("%0d of %0d flips planted", planted, plants_listed));
    else if (planted != 0) $display("%0d flips planted", planted);
    if (clear_states != 0) $display("%0d clear states after the reset-time clear, none writing", clear_states);
    if (select_fd != 0) $fclose(select_fd);
    if (votes_fd != 0) $fclose(votes_fd);
`endif
`ifndef NO_COUNTER_CHECK
    u_counter_check.finish_check(expected_packets > 2 * SLOTS);
`endif
    errors += counter_errors;
    if (errors == 0)
      $display("PASS: %0d packets a link, %0d lost, %0d switches", received[0],
               lost_count[0] + lost_count[1], switch_count);
    else
      $display("FAILED with %0d errors", errors);
    $finish(errors != 0);
  end

endmodule
