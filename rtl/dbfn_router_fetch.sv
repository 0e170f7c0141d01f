// Read side of the reorder buffer: slot grid, schedule lookups and sample fetch
//
// A block's read round starts 256*SAMPLES + 16 cycles after the writer wrote its
// first word and walks the 2*SAMPLES slots of both links, 128 cycles each. The
// schedule entry of the next slot is looked up in the slot before, and at the slot
// start the written flag decides between a data and a lost packet. Link 0 reads
// sample s in slot cycle 2s and link 1 in cycle 2s+1 on one shared address bus.
module dbfn_router_fetch #(
  parameter int SAMPLES = 64
) (
  input  logic        clk,
  input  logic        rst,

  // block records from the writer
  input  logic        mark,
  input  logic        mark_half,
  input  logic        mark_switch,
  input  logic [31:0] hdr_seconds [2],
  input  logic [31:0] hdr_ticks   [2],
  input  logic [23:0] hdr_seq     [2],
  input  logic [1:0]  hdr_zero    [2],

  // schedule lookups
  output logic        lookup_req,
  output logic        lookup_link,
  output logic [6:0]  lookup_slot,
  output logic        lookup_switch,
  input  logic        lookup_valid,
  input  logic        lookup_link_q,
  input  logic        lookup_used,
  input  logic [3:0]  lookup_beam,
  input  logic [5:0]  lookup_subband,
  input  logic [1:0]  lookup_bank,
  input  logic [5:0]  lookup_place,
  input  logic        lookup_bad,
  input  logic        lookup_lost,
  input  logic [7:0]  lookup_id,

  // buffer
  output logic [6:0]  flag_addr,
  input  logic        flag_bank [4],
  output logic [12:0] read_addr,
  input  logic [24:0] read_data [4],

  output logic        read_switched,
  output logic [7:0]  active_sched_id,
  output logic [1:0]  lost_slot,

  // packet records per link
  output logic        rec_start    [2],
  output logic        rec_valid    [2],
  output logic        rec_lost     [2],
  output logic [3:0]  rec_beam     [2],
  output logic [5:0]  rec_subband  [2],
  output logic [6:0]  rec_slot     [2],
  output logic [1:0]  rec_zero     [2],
  output logic [7:0]  rec_sched_id [2],
  output logic [23:0] rec_seq      [2],
  output logic [31:0] rec_seconds  [2],
  output logic [31:0] rec_ticks    [2],

  // sample bus, links in alternate cycles
  output logic        smp_valid,
  output logic        smp_link,
  output logic [5:0]  smp_index,
  output logic [23:0] smp_data,
  output logic        smp_sat
);

  localparam int BLOCK_CYCLES = 256 * SAMPLES;
  localparam int COUNT_BITS   = $clog2(BLOCK_CYCLES);
  localparam int SLOTS        = 2 * SAMPLES;

  typedef struct packed {
    logic       used;
    logic [3:0] beam;
    logic [5:0] subband;
    logic [1:0] bank;
    logic [5:0] place;
    logic       bad;
    logic       lost;
    logic [7:0] id;
  } entry_t;

  // slot grid
  logic [COUNT_BITS-1:0] count, count_next, count_ahead;
  logic [6:0]            cycle_ahead;
  logic                  running;
  logic [6:0]            slot_cycle;
  logic [6:0]            slot;

  assign slot_cycle = count[6:0];
  assign slot       = 7'(count >> 7);
  assign count_next = (count == COUNT_BITS'(BLOCK_CYCLES - 1)) ? '0 : count + 1'b1;

  // The bank address is registered twice on its way (here and in front of each
  // bank), so the read for cycle t is set up from the count of cycle t - 2.
  assign cycle_ahead = slot_cycle + 7'd2;

  always_comb begin
    if (mark)         count_ahead = COUNT_BITS'(BLOCK_CYCLES - 15);
    else if (running) count_ahead = count_next;
    else              count_ahead = count;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count   <= '0;
      running <= 1'b0;
    end else begin
      count   <= count_ahead;
      running <= running || mark;
    end
  end

  // blocks seen by the writer: last is the newest, prev the one before
  logic last_half, last_valid, last_switch;
  logic prev_half, prev_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      last_half   <= 1'b0;
      last_valid  <= 1'b0;
      last_switch <= 1'b0;
      prev_half   <= 1'b0;
      prev_valid  <= 1'b0;
    end else if (mark) begin
      prev_half   <= last_half;
      prev_valid  <= last_valid;
      last_half   <= mark_half;
      last_valid  <= 1'b1;
      last_switch <= mark_switch;
    end else if (lookup_req && lookup_switch) begin
      last_switch <= 1'b0;
    end
  end

  // lookups of the next slot; slot 0 of a round also carries the switch
  // The lookup signals are registered from the count of the cycle before their
  // own, so the table read address starts from flops. At slot cycles 95 and 99
  // the count steps by one without a wrap, and a block marker never asks for a
  // lookup, so the count itself gives the next cycle's slot and slot cycle.
  logic next_switch;
  logic last_slot;

  assign last_slot = slot == 7'(SLOTS - 1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lookup_req    <= 1'b0;
      lookup_link   <= 1'b0;
      lookup_slot   <= 7'd1;
      lookup_switch <= 1'b0;
    end else begin
      lookup_req    <= running && !mark && (slot_cycle == 7'd95 || slot_cycle == 7'd99);
      lookup_link   <= slot_cycle == 7'd99;
      lookup_slot   <= last_slot ? 7'd0 : slot + 7'd1;
      lookup_switch <= last_slot && slot_cycle == 7'd95 && last_switch && !(lookup_req && lookup_switch);
    end
  end

  entry_t [1:0] next_entry;
  entry_t [1:0] cur_entry;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      next_switch <= 1'b0;
      for (int link = 0; link < 2; link++) begin
        next_entry[link] <= '0;
        cur_entry[link]  <= '0;
      end
    end else begin
      if (lookup_req && lookup_slot == 7'd0 && !lookup_link) next_switch <= lookup_switch;
      if (lookup_valid) begin
        next_entry[lookup_link_q] <= {lookup_used, lookup_beam, lookup_subband, lookup_bank,
                                      lookup_place, lookup_bad, lookup_lost, lookup_id};
      end
      if (running && slot_cycle == 7'd125) cur_entry <= next_entry;
    end
  end

  // round state, loaded two cycles before the round starts
  logic cur_half, cur_valid, cur_switch;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cur_half   <= 1'b0;
      cur_valid  <= 1'b0;
      cur_switch <= 1'b0;
    end else if (running && count == COUNT_BITS'(BLOCK_CYCLES - 3)) begin
      cur_half   <= prev_half;
      cur_valid  <= prev_valid;
      cur_switch <= next_switch;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_switched   <= 1'b0;
      active_sched_id <= '0;
    end else begin
      read_switched <= running && count == COUNT_BITS'(BLOCK_CYCLES - 1) && cur_valid && cur_switch;
      if (running && count == '0 && cur_valid) active_sched_id <= cur_entry[0].id;
    end
  end

  // written flags: link 0 at the slot start, link 1 one cycle later
  logic flag_link [2];

  always_ff @(posedge clk) begin
    if (slot_cycle == 7'd127) flag_addr <= {cur_half, cur_entry[0].place};
    else                      flag_addr <= {cur_half, cur_entry[1].place};
    if (slot_cycle == 7'd0) flag_link[0] <= flag_bank[cur_entry[0].bank];
    if (slot_cycle == 7'd1) flag_link[1] <= flag_bank[cur_entry[1].bank];
  end

  // packet records, link 0 at slot cycle 3 and link 1 at slot cycle 4
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lost_slot <= '0;
      for (int link = 0; link < 2; link++) begin
        rec_start[link]    <= 1'b0;
        rec_valid[link]    <= 1'b0;
        rec_lost[link]     <= 1'b0;
        rec_beam[link]     <= '0;
        rec_subband[link]  <= '0;
        rec_slot[link]     <= '0;
        rec_zero[link]     <= '0;
        rec_sched_id[link] <= '0;
        rec_seq[link]      <= '0;
        rec_seconds[link]  <= '0;
        rec_ticks[link]    <= '0;
      end
    end else begin
      for (int link = 0; link < 2; link++) begin
        rec_start[link] <= 1'b0;
        lost_slot[link] <= 1'b0;
        if (running && slot_cycle == 7'(2 + link)) begin
          rec_start[link]    <= cur_valid;
          rec_valid[link]    <= !cur_entry[link].bad && cur_entry[link].used
                                && !cur_entry[link].lost && flag_link[link];
          rec_lost[link]     <= cur_entry[link].bad || (cur_entry[link].used
                                && (cur_entry[link].lost || !flag_link[link]));
          rec_beam[link]     <= cur_entry[link].used || cur_entry[link].bad ? cur_entry[link].beam : 4'd0;
          rec_subband[link]  <= cur_entry[link].used || cur_entry[link].bad ? cur_entry[link].subband : 6'd0;
          rec_slot[link]     <= slot;
          rec_zero[link]     <= hdr_zero[cur_half];
          rec_sched_id[link] <= cur_entry[link].id;
          rec_seq[link]      <= hdr_seq[cur_half];
          rec_seconds[link]  <= hdr_seconds[cur_half];
          rec_ticks[link]    <= hdr_ticks[cur_half];
          lost_slot[link]    <= cur_valid && (cur_entry[link].bad || (cur_entry[link].used
                                && (cur_entry[link].lost || !flag_link[link])));
        end
      end
    end
  end

  // sample reads, address registered for the cycle it is presented
  logic       next_link;
  logic [5:0] next_index;
  logic [4:0] read_valid;
  logic       read_link  [5];
  logic [5:0] read_index [5];
  logic [1:0] read_bank  [5];

  assign next_link  = cycle_ahead[0];
  assign next_index = cycle_ahead[6:1];

  always_ff @(posedge clk) begin
    read_addr <= {cur_half, cur_entry[next_link].place, next_index};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[3:0], running && cur_valid && {1'b0, next_index} < 7'(SAMPLES)};
    end
  end

  always_ff @(posedge clk) begin
    read_link[0]  <= next_link;
    read_index[0] <= next_index;
    read_bank[0]  <= cur_entry[next_link].bank;
    for (int stage = 1; stage < 5; stage++) begin
      read_link[stage]  <= read_link[stage-1];
      read_index[stage] <= read_index[stage-1];
      read_bank[stage]  <= read_bank[stage-1];
    end
  end

  // bank data is registered in the bank two cycles after the address
  logic [24:0] pick;

  always_ff @(posedge clk) pick <= read_data[read_bank[3]];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      smp_valid <= 1'b0;
      smp_link  <= 1'b0;
      smp_index <= '0;
      smp_data  <= '0;
      smp_sat   <= 1'b0;
    end else begin
      smp_valid <= read_valid[4];
      smp_link  <= read_link[4];
      smp_index <= read_index[4];
      smp_data  <= pick[23:0];
      smp_sat   <= pick[24];
    end
  end

endmodule
