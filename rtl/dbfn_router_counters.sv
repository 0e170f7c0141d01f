// Power and overflow counters of the router's schedule entries
//
// Each sample that the fetch reads is squared through a table in block RAM and
// summed into its packet in a two-register loop shared by both links. The loop
// starts from the entry's counts, read from the active bank as the packet's
// first sample arrives, so at the last sample it holds the entry's new counts
// and writes them back. Both banks sit in two 512 x 36 block RAMs, word 0 in
// one and word 1 in the other, and swap when a period of COUNT_BLOCKS read
// rounds closes. The closed bank and its record answer the table bus.
module dbfn_router_counters #(
  parameter int SAMPLES = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_all,

  input  logic [10:0] cfg_count_blocks,

  // fetch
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

  // table bus
  input  logic        tbl_re,
  input  logic [15:0] tbl_addr,
  output logic [31:0] cnt_rdata,
  output logic        cnt_rvalid,

  output logic        closed,
  output logic        parity_failed
);

  localparam int SHIFT      = $clog2(SAMPLES);
  localparam int SLOTS      = 2 * SAMPLES;
  localparam int POWER_BITS = 34 + SHIFT;

  // The read round starts at R(b), three cycles before the record of slot 0
  // reaches the counters, and COUNT_BLOCKS is taken as it stood in R(b).
  localparam int ROUND_LAG = 3;

  // An update is written 11 cycles after its last sample is read. At 64
  // samples that puts the close 11 cycles into the next round, which has then
  // begun.
  localparam int UPDATE_DELAY   = 11;
  localparam bit CLOSE_IN_ROUND = 2 * SAMPLES - 128 + UPDATE_DELAY > 0;

  // Carry-chain functions, bit by bit: a + b with a taken from c while d is
  // low, and (a XOR b) plus the carry with d high, where c high starts a new
  // carry of b.
  localparam logic [15:0] ADD_PRELOAD = 16'h663C;
  localparam logic [15:0] ADD_FLIP    = 16'h0604;

  // Resets
  // The datapath reset is copied on a clock edge, so a reset falls between two
  // cycles and a close is made whole or not at all. The reset of every domain
  // is used synchronously here, since its release passes two dp_clk flops and
  // so it always spans a clock edge.
  logic rst_q, rst_q_before;

  always_ff @(posedge clk) begin
    rst_q        <= rst || rst_all;
    rst_q_before <= rst_q;
  end

  // Link 1 starts its slots a cycle after link 0, in the same round.
  // verilator lint_off UNUSEDSIGNAL
  logic unused_link1;
  assign unused_link1 = ^{rec_start[1], rec_seq[1], rec_sched_id[1]};
  // verilator lint_on UNUSEDSIGNAL

  // Records of the running period, of the one waiting for its close and of
  // the closed one
  typedef struct packed {
    logic [23:0] first;
    logic [10:0] blocks;
    logic [7:0]  sched_id;
    logic [10:0] discarded;
    logic        after_switch;
    logic        after_reset;
  } record_t;

  record_t     running_record, waiting_record, closed_record;
  logic [10:0] since_close;
  logic        pending_switch, pending_reset;
  logic [15:0] period_number;
  logic        opened;
  logic        parity_fail, parity_pending, closed_parity;
  logic        closed_bank;
  logic        close_now, close_bank;

  // Rounds and periods
  logic        round_start, round_second;
  logic        running, round_first, round_last, round_bank, ended_bank;
  logic        switch_seen, discard, new_period, normal_end;
  logic [10:0] round_count, round_count_next;
  logic [10:0] length_delay [ROUND_LAG];

  assign round_start  = rec_start[0] && rec_slot[0] == 7'd0;
  assign round_second = rec_start[0] && rec_slot[0] == 7'd1;
  assign normal_end   = running && round_last;
  assign discard      = running && !round_last && switch_seen;
  assign new_period   = !running || round_last || switch_seen;

  always_ff @(posedge clk) begin
    length_delay[0] <= cfg_count_blocks;
    for (int stage = 1; stage < ROUND_LAG; stage++) length_delay[stage] <= length_delay[stage-1];
  end

  // Rounds left in the period, counting the current one: COUNT_BLOCKS at a
  // period's first round, one less at each round after
  dbfn_carry_chain #(.WIDTH(11), .INIT(ADD_PRELOAD)) u_round_count (
    .a   (round_count),
    .b   ({11{!new_period}}),
    .c   (length_delay[ROUND_LAG-1]),
    .d   ({11{!new_period}}),
    .sum (round_count_next)
  );

  always_ff @(posedge clk) begin
    if (rst_q) begin
      running     <= 1'b0;
      switch_seen <= 1'b0;
      round_first <= 1'b0;
      round_last  <= 1'b0;
      ended_bank  <= closed_bank;
    end else begin
      if (read_switched)    switch_seen <= 1'b1;
      else if (round_start) switch_seen <= 1'b0;

      if (round_start) begin
        running     <= 1'b1;
        round_first <= new_period;
        round_count <= round_count_next;
        if (new_period) begin
          round_bank <= normal_end ? !round_bank : !ended_bank;
          if (normal_end) ended_bank <= round_bank;
        end
      end
      round_last <= round_count == 11'd1;
    end
  end

  // The record of a period is complete at its start. It waits from the second
  // slot of its last round, which comes after the close of the period before.
  always_ff @(posedge clk) begin
    if (round_start && new_period) begin
      running_record.first    <= rec_seq[0];
      running_record.blocks   <= length_delay[ROUND_LAG-1];
      running_record.sched_id <= rec_sched_id[0];
    end
    if (close_now) begin
      running_record.discarded    <= '0;
      running_record.after_switch <= 1'b0;
      running_record.after_reset  <= 1'b0;
    end else if (round_start && new_period) begin
      running_record.discarded    <= since_close;
      running_record.after_switch <= pending_switch || discard;
      running_record.after_reset  <= pending_reset;
    end
    if (round_second && round_last) waiting_record <= running_record;
  end

  // Kept over datapath resets
  always_ff @(posedge clk) begin
    if (rst_all) begin
      closed_bank    <= 1'b1;
      closed_record  <= '0;
      period_number  <= '0;
      opened         <= 1'b0;
      pending_switch <= 1'b0;
      pending_reset  <= 1'b0;
      parity_pending <= 1'b0;
      closed_parity  <= 1'b0;
      closed         <= 1'b0;
      parity_failed  <= 1'b0;
    end else begin
      closed        <= close_now;
      parity_failed <= parity_fail;
      if (close_now) begin
        closed_bank    <= close_bank;
        closed_record  <= waiting_record;
        period_number  <= period_number + 16'd1;
        opened         <= 1'b1;
        pending_switch <= 1'b0;
        pending_reset  <= 1'b0;
        parity_pending <= 1'b0;
        closed_parity  <= parity_pending || parity_fail;
      end else begin
        if (parity_fail) parity_pending <= 1'b1;
        if (round_start && discard) pending_switch <= 1'b1;
        // Only a datapath reset that begins after the reset of every domain
        // has ended flags the record. The board reset holds dp_rst past the
        // end of rst_all, and that tail discards nothing.
        if (rst_q && !rst_q_before) pending_reset <= 1'b1;
      end
    end
  end

  // Rounds begun since the last close, saturating
  always_ff @(posedge clk) begin
    if (rst_all || close_now) begin
      since_close[10:1] <= '0;
    end else if (round_start && since_close != 11'd2047) begin
      since_close[10:1] <= since_close[10:1] + 10'(since_close[0]);
    end
    if (rst_all)                                     since_close[0] <= 1'b0;
    else if (close_now)                              since_close[0] <= CLOSE_IN_ROUND;
    else if (round_start && since_close != 11'd2047) since_close[0] <= !since_close[0];
  end

  // Bus copy
  logic [23:0] bus_data;
  logic [5:1]  pipe_first, pipe_sat;
  logic [3:1]  pipe_link;
  logic [7:1]  pipe_end;

  always_ff @(posedge clk) begin
    bus_data   <= smp_data;
    pipe_first <= {pipe_first[4:1], smp_valid && smp_index == 6'd0};
    pipe_sat   <= {pipe_sat[4:1], smp_sat};
    pipe_link  <= {pipe_link[2:1], smp_link};
  end

  always_ff @(posedge clk) begin
    if (rst_q) pipe_end <= '0;
    else       pipe_end <= {pipe_end[6:1], smp_valid && smp_index == 6'(SAMPLES - 1)};
  end

  // Update context, taken with the packet's last sample
  // Both links fetch the same slot, and link 1's record moves on a cycle after
  // link 0's, after link 1's last sample, so its slot serves both.
  typedef struct packed {
    logic       bank;
    logic [7:0] entry;
    logic       first;
    logic       data;
    logic       close;
  } update_t;

  update_t update_now;
  update_t pipe_update [7:1];
  // verilator lint_off UNUSEDSIGNAL
  update_t update_zero;
  // verilator lint_on UNUSEDSIGNAL
  update_t update_write;

  // verilator lint_off UNUSEDSIGNAL
  update_t update_check;
  // verilator lint_on UNUSEDSIGNAL

  assign update_check = pipe_update[4];
  assign update_zero  = pipe_update[6];
  assign update_write = pipe_update[7];

  assign update_now.bank  = round_bank;
  assign update_now.entry = {smp_link, rec_slot[1]};
  assign update_now.first = round_first;
  assign update_now.data  = rec_valid[smp_link];
  assign update_now.close = round_last && smp_link && rec_slot[1] == 7'(SLOTS - 1);

  always_ff @(posedge clk) begin
    pipe_update[1] <= update_now;
    for (int stage = 2; stage <= 7; stage++) pipe_update[stage] <= pipe_update[stage-1];
  end

  // Magnitudes
  // One chain of 26 bits, Q in the low half and I in the high half (the bus
  // word is sat, I, Q), each with a carry of its sign below it. Bit 11 of each
  // is set only by -2048, and its low bits then address the zero square.
  logic [25:0] magnitude_sum;
  logic [11:0] magnitude_i, magnitude_q;

  dbfn_carry_chain #(.WIDTH(26), .INIT(ADD_FLIP)) u_magnitude (
    .a   ({bus_data[23:12], 1'b0, bus_data[11:0], 1'b0}),
    .b   ({{13{bus_data[23]}}, {13{bus_data[11]}}}),
    .c   ({12'd0, 1'b1, 12'd0, 1'b1}),
    .d   ('1),
    .sum (magnitude_sum)
  );

  always_ff @(posedge clk) begin
    magnitude_i <= magnitude_sum[25:14];
    magnitude_q <= magnitude_sum[12:1];
  end

  // Square table
  // Squares of 0 to 2047 in three 2048 x 9 block RAMs, |I| on port A and |Q| on
  // port B, each read through the block's output register. Bit 22 is odd
  // parity over bits 21 to 0, so a word read as all zeros fails the check as
  // well.
  logic [26:0] square_a, square_b;

  function automatic logic [319:0] square_row(input int part, input int row);
    logic [319:0] bits;
    logic [21:0]  square;
    logic [26:0]  stored;
    bits = '0;
    for (int word = 0; word < 32; word++) begin
      square = 22'((32 * row + word) * (32 * row + word));
      stored = {4'd0, !(^square), square};
      bits[20 * (word / 2) + 9 * (word % 2) +: 9] = stored[9 * part +: 9];
    end
    return bits;
  endfunction

  for (genvar part = 0; part < 3; part++) begin : g_square
    logic [13:0] address_a, address_b;
    logic [17:0] out_a, out_b;

    assign address_a = {magnitude_i[10:0], 3'b000};
    assign address_b = {magnitude_q[10:0], 3'b000};

    DP16KD #(
      .DATA_WIDTH_A (9),
      .DATA_WIDTH_B (9),
      .REGMODE_A    ("OUTREG"),
      .REGMODE_B    ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .GSR          ("DISABLED"),
      .INITVAL_00 (square_row(part, 'h00)), .INITVAL_01 (square_row(part, 'h01)),
      .INITVAL_02 (square_row(part, 'h02)), .INITVAL_03 (square_row(part, 'h03)),
      .INITVAL_04 (square_row(part, 'h04)), .INITVAL_05 (square_row(part, 'h05)),
      .INITVAL_06 (square_row(part, 'h06)), .INITVAL_07 (square_row(part, 'h07)),
      .INITVAL_08 (square_row(part, 'h08)), .INITVAL_09 (square_row(part, 'h09)),
      .INITVAL_0A (square_row(part, 'h0A)), .INITVAL_0B (square_row(part, 'h0B)),
      .INITVAL_0C (square_row(part, 'h0C)), .INITVAL_0D (square_row(part, 'h0D)),
      .INITVAL_0E (square_row(part, 'h0E)), .INITVAL_0F (square_row(part, 'h0F)),
      .INITVAL_10 (square_row(part, 'h10)), .INITVAL_11 (square_row(part, 'h11)),
      .INITVAL_12 (square_row(part, 'h12)), .INITVAL_13 (square_row(part, 'h13)),
      .INITVAL_14 (square_row(part, 'h14)), .INITVAL_15 (square_row(part, 'h15)),
      .INITVAL_16 (square_row(part, 'h16)), .INITVAL_17 (square_row(part, 'h17)),
      .INITVAL_18 (square_row(part, 'h18)), .INITVAL_19 (square_row(part, 'h19)),
      .INITVAL_1A (square_row(part, 'h1A)), .INITVAL_1B (square_row(part, 'h1B)),
      .INITVAL_1C (square_row(part, 'h1C)), .INITVAL_1D (square_row(part, 'h1D)),
      .INITVAL_1E (square_row(part, 'h1E)), .INITVAL_1F (square_row(part, 'h1F)),
      .INITVAL_20 (square_row(part, 'h20)), .INITVAL_21 (square_row(part, 'h21)),
      .INITVAL_22 (square_row(part, 'h22)), .INITVAL_23 (square_row(part, 'h23)),
      .INITVAL_24 (square_row(part, 'h24)), .INITVAL_25 (square_row(part, 'h25)),
      .INITVAL_26 (square_row(part, 'h26)), .INITVAL_27 (square_row(part, 'h27)),
      .INITVAL_28 (square_row(part, 'h28)), .INITVAL_29 (square_row(part, 'h29)),
      .INITVAL_2A (square_row(part, 'h2A)), .INITVAL_2B (square_row(part, 'h2B)),
      .INITVAL_2C (square_row(part, 'h2C)), .INITVAL_2D (square_row(part, 'h2D)),
      .INITVAL_2E (square_row(part, 'h2E)), .INITVAL_2F (square_row(part, 'h2F)),
      .INITVAL_30 (square_row(part, 'h30)), .INITVAL_31 (square_row(part, 'h31)),
      .INITVAL_32 (square_row(part, 'h32)), .INITVAL_33 (square_row(part, 'h33)),
      .INITVAL_34 (square_row(part, 'h34)), .INITVAL_35 (square_row(part, 'h35)),
      .INITVAL_36 (square_row(part, 'h36)), .INITVAL_37 (square_row(part, 'h37)),
      .INITVAL_38 (square_row(part, 'h38)), .INITVAL_39 (square_row(part, 'h39)),
      .INITVAL_3A (square_row(part, 'h3A)), .INITVAL_3B (square_row(part, 'h3B)),
      .INITVAL_3C (square_row(part, 'h3C)), .INITVAL_3D (square_row(part, 'h3D)),
      .INITVAL_3E (square_row(part, 'h3E)), .INITVAL_3F (square_row(part, 'h3F))
    ) u_ram (
      .CLKA (clk), .CEA (1'b1), .OCEA (1'b1), .WEA (1'b0), .RSTA (1'b0),
      .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (address_a[13]), .ADA12 (address_a[12]), .ADA11 (address_a[11]), .ADA10 (address_a[10]),
      .ADA9 (address_a[9]), .ADA8 (address_a[8]), .ADA7 (address_a[7]), .ADA6 (address_a[6]),
      .ADA5 (address_a[5]), .ADA4 (address_a[4]), .ADA3 (address_a[3]), .ADA2 (address_a[2]),
      .ADA1 (address_a[1]), .ADA0 (address_a[0]),
      .DIA17 (1'b0), .DIA16 (1'b0), .DIA15 (1'b0), .DIA14 (1'b0), .DIA13 (1'b0), .DIA12 (1'b0),
      .DIA11 (1'b0), .DIA10 (1'b0), .DIA9 (1'b0), .DIA8 (1'b0), .DIA7 (1'b0), .DIA6 (1'b0),
      .DIA5 (1'b0), .DIA4 (1'b0), .DIA3 (1'b0), .DIA2 (1'b0), .DIA1 (1'b0), .DIA0 (1'b0),
      .DOA17 (out_a[17]), .DOA16 (out_a[16]), .DOA15 (out_a[15]), .DOA14 (out_a[14]),
      .DOA13 (out_a[13]), .DOA12 (out_a[12]), .DOA11 (out_a[11]), .DOA10 (out_a[10]),
      .DOA9 (out_a[9]), .DOA8 (out_a[8]), .DOA7 (out_a[7]), .DOA6 (out_a[6]),
      .DOA5 (out_a[5]), .DOA4 (out_a[4]), .DOA3 (out_a[3]), .DOA2 (out_a[2]),
      .DOA1 (out_a[1]), .DOA0 (out_a[0]),

      .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
      .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (address_b[13]), .ADB12 (address_b[12]), .ADB11 (address_b[11]), .ADB10 (address_b[10]),
      .ADB9 (address_b[9]), .ADB8 (address_b[8]), .ADB7 (address_b[7]), .ADB6 (address_b[6]),
      .ADB5 (address_b[5]), .ADB4 (address_b[4]), .ADB3 (address_b[3]), .ADB2 (address_b[2]),
      .ADB1 (address_b[1]), .ADB0 (address_b[0]),
      .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
      .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
      .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
      .DOB17 (out_b[17]), .DOB16 (out_b[16]), .DOB15 (out_b[15]), .DOB14 (out_b[14]),
      .DOB13 (out_b[13]), .DOB12 (out_b[12]), .DOB11 (out_b[11]), .DOB10 (out_b[10]),
      .DOB9 (out_b[9]), .DOB8 (out_b[8]), .DOB7 (out_b[7]), .DOB6 (out_b[6]),
      .DOB5 (out_b[5]), .DOB4 (out_b[4]), .DOB3 (out_b[3]), .DOB2 (out_b[2]),
      .DOB1 (out_b[1]), .DOB0 (out_b[0])
    );

    assign square_a[9*part +: 9] = out_a[8:0];
    assign square_b[9*part +: 9] = out_b[8:0];

    // verilator lint_off UNUSEDSIGNAL
    logic unused_out;
    assign unused_out = ^{out_a[17:9], out_b[17:9]};
    // verilator lint_on UNUSEDSIGNAL
  end

  // Squares summed
  logic [1:0]  full_delay [2];
  logic [22:0] square_i;
  logic [21:0] square_q;
  logic [23:0] square_sum;

  assign square_i = square_a[22:0];
  assign square_q = square_b[21:0];

  always_ff @(posedge clk) begin
    full_delay[0] <= {magnitude_i[11], magnitude_q[11]};
    full_delay[1] <= full_delay[0];
    square_sum    <= 24'({full_delay[1][1], square_i[21:0]}) + 24'({full_delay[1][0], square_q});
  end

  // verilator lint_off UNUSEDSIGNAL
  logic unused_square;
  assign unused_square = ^{square_a[26:23], square_b[26:22]};
  // verilator lint_on UNUSEDSIGNAL

  // Square table check
  // Only |I| reads of data-packet samples count. The reset term is the value
  // that rst_q takes at the next edge, so a failure that would be seen while
  // rst_q is asserted is dropped.
  logic [4:1] pipe_valid;

  always_ff @(posedge clk) pipe_valid <= {pipe_valid[3:1], smp_valid};

  assign parity_fail = pipe_valid[4] && update_check.data && !(^square_i) && !(rst || rst_all);

  // Bank RAMs
  // Word 0 in one DP16KD and word 1 in the other, each in 512 x 36 mode with
  // writes on port A and reads on port B, addressed by {bank, entry}. A packet
  // reads its entry as its first sample reaches stage 3, also in a period's
  // first round, where the value is not used, and an SPI read waits.
  //
  // The reads use the block's own output register (OUTREG), which answers in
  // the same cycle as the fabric register it replaces. Unregistered, the block
  // has 5 ns of clock-to-out at grade 7, and the route from the RAM row to
  // the loops took most of the rest of the cycle on some placements.
  logic        update_read;
  logic [8:0]  bank_read_address;
  logic        bank_write;
  logic [8:0]  bank_write_address;
  logic [35:0] bank_write_word [2];
  logic [35:0] bank_read_word  [2];
  logic [8:0]  spi_address;

  assign update_read        = pipe_first[3];
  assign bank_read_address  = update_read ? {round_bank, pipe_link[3], rec_slot[1]} : spi_address;
  assign bank_write         = pipe_end[7] && (update_write.first || update_write.data);
  assign bank_write_address = {update_write.bank, update_write.entry};

  for (genvar word = 0; word < 2; word++) begin : g_bank
    logic [13:0] write_port, read_port;

    assign write_port = {bank_write_address, 5'b01111};
    assign read_port  = {bank_read_address, 5'b00000};

    DP16KD #(
      .DATA_WIDTH_A (36),
      .DATA_WIDTH_B (36),
      .REGMODE_A    ("OUTREG"),
      .REGMODE_B    ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .GSR          ("DISABLED")
    ) u_ram (
      .CLKA (clk), .CEA (bank_write), .OCEA (1'b1), .WEA (bank_write), .RSTA (1'b0),
      .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (write_port[13]), .ADA12 (write_port[12]), .ADA11 (write_port[11]), .ADA10 (write_port[10]),
      .ADA9 (write_port[9]), .ADA8 (write_port[8]), .ADA7 (write_port[7]), .ADA6 (write_port[6]),
      .ADA5 (write_port[5]), .ADA4 (write_port[4]), .ADA3 (write_port[3]), .ADA2 (write_port[2]),
      .ADA1 (write_port[1]), .ADA0 (write_port[0]),
      .DIA17 (bank_write_word[word][17]), .DIA16 (bank_write_word[word][16]),
      .DIA15 (bank_write_word[word][15]), .DIA14 (bank_write_word[word][14]),
      .DIA13 (bank_write_word[word][13]), .DIA12 (bank_write_word[word][12]),
      .DIA11 (bank_write_word[word][11]), .DIA10 (bank_write_word[word][10]),
      .DIA9 (bank_write_word[word][9]), .DIA8 (bank_write_word[word][8]),
      .DIA7 (bank_write_word[word][7]), .DIA6 (bank_write_word[word][6]),
      .DIA5 (bank_write_word[word][5]), .DIA4 (bank_write_word[word][4]),
      .DIA3 (bank_write_word[word][3]), .DIA2 (bank_write_word[word][2]),
      .DIA1 (bank_write_word[word][1]), .DIA0 (bank_write_word[word][0]),
      .DOA17 (bank_read_word[word][17]), .DOA16 (bank_read_word[word][16]),
      .DOA15 (bank_read_word[word][15]), .DOA14 (bank_read_word[word][14]),
      .DOA13 (bank_read_word[word][13]), .DOA12 (bank_read_word[word][12]),
      .DOA11 (bank_read_word[word][11]), .DOA10 (bank_read_word[word][10]),
      .DOA9 (bank_read_word[word][9]), .DOA8 (bank_read_word[word][8]),
      .DOA7 (bank_read_word[word][7]), .DOA6 (bank_read_word[word][6]),
      .DOA5 (bank_read_word[word][5]), .DOA4 (bank_read_word[word][4]),
      .DOA3 (bank_read_word[word][3]), .DOA2 (bank_read_word[word][2]),
      .DOA1 (bank_read_word[word][1]), .DOA0 (bank_read_word[word][0]),

      .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
      .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (read_port[13]), .ADB12 (read_port[12]), .ADB11 (read_port[11]), .ADB10 (read_port[10]),
      .ADB9 (read_port[9]), .ADB8 (read_port[8]), .ADB7 (read_port[7]), .ADB6 (read_port[6]),
      .ADB5 (read_port[5]), .ADB4 (read_port[4]), .ADB3 (read_port[3]), .ADB2 (read_port[2]),
      .ADB1 (read_port[1]), .ADB0 (read_port[0]),
      .DIB17 (bank_write_word[word][35]), .DIB16 (bank_write_word[word][34]),
      .DIB15 (bank_write_word[word][33]), .DIB14 (bank_write_word[word][32]),
      .DIB13 (bank_write_word[word][31]), .DIB12 (bank_write_word[word][30]),
      .DIB11 (bank_write_word[word][29]), .DIB10 (bank_write_word[word][28]),
      .DIB9 (bank_write_word[word][27]), .DIB8 (bank_write_word[word][26]),
      .DIB7 (bank_write_word[word][25]), .DIB6 (bank_write_word[word][24]),
      .DIB5 (bank_write_word[word][23]), .DIB4 (bank_write_word[word][22]),
      .DIB3 (bank_write_word[word][21]), .DIB2 (bank_write_word[word][20]),
      .DIB1 (bank_write_word[word][19]), .DIB0 (bank_write_word[word][18]),
      .DOB17 (bank_read_word[word][35]), .DOB16 (bank_read_word[word][34]),
      .DOB15 (bank_read_word[word][33]), .DOB14 (bank_read_word[word][32]),
      .DOB13 (bank_read_word[word][31]), .DOB12 (bank_read_word[word][30]),
      .DOB11 (bank_read_word[word][29]), .DOB10 (bank_read_word[word][28]),
      .DOB9 (bank_read_word[word][27]), .DOB8 (bank_read_word[word][26]),
      .DOB7 (bank_read_word[word][25]), .DOB6 (bank_read_word[word][24]),
      .DOB5 (bank_read_word[word][23]), .DOB4 (bank_read_word[word][22]),
      .DOB3 (bank_read_word[word][21]), .DOB2 (bank_read_word[word][20]),
      .DOB1 (bank_read_word[word][19]), .DOB0 (bank_read_word[word][18])
    );
  end

  // Entry counts
  // A packet of a period's first round starts from its loop's other register,
  // cleared in the cycle before, rather than from the RAMs. Resetting the
  // RAMs' output registers instead would also clear the read behind the
  // packet's, which can be an SPI read.
  logic [31:0] entry_word [2];
  logic        entry_clear, entry_take;

  assign entry_word[0] = bank_read_word[0][31:0];
  assign entry_word[1] = bank_read_word[1][31:0];
  assign entry_clear   = pipe_first[4] && round_first;

  always_ff @(posedge clk) entry_take <= pipe_first[4] && !round_first;

  // Packet loops
  // Each loop holds link 0 in one register and link 1 in the other. A packet's
  // first sample adds to the entry's counts in place of the loop, with the
  // power moved up by the shift, so that the floor of the power's mean falls
  // out of the top bits. Clipped samples and packets are counted on separate
  // chains, because a period that an upset stretches past 2,047 rounds must
  // wrap each field on its own.
  logic [POWER_BITS-1:0] power_sum, power_other, power_next;
  logic [16:0]           clip_sum, clip_other, clip_next;
  logic [10:0]           packet_sum, packet_other, packet_next;

  dbfn_carry_chain #(.WIDTH(POWER_BITS), .INIT(ADD_PRELOAD)) u_power (
    .a   (power_other),
    .b   (POWER_BITS'(square_sum)),
    .c   ({entry_word[1][1:0], entry_word[0], SHIFT'(0)}),
    .d   ({POWER_BITS{!entry_take}}),
    .sum (power_next)
  );

  dbfn_carry_chain #(.WIDTH(17), .INIT(ADD_PRELOAD)) u_clip (
    .a   (clip_other),
    .b   ({16'd0, pipe_sat[5]}),
    .c   (entry_word[1][20:4]),
    .d   ({17{!entry_take}}),
    .sum (clip_next)
  );

  dbfn_carry_chain #(.WIDTH(11), .INIT(ADD_PRELOAD)) u_packet (
    .a   (packet_other),
    .b   ({10'd0, pipe_first[5]}),
    .c   (entry_word[1][31:21]),
    .d   ({11{!entry_take}}),
    .sum (packet_next)
  );

  always_ff @(posedge clk) begin
    power_sum  <= power_next;
    clip_sum   <= clip_next;
    packet_sum <= packet_next;
    if (entry_clear) begin
      power_other  <= '0;
      clip_other   <= '0;
      packet_other <= '0;
    end else begin
      power_other  <= power_sum;
      clip_other   <= clip_sum;
      packet_other <= packet_sum;
    end
  end

  // Write of the new counts, zero for an idle or lost packet in the first round
  logic [31:0] write_word [2];

  always_ff @(posedge clk) begin
    if (update_zero.first && !update_zero.data) begin
      write_word[0] <= '0;
      write_word[1] <= '0;
    end else begin
      write_word[0] <= power_sum[SHIFT +: 32];
      write_word[1] <= {packet_sum, clip_sum, 2'b00, power_sum[SHIFT+32 +: 2]};
    end
  end

  assign bank_write_word[0] = {4'd0, write_word[0]};
  assign bank_write_word[1] = {4'd0, write_word[1]};

  // verilator lint_off UNUSEDSIGNAL
  logic unused_read;
  assign unused_read = ^{bank_read_word[0][35:32], bank_read_word[1][35:32], entry_word[1][3:2],
                         power_sum[SHIFT-1:0], magnitude_sum[13], magnitude_sum[0], update_zero.bank,
                         update_zero.entry, update_zero.close};
  // verilator lint_on UNUSEDSIGNAL

  // Close
  // The close follows the write of link 1's last slot in the period's last
  // round. A datapath reset asserted in that cycle discards the period.
  assign close_now  = pipe_end[7] && update_write.close && !rst_q;
  assign close_bank = update_write.bank;

  // Table bus reads
  // A register read takes the record in the cycle it is presented and answers
  // a cycle later. An entry read takes the RAMs in the cycle it is presented
  // unless a packet holds the read port, and then at most two cycles later
  // from a copy of its address. It answers four cycles after it takes the
  // RAMs, so at most six after it is presented. The word that is not asked for is cleared in
  // its register, and so is an entry that reads as zero, so the answer is an
  // OR.
  logic        entry_request, register_request;
  logic        spi_waiting, spi_take;
  logic        register_answer;
  logic [15:0] read_period;
  record_t     read_record;
  logic        read_parity;
  logic [8:0]  spi_held, spi_entry;
  logic [3:1]  answer_entry;
  logic [2:1]  answer_word, answer_gate;
  logic [31:0] spi_word [2];

  assign entry_request    = tbl_re && tbl_addr[15:9] == 7'b0011_000;
  assign register_request = tbl_re && tbl_addr[15:4] == 12'h003
                            && (tbl_addr[3:0] == 4'h8 || (!tbl_addr[3] && tbl_addr[2:0] >= 3'd5));
  assign spi_entry        = tbl_re ? tbl_addr[8:0] : spi_held;
  assign spi_address      = {closed_bank, spi_entry[8:1]};
  assign spi_take         = (entry_request || spi_waiting) && !update_read;

  // The read side follows dp_rst itself, so a read in the first cycle after
  // the reset ends is answered.
  always_ff @(posedge clk) begin
    if (rst || rst_all) begin
      spi_waiting     <= 1'b0;
      answer_entry    <= '0;
      register_answer <= 1'b0;
      cnt_rvalid      <= 1'b0;
    end else begin
      spi_waiting     <= (entry_request || spi_waiting) && update_read;
      answer_entry[1] <= spi_take;
      answer_entry[2] <= answer_entry[1];
      answer_entry[3] <= answer_entry[2];
      register_answer <= register_request;
      cnt_rvalid      <= register_answer || answer_entry[3];
    end
  end

  // Each register is copied when asked for and cleared otherwise, 0x0035 to
  // 0x0038 by their two low bits.
  always_ff @(posedge clk) begin
    read_period <= register_request && tbl_addr[1:0] == 2'd1 ? period_number : '0;
    if (register_request && tbl_addr[1:0] == 2'd2) read_record.first <= closed_record.first;
    else                                           read_record.first <= '0;
    if (register_request && tbl_addr[1:0] == 2'd3) begin
      read_record.blocks   <= closed_record.blocks;
      read_record.sched_id <= closed_record.sched_id;
    end else begin
      read_record.blocks   <= '0;
      read_record.sched_id <= '0;
    end
    if (register_request && tbl_addr[1:0] == 2'd0) begin
      read_record.discarded    <= closed_record.discarded;
      read_record.after_switch <= closed_record.after_switch;
      read_record.after_reset  <= closed_record.after_reset;
      read_parity              <= closed_parity;
    end else begin
      read_record.discarded    <= '0;
      read_record.after_switch <= 1'b0;
      read_record.after_reset  <= 1'b0;
      read_parity              <= 1'b0;
    end
    if (tbl_re) spi_held <= tbl_addr[8:0];
    answer_word[1] <= spi_entry[0];
    answer_gate[1] <= opened && {1'b0, spi_entry[7:1]} < 8'(SLOTS);
    answer_word[2] <= answer_word[1];
    answer_gate[2] <= answer_gate[1];
  end

  for (genvar word = 0; word < 2; word++) begin : g_answer
    always_ff @(posedge clk) begin
      if (!(answer_entry[2] && answer_gate[2] && answer_word[2] == word[0])) spi_word[word] <= '0;
      else                                                                  spi_word[word] <= entry_word[word];
    end
  end

  always_ff @(posedge clk) begin
    cnt_rdata <= {16'd0, read_period} | {8'd0, read_record.first}
               | {8'd0, read_record.sched_id, 5'd0, read_record.blocks}
               | {13'd0, read_parity, read_record.after_reset, read_record.after_switch, 5'd0,
                  read_record.discarded}
               | spi_word[0] | spi_word[1];
  end

endmodule
