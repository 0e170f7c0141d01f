// Router counters against a reference kept from the fetch's own outputs
//
// The reference follows the specification: periods of COUNT_BLOCKS read
// rounds from R(b), a read-side switch discarding a running period, and each
// update written in R(b) + 128*j + 2*SAMPLES - 2 + l + D. It checks D on every
// write of the bank RAMs, the close cycle C(b), the closed bank's entries and
// the record at every close, and prints the D it measured. With +parity_flip=N
// it flips bit N of one square table word and measures K, the cycles from the
// read of a data sample whose |I| addresses that word to its parity failure.
module counter_check #(
  parameter int SAMPLES = 16,
  parameter int DESIGN_D = 11,
  parameter int DESIGN_K = 9
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [10:0] cfg_count_blocks,
  input  logic        read_switched,
  input  logic        rec_start    [2],
  input  logic        rec_valid    [2],
  input  logic [6:0]  rec_slot     [2],
  input  logic [7:0]  rec_sched_id [2],
  input  logic [23:0] rec_seq      [2],
  input  logic        smp_valid,
  input  logic        smp_link,
  input  logic [5:0]  smp_index,
  input  logic [23:0] smp_data,
  input  logic        smp_sat,
  input  logic        closed,
  input  logic        parity_failed,
  output int          errors
);

  localparam int SLOTS = 2 * SAMPLES;
  localparam int SHIFT = $clog2(SAMPLES);

  typedef struct {
    longint power;
    int     clip;
    int     packets;
  } entry_t;

  typedef struct {
    entry_t entry [256];
    int     first;
    int     blocks;
    int     sched_id;
  } period_t;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) $display("FAIL: counters: %s", message);
  endtask

  initial errors = 0;

  // Every observation below is of the values in cycle `cycle`.
  // R(b) is the cycle in which the fetch's count is 0 in a valid round.
  longint  round_cycle = -1;
  int      length_at_round = 0;
  bit      running = 0;
  int      rounds_in_period = 0;
  bit      first_round = 0;
  bit      switch_seen = 0;
  int      period_id = 0;
  period_t periods [int];
  int      closing_id [$];
  longint  closing_cycle [$];
  int      closes = 0;
  int      writes = 0;
  int      d_min = 1 << 30, d_max = -1;

  bit      packet_data   [2];
  bit      packet_first  [2];
  int      packet_slot   [2];
  int      packet_period [2];
  longint  packet_round  [2];
  longint  packet_sum    [2];
  int      packet_clip   [2];
  longint  expected_write [256];

  initial for (int e = 0; e < 256; e++) expected_write[e] = -1;

  function automatic logic [35:0] bank_word(input int word, input int address);
    if (word == 0)
      return {tb_dbfn_router.dut.u_counters.g_bank[0].u_ram.mem[2 * address + 1],
              tb_dbfn_router.dut.u_counters.g_bank[0].u_ram.mem[2 * address]};
    return {tb_dbfn_router.dut.u_counters.g_bank[1].u_ram.mem[2 * address + 1],
            tb_dbfn_router.dut.u_counters.g_bank[1].u_ram.mem[2 * address]};
  endfunction

  // Square table flip
  // The word of the first data sample's |I| is flipped at the next falling
  // edge, before that sample reads the table, and every later read of the word
  // by |I| or |Q| takes the flipped square.
  int      flip_bit = -1;
  int      flip_word = -1;
  bit      flip_due = 0;
  longint  failure_due [$];
  int      failures = 0;
  int      p_min = 1 << 30, p_max = -1;

  initial begin
    if (!$value$plusargs("parity_flip=%d", flip_bit)) flip_bit = -1;
    if (flip_bit > 22) $fatal(1, "bits 26 to 23 of the square table are not checked");
  end

  function automatic int table_word(input int value);
    automatic int magnitude = value < 0 ? -value : value;
    return magnitude == 2048 ? 0 : magnitude;
  endfunction

  function automatic longint square(input int value);
    automatic int word = table_word(value);
    automatic longint stored = longint'(word) * word;
    if (word == flip_word && flip_bit < 22) stored ^= longint'(1) << flip_bit;
    return (value == -2048 ? longint'(1) << 22 : 0) + stored;
  endfunction

  always @(negedge clk) begin
    if (flip_due) begin
      automatic int position = 9 * (flip_word % 2) + flip_bit % 9;
      case (flip_bit / 9)
        0: tb_dbfn_router.dut.u_counters.g_square[0].u_ram.mem[flip_word / 2][position] ^= 1'b1;
        1: tb_dbfn_router.dut.u_counters.g_square[1].u_ram.mem[flip_word / 2][position] ^= 1'b1;
        default: tb_dbfn_router.dut.u_counters.g_square[2].u_ram.mem[flip_word / 2][position] ^= 1'b1;
      endcase
      flip_due = 0;
    end
  end

  task automatic add_packet(inout period_t period, input int e, input bit first, input bit data,
                            input longint sum, input int clip);
    if (first) begin
      period.entry[e].power   = data ? sum >> SHIFT : 0;
      period.entry[e].clip    = data ? clip : 0;
      period.entry[e].packets = data ? 1 : 0;
    end else if (data) begin
      period.entry[e].power   += sum >> SHIFT;
      period.entry[e].clip    += clip;
      period.entry[e].packets += 1;
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      running = 0;
      switch_seen = 0;
      closing_id.delete();
      closing_cycle.delete();
    end else begin
      // rounds and periods
      if (read_switched) switch_seen = 1;
      if (tb_dbfn_router.dut.u_fetch.running && tb_dbfn_router.dut.u_fetch.count == 0
          && tb_dbfn_router.dut.u_fetch.cur_valid) begin
        round_cycle     = cycle;
        length_at_round = cfg_count_blocks;
      end
      if (rec_start[0] && rec_slot[0] == 0) begin
        automatic bit ended = running && rounds_in_period == periods[period_id].blocks;
        if (!running || ended || switch_seen) begin
          if (periods.exists(period_id - 2)) periods.delete(period_id - 2);
          period_id++;
          running          = 1;
          rounds_in_period = 1;
          periods[period_id] = '{default: '0};
          periods[period_id].first    = rec_seq[0];
          periods[period_id].blocks   = length_at_round;
          periods[period_id].sched_id = rec_sched_id[0];
          first_round      = 1;
        end else begin
          rounds_in_period++;
          first_round = 0;
        end
        if (rounds_in_period == periods[period_id].blocks) begin
          closing_id.push_back(period_id);
          closing_cycle.push_back(round_cycle + 256 * SAMPLES + 2 * SAMPLES - 128 + DESIGN_D);
        end
        switch_seen = 0;
      end

      // packets, each kept with the period of its round
      for (int link = 0; link < 2; link++) begin
        if (rec_start[link]) begin
          packet_data[link]   = rec_valid[link];
          packet_first[link]  = first_round;
          packet_slot[link]   = rec_slot[link];
          packet_period[link] = period_id;
          packet_round[link]  = round_cycle;
        end
      end
      if (smp_valid) begin
        automatic int link = smp_link;
        automatic int i = $signed(smp_data[23:12]);
        automatic int q = $signed(smp_data[11:0]);
        if (packet_data[link] && flip_bit >= 0 && flip_word < 0) begin
          flip_word = table_word(i);
          flip_due  = 1;
        end
        if (packet_data[link] && table_word(i) == flip_word)
          failure_due.push_back(packet_round[link] + 128 * packet_slot[link] + 2 * smp_index + link);
        if (smp_index == 0) begin
          packet_sum[link]  = 0;
          packet_clip[link] = 0;
        end
        packet_sum[link]  += square(i) + square(q);
        packet_clip[link] += int'(smp_sat);
        if (smp_index == 6'(SAMPLES - 1)) begin
          automatic int e = 128 * link + packet_slot[link];
          if (periods.exists(packet_period[link])) begin
            automatic period_t period = periods[packet_period[link]];
            add_packet(period, e, packet_first[link], packet_data[link], packet_sum[link], packet_clip[link]);
            periods[packet_period[link]] = period;
          end
          if (packet_first[link] || packet_data[link])
            expected_write[e] = packet_round[link] + 128 * packet_slot[link] + 2 * SAMPLES - 2 + link;
        end
      end

      // writes: D is the write cycle less the read cycle of the packet's last sample
      if (tb_dbfn_router.dut.u_counters.bank_write) begin
        automatic int e = tb_dbfn_router.dut.u_counters.bank_write_address[7:0];
        automatic longint d = cycle - expected_write[e];
        writes++;
        if (expected_write[e] < 0) error($sformatf("entry %0d written without an update due", e));
        else begin
          if (d < d_min) d_min = int'(d);
          if (d > d_max) d_max = int'(d);
          if (d != DESIGN_D) error($sformatf("entry %0d written %0d cycles after its last read", e, d));
        end
        expected_write[e] = -1;
      end

      // parity: K is the cycle of the failure less the read cycle of its sample
      if (parity_failed) begin
        failures++;
        if (failure_due.size() == 0) error($sformatf("parity failure in cycle %0d without a flipped read", cycle));
        else begin
          automatic longint p = cycle - failure_due.pop_front();
          if (p < p_min) p_min = int'(p);
          if (p > p_max) p_max = int'(p);
          if (p != DESIGN_K) error($sformatf("parity failure %0d cycles after its read", p));
        end
      end
      if (failure_due.size() != 0 && cycle > failure_due[0] + DESIGN_K + 16) begin
        error($sformatf("no parity failure for the read in cycle %0d", failure_due[0]));
        void'(failure_due.pop_front());
      end

      // close: cycle, closed bank and record
      if (closed) begin
        automatic int bank = tb_dbfn_router.dut.u_counters.closed_bank;
        automatic int mismatches = 0;
        automatic period_t want;
        closes++;
        if (closing_id.size() == 0) error("close without a period waiting");
        else begin
          want = periods[closing_id[0]];
          if (cycle != closing_cycle[0])
            error($sformatf("close in cycle %0d, expected %0d", cycle, closing_cycle[0]));
          for (int e = 0; e < 256; e++) begin
            automatic logic [35:0] word0 = bank_word(0, 256 * bank + e);
            automatic logic [35:0] word1 = bank_word(1, 256 * bank + e);
            automatic longint power = longint'({word1[1:0], word0[31:0]});
            automatic int clip = int'(word1[20:4]);
            automatic int packets = int'(word1[31:21]);
            automatic bit exists = (e % 128) < SLOTS;
            automatic longint want_power = exists ? want.entry[e].power : 0;
            automatic int want_clip = exists ? want.entry[e].clip : 0;
            automatic int want_packets = exists ? want.entry[e].packets : 0;
            if (power != want_power || clip != want_clip || packets != want_packets) begin
              mismatches++;
              if (mismatches <= 4)
                error($sformatf("close %0d entry %0d: %0d %0d %0d, expected %0d %0d %0d", closes, e,
                                power, clip, packets, want_power, want_clip, want_packets));
            end
          end
          if (tb_dbfn_router.dut.u_counters.closed_record.first != 24'(want.first)
              || tb_dbfn_router.dut.u_counters.closed_record.blocks != 11'(want.blocks)
              || tb_dbfn_router.dut.u_counters.closed_record.sched_id != 8'(want.sched_id)
              || tb_dbfn_router.dut.u_counters.period_number != 16'(closes))
            error($sformatf("close %0d record %p, expected first %0d blocks %0d schedule %0d", closes,
                            tb_dbfn_router.dut.u_counters.closed_record, want.first, want.blocks,
                            want.sched_id));
        end
        if (closing_id.size() != 0) begin
          void'(closing_id.pop_front());
          void'(closing_cycle.pop_front());
        end
      end else if (closing_cycle.size() != 0 && cycle > closing_cycle[0]) begin
        error($sformatf("no close in cycle %0d", closing_cycle[0]));
        void'(closing_id.pop_front());
        void'(closing_cycle.pop_front());
      end
    end
  end

  task automatic finish_check(input bit expect_closes);
    if (expect_closes && (writes == 0 || closes == 0)) error("no counter writes or closes");
    if (writes != 0) $display("counters: %0d writes, D %0d to %0d, %0d closes", writes, d_min, d_max, closes);
    if (flip_bit >= 0 && failures == 0) error("no parity failure with a flipped square table bit");
    foreach (failure_due[k])
      if (failure_due[k] + DESIGN_K < cycle) error($sformatf("no parity failure for the read in cycle %0d", failure_due[k]));
    if (flip_bit < 0) $display("parity: %0d failures, no flip planted", failures);
    else if (failures == 0) $display("parity: 0 failures, bit %0d of word %0d flipped", flip_bit, flip_word);
    else $display("parity: %0d failures, K %0d to %0d, bit %0d of word %0d flipped", failures, p_min, p_max,
                  flip_bit, flip_word);
  endtask

endmodule
