// dbfn_router_counters against a scoreboard of the specification, with fetch-side stimulus and table-bus reads
`timescale 1ns / 1ps

// Bank RAM writes inside the counters, seen through every DP16KD in 512 x 36 mode
package tb_counters_probe;
  typedef struct {
    longint stamp;
    int     ram;
    int     address;
  } bank_write_t;

  bank_write_t writes [$];
  int          rams = 0;

  function automatic int join_ram();
    rams++;
    return rams - 1;
  endfunction

  function automatic void note(longint stamp, int ram, int address);
    bank_write_t write;
    write.stamp   = stamp;
    write.ram     = ram;
    write.address = address;
    writes.push_back(write);
  endfunction
endpackage

module tb_counters_bank_probe #(
  parameter int WIDTH = 18
) (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic [13:0] address
);
  int ram = -1;

  initial if (WIDTH == 36) ram = tb_counters_probe::join_ram();

  always @(posedge clk)
    if (WIDTH == 36 && enable && write) tb_counters_probe::note($time, ram, int'(address[13:5]));
endmodule

bind DP16KD tb_counters_bank_probe #(.WIDTH(DATA_WIDTH_A)) bank_probe (
  .clk(clka), .enable(CEA), .write(WEA), .address(ada));

module tb_dbfn_router_counters;

  parameter int SAMPLES = 64;

  localparam int BLOCK = 256 * SAMPLES;
  localparam int SLOTS = 2 * SAMPLES;
  localparam int SHIFT = $clog2(SAMPLES);
  localparam int START_GAP = 2100;
  localparam int ANSWER_LIMIT = 6;
  localparam int FOREIGN_WAIT = 10;
  localparam int MAX_BLOCKS = 2047;

  // Update delay D of the specification; +delay= plants another value
  int update_delay = 11;

  // +plant= gives the scoreboard a wrong rule: wrap, reset or bank
  string plant = "";

  // what each step covered, for the summary
  string covered [$];

  // +wrap runs the period number wrap alone, and the other steps skip it
  bit    wrap_run = $test$plusargs("wrap");
  bit    zero_run = $test$plusargs("length_zero");
  string run_name = wrap_run ? " (period number wrap)" : zero_run ? " (period length flipped to 0)" : "";

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        rst_all = 1'b1;
  logic [10:0] cfg_count_blocks = 11'd2047;
  logic        read_switched = 1'b0;
  logic        rec_start    [2];
  logic        rec_valid    [2];
  logic [6:0]  rec_slot     [2];
  logic [7:0]  rec_sched_id [2];
  logic [23:0] rec_seq      [2];
  logic        smp_valid = 1'b0;
  logic        smp_link = 1'b0;
  logic [5:0]  smp_index = '0;
  logic [23:0] smp_data = '0;
  logic        smp_sat = 1'b0;
  logic        tbl_re = 1'b0;
  logic [15:0] tbl_addr = '0;
  logic [31:0] cnt_rdata;
  logic        cnt_rvalid;
  logic        closed;
  logic        parity_failed;

  dbfn_router_counters #(.SAMPLES(SAMPLES)) dut (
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
    .cnt_rdata        (cnt_rdata),
    .cnt_rvalid       (cnt_rvalid),
    .closed           (closed),
    .parity_failed    (parity_failed)
  );

  always #5 clk = !clk;

  // Cycle k runs from the rising edge at 10k + 5 ns to the next one
  function automatic int cycle_now();
    return int'(($time - 5) / 10);
  endfunction

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 40 || zero_run) $display("ERROR %s", what);
  endfunction

  function automatic int saturate(int value);
    if (plant == "discard") return value % (MAX_BLOCKS + 1);
    return value > MAX_BLOCKS ? MAX_BLOCKS : value;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard

  // closed period and its record
  bit       gate;
  int       period_number;
  int       record_first, record_blocks, record_discard;
  bit [7:0] record_id;
  bit       record_switch, record_reset;
  int       closed_bank;
  longint   bank_power   [2][256];
  int       bank_clipped [2][256];
  int       bank_packets [2][256];

  // running period, and the discards waiting for the next record
  bit       running;
  int       run_first, run_blocks, run_rounds, run_bank;
  bit [7:0] run_id;
  int       ended_bank;
  int       waiting_discard;
  bit       waiting_switch, waiting_reset;

  typedef struct {
    int       cycle;
    int       bank;
    int       first;
    int       blocks;
    bit [7:0] id;
  } close_t;

  close_t closes [$];
  int     last_close_cycle = -1000;
  int     close_count = 0;
  event   close_event;

  // records that the directed steps expect, in order
  typedef struct {
    int first;
    int blocks;
    int discard;
    bit switched;
    bit reset;
  } planned_t;

  planned_t planned [$];
  bit       planning = 1'b0;

  // bank writes of the specification's update cycles
  typedef struct {
    int     cycle;
    int     address;
    bit     required;
    bit     cut;
    bit [1:0] seen;
  } update_t;

  update_t updates [$];
  int      updates_matched = 0;

  // set once the bank step has begun, where +plant=bank takes effect
  bit bank_step = 1'b0;

  // Square table upsets: bits of one word flipped in the RAM model, and the
  // read cycles of data samples whose |I| is planted on that word. A failure
  // is seen K cycles after its read unless the counters' copy of dp_rst is
  // asserted in that cycle.
  localparam int PARITY_DELAY = 9;
  int        flip_word = -1;
  bit [22:0] flip_mask = '0;
  bit        planted [int];
  int        failure_due [$];
  bit        parity_expected [int];
  bit        waiting_parity, record_parity;
  int        failures_seen = 0;

  // Period length upsets: the length that a period takes when its copy is
  // flipped, and rounds added to a running period
  int length_upset_seq = -1;
  int length_upset_value;
  int run_length;

  // current round as the reference sees it
  bit round_first;
  int round_bank;

  function automatic void reference_clear();
    gate             = 1'b0;
    period_number    = 0;
    record_first     = 0;
    record_blocks    = 0;
    record_discard   = 0;
    record_id        = '0;
    record_switch    = 1'b0;
    record_reset     = 1'b0;
    record_parity    = 1'b0;
    waiting_parity   = 1'b0;
    closed_bank      = 1;
    ended_bank       = 1;
    running          = 1'b0;
    waiting_discard  = 0;
    waiting_switch   = 1'b0;
    waiting_reset    = 1'b0;
    closes.delete();
  endfunction

  function automatic void expect_round_updates(int start);
    update_t update;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int link = 0; link < 2; link++) begin
        update.cycle    = start + 128 * slot + SLOTS - 2 + link + update_delay;
        update.address  = 256 * round_bank + 128 * link + slot;
        update.required = round_first || round_data[link][slot];
        update.cut      = 1'b0;
        update.seen     = 2'b00;
        updates.push_back(update);
      end
    end
  endfunction

  function automatic void reference_round(int start, int seq, bit switched, bit [7:0] id, int blocks);
    close_t close;

    // a switch discards the running period unless it ended with the round before
    if (running && switched) begin
      waiting_discard = saturate(waiting_discard + run_rounds);
      waiting_switch  = 1'b1;
      running         = 1'b0;
    end

    if (!running) begin
      if (seq == length_upset_seq) blocks = length_upset_value;
      running    = 1'b1;
      run_first  = seq;
      run_blocks = blocks;
      run_length = blocks != 0 ? blocks : plant == "length" ? MAX_BLOCKS : MAX_BLOCKS + 1;
      run_rounds = 0;
      run_bank   = plant == "bank" && bank_step ? 1 - closed_bank : 1 - ended_bank;
      run_id     = id;
    end

    round_first = run_rounds == 0;
    round_bank  = run_bank;
    run_rounds++;
    expect_round_updates(start);

    if (run_rounds == run_length) begin
      close.cycle  = start + BLOCK + SLOTS - 128 + update_delay;
      close.bank   = run_bank;
      close.first  = run_first;
      close.blocks = run_blocks;
      close.id     = run_id;
      closes.push_back(close);
      ended_bank = run_bank;
      running    = 1'b0;
    end
  endfunction

  function automatic void reference_packet(int link, int slot, bit data, longint square_sum, int clipped);
    int     entry = 128 * link + slot;
    longint power = square_sum >> SHIFT;

    if (round_first) begin
      bank_power[round_bank][entry]   = data ? power : 0;
      bank_clipped[round_bank][entry] = data ? clipped : 0;
      bank_packets[round_bank][entry] = data ? 1 : 0;
    end else if (data) begin
      bank_power[round_bank][entry]   += power;
      bank_clipped[round_bank][entry] += clipped;
      bank_packets[round_bank][entry] += 1;
    end
  endfunction

  function automatic void reference_close(int cycle);
    close_t   close = closes.pop_front();
    planned_t plan;

    period_number  = (period_number + 1) % 65536;
    record_first   = close.first % (1 << 24);
    record_blocks  = close.blocks;
    record_id      = close.id;
    record_discard = waiting_discard;
    record_switch  = waiting_switch;
    record_reset   = waiting_reset;
    record_parity  = waiting_parity;
    waiting_parity = 1'b0;
    waiting_discard = 0;
    waiting_switch  = 1'b0;
    waiting_reset   = 1'b0;
    closed_bank    = close.bank;
    gate           = 1'b1;
    last_close_cycle = cycle;
    close_count++;

    // every closed period is read whole once, or its record and a few entry
    // words in quick rounds
    if (round_quick) read_sample();
    else if (read_queue.size() < 1024) read_all();

    // The directed steps give the record they expect, which checks this scoreboard too
    if (planning) begin
      if (planned.size() == 0) begin
        fail($sformatf("cycle %0d: close of period %0d (first block %0d) that no step planned",
                       cycle, period_number, record_first));
      end else begin
        plan = planned.pop_front();
        if (plan.first != record_first || plan.blocks != record_blocks || plan.discard != record_discard ||
            plan.switched != record_switch || plan.reset != record_reset)
          fail($sformatf("cycle %0d: scoreboard record first %0d blocks %0d discard %0d switch %0d reset %0d, step planned %0d %0d %0d %0d %0d",
                         cycle, record_first, record_blocks, record_discard, record_switch, record_reset,
                         plan.first, plan.blocks, plan.discard, plan.switched, plan.reset));
      end
    end
  endfunction

  // A datapath reset rising in cycle t reaches the counters' own copy at the
  // edge that ends t. A close due in t + 1 is taken at that edge and is made
  // before this is called, and a later one is not made.
  function automatic void reference_datapath_reset(int cycle);
    int lost = running ? run_rounds : 0;

    foreach (closes[index]) lost += closes[index].blocks;
    closes.delete();
    running         = 1'b0;
    waiting_discard = saturate(waiting_discard + lost);
    waiting_reset   = 1'b1;
    ended_bank      = closed_bank;
    cut_updates(cycle);
  endfunction

  // Updates up to the reset cycle and one after may or may not land
  function automatic void cut_updates(int cycle);
    update_t kept [$];
    foreach (updates[index]) begin
      if (updates[index].cycle <= cycle + 1) begin
        kept.push_back(updates[index]);
        kept[$].required = 1'b0;
        kept[$].cut      = 1'b1;
      end
    end
    updates = kept;
  endfunction

  // Expected word of a counter address for a given closed state
  function automatic logic [31:0] counter_word(logic [15:0] address, bit open, int bank, int number,
                                               int first, int blocks, bit [7:0] id, int discard,
                                               bit switched, bit reset, bit parity);
    int     entry, slot;
    longint power;

    if (address >= 16'h3000 && address < 16'h3200) begin
      entry = (address - 16'h3000) / 2;
      slot  = entry % 128;
      if (!open || slot >= SLOTS) return '0;
      power = bank_power[bank][entry];
      if (address[0] == 1'b0) return power[31:0];
      return {bank_packets[bank][entry][10:0], bank_clipped[bank][entry][16:0], 2'b00, power[33:32]};
    end

    case (address)
      16'h0035: return {16'd0, number[15:0]};
      16'h0036: return {8'd0, first[23:0]};
      16'h0037: return {8'd0, id, 5'd0, blocks[10:0]};
      16'h0038: return {13'd0, parity, reset, switched, 5'd0, discard[10:0]};
      default:  return '0;
    endcase
  endfunction

  function automatic logic [31:0] closed_word(logic [15:0] address);
    bit open = gate && !(plant == "wrap" && period_number == 0);
    return counter_word(address, open, closed_bank, period_number, record_first, record_blocks, record_id,
                        record_discard, record_switch, record_reset, record_parity);
  endfunction

  // The word of the close that is pending, as if it had been made
  function automatic logic [31:0] next_word(logic [15:0] address);
    close_t close = closes[0];
    return counter_word(address, 1'b1, close.bank, (period_number + 1) % 65536, close.first % (1 << 24),
                        close.blocks, close.id, waiting_discard, waiting_switch, waiting_reset, waiting_parity);
  endfunction

  function automatic bit own_address(logic [15:0] address);
    return (address >= 16'h0035 && address <= 16'h0038) || (address >= 16'h3000 && address < 16'h3200);
  endfunction

  // ---------------------------------------------------------------------------
  // Fetch-side stimulus, timed as dbfn_router_fetch drives it. With R the
  // cycle in which a round reads slot 0, link l of slot j gets rec_start at
  // R + 128j + 3 + l and sample s on the bus at R + 128j + 2s + l + 4, and
  // read_switched is high in R of a switched round.

  localparam int MIXED = 0;
  localparam int FULL_SCALE = 1;
  localparam int ALL_DATA = 2;

  bit       grid_on = 1'b0;
  int       grid_begin = -1;
  int       round_start;
  bit       round_valid;
  int       round_seq;
  bit       round_switch;
  bit [7:0] round_id;
  bit       round_data [2][128];
  int       next_seq;
  bit [7:0] schedule_id = 8'h11;
  int       switch_seq = -1;
  bit [7:0] switch_id;
  int       mode = MIXED;
  int       cfg_now = 2047;
  int       cfg_change_at = -1;
  int       cfg_change_value;
  event     round_event;

  longint   square_sum [2];
  int       clip_sum [2];

  typedef struct {
    bit        valid;
    bit        link;
    bit [5:0]  index;
    bit [23:0] data;
    bit        sat;
  } sample_t;

  sample_t bus_pipe [4];

  function automatic int table_word(bit [11:0] component);
    int magnitude = component[11] ? 4096 - int'(component) : int'(component);
    return magnitude == 2048 ? 0 : magnitude;
  endfunction

  // Square as the table gives it, with 2048**2 from beside the table
  function automatic longint table_square(bit [11:0] component);
    int        word = table_word(component);
    bit [21:0] stored = 22'(word * word);
    if (word == flip_word) stored ^= flip_mask[21:0];
    return (component == 12'h800 ? longint'(1) << 22 : 0) + longint'(stored);
  endfunction

  // Random values keep off a flipped word, so that only planted samples read it
  function automatic bit [11:0] random_component();
    bit [11:0] value;
    do begin
      case ($urandom % 8)
        0:       value = 12'h800;
        1:       value = 12'h7FF;
        2:       value = 12'h801;
        default: value = 12'($urandom);
      endcase
    end while (table_word(value) == flip_word);
    return value;
  endfunction

  function automatic void choose_round_kinds();
    for (int link = 0; link < 2; link++)
      for (int slot = 0; slot < 128; slot++)
        round_data[link][slot] = mode != MIXED || ($urandom % 5) < 3;
  endfunction

  // Quick rounds carry data in every slot, each packet one word repeated with
  // its first samples clipped. They spare the per-sample work of the
  // scoreboard, so that the long run of one-block periods fits the run time.
  bit        quick = 1'b0;
  bit        round_quick = 1'b0;
  bit [23:0] quick_word [2][128];
  int        quick_clip [2][128];

  function automatic void choose_quick_words();
    for (int link = 0; link < 2; link++)
      for (int slot = 0; slot < 128; slot++) begin
        quick_word[link][slot] = {random_component(), random_component()};
        quick_clip[link][slot] = $urandom % (SAMPLES + 1);
      end
  endfunction

  function automatic longint word_square(bit [23:0] word);
    return table_square(word[23:12]) + table_square(word[11:0]);
  endfunction

  function automatic sample_t quick_read(int cycle);
    sample_t sample;
    int      offset = cycle - round_start;
    int      slot = offset / 128;
    int      slot_cycle = offset % 128;

    sample.link  = slot_cycle[0];
    sample.index = 6'(slot_cycle >> 1);
    sample.valid = slot_cycle < SLOTS;
    sample.data  = quick_word[sample.link][slot];
    sample.sat   = int'(sample.index) < quick_clip[sample.link][slot];
    if (sample.valid && sample.index == 6'(SAMPLES - 1))
      reference_packet(sample.link, slot, 1'b1, SAMPLES * word_square(sample.data),
                       quick_clip[sample.link][slot]);
    return sample;
  endfunction

  function automatic void start_round(int cycle, bit valid);
    round_start  = cycle;
    round_valid  = valid;
    round_switch = 1'b0;
    if (!valid) begin
      round_seq = int'($urandom % (1 << 24));
      round_id  = 8'($urandom);
      for (int link = 0; link < 2; link++)
        for (int slot = 0; slot < 128; slot++)
          round_data[link][slot] = $urandom % 2;
      return;
    end

    round_seq = next_seq;
    next_seq  = (next_seq + 1) % (1 << 24);
    if (switch_seq == round_seq) begin
      round_switch = 1'b1;
      schedule_id  = switch_id;
      switch_seq   = -1;
    end
    round_id    = schedule_id;
    round_quick = quick;
    if (round_quick) choose_quick_words();
    choose_round_kinds();
    foreach (planted[read])
      if (read >= cycle && read < cycle + BLOCK) round_data[(read - cycle) % 2][(read - cycle) / 128] = 1'b1;
    reference_round(cycle, round_seq, round_switch, round_id, cfg_now);
    -> round_event;
  endfunction

  // one read of the bank, and the sample it puts on the bus four cycles later
  function automatic sample_t fetch_read(int cycle);
    sample_t   sample;
    int        offset = cycle - round_start;
    int        slot = offset / 128;
    int        slot_cycle = offset % 128;
    bit [11:0] i_part, q_part;

    sample.link  = slot_cycle[0];
    sample.index = 6'(slot_cycle >> 1);
    sample.valid = round_valid && slot_cycle / 2 < SAMPLES;
    sample.data  = 24'($urandom);
    sample.sat   = $urandom % 4 == 0;
    if (!sample.valid) return sample;

    if (round_data[sample.link][slot]) begin
      if (mode == FULL_SCALE) begin
        i_part = 12'h800;
        q_part = 12'h800;
        sample.sat = 1'b1;
      end else begin
        i_part = random_component();
        q_part = random_component();
        sample.sat = $urandom % 5 == 0;
      end
      sample.data = {i_part, q_part};
      if (planted.exists(cycle)) sample.data = {12'(flip_word), 12'd0};

      // |I| is the high half (sat, I, Q on the bus), the port that is checked
      if (flip_word >= 0 && table_word(sample.data[23:12]) == flip_word && ^flip_mask)
        failure_due.push_back(cycle + PARITY_DELAY);
    end else if (flip_word >= 0 && sample.index % 4 == 0) begin
      // idle and lost packets read the flipped word unchecked
      sample.data[23:12] = 12'(flip_word);
    end

    if (sample.index == 0) begin
      square_sum[sample.link] = 0;
      clip_sum[sample.link]   = 0;
    end
    square_sum[sample.link] += word_square(sample.data);
    clip_sum[sample.link]   += int'(sample.sat);
    if (sample.index == 6'(SAMPLES - 1))
      reference_packet(sample.link, slot, round_data[sample.link][slot], square_sum[sample.link],
                       clip_sum[sample.link]);
    return sample;
  endfunction

  function automatic void clear_fetch_outputs();
    read_switched = 1'b0;
    smp_valid     = 1'b0;
    smp_link      = 1'b0;
    smp_index     = '0;
    smp_data      = '0;
    smp_sat       = 1'b0;
    for (int link = 0; link < 2; link++) begin
      rec_start[link]    = 1'b0;
      rec_valid[link]    = 1'b0;
      rec_slot[link]     = '0;
      rec_sched_id[link] = '0;
      rec_seq[link]      = '0;
    end
    for (int stage = 0; stage < 4; stage++) bus_pipe[stage] = '{1'b0, 1'b0, 6'd1, 24'd0, 1'b0};
    grid_on    = 1'b0;
    grid_begin = -1;
    switch_seq = -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Table-bus reader, one read at a time as the register bridge makes them

  logic [15:0] read_queue [$];
  bit          reads_on = 1'b0;
  bit          random_reads = 1'b0;
  int          read_state = 0;
  int          read_gap = 0;
  int          read_cycle;
  logic [15:0] read_address;
  bit          read_own;
  logic [31:0] read_expect [2];
  int          read_count = 0;
  int          entry_read_count = 0;
  int          foreign_count = 0;
  int          latency_most = 0;
  int          meet_count [11];
  int          first_read_at = -1;
  bit          late_reading = 1'b0;
  bit          read_late;
  int          late_words = 0;
  int          late_wrong = 0;
  bit          read_wrap;
  int          wrap_words = 0;
  logic [15:0] first_read_address;
  logic [15:0] answered_address;
  logic [31:0] answered_data;

  localparam logic [15:0] FOREIGN [8] = '{16'h0034, 16'h0039, 16'h0030, 16'h2000, 16'h20FF, 16'h3200, 16'h1000,
                                          16'h7000};

  function automatic void read_all();
    for (int address = 16'h0035; address <= 16'h0038; address++) read_queue.push_back(16'(address));
    for (int address = 16'h3000; address < 16'h3200; address++) read_queue.push_back(16'(address));
  endfunction

  function automatic void read_sample();
    for (int address = 16'h0035; address <= 16'h0038; address++) read_queue.push_back(16'(address));
    for (int index = 0; index < 4; index++)
      read_queue.push_back(16'(16'h3000 + 256 * ($urandom % 2) + 2 * ($urandom % SLOTS) + index % 2));
  endfunction

  function automatic logic [15:0] random_address();
    int pick = $urandom % 10;
    if (pick < 4) return 16'(16'h0035 + $urandom % 4);
    if (pick < 9) return 16'(16'h3000 + $urandom % 512);
    return FOREIGN[$urandom % 8];
  endfunction

  // Distance from this cycle to the nearest update of the running round
  function automatic void note_meeting(int cycle);
    int offset;
    if (!grid_on || !round_valid) return;
    offset = (cycle - round_start - (SLOTS - 2) - update_delay) % 128;
    if (offset < 0) offset += 128;
    if (offset > 64) offset -= 128;
    if (offset >= -8 && offset <= 2) meet_count[offset + 8]++;
  endfunction

  int beside_close = 0;

  function automatic void present_read(int cycle, logic [15:0] address);
    tbl_re       <= 1'b1;
    tbl_addr     <= address;
    read_state   = 1;
    read_cycle   = cycle;
    read_address = address;
    read_own     = own_address(address);
    read_late    = late_reading;
    read_wrap    = gate && period_number == 0 && address >= 16'h3000 && address < 16'h3200 &&
                   (address - 16'h3000) / 2 % 128 < SLOTS;
    read_expect[0] = closed_word(address);
    read_expect[1] = read_expect[0];

    // An entry word reads the bank RAMs up to two cycles after it is presented
    if (address >= 16'h3000 && closes.size() > 0 && closes[0].cycle > cycle && closes[0].cycle <= cycle + 2)
      read_expect[1] = next_word(address);

    if (address >= 16'h3000 && address < 16'h3200) note_meeting(cycle);
    if (closes.size() > 0 && closes[0].cycle - cycle <= 3 && closes[0].cycle >= cycle ||
        last_close_cycle == cycle) begin
      beside_close++;
      if (beside_close <= 12) $display("read of %h in cycle %0d, %0d from a close: expects %h%0s", address, cycle,
               cycle - (last_close_cycle == cycle ? cycle : closes[0].cycle), read_expect[0],
               read_expect[1] != read_expect[0] ? $sformatf(" or %h", read_expect[1]) : "");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Per-cycle checks

  int rst_release_at = -1;
  int rst_all_release_at = -1;

  function automatic void check_outputs(int cycle);
    bit expect_closed;

    if (cycle < 0) return;
    expect_closed = cycle == last_close_cycle;
    if (closed !== expect_closed)
      fail($sformatf("cycle %0d: closed %b, expected %b", cycle, closed, expect_closed));
    if (parity_failed === 1'b1) failures_seen++;
    if (parity_failed !== parity_expected.exists(cycle))
      fail($sformatf("cycle %0d: parity_failed %b, expected %b", cycle, parity_failed,
                     parity_expected.exists(cycle)));
    parity_expected.delete(cycle);

    if (cnt_rvalid === 1'b1) begin
      if (read_state != 1 || !read_own) begin
        fail($sformatf("cycle %0d: cnt_rvalid with no read of a counter address waiting (last address %h)",
                       cycle, read_address));
      end else begin
        read_state = 0;
        read_gap   = $urandom % 4;
        read_count++;
        answered_address = read_address;
        answered_data    = cnt_rdata;
        if (cycle - read_cycle > latency_most) latency_most = cycle - read_cycle;
        if (cycle - read_cycle > ANSWER_LIMIT)
          fail($sformatf("cycle %0d: read of %h presented in cycle %0d answered after %0d cycles",
                         cycle, read_address, read_cycle, cycle - read_cycle));
        if (read_late) late_words++;
        if (read_wrap && (cnt_rdata === read_expect[0] || cnt_rdata === read_expect[1])) wrap_words++;
        if (read_late && cnt_rdata !== read_expect[0] && cnt_rdata !== read_expect[1]) late_wrong++;
        if (cnt_rdata !== read_expect[0] && cnt_rdata !== read_expect[1])
          fail($sformatf("cycle %0d: read of %h presented in cycle %0d gave %h, expected %h%s", cycle,
                         read_address, read_cycle, cnt_rdata, read_expect[0],
                         read_expect[1] != read_expect[0] ? $sformatf(" or %h", read_expect[1]) : ""));
        if (read_address >= 16'h3000) entry_read_count++;
      end
    end else begin
      if (cnt_rvalid !== 1'b0) fail($sformatf("cycle %0d: cnt_rvalid is %b", cycle, cnt_rvalid));
      if (cnt_rdata !== '0)
        fail($sformatf("cycle %0d: cnt_rdata %h while cnt_rvalid is low", cycle, cnt_rdata));
      if (read_state == 1 && read_own && cycle - read_cycle >= ANSWER_LIMIT) begin
        fail($sformatf("cycle %0d: read of %h presented in cycle %0d not answered within %0d cycles",
                       cycle, read_address, read_cycle, ANSWER_LIMIT));
        read_state = 0;
      end
      if (read_state == 1 && !read_own && cycle - read_cycle >= FOREIGN_WAIT) begin
        read_state = 0;
        foreign_count++;
      end
    end
  endfunction

  function automatic void retire_updates(int limit);
    update_t update;
    while (updates.size() > 0 && updates[0].cycle < limit) begin
      update = updates.pop_front();
      if (update.cut) continue;
      if (update.required ? update.seen != 2'b11 : (update.seen != 2'b00 && update.seen != 2'b11))
        fail($sformatf("cycle %0d: update of bank %0d entry %0d written to RAMs %b, expected %0s", update.cycle,
                       update.address / 256, update.address % 256, update.seen,
                       update.required ? "both" : "both or none"));
    end
  endfunction

  function automatic void check_bank_writes(int cycle);
    tb_counters_probe::bank_write_t write;
    int written, index;
    bit found;

    while (tb_counters_probe::writes.size() > 0) begin
      write   = tb_counters_probe::writes[0];
      written = int'((write.stamp - 5) / 10) - 1;
      if (written > cycle - 2) break;
      write   = tb_counters_probe::writes.pop_front();
      retire_updates(written);
      found = 1'b0;
      for (index = 0; index < updates.size() && updates[index].cycle == written; index++) begin
        if (updates[index].address == write.address) begin
          found = 1'b1;
          if (updates[index].seen[write.ram])
            fail($sformatf("cycle %0d: RAM %0d written twice at word %0d", written, write.ram, write.address));
          updates[index].seen[write.ram] = 1'b1;
          if (updates[index].seen == 2'b11) updates_matched++;
        end
      end
      if (!found)
        fail($sformatf("cycle %0d: RAM %0d written at bank %0d entry %0d, where no update is due", written,
                       write.ram, write.address / 256, write.address % 256));
    end
    retire_updates(cycle - 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Driver: one pass a rising edge, checks of the cycle that ended first

  always @(posedge clk) begin
    int      cycle;
    bit      in_reset;
    sample_t sample;
    int      offset, slot, slot_cycle, link;

    cycle = cycle_now();
    check_outputs(cycle - 1);
    check_bank_writes(cycle);

    // The copy of dp_rst in this cycle is the reset as this edge finds it
    while (failure_due.size() > 0 && failure_due[0] <= cycle) begin
      if (failure_due.pop_front() == cycle && !(rst || rst_all)) begin
        parity_expected[cycle] = 1'b1;
        waiting_parity = 1'b1;
      end
    end

    if (rst_all_release_at == cycle) rst_all <= 1'b0;
    in_reset = rst && rst_release_at != cycle;
    if (rst_release_at == cycle) begin
      rst        <= 1'b0;
      grid_begin = cycle + START_GAP;
      next_seq   = 0;
    end

    tbl_re <= 1'b0;
    rec_start[0] <= 1'b0;
    rec_start[1] <= 1'b0;
    read_switched <= 1'b0;

    if (!in_reset) begin
      if (closes.size() > 0 && closes[0].cycle < cycle)
        fail($sformatf("cycle %0d: scoreboard missed a close due in cycle %0d", cycle, closes[0].cycle));
      if (closes.size() > 0 && closes[0].cycle == cycle) begin
        reference_close(cycle);
        -> close_event;
      end

      if (cfg_change_at == cycle) begin
        cfg_count_blocks <= 11'(cfg_change_value);
        cfg_now = cfg_change_value;
      end

      // grid: an idle round after the start, then block rounds from sequence 0
      if (!grid_on && grid_begin == cycle) begin
        grid_on = 1'b1;
        start_round(cycle, 1'b0);
      end else if (grid_on && cycle - round_start == BLOCK) begin
        start_round(cycle, 1'b1);
      end

      sample = '{1'b0, 1'b0, 6'd1, 24'($urandom), 1'b0};
      if (grid_on) begin
        offset     = cycle - round_start;
        slot       = offset / 128;
        slot_cycle = offset % 128;
        sample     = round_quick && round_valid ? quick_read(cycle) : fetch_read(cycle);
        if (slot_cycle == 3 || slot_cycle == 4) begin
          link = slot_cycle - 3;
          rec_start[link]    <= round_valid;
          rec_valid[link]    <= round_data[link][slot];
          rec_slot[link]     <= 7'(slot);
          rec_seq[link]      <= 24'(round_seq);
          rec_sched_id[link] <= round_id;
        end
        if (offset == 0 && round_valid && round_switch) read_switched <= 1'b1;
      end
      smp_valid <= bus_pipe[3].valid;
      smp_link  <= bus_pipe[3].link;
      smp_index <= bus_pipe[3].index;
      smp_data  <= bus_pipe[3].data;
      smp_sat   <= bus_pipe[3].sat;
      for (int stage = 3; stage > 0; stage--) bus_pipe[stage] = bus_pipe[stage-1];
      bus_pipe[0] = sample;

      // reader
      if (first_read_at == cycle) begin
        first_read_at = -1;
        present_read(cycle, first_read_address);
      end else if (read_state == 0) begin
        if (read_gap > 0) begin
          read_gap--;
        end else if (reads_on && read_queue.size() > 0) begin
          present_read(cycle, read_queue.pop_front());
        end else if (reads_on && random_reads) begin
          present_read(cycle, random_address());
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Directed steps

  task automatic wait_cycle(int cycle);
    while (cycle_now() < cycle) @(posedge clk);
  endtask

  // A named event stays triggered for the rest of its time step, so every
  // wait below steps past it before waiting again.
  task automatic wait_round(int seq);
    forever begin
      @(round_event);
      if (round_seq == seq) break;
      #1;
    end
  endtask

  task automatic wait_close();
    @(close_event);
  endtask

  task automatic plan(int first, int blocks, int discard, bit switched, bit reset);
    planned.push_back('{first, blocks, discard, switched, reset});
  endtask

  task automatic set_blocks(int value, int cycle);
    cfg_change_value = value;
    cfg_change_at    = cycle;
  endtask

  task automatic switch_at(int seq, bit [7:0] id);
    switch_seq = seq;
    switch_id  = id;
  endtask

  task automatic hold_reads();
    reads_on = 1'b0;
    while (read_state != 0) @(posedge clk);
  endtask

  // one read presented in the given cycle, with the reader quiet around it
  task automatic read_at(int cycle, logic [15:0] address);
    wait_cycle(cycle - 20);
    hold_reads();
    first_read_at      = cycle;
    first_read_address = address;
    wait_cycle(cycle + 8);
    reads_on = 1'b1;
  endtask

  // one read presented in the given cycle, its answer held to a value of the specification
  task automatic check_word(int cycle, logic [15:0] address, logic [31:0] expected, logic [31:0] mask,
                            string what);
    answered_address = 16'hFFFF;
    read_at(cycle, address);
    if (answered_address !== address)
      fail($sformatf("cycle %0d: %s, read of %h not answered", cycle, what, address));
    else if ((answered_data & mask) !== (expected & mask))
      fail($sformatf("cycle %0d: %s, %h reads %h, expected %h in mask %h", cycle, what, address, answered_data,
                     expected, mask));
  endtask

  // dp_rst rises 2 ns into cycle at and falls at the edge that starts cycle
  // at + hold, where a read of a kept register is presented
  task automatic datapath_reset(int at, int hold, logic [15:0] address);
    wait_cycle(at - 20);
    hold_reads();
    wait_cycle(at);
    #2;
    rst = 1'b1;
    clear_fetch_outputs();
    cfg_change_at = -1;
    // The counters' copy of dp_rst rises at the edge that begins at + 1, which
    // is also the edge that takes a close due in at + 1, so that close is made
    if (plant != "reset" && closes.size() > 0 && closes[0].cycle == at + 1) begin
      reference_close(at + 1);
      -> close_event;
    end
    reference_datapath_reset(at);
    rst_release_at     = at + hold;
    first_read_at      = at + hold;
    first_read_address = address;
    wait_cycle(at + hold + 1);
    reads_on = 1'b1;
  endtask

  // reset of every domain: rst_all and dp_rst together, rst_all released
  // first, then dp_rst 20 cycles later with a read in that cycle
  task automatic full_reset(int at, int hold, logic [15:0] address);
    wait_cycle(at - 20);
    hold_reads();
    wait_cycle(at);
    #2;
    rst_all = 1'b1;
    rst     = 1'b1;
    clear_fetch_outputs();
    reference_clear();
    cut_updates(at);
    cfg_count_blocks   = 11'd2047;
    cfg_now            = 2047;
    cfg_change_at      = -1;
    rst_all_release_at = at + hold;
    rst_release_at     = at + hold + 20;
    first_read_at      = at + hold + 20;
    first_read_address = address;
    wait_cycle(at + hold + 21);
    reads_on = 1'b1;
  endtask

  // Flip bits of one square table word in the three RAM models, or flip them
  // back when the same word and bits are given again
  task automatic flip_table(int word, bit [22:0] mask);
    for (int position = 0; position < 23; position++) begin
      if (!mask[position]) continue;
      case (position / 9)
        0: dut.g_square[0].u_ram.mem[word / 2][9 * (word % 2) + position % 9] ^= 1'b1;
        1: dut.g_square[1].u_ram.mem[word / 2][9 * (word % 2) + position % 9] ^= 1'b1;
        default: dut.g_square[2].u_ram.mem[word / 2][9 * (word % 2) + position % 9] ^= 1'b1;
      endcase
    end
    if (flip_word == word && flip_mask == mask) begin
      flip_word = -1;
      flip_mask = '0;
    end else begin
      flip_word = word;
      flip_mask = mask;
    end
  endtask

  // A data sample whose |I| reads the flipped word in the given cycle
  task automatic plant_read(int cycle);
    planted[cycle] = 1'b1;
    if (grid_on && round_valid && cycle >= round_start && cycle < round_start + BLOCK)
      round_data[(cycle - round_start) % 2][(cycle - round_start) / 128] = 1'b1;
  endtask

  task automatic wait_reads_done();
    while (read_queue.size() > 0 || read_state != 0) @(posedge clk);
  endtask

  task automatic wait_planned_done();
    while (planned.size() > 0) begin
      @(close_event);
      #1;
    end
  endtask

  // The closed bank read whole once more, ending before the next close
  localparam int LATE_MARGIN = 6000;

  int late_periods = 0;

  task automatic read_closed_late();
    int count;
    while (closes.size() == 0) @(posedge clk);
    wait_cycle(closes[0].cycle - LATE_MARGIN);
    count        = close_count;
    late_reading = 1'b1;
    read_all();
    wait_reads_done();
    late_reading = 1'b0;
    late_periods++;
    if (close_count != count)
      fail($sformatf("cycle %0d: late read of period %0d met the next close", cycle_now(), period_number));
  endtask

  int close_offset;

  localparam int SEQ_WRAP = 1 << 24;

  // round in which a record is read, and the first block it must give
  int wrap_read_round [5] = '{SEQ_WRAP - 7, SEQ_WRAP - 4, SEQ_WRAP - 1, 2, 5};
  int wrap_read_first [5] = '{6, SEQ_WRAP - 7, SEQ_WRAP - 4, SEQ_WRAP - 1, 2};

  // Period number through its wrap at SAMPLES = 16: one-block periods from
  // a reset of every domain until COUNT_PERIOD has gone 65,535, 0 and 1.
  // Everything reads zero before the first close, and the period numbered 0
  // reads as counted.
  task automatic count_through_wrap();
    int start, reads_before, closes_then, zero_words;

    if (SAMPLES != 16) fail("the period number wrap is run at SAMPLES = 16 only");
    planning     = 1'b0;
    random_reads = 1'b0;
    full_reset(cycle_now() + 200, 30, 16'h0035);
    set_blocks(1, cycle_now() + 1);
    mode         = ALL_DATA;
    closes_then  = close_count;
    reads_before = read_count;
    read_all();
    wait_reads_done();
    if (close_count != closes_then) fail("reads of the cleared counters met the first close");
    zero_words = read_count - reads_before;

    quick = 1'b1;
    while (period_number != 65533) begin
      @(close_event);
      #1;
    end
    quick = 1'b0;
    while (period_number != 65535) begin
      @(close_event);
      #1;
    end

    // COUNT_PERIOD in the cycle before the close to 0 and in the close
    wait_round(round_seq + 1);
    start = cycle_now();
    read_at(start + close_offset - 1, 16'h0035);
    read_at(start + close_offset, 16'h0035);
    if (period_number != 0) fail($sformatf("scoreboard period number %0d, expected 0", period_number));
    for (int entry = 0; entry < 256; entry++)
      if (entry % 128 < SLOTS && bank_packets[closed_bank][entry] != 1)
        fail($sformatf("scoreboard entry %0d of period 0 holds %0d packets, expected 1", entry,
                       bank_packets[closed_bank][entry]));
    while (period_number != 1) begin
      @(close_event);
      #1;
    end
    wait_reads_done();
    if (wrap_words != 4 * SLOTS)
      fail($sformatf("%0d entry words of period 0 read as counted, expected %0d", wrap_words, 4 * SLOTS));
    covered.push_back({$sformatf("period number wrap at SAMPLES = 16: %0d one-block periods after a reset ",
                                 close_count - closes_then),
                       "of every domain, COUNT_PERIOD and the record read in each and COUNT_PERIOD in ",
                       $sformatf("C(b) - 1 and C(b) of the close to 0, %0d words zero before the first close, ",
                                 zero_words),
                       $sformatf("%0d entry words of period 0 read as counted, every word of periods ", wrap_words),
                       "65,534 to 1 read"});
    $display("step: period number wrap done, at cycle %0d", cycle_now());
  endtask

  // Period length copy flipped to 0 as a period begins, in a run of its own:
  // COUNT_BLOCKS 4, and bit 2 of the last length_delay stage flipped in
  // R(b0) + 3, where the round count takes it. The period lasts 2,048 rounds
  // at full scale, its record gives 0 blocks, and the fields wrap past their
  // widths.
  task automatic length_to_zero();
    int start;

    set_blocks(4, cycle_now() + 1);
    wait_round(round_seq + 1);
    datapath_reset(cycle_now() + 300, 40, 16'h0035);
    mode = FULL_SCALE;
    length_upset_seq   = 4;
    length_upset_value = 0;
    wait_round(3);
    wait_cycle(round_start + BLOCK + 3);
    #1;
    dut.length_delay[2] = dut.length_delay[2] ^ 11'd4;
    do begin
      @(close_event);
      #1;
    end while (record_first != 4);
    length_upset_seq = -1;
    mode = ALL_DATA;
    start = cycle_now();
    check_word(start + 100, 16'h0037, 0, 32'h0000_07FF, "blocks of a period whose length copy was flipped to 0");
    check_word(start + 120, 16'h0036, 4, '1, "first block of a period whose length copy was flipped to 0");
    for (int entry = 0; entry < 256; entry += 128 + SLOTS - 1) begin
      check_word(start + 140 + 10 * entry, 16'(16'h3000 + 2 * entry), 0, '1,
                 "power of 2,048 full-scale packets in 34 bits");
      check_word(start + 150 + 10 * entry, 16'(16'h3001 + 2 * entry),
                 SAMPLES == 16 ? 32'h0008_0000 : plant == "carry" ? 32'h0020_0000 : 0, '1,
                 "clipped samples and packets of 2,048 full-scale packets");
    end
    wait_close();
    #1;
    check_word(cycle_now() + 100, 16'h0036, plant == "length" ? 4 + MAX_BLOCKS : 4 + MAX_BLOCKS + 1, '1,
               "first block of the period after one whose length copy was flipped to 0");
    covered.push_back({$sformatf("period length copy flipped to 0 at COUNT_BLOCKS 4: %0d rounds, ", MAX_BLOCKS + 1),
                       "record of 0 blocks, full-scale entries checked for 0 power, 0 packets ",
                       SAMPLES == 64 ? "and 0 clipped samples" : "and 32,768 clipped samples"});
    $display("step: period length flipped to 0 done, at cycle %0d", cycle_now());
  endtask

  // Summary
  task automatic finish_run();
    repeat (20) @(posedge clk);
    if (tb_counters_probe::rams != 2)
      fail($sformatf("update check not run: %0d DP16KD in 512 x 36 mode found, two expected",
                     tb_counters_probe::rams));
    if (updates_matched == 0) fail("update check not run: no bank write matched");
    if (planned.size() != 0) fail($sformatf("%0d planned closes never came", planned.size()));
    for (int offset = -ANSWER_LIMIT; offset <= 1; offset++)
      if (!wrap_run && meet_count[offset + 8] == 0)
        fail($sformatf("no entry read presented %0d cycles from an update", offset));
    $display("closes %0d, reads answered %0d (entries %0d), foreign reads %0d, longest answer %0d cycles",
             close_count, read_count, entry_read_count, foreign_count, latency_most);
    $display("updates matched in both RAMs %0d, reads within three cycles of a close %0d", updates_matched,
             beside_close);
    $write("entry reads by cycles from an update:");
    for (int offset = -8; offset <= 2; offset++) $write(" %0d:%0d", offset, meet_count[offset + 8]);
    $display("");
    foreach (covered[index]) $display("covered: %s", covered[index]);
    if (errors == 0) $display("PASS dbfn_router_counters SAMPLES=%0d%0s", SAMPLES, run_name);
    else $display("FAIL dbfn_router_counters SAMPLES=%0d%0s, %0d errors", SAMPLES, run_name, errors);
    $finish;
  endtask

  initial begin
    int start;
    int discard_late, discard_early;
    int number;
    int reads_before;
    int closes_then, zero_words;

    void'($value$plusargs("delay=%d", update_delay));
    void'($value$plusargs("plant=%s", plant));
    foreach (meet_count[index]) meet_count[index] = 0;
    for (int link = 0; link < 2; link++) begin
      rec_start[link]    = 1'b0;
      rec_valid[link]    = 1'b0;
      rec_slot[link]     = '0;
      rec_sched_id[link] = '0;
      rec_seq[link]      = '0;
    end
    clear_fetch_outputs();
    reference_clear();
    close_offset = BLOCK + SLOTS - 128 + update_delay;
    $display("dbfn_router_counters at SAMPLES = %0d%0s, update delay D = %0d", SAMPLES, run_name, update_delay);

    // Power-up: nothing reads but zero before the first close
    rst_all_release_at = 20;
    rst_release_at     = 40;
    first_read_at      = 40;
    first_read_address = 16'h0037;
    wait_cycle(41);
    set_blocks(3, cycle_now() + 1);
    reads_on = 1'b1;
    read_all();
    for (int index = 0; index < 8; index++) read_queue.push_back(FOREIGN[index]);
    if (wrap_run) begin
      count_through_wrap();
      finish_run();
    end
    if (zero_run) begin
      length_to_zero();
      finish_run();
    end
    planning = 1'b1;

    // Periods of three blocks
    plan(0, 3, 0, 0, 0);
    plan(3, 3, 0, 0, 0);

    // COUNT_BLOCKS lowered and raised mid-period, then changed in the first
    // cycle of a period and one cycle after it
    plan(6, 3, 0, 0, 0);
    plan(9, 1, 0, 0, 0);
    plan(10, 1, 0, 0, 0);
    plan(11, 5, 0, 0, 0);
    plan(16, 2, 0, 0, 0);
    plan(18, 2, 0, 0, 0);
    plan(20, 4, 0, 0, 0);

    // Reads beside a close: the period number in C - 1 and C, an entry in C - 3 and C
    wait_round(2);
    read_at(cycle_now() + close_offset - 1, 16'h0035);
    wait_round(5);
    read_at(cycle_now() + close_offset, 16'h0035);
    wait_round(7);
    set_blocks(1, cycle_now() + 100);
    wait_round(8);
    read_at(cycle_now() + close_offset - 3, 16'h3000);
    wait_round(10);
    set_blocks(5, cycle_now() + 200);
    read_at(cycle_now() + close_offset, 16'h3000);
    wait_round(15);
    set_blocks(2, cycle_now() + BLOCK);
    wait_round(18);
    set_blocks(4, cycle_now() + 1);
    $display("step: COUNT_BLOCKS changes scheduled, at cycle %0d", cycle_now());

    // Switches: at a period's first round, at its third, at its second, two in
    // one gap, and with one-block periods
    plan(24, 4, 0, 0, 0);
    plan(30, 4, 2, 1, 0);
    plan(35, 4, 1, 1, 0);
    plan(43, 4, 4, 1, 0);
    plan(47, 1, 0, 0, 0);
    plan(48, 1, 0, 0, 0);
    plan(49, 4, 0, 0, 0);
    switch_at(24, 8'h22);
    wait_round(24);
    switch_at(30, 8'h33);
    wait_round(30);
    switch_at(35, 8'h44);
    wait_round(35);
    switch_at(41, 8'h55);
    wait_round(41);
    switch_at(43, 8'h66);
    wait_round(46);
    set_blocks(1, cycle_now() + 50);
    switch_at(48, 8'h77);
    wait_round(48);
    set_blocks(4, cycle_now() + 50);
    $display("step: switches done, at cycle %0d", cycle_now());

    // Datapath reset in the middle of a period
    plan(0, 4, 2, 0, 1);
    wait_round(54);
    datapath_reset(cycle_now() + 1000, 40, 16'h0035);
    read_all();

    // The specification's example: a switch, then a reset two rounds later
    plan(0, 4, 4, 1, 1);
    switch_at(5, 8'h88);
    wait_round(7);
    datapath_reset(cycle_now() + 700, 40, 16'h0036);
    read_all();
    $display("step: mid-period resets done, at cycle %0d", cycle_now());

    // Datapath reset three cycles before a close. At SAMPLES = 64 the close
    // comes after the next round has begun, so that round is lost too.
    discard_early = SAMPLES == 64 ? 5 : 4;
    discard_late  = SAMPLES == 64 ? 1 : 0;
    reads_before  = read_count;
    plan(0, 4, discard_early, 0, 1);
    plan(0, 4, discard_late, 0, 1);
    wait_round(4);
    wait_round(7);
    start = cycle_now();
    datapath_reset(start + close_offset - 3, 40, 16'h0038);
    read_all();

    // Datapath reset one cycle after a close: the close is made whole
    wait_round(3);
    start = cycle_now();
    datapath_reset(start + close_offset + 1, 40, 16'h0038);
    read_all();
    wait_planned_done();

    // Datapath reset rising in C(b), C(b) - 1 and C(b) - 2. The copy of the
    // first two rises no earlier than the edge that takes the close, so the
    // close is made and only what began after it is discarded. The third
    // discards the period.
    for (int early = 0; early <= 2; early++) begin
      if (early < 2) begin
        plan(4, 4, 0, 0, 0);
        plan(0, 4, discard_late, 0, 1);
      end else begin
        plan(0, 4, discard_early, 0, 1);
      end
      wait_round(7);
      start  = cycle_now();
      number = period_number;
      datapath_reset(start + close_offset - early, 40, 16'h0035);
      if (period_number != (early < 2 ? (number + 1) % 65536 : number))
        fail($sformatf("scoreboard period number %0d after a reset in C(b) - %0d, expected %0d", period_number,
                       early, early < 2 ? number + 1 : number));
      read_all();
      wait_reads_done();
      wait_planned_done();
    end
    covered.push_back({"datapath reset rising in C(b) - 3, C(b) - 2, C(b) - 1, C(b) and C(b) + 1: ",
                       $sformatf("close made from C(b) - 1 on, %0d counter words read after them",
                                 read_count - reads_before)});
    $display("step: resets around a close done, at cycle %0d", cycle_now());

    // Reset of every domain in mid-traffic: all cleared, period number from 1
    wait_round(round_seq + 2);
    planning = 1'b0;
    full_reset(cycle_now() + 500, 30, 16'h0035);
    set_blocks(2, cycle_now() + 1);
    read_all();
    planning = 1'b1;
    plan(0, 2, 0, 0, 0);
    plan(2, 2, 0, 0, 0);
    wait_planned_done();
    $display("step: reset of every domain done, at cycle %0d", cycle_now());

    // COUNT_FIRST through the sequence number wrap. The fetch's sequence
    // number jumps to 2**24 - 7 at the start of a period, in place of 2**24
    // blocks of running, and three-block periods then begin at 0xFFFFF9,
    // 0xFFFFFC, 0xFFFFFF (over the wrap) and 2. Each record is read in the
    // round after its period's last.
    plan(4, 2, 0, 0, 0);
    plan(6, 2, 0, 0, 0);
    plan(SEQ_WRAP - 7, 3, 0, 0, 0);
    plan(SEQ_WRAP - 4, 3, 0, 0, 0);
    plan(plant == "first" ? 0 : SEQ_WRAP - 1, 3, 0, 0, 0);
    plan(2, 3, 0, 0, 0);
    wait_round(6);
    set_blocks(3, cycle_now() + 1);
    wait_round(7);
    next_seq = SEQ_WRAP - 7;
    for (int index = 0; index < 5; index++) begin
      wait_round(wrap_read_round[index]);
      start = cycle_now();
      check_word(start + 1000, 16'h0036,
                 plant == "first" && wrap_read_first[index] == SEQ_WRAP - 1 ? 0 : wrap_read_first[index],
                 32'hFFFF_FFFF, "first block across the sequence wrap");
      check_word(start + 1100, 16'h0037, index == 0 ? 2 : 3, 32'h0000_07FF, "blocks across the sequence wrap");
    end
    wait_planned_done();
    covered.push_back({"COUNT_FIRST through the sequence wrap: periods of three blocks from 0xFFFFF9, ",
                       "0xFFFFFC, 0xFFFFFF (blocks 0xFFFFFF, 0 and 1) and 2, each record read as ",
                       "planned and COUNT_FIRST and COUNT_RECORD read in the round after each"});
    $display("step: sequence number wrap done, at cycle %0d", cycle_now());

    // Random soak: COUNT_BLOCKS changes and switches at random rounds
    planning = 1'b0;
    random_reads = 1'b1;
    for (int round = 0; round < 40; round++) begin
      @(round_event);
      if ($urandom % 5 == 0) switch_at(round_seq + 1 + $urandom % 2, 8'($urandom));
      if ($urandom % 4 == 0) set_blocks(1 + $urandom % 4, cycle_now() + $urandom % BLOCK);
      #1;
    end
    wait_close();
    $display("step: random soak done, %0d closes so far, at cycle %0d", close_count, cycle_now());

    // Discarded blocks saturate at 2,047: a datapath reset, then switches that
    // discard 2,040 and 10 more rounds before a period closes
    set_blocks(MAX_BLOCKS, cycle_now() + 1);
    wait_round(round_seq + 1);
    datapath_reset(cycle_now() + 300, 40, 16'h0038);
    switch_at(2040, 8'h99);
    wait_round(2040);
    switch_at(2050, 8'hAA);
    wait_round(2045);
    set_blocks(2, cycle_now() + 50);
    planning = 1'b1;
    plan(2050, 2, MAX_BLOCKS, 1, 1);
    wait_planned_done();
    check_word(cycle_now() + 100, 16'h0038, plant == "discard" ? {14'd0, 2'b11, 5'd0, 11'(record_discard)}
                                                                : 32'h0003_07FF,
               32'hFFFF_FFFF, "discarded blocks past 2,047");
    read_all();
    covered.push_back({$sformatf("discarded blocks at SAMPLES = %0d: a datapath reset and switches discarding ", SAMPLES),
                       "over 2,047 rounds before a period closes, COUNT_DISCARD read as 0x000307FF"});
    $display("step: discard saturation done, at cycle %0d", cycle_now());

    // Longest period at full scale: I = Q = -2048, every sample clipped,
    // every slot a data packet
    planning = 1'b0;
    random_reads = 1'b1;
    full_reset(cycle_now() + 200, 30, 16'h0035);
    mode = FULL_SCALE;
    planning = 1'b1;
    plan(0, MAX_BLOCKS, 0, 0, 0);
    if (SAMPLES == 64) begin
      bank_step = 1'b1;
      wait_round(MAX_BLOCKS - 3);
      set_blocks(1, cycle_now() + 1);
      wait_round(MAX_BLOCKS);
      mode = MIXED;
    end
    wait_planned_done();
    read_all();
    for (int entry = 0; entry < 256; entry++) begin
      if (entry % 128 >= SLOTS) continue;
      if (bank_power[closed_bank][entry] != longint'(MAX_BLOCKS) << 23 ||
          bank_clipped[closed_bank][entry] != MAX_BLOCKS * SAMPLES ||
          bank_packets[closed_bank][entry] != MAX_BLOCKS)
        fail($sformatf("scoreboard entry %0d at full scale: %0d %0d %0d", entry, bank_power[closed_bank][entry],
                       bank_clipped[closed_bank][entry], bank_packets[closed_bank][entry]));
    end
    wait_reads_done();
    $display("step: full-scale period of %0d blocks done, at cycle %0d", MAX_BLOCKS, cycle_now());

    // At SAMPLES = 64 every period begins 11 cycles before the one before it
    // closes. Each closed period is read whole again just before the next
    // close, once the period after it has written its first round.
    if (SAMPLES == 64) begin
      plan(2047, 1, 0, 0, 0);
      plan(2048, 1, 0, 0, 0);
      plan(2049, 2, 0, 0, 0);
      plan(0, 2, 3, 0, 1);
      plan(2, 2, 0, 0, 0);
      plan(5, 2, 1, 1, 0);
      plan(7, 2, 0, 0, 0);

      // the 2,047-block period, then one-block and two-block periods
      read_closed_late();
      wait_close();
      #1;
      set_blocks(2, cycle_now() + 1);
      read_closed_late();
      wait_close();
      #1;
      read_closed_late();
      wait_close();
      #1;

      // Datapath reset two cycles before the close of blocks 2051 and 2052,
      // after their last round has ended, then the period from 2049 that
      // stays closed read late in the new grid
      wait_round(2052);
      datapath_reset(cycle_now() + close_offset - 2, 40, 16'h0035);
      read_closed_late();

      // switch at the second round of the period from block 4
      wait_close();
      #1;
      switch_at(5, 8'hBB);
      read_closed_late();
      wait_close();
      #1;
      read_closed_late();
      wait_planned_done();
      covered.push_back({$sformatf("bank of every period at SAMPLES = 64: %0d closed periods ", late_periods),
                         "(COUNT_BLOCKS 2,047, 1 and 2) read whole just before the next close, ",
                         $sformatf("%0d words (%0d wrong), one after a datapath reset between a period's ", late_words,
                                   late_wrong),
                         "end and its close and one after a switch discard"});
      $display("step: late reads of the closed bank done, at cycle %0d", cycle_now());
    end

    // Square table parity. Bit 20 of the word of 1,000 is flipped, random
    // data keeps off that word, and single data samples read it with |I|
    // (idle packets read it too, unchecked). COUNT_BLOCKS is 2.
    planning     = 1'b0;
    random_reads = 1'b1;
    mode         = MIXED;
    full_reset(cycle_now() + 200, 30, 16'h0035);
    set_blocks(2, cycle_now() + 1);
    flip_table(1000, 23'(1) << 20);

    // a failure in the middle of a period marks the next record only
    wait_round(3);
    start = round_start + BLOCK + 128 * (SLOTS / 2) + 4;
    plant_read(start);
    wait_cycle(start + PARITY_DELAY);
    wait_close();
    #1;
    check_word(cycle_now() + 100, 16'h0038, 32'h0004_0000, 32'h0004_0000, "record after a failure");
    wait_close();
    #1;
    check_word(cycle_now() + 100, 16'h0038, 32'h0000_0000, 32'h0004_0000, "second record after a failure");
    if (failures_seen != 1) fail($sformatf("%0d parity failures seen for one planted read, expected 1", failures_seen));

    // dp_rst rising in t from f - 2 to f + 2 of a failure seen in f, in the
    // middle of a period and in the latest cycle before a close C(b) that a
    // data sample's check can reach (C(b) - 1 at SAMPLES = 64, C(b) - 3 at 16)
    for (int beside_close = 0; beside_close < 2; beside_close++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        int close_cycle, read_cycle, seen, rise;
        bit kept, close_made;
        string where;

        // a record without a mark closes first
        wait_close();
        #1;
        wait_round(round_seq + 1);
        while (closes.size() == 0 || closes[0].cycle > round_start + 2 * BLOCK) begin
          @(round_event);
          #1;
        end
        close_cycle = closes[0].cycle;
        if (beside_close) begin
          read_cycle = close_cycle - 1 - PARITY_DELAY;
          while ((read_cycle - round_start) % 128 >= SLOTS) read_cycle--;
          where = $sformatf("C(b) - %0d", close_cycle - read_cycle - PARITY_DELAY);
        end else begin
          read_cycle = round_start + 128 * (SLOTS / 2) + 5;
          where = "mid-period";
        end
        seen = read_cycle + PARITY_DELAY;
        rise = seen + offset;
        kept = rise >= seen - (plant == "parity_gate" ? 1 : 0);
        close_made = beside_close && rise >= close_cycle - 1;
        plant_read(read_cycle);
        datapath_reset(rise, 40, 16'h0038);
        check_word(cycle_now() + 20, 16'h0038, {13'd0, kept && close_made, 18'd0}, 32'h0004_0000,
                   $sformatf("failure %0s, dp_rst rising %0d cycles from it, record as the reset ends", where,
                             offset));
        wait_close();
        #1;
        check_word(cycle_now() + 100, 16'h0038, {13'd0, kept && !close_made, 18'd0}, 32'h0004_0000,
                   $sformatf("failure %0s, dp_rst rising %0d cycles from it, first record of the new grid", where,
                             offset));
        $display("failure seen in cycle %0d (%0s), dp_rst rising %0d cycles from it: %0s, %0s", seen, where,
                 offset, kept ? "kept" : "dropped",
                 close_made ? "in the record made as the reset begins" : "in the first record of the new grid");
      end
    end
    flip_table(1000, 23'(1) << 20);
    covered.push_back({"square table parity: bit 20 of the word of 1,000 flipped, one failure K cycles after ",
                       "its read marking the next record only, and dp_rst rising from 2 cycles before to 2 after ",
                       "a failure in the middle of a period and beside a close, with bit 18 in the record made ",
                       $sformatf("as the reset begins and in the first of the new grid (%0d failures seen)",
                                 failures_seen)});
    $display("step: parity and datapath resets done, at cycle %0d", cycle_now());

    // Two flips in one RAM's part of a word (bits 19 and 20 of the word of
    // 1,000): no failure, no mark, and the wrong square counted. One-block
    // periods, and a packet whose every sample is (1000, 0) in the first
    // round of one, so its entry reads the packet's mean power.
    set_blocks(1, cycle_now() + 1);
    failures_seen = 0;
    flip_table(1000, 23'b11 << 19);
    wait_round(round_seq + 2);
    for (int index = 0; index < SAMPLES; index++) plant_read(round_start + BLOCK + 128 + 2 * index);
    wait_round(round_seq + 1);
    wait_cycle(round_start + close_offset + 1);
    check_word(cycle_now() + 100, 16'h3002, plant == "double" ? 1000 * 1000 : 1000 * 1000 + (1 << 19), '1,
               "power of a packet of the word of 1,000 with two flips in one part");
    check_word(cycle_now() + 20, 16'h0038, 32'h0000_0000, 32'h0004_0000, "record after two flips in one word");
    if (failures_seen != 0) fail($sformatf("%0d parity failures with two flips in one word", failures_seen));
    flip_table(1000, 23'b11 << 19);
    covered.push_back({"two flips in one RAM's part of a word (bits 19 and 20 of the word of 1,000): no failure, ",
                       "no mark, and the packet's power read as 1,524,288 in place of 1,000,000"});
    $display("step: two flips in one word done, at cycle %0d", cycle_now());

    // Round count raised by 1,024 in the second round of a period of 4 after a
    // datapath reset: the period from block 4 lasts 1,028 rounds and its
    // record gives 4 blocks, while every entry counts 1,028 packets
    set_blocks(4, cycle_now() + 1);
    wait_round(round_seq + 1);
    datapath_reset(cycle_now() + 300, 40, 16'h0035);
    mode = ALL_DATA;
    wait_round(5);
    wait_cycle(round_start + 1000);
    #1;
    dut.round_count = dut.round_count ^ 11'd1024;
    run_length += plant == "stretch" ? 0 : 1024;
    do begin
      @(close_event);
      #1;
    end while (record_first != 4);
    start = cycle_now();
    check_word(start + 100, 16'h0037, 4, 32'h0000_07FF, "blocks of a period with its round count raised by 1,024");
    check_word(start + 120, 16'h3001, 32'(plant == "stretch" ? 4 : 1028) << 21, 32'hFFE0_0000,
               "packets of a period with its round count raised by 1,024");
    wait_close();
    #1;
    check_word(cycle_now() + 100, 16'h0036, plant == "stretch" ? 8 : 1032, '1,
               "first block of the period after one with its round count raised by 1,024");
    covered.push_back({"round count raised by 1,024 in the second round of a period of 4 blocks: ",
                       "1,028 rounds, record of 4 blocks, 1,028 packets in an entry"});
    $display("step: round count raised done, at cycle %0d", cycle_now());

    finish_run();
  end

  // Watchdog
  initial begin
    #(64'd10 * BLOCK * (wrap_run ? 64'd70000 : 64'd9000));
    $display("FAIL dbfn_router_counters SAMPLES=%0d%0s, watchdog", SAMPLES, run_name);
    $finish;
  end

endmodule
