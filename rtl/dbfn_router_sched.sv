// Schedule tables, commit check, bank allocator and table maintenance
//
// The table memory holds three regions of both links' 128 slots: the shadow that
// the register bus writes, and two regions that take turns as active and committed.
// Each word carries the schedule entry and the slice's bank location, each with its
// own SECDED code. A commit checks the shadow, runs the allocator into the committed
// write map, and copies the shadow with the locations into the committed region. One
// engine does the commit, the copy into the shadow after a switch and error injection.
// The scrubber runs beside it on a fixed 64-cycle grid from the first block marker,
// taking memory cycles ahead of the engine, so its visits do not drift with commits.
module dbfn_router_sched #(
  parameter int SAMPLES    = 64,
  parameter int BANK_SLOTS = 64
) (
  input  logic        clk,
  input  logic        rst,

  // register bus
  input  logic        tbl_we,
  input  logic        tbl_re,
  input  logic [15:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata,
  output logic        tbl_rvalid,
  output logic        shadow_ready,
  output logic        tbl_drop,
  input  logic        inj_we,
  input  logic [7:0]  inj_entry,
  input  logic [5:0]  inj_first,
  input  logic [5:0]  inj_second,
  input  logic        inj_two,
  output logic        evt_corr,
  output logic        evt_uncorr,
  output logic [7:0]  evt_entry,
  input  logic        scrub_start,

  // commit
  input  logic        commit_req,
  input  logic [7:0]  commit_id,
  output logic        commit_ack,
  output logic [3:0]  commit_code,

  // read-side lookups
  input  logic        lookup_req,
  input  logic        lookup_link,
  input  logic [6:0]  lookup_slot,
  input  logic        lookup_switch,
  output logic        lookup_valid,
  output logic        lookup_link_q,
  output logic        lookup_used,
  output logic [3:0]  lookup_beam,
  output logic [5:0]  lookup_subband,
  output logic [1:0]  lookup_bank,
  output logic [5:0]  lookup_place,
  output logic        lookup_bad,
  output logic        lookup_lost,
  output logic [7:0]  lookup_id,
  input  logic        read_switched,

  // write map
  input  logic        map_sel,
  input  logic        map_switched,
  output logic        map_commit_valid,
  output logic        map_commit_next,
  output logic        map_busy,
  output logic        map_we,
  output logic [8:0]  map_addr,
  output logic [63:0] map_data,

  output logic        engine_expired
);

  import dbfn_secded_pkg::*;

  localparam int          SLOTS       = 2 * SAMPLES;
  localparam int          SCRUB_GAP   = 64;

  // The allocator keeps bank loads within one of each other, so a bank overflows
  // exactly when more than 4*BANK_SLOTS slices are kept. Checking the count before
  // anything is written lets a refused commit leave the committed tables alone.
  localparam logic [10:0] KEPT_LIMIT  = 11'(4 * BANK_SLOTS);

  // A single error is put right by flipping the bit at the syndrome's
  // position (0 is the overall parity), which equals re-encoding the
  // corrected data and is two levels shallower.
  function automatic logic [15:0] secded_fix11(input logic [15:0] word);
    logic [3:0]  syndrome;
    logic [15:0] flip;
    int d;
    syndrome = word[14:11] ^ secded_check11(word[10:0]);
    flip[15] = syndrome == 4'd0;
    for (int i = 0; i < 4; i++) flip[11+i] = syndrome == 4'(1 << i);
    d = 0;
    for (int pos = 1; pos <= 15; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        flip[d] = syndrome == 4'(pos);
        d++;
      end
    end
    return ^word ? word ^ flip : word;
  endfunction

  typedef enum logic [3:0] {
    ENG_CLEAR, ENG_IDLE, ENG_INJECT, ENG_WIPE, ENG_CHECK,
    ENG_ALLOC, ENG_PLACE, ENG_COPY, ENG_ACK
  } engine_t;

  engine_t engine;

  // region bookkeeping
  logic       act_sel, act_sel_next;
  logic       switch_pending, switch_pending_next;
  logic [7:0] active_id, committed_id, switch_id, pending_id;
  logic [1:0] act_region, com_region;

  assign act_region = act_sel ? 2'd2 : 2'd1;
  assign com_region = act_sel ? 2'd1 : 2'd2;

  // table memory
  // A granted write reaches the block one cycle late, and a read in that cycle
  // of the word being written takes the write data from a register beside the
  // block. A read and a write that meet in the block are therefore never used,
  // so the collision check is waived. The readers take the word as if the
  // write had not been delayed.
  (* no_rw_check *) logic [31:0] table_mem [1024];
  logic [9:0]  rd_addr;
  logic [31:0] tbl_q;
  logic        wr_en;
  logic [9:0]  wr_addr;
  logic [31:0] wr_data;
  logic        mem_we;
  logic [9:0]  mem_waddr;
  logic [31:0] mem_wdata;

  always_ff @(posedge clk) begin
    mem_we    <= wr_en;
    mem_waddr <= wr_addr;
    mem_wdata <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (mem_we) table_mem[mem_waddr] <= mem_wdata;
  end

  always_ff @(posedge clk) tbl_q <= table_mem[rd_addr];

  // output register and bypass of the delayed write
  logic [9:0]  rd_addr_q;
  logic        mem_we_q;
  logic [9:0]  mem_waddr_q;
  logic [31:0] mem_wdata_q;
  logic        bypass;
  logic [31:0] bypass_data;
  logic [31:0] tbl_word;
  logic [31:0] tbl_data;

  always_ff @(posedge clk) begin
    rd_addr_q   <= rd_addr;
    mem_we_q    <= mem_we;
    mem_waddr_q <= mem_waddr;
    mem_wdata_q <= mem_wdata;
    bypass      <= mem_we_q && mem_waddr_q == rd_addr_q;
    bypass_data <= mem_wdata_q;
    tbl_word    <= tbl_q;
  end

  assign tbl_data = bypass ? bypass_data : tbl_word;

  // register bus, registered at the entry
  logic        bus_read, bus_write;
  logic [7:0]  bus_entry;
  logic [10:0] bus_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus_read  <= 1'b0;
      bus_write <= 1'b0;
    end else begin
      bus_read  <= tbl_re && tbl_addr[15:8] == 8'h20;
      bus_write <= tbl_we && tbl_addr[15:8] == 8'h20;
    end
  end

  always_ff @(posedge clk) begin
    bus_entry <= tbl_addr[7:0];
    bus_data  <= tbl_wdata[10:0];
  end

  // scrubber state, used by the ports below
  typedef enum logic [2:0] {S_WAIT, S_READ, S_DATA, S_DECODE, S_WRITE, S_CHECK} scrub_state_t;

  scrub_state_t     scrub_state;
  logic             scrub_run, scrub_tick, scrub_due, scrub_idle, scrub_zero;
  logic [5:0]       scrub_timer;
  logic [7:0]       scrub_entry;
  logic [31:0]      scrub_raw;
  logic             scrub_fix, scrub_mark, scrub_write, scrub_waiting;
  logic [3:0]       scrub_syndrome [2];
  logic [1:0]       scrub_parity;
  logic             found_bad, found_single;
  logic             scrub_bad, scrub_single, scrub_counted;

  // read port: lookups first, then the register bus, the scrubber and the engine
  logic       spi_pending;
  logic [7:0] spi_entry;
  logic       spi_go;
  logic       scrub_rd_req, scrub_rd_grant;
  logic [9:0] scrub_target;
  logic       eng_rd_req;
  logic [9:0] eng_rd_addr;
  logic       eng_rd_grant;
  logic       lookup_flip, lookup_sel;
  logic [1:0] lookup_region;

  assign lookup_flip = lookup_req && lookup_switch && switch_pending;

  // Lookup region from two flops
  // The vote of act_sel and switch_pending would put two more LUT levels in
  // front of the table's read address, so the select that a lookup takes with
  // and without a switch is loaded from the next values every cycle. A flip
  // of either flop spoils at most the one lookup of that cycle. The keep
  // stops synthesis from merging region_now into a copy of act_sel.
  (* keep *) logic region_now;
  (* keep *) logic region_switched;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      region_now      <= 1'b0;
      region_switched <= 1'b0;
    end else begin
      region_now      <= act_sel_next;
      region_switched <= act_sel_next ^ switch_pending_next;
    end
  end

  assign lookup_sel    = lookup_switch ? region_switched : region_now;
  assign lookup_region = {lookup_sel, !lookup_sel};

  always_comb begin
    spi_go         = 1'b0;
    scrub_rd_grant = 1'b0;
    eng_rd_grant   = 1'b0;
    if (lookup_req) begin
      rd_addr = {lookup_region, lookup_link, lookup_slot};
    end else if (spi_pending) begin
      spi_go  = 1'b1;
      rd_addr = {2'd0, spi_entry};
    end else if (bus_read) begin
      spi_go  = 1'b1;
      rd_addr = {2'd0, bus_entry};
    end else if (scrub_rd_req) begin
      scrub_rd_grant = 1'b1;
      rd_addr        = scrub_target;
    end else begin
      eng_rd_grant = eng_rd_req;
      rd_addr      = eng_rd_addr;
    end
  end

  // read tags
  logic       lookup_q, spi_q, eng_q;
  logic       lookup_link_d;
  logic [7:0] lookup_id_d;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lookup_q    <= 1'b0;
      spi_q       <= 1'b0;
      eng_q       <= 1'b0;
      spi_pending <= 1'b0;
      spi_entry   <= '0;
    end else begin
      lookup_q <= lookup_req;
      spi_q    <= spi_go;
      eng_q    <= eng_rd_grant;
      if (spi_go)                    spi_pending <= 1'b0;
      else if (bus_read) begin
        spi_pending <= 1'b1;
        spi_entry   <= bus_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_link_d <= lookup_link;
    lookup_id_d   <= lookup_flip ? switch_id : active_id;
  end

  // lookup answer, three registers after the memory
  // The fetch takes the answer 21 cycles before it needs it, so the decode
  // has a register stage of its own.
  logic [31:0] lookup_raw;
  logic        lookup_data_valid, lookup_raw_valid, lookup_data_link, lookup_raw_link;
  logic [7:0]  lookup_data_id, lookup_raw_id;
  secded11_result_t lookup_entry, lookup_loc;

  assign lookup_entry = secded_decode11(lookup_raw[15:0]);
  assign lookup_loc   = secded_decode11(lookup_raw[31:16]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lookup_data_valid <= 1'b0;
      lookup_raw_valid  <= 1'b0;
      lookup_valid      <= 1'b0;
    end else begin
      lookup_data_valid <= lookup_q;
      lookup_raw_valid  <= lookup_data_valid;
      lookup_valid      <= lookup_raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_data_link <= lookup_link_d;
    lookup_data_id   <= lookup_id_d;
    lookup_raw       <= tbl_data;
    lookup_raw_link  <= lookup_data_link;
    lookup_raw_id    <= lookup_data_id;
    lookup_link_q    <= lookup_raw_link;
    lookup_used     <= lookup_entry.data[10];
    lookup_beam     <= lookup_entry.data[9:6];
    lookup_subband  <= lookup_entry.data[5:0];
    lookup_bad      <= lookup_entry.double_error;
    lookup_bank     <= lookup_loc.data[7:6];
    lookup_place    <= lookup_loc.data[5:0];
    lookup_lost     <= lookup_loc.double_error;
    lookup_id       <= lookup_raw_id;
  end

  // register bus read answer
  logic [31:0]      spi_raw;
  logic             spi_raw_valid;
  secded11_result_t spi_entry_q;

  assign spi_entry_q = secded_decode11(spi_raw[15:0]);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      spi_raw_valid <= 1'b0;
      tbl_rvalid    <= 1'b0;
      tbl_rdata     <= '0;
    end else begin
      spi_raw_valid <= spi_q;
      tbl_rvalid    <= spi_raw_valid;
      tbl_rdata     <= spi_raw_valid ? {21'd0, spi_entry_q.data} : 32'd0;
    end
  end

  assign spi_raw = tbl_data;

  // engine read data, held until the next engine read
  logic [31:0] eng_raw, eng_hold;
  logic        eng_raw_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) eng_raw_valid <= 1'b0;
    else     eng_raw_valid <= eng_q;
  end

  always_ff @(posedge clk) begin
    if (eng_raw_valid) eng_hold <= tbl_data;
  end

  assign eng_raw = eng_raw_valid ? tbl_data : eng_hold;

  // write port: register bus first
  logic        bus_wr;
  logic [7:0]  bus_wr_entry;
  logic [15:0] bus_wr_word;
  logic        eng_wr_req, eng_wr_check;
  logic [9:0]  eng_wr_addr;
  logic [31:0] eng_wr_data;
  logic        eng_wr_grant;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus_wr   <= 1'b0;
      tbl_drop <= 1'b0;
    end else begin
      bus_wr   <= bus_write && shadow_ready;
      tbl_drop <= bus_write && !shadow_ready;
    end
  end

  always_ff @(posedge clk) begin
    bus_wr_entry <= bus_entry;
    bus_wr_word  <= secded_encode11(bus_data);
  end

  // A scrub or injection write waits out any lookup cycle, so it never writes
  // a word in the cycle the read side reads it. The engine's commit and copy
  // writes cannot wait, so the scrubber takes the cycles they leave.
  logic        scrub_wr_req, scrub_wr_grant;
  logic [31:0] scrub_wr_data;

  assign eng_wr_grant   = eng_wr_req && !bus_wr && !(eng_wr_check && lookup_req);
  assign scrub_wr_grant = scrub_wr_req && !bus_wr && !eng_wr_req && !lookup_req;

  // The two grants never meet, and the address and data matter only with
  // wr_en, so they are chosen by the engine's request alone to keep the grant
  // off the 42 multiplexers.
  always_comb begin
    wr_en = bus_wr || (scrub_wr_grant && scrub_fix) || eng_wr_grant;
    if (bus_wr) begin
      wr_addr = {2'd0, bus_wr_entry};
      wr_data = {16'd0, bus_wr_word};
    end else if (eng_wr_req) begin
      wr_addr = eng_wr_addr;
      wr_data = eng_wr_data;
    end else begin
      wr_addr = scrub_target;
      wr_data = scrub_wr_data;
    end
  end

  // scratch: words 0 to 63 hold the slices seen per link, words 256 to 511 the placements
  // The check pass can read a seen word in the two cycles around its write by
  // an earlier entry, and then takes the forwarded word instead. The allocator reads the
  // seen words while it writes placements. No other read meets a write, so
  // the collision check is waived.
  (* no_rw_check *) logic [31:0] scratch [512];
  logic [8:0]  scr_raddr;
  logic [31:0] scr_q;
  logic        scr_we, scr_we_q;
  logic [8:0]  scr_waddr, scr_waddr_q;
  logic [31:0] scr_wdata, scr_wdata_q;

  // A write lands a cycle after its request. The check pass forwards it to a
  // read in that cycle as well.
  always_ff @(posedge clk) begin
    scr_we_q    <= scr_we;
    scr_waddr_q <= scr_waddr;
    scr_wdata_q <= scr_wdata;
    if (scr_we_q) scratch[scr_waddr_q] <= scr_wdata_q;
  end

  always_ff @(posedge clk) scr_q <= scratch[scr_raddr];

  // engine state
  logic [9:0]  count;          // issue counter
  logic [8:0]  done_count;     // entries finished
  logic        issue_gap;
  logic [1:0]  step;
  logic [9:0]  target;
  logic [31:0] flip_mask;
  logic        commit_pending;
  logic        copy_pending;
  logic        inj_pending;
  logic [7:0]  inj_target;
  logic [31:0] inj_mask;
  logic        range_error, twice_error;
  logic [10:0] kept_count;
  logic        check_error, check_done;
  logic [3:0]  ack_code;

  // Table engine watchdog
  // The age counts the cycles out of idle, and its end is compared a cycle
  // ahead into engine_expire, so the expiry reaches the engine's registers
  // from one flop. A legal run ends in under 2,048 cycles, the weight of the
  // age's top bit, so one flip of the age cannot end it.
  logic [11:0] engine_age;
  logic        engine_expire;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      engine_age    <= '0;
      engine_expire <= 1'b0;
    end else begin
      engine_age    <= engine == ENG_IDLE ? 12'd0 : engine_age + 12'd1;
      engine_expire <= engine != ENG_IDLE && engine_age == 12'd4094;
    end
  end

  assign engine_expired = engine_expire;

  // voted change state and cleared flag
  logic alloc_start, place_end;
  logic cleared, cleared_next;
  (* keep *) logic clear_ended;

  assign alloc_start = engine == ENG_CHECK && check_done
                       && !(check_error || switch_pending || map_switched);
  assign place_end   = engine == ENG_PLACE && done_count == 9'd256 && !engine_expire;

  assign act_sel_next        = act_sel ^ lookup_flip;
  assign switch_pending_next = !lookup_flip && (switch_pending || map_switched);
  assign map_commit_next     = place_end || (!alloc_start && !map_switched && map_commit_valid);
  assign cleared_next        = cleared || (engine == ENG_CLEAR && count == 10'd511);

  dbfn_vote #(.WIDTH(1), .RESET_VALUE(1'b0)) u_act_sel_vote (
    .clk, .rst, .d (act_sel_next), .q (act_sel)
  );

  dbfn_vote #(.WIDTH(1), .RESET_VALUE(1'b0)) u_switch_pending_vote (
    .clk, .rst, .d (switch_pending_next), .q (switch_pending)
  );

  dbfn_vote #(.WIDTH(1), .RESET_VALUE(1'b0)) u_map_commit_valid_vote (
    .clk, .rst, .d (map_commit_next), .q (map_commit_valid)
  );

  dbfn_vote #(.WIDTH(1), .RESET_VALUE(1'b0)) u_cleared_vote (
    .clk, .rst, .d (cleared_next), .q (cleared)
  );

  // The clear's state exit and write enables take the flag from one flop
  // loaded with the vote's next value, to keep the vote off the table's write
  // enable. A clear needs the engine state and this flop wrong together, and
  // the flop is reloaded every cycle, so one flip still cannot rerun it.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) clear_ended <= 1'b0;
    else     clear_ended <= cleared_next;
  end

  // decoded engine word
  secded11_result_t eng_entry, eng_loc;

  // The pipelines below take the decode only in the cycle of eng_raw_valid,
  // so it is made from tbl_data directly.
  assign eng_entry = secded_decode11(tbl_data[15:0]);
  assign eng_loc   = secded_decode11(tbl_data[31:16]);

  // check and place pipelines (c2 entry, c3 scratch read, c4 merge and write, c5 check)
  logic       c2_valid, c3_valid, c4_valid;
  logic       c2_used, c3_used, c4_used;
  logic       c2_bad, c3_bad, c4_bad;
  logic       c2_link, c3_link, c4_link;
  logic [6:0] c2_slot, c3_slot, c4_slot;
  logic [10:0] c2_data, c3_data, c4_data;
  logic [7:0] c2_entry, c3_entry, c4_entry;
  logic [31:0] c4_word;
  logic        c5_valid, c5_used, c5_bad, c5_link;
  logic [6:0]  c5_slot;
  logic        c5_seen_link0, c5_seen_link1;
  logic       fwd_valid;
  logic [8:0] fwd_addr;
  logic [31:0] fwd_data;
  logic        fwd_next;
  logic [8:0]  fwd_addr_next;
  logic        c4_forward;
  logic [31:0] c4_bit;
  logic [31:0] check_word;
  logic [7:0] eng_raw_entry, eng_issue_entry;

  // allocator
  logic [5:0]  alloc_subband, alloc_ahead;
  logic [1:0]  alloc_cycle;
  logic [15:0] alloc_kept;
  logic [6:0]  load [4];
  logic [1:0]  rank [4];
  logic [2:0]  alloc_phase;
  logic        place_valid;
  logic [3:0]  place_kept;
  logic [1:0]  place_bank [4];
  logic [5:0]  place_slot [4];
  logic [7:0]  place_group;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      rank[bank] = '0;
      for (int other = 0; other < 4; other++) begin
        if (load[other] < load[bank] || (load[other] == load[bank] && other < bank))
          rank[bank] = rank[bank] + 2'd1;
      end
    end
  end

  logic [1:0] rank_q [4];

  // engine read request, its address kept in eng_rd_addr by the engine
  always_comb begin
    eng_rd_req = 1'b0;
    case (engine)
      ENG_INJECT: eng_rd_req = step == 2'd0;
      ENG_CHECK:  eng_rd_req = count < 10'd256 && !issue_gap;
      ENG_PLACE:  eng_rd_req = count < 10'd256;
      ENG_COPY:   eng_rd_req = count < 10'd256;
      default: ;
    endcase
  end

  // placement write
  // The placement word is encoded into a register and written a cycle after
  // c4, because the byte select and encoder behind c4_word, which sits at the
  // scratch block, were too deep for grade 7. The last write still comes
  // before the engine leaves ENG_PLACE, and nothing reads the committed region
  // in that cycle.
  logic        place_wr;
  logic [7:0]  place_wr_entry;
  logic [31:0] place_wr_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) place_wr <= 1'b0;
    else     place_wr <= c4_valid && engine == ENG_PLACE;
  end

  always_ff @(posedge clk) begin
    place_wr_entry <= c4_entry;
    place_wr_word  <= {secded_encode11(c4_used ? {3'd0, c4_word[8*c4_data[9:8] +: 8]} : 11'd0),
                       secded_encode11(c4_data)};
  end

  // engine write request
  logic        copy_decoded;
  logic [7:0]  copy_decoded_entry;
  logic [31:0] copy_word, copy_raw;
  logic [10:0] copy_data, copy_loc;
  logic        copy_data_bad, copy_loc_bad;

  always_comb begin
    copy_word[15:0]  = copy_data_bad ? copy_raw[15:0]  : secded_encode11(copy_data);
    copy_word[31:16] = copy_loc_bad  ? copy_raw[31:16] : secded_encode11(copy_loc);
  end

  always_comb begin
    eng_wr_req   = 1'b0;
    eng_wr_check = 1'b0;
    eng_wr_addr  = target;
    eng_wr_data  = '0;
    case (engine)
      ENG_CLEAR: begin
        eng_wr_req  = !clear_ended;
        eng_wr_addr = count;
      end
      ENG_INJECT: begin
        eng_wr_req   = step == 2'd3;
        eng_wr_check = 1'b1;
        eng_wr_data  = eng_raw ^ flip_mask;
      end
      ENG_PLACE: begin
        eng_wr_req  = place_wr;
        eng_wr_addr = {com_region, place_wr_entry};
        eng_wr_data = place_wr_word;
      end
      ENG_COPY: begin
        eng_wr_req  = copy_decoded;
        eng_wr_addr = {2'd0, copy_decoded_entry};
        eng_wr_data = copy_word;
      end
      default: ;
    endcase
  end

  // forwarding register as the next cycle finds it
  always_comb begin
    fwd_next      = fwd_valid;
    fwd_addr_next = fwd_addr;
    if (engine == ENG_CHECK && c4_valid && c4_used && !c4_bad) begin
      fwd_next      = 1'b1;
      fwd_addr_next = {3'd0, c4_data[5:0]};
    end
  end

  // scratch ports
  always_comb begin
    check_word = c4_forward ? fwd_data : c4_word;
    scr_we     = 1'b0;
    scr_waddr  = '0;
    scr_wdata  = '0;
    scr_raddr  = '0;
    case (engine)
      ENG_CLEAR: begin
        scr_we    = count < 10'd64 && !clear_ended;
        scr_waddr = {3'd0, count[5:0]};
      end
      ENG_WIPE: begin
        scr_we    = count < 10'd64;
        scr_waddr = {3'd0, count[5:0]};
      end
      ENG_CHECK: begin
        scr_raddr = {3'd0, c2_valid ? c2_data[5:0] : 6'd0};
        scr_we    = c4_valid && c4_used && !c4_bad;
        scr_waddr = {3'd0, c4_data[5:0]};
        scr_wdata = check_word | c4_bit;
      end
      ENG_ALLOC: scr_raddr = {3'd0, alloc_ahead};
      ENG_PLACE: scr_raddr = {1'b1, c2_data[5:0], c2_data[7:6]};
      default: ;
    endcase

    // The last group is written in the first cycle of the next pass.
    if (place_valid) begin
      scr_we    = 1'b1;
      scr_waddr = {1'b1, place_group};
      for (int lane = 0; lane < 4; lane++)
        scr_wdata[8*lane +: 8] = {place_bank[lane], place_slot[lane]};
    end
  end

  // write-map port
  always_comb begin
    map_we   = 1'b0;
    map_addr = {~map_sel, place_group};
    map_data = '0;
    if (engine == ENG_CLEAR) begin
      map_we   = count < 10'd256 && !clear_ended;
      map_addr = count[8:0];
    end else begin
      map_we = place_valid;
      for (int lane = 0; lane < 4; lane++)
        map_data[16*lane +: 16] = secded_encode11({2'd0, place_kept[lane], place_bank[lane], place_slot[lane]});
    end
  end

  // issue tag, the entry whose data comes back
  always_ff @(posedge clk) begin
    if (eng_rd_grant) eng_issue_entry <= eng_rd_addr[7:0];
    eng_raw_entry <= eng_issue_entry;
  end

  // pipeline registers
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
      copy_decoded <= 1'b0;
    end else begin
      c2_valid   <= eng_raw_valid && (engine == ENG_CHECK || engine == ENG_PLACE);
      c3_valid   <= c2_valid;
      c4_valid   <= c3_valid;
      c5_valid   <= c4_valid && engine == ENG_CHECK;
      copy_decoded <= eng_raw_valid && engine == ENG_COPY;
    end
  end

  always_ff @(posedge clk) begin
    c2_used  <= eng_entry.data[10];
    c2_bad   <= eng_entry.double_error;
    c2_data  <= eng_entry.data;
    c2_entry <= eng_raw_entry;
    c2_link  <= eng_raw_entry[7];
    c2_slot  <= eng_raw_entry[6:0];
    c3_used <= c2_used;  c3_bad <= c2_bad;  c3_data <= c2_data;
    c3_entry <= c2_entry;  c3_link <= c2_link;  c3_slot <= c2_slot;
    c4_used <= c3_used;  c4_bad <= c3_bad;  c4_data <= c3_data;
    c4_entry <= c3_entry;  c4_link <= c3_link;  c4_slot <= c3_slot;
    c4_word <= scr_q;
    c5_used <= c4_used;  c5_bad <= c4_bad;  c5_link <= c4_link;  c5_slot <= c4_slot;
    c5_seen_link0 <= check_word[{1'b0, c4_data[9:6]}];
    c5_seen_link1 <= check_word[{1'b1, c4_data[9:6]}];

    // The forwarding compare and the seen bit are made a stage early, from the
    // write that leaves c4 in the same cycle or else the held one.
    c4_forward <= fwd_next && fwd_addr_next == {3'd0, c3_data[5:0]};
    c4_bit     <= 32'(1) << {c3_link, c3_data[9:6]};
    copy_decoded_entry <= eng_raw_entry;
    // An uncorrectable half has even parity, so it is copied as it is.
    copy_raw      <= tbl_data;
    copy_data     <= eng_entry.data;
    copy_loc      <= eng_loc.data;
    copy_data_bad <= eng_entry.double_error;
    copy_loc_bad  <= eng_loc.double_error;
    for (int bank = 0; bank < 4; bank++) rank_q[bank] <= rank[bank];
  end

  // allocation of one group from the registered ranks
  logic [1:0] group_bank [4];
  logic [5:0] group_slot [4];
  logic [2:0] group_count;
  logic [3:0] group_kept;
  logic       group_match;

  // The ranks are a permutation, so exactly one bank matches each lane and the
  // slot is an OR of the masked loads rather than a mux behind the bank choice.
  always_comb begin
    group_count = '0;
    for (int lane = 0; lane < 4; lane++) begin
      group_kept[lane] = alloc_kept[4*lane];
      group_bank[lane] = '0;
      group_slot[lane] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        group_match = rank_q[bank] == group_count[1:0];
        group_bank[lane] = group_bank[lane] | (group_match ? 2'(bank) : 2'd0);
        group_slot[lane] = group_slot[lane] | ({6{group_match && group_kept[lane]}} & load[bank][5:0]);
      end
      if (group_kept[lane]) group_count = group_count + 3'd1;
    end
  end

  // engine sequence
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      engine           <= ENG_CLEAR;
      count            <= '0;
      done_count       <= '0;
      eng_rd_addr      <= '0;
      issue_gap        <= 1'b0;
      step             <= '0;
      target           <= '0;
      flip_mask        <= '0;
      commit_pending   <= 1'b0;
      pending_id       <= '0;
      copy_pending     <= 1'b0;
      inj_pending      <= 1'b0;
      inj_target       <= '0;
      inj_mask         <= '0;
      range_error      <= 1'b0;
      twice_error      <= 1'b0;
      kept_count       <= '0;
      check_error      <= 1'b0;
      check_done       <= 1'b0;
      ack_code         <= '0;
      commit_ack       <= 1'b0;
      commit_code      <= '0;
      active_id        <= '0;
      committed_id     <= '0;
      switch_id        <= '0;
      map_busy         <= 1'b1;
      shadow_ready     <= 1'b0;
      fwd_valid        <= 1'b0;
      fwd_addr         <= '0;
      fwd_data         <= '0;
      alloc_subband    <= '0;
      alloc_ahead      <= 6'd1;
      alloc_cycle      <= '0;
      alloc_kept       <= '0;
      alloc_phase      <= '0;
      place_valid      <= 1'b0;
      place_kept       <= '0;
      place_group      <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        load[bank]       <= '0;
        place_bank[bank] <= '0;
        place_slot[bank] <= '0;
      end
    end else begin
      commit_ack  <= 1'b0;
      place_valid <= 1'b0;

      // requests
      if (commit_req) begin
        commit_pending <= 1'b1;
        pending_id     <= commit_id;
      end
      if (read_switched) copy_pending <= 1'b1;
      if (inj_we) begin
        inj_pending <= 1'b1;
        inj_target  <= inj_entry;
        inj_mask    <= (inj_first < 6'd32 ? 32'(1) << inj_first[4:0] : 32'h0)
                     ^ (inj_two && inj_second < 6'd32 ? 32'(1) << inj_second[4:0] : 32'h0);
      end

      // switches
      if (map_switched) switch_id <= committed_id;
      if (lookup_flip)  active_id <= switch_id;

      shadow_ready <= (engine == ENG_IDLE || engine == ENG_INJECT
                       || engine == ENG_WIPE || engine == ENG_ACK)
                      && !copy_pending && !read_switched && !commit_pending && !commit_req;

      if (eng_rd_grant) issue_gap <= 1'b1;
      else              issue_gap <= 1'b0;
      if (eng_rd_grant) eng_rd_addr[7:0] <= eng_rd_addr[7:0] + 8'd1;

      case (engine)
        // Only the shadow, the active region and the active map copy are cleared
        // after reset. The committed ones are written in full by a commit before use.
        // Once the clear has ended, the state is left at once, since only a
        // flip can bring the engine back here.
        ENG_CLEAR: begin
          count <= count + 10'd1;
          if (clear_ended) begin
            engine <= ENG_IDLE;
            count  <= '0;
          end else if (count == 10'd511) begin
            engine   <= ENG_IDLE;
            map_busy <= 1'b0;
            count    <= '0;
          end
        end

        ENG_IDLE: begin
          step <= '0;
          count <= '0;
          done_count <= '0;
          if (copy_pending) begin
            engine      <= ENG_COPY;
            eng_rd_addr <= {act_region, 8'd0};
          end else if (commit_pending) begin
            commit_pending <= 1'b0;
            // The write side has switched and the read side not yet: a commit now
            // would overwrite the tables the read side is about to take.
            if (switch_pending) begin
              commit_ack  <= 1'b1;
              commit_code <= 4'd4;
            end else begin
              engine      <= ENG_CHECK;
              eng_rd_addr <= '0;
              range_error <= 1'b0;
              twice_error <= 1'b0;
              kept_count  <= '0;
              check_error <= 1'b0;
              fwd_valid   <= 1'b0;
            end
          end else if (inj_pending && scrub_idle) begin
            // an injection starts only between scrub visits, so each is atomic
            engine      <= ENG_INJECT;
            inj_pending <= 1'b0;
            target      <= {act_region, inj_target};
            eng_rd_addr <= {act_region, inj_target};
            flip_mask   <= inj_mask;
          end
        end

        ENG_INJECT: begin
          case (step)
            2'd0: if (eng_rd_grant) step <= 2'd1;
            2'd1: if (eng_raw_valid) step <= 2'd3;
            default: if (eng_wr_grant) engine <= ENG_IDLE;
          endcase
        end

        ENG_WIPE: begin
          count <= count + 10'd1;
          if (count == 10'd63) engine <= ENG_IDLE;
        end

        ENG_CHECK: begin
          if (eng_rd_grant) count <= count + 10'd1;
          if (c4_valid && c4_used && !c4_bad) begin
            fwd_valid <= 1'b1;
            fwd_addr  <= scr_waddr;
            fwd_data  <= scr_wdata;
          end
          // The refusal and the end of the pass are also kept as two flags,
          // set from the same c5 terms, so the decision below starts from
          // flops rather than from the count compare.
          if (c5_valid) begin
            done_count <= done_count + 9'd1;
            if (done_count == 9'd255) check_done <= 1'b1;
            // an uncorrectable shadow entry is refused like one out of range
            if (c5_bad || (c5_used && {1'b0, c5_slot} >= 8'(SLOTS))) begin
              range_error <= 1'b1;
              check_error <= 1'b1;
            end
            if (c5_used && !c5_bad) begin
              if (c5_link ? c5_seen_link1 : c5_seen_link0) begin
                twice_error <= 1'b1;
                check_error <= 1'b1;
              end
              if (!c5_seen_link0 && !c5_seen_link1) begin
                kept_count <= kept_count + 11'd1;
                if (kept_count == KEPT_LIMIT) check_error <= 1'b1;
              end
            end
          end
          if (check_done) begin
            check_done <= 1'b0;
            // A switch that came in during the check takes the tables this commit
            // would overwrite, so the commit is refused as a change in flight.
            if (range_error)                           ack_code <= 4'd1;
            else if (twice_error)                      ack_code <= 4'd2;
            else if (kept_count > KEPT_LIMIT)          ack_code <= 4'd3;
            else if (switch_pending || map_switched)   ack_code <= 4'd4;
            else                                       ack_code <= 4'd0;
            if (check_error || switch_pending || map_switched) begin
              engine <= ENG_ACK;
            end else begin
              engine           <= ENG_ALLOC;
              map_busy         <= 1'b1;
              alloc_subband    <= '0;
              alloc_ahead      <= 6'd1;
              alloc_cycle      <= '0;
              alloc_phase      <= '0;
              for (int bank = 0; bank < 4; bank++) load[bank] <= '0;
            end
          end
        end

        // per subband: the seen word, read ahead and taken from c4_word, then two cycles a group
        // The kept bits shift down a place a group, so lane n reads bit 4n.
        ENG_ALLOC: begin
          case (alloc_phase)
            3'd0: alloc_phase <= 3'd1;
            3'd1: begin
              alloc_kept  <= c4_word[15:0] | c4_word[31:16];
              alloc_phase <= 3'd4;
            end
            3'd3: alloc_phase <= 3'd4;
            default: begin
              place_valid <= 1'b1;
              place_group <= {alloc_subband, alloc_cycle};
              place_kept  <= group_kept;
              for (int lane = 0; lane < 4; lane++) begin
                place_bank[lane] <= group_bank[lane];
                place_slot[lane] <= group_slot[lane];
              end
              for (int bank = 0; bank < 4; bank++)
                if (3'(rank_q[bank]) < group_count) load[bank] <= load[bank] + 7'd1;
              alloc_kept  <= alloc_kept >> 1;
              alloc_cycle <= alloc_cycle + 2'd1;
              alloc_phase <= 3'd3;
              if (alloc_cycle == 2'd3) begin
                alloc_phase   <= 3'd0;
                alloc_subband <= alloc_subband + 6'd1;
                alloc_ahead   <= alloc_ahead + 6'd1;
                if (alloc_subband == 6'd63) begin
                  engine      <= ENG_PLACE;
                  count       <= '0;
                  eng_rd_addr <= '0;
                  done_count <= '0;
                end
              end
            end
          endcase
        end

        ENG_PLACE: begin
          if (count == 10'd2) map_busy <= 1'b0;
          if (eng_rd_grant) count <= count + 10'd1;
          if (c4_valid) done_count <= done_count + 9'd1;
          if (done_count == 9'd256) begin
            committed_id     <= pending_id;
            ack_code         <= 4'd0;
            engine           <= ENG_ACK;
          end
        end

        ENG_COPY: begin
          if (eng_rd_grant) count <= count + 10'd1;
          if (copy_decoded) done_count <= done_count + 9'd1;
          if (done_count == 9'd256) begin
            copy_pending <= 1'b0;
            engine       <= ENG_IDLE;
          end
        end

        // the seen words are cleared after the answer, ready for the next commit
        ENG_ACK: begin
          commit_ack  <= 1'b1;
          commit_code <= ack_code;
          count       <= '0;
          engine      <= ENG_WIPE;
        end

        default: engine <= ENG_IDLE;
      endcase

      // Watchdog expiry
      // The engine goes back to idle and drops its pending work, but keeps a
      // request of this cycle. A commit that it held gets no answer here. The
      // timebase's own watchdog answers it with refusal 8 within 4,096 cycles
      // of the commit, and an answer from here could come after that one.
      if (engine_expire) begin
        engine     <= ENG_IDLE;
        map_busy   <= 1'b0;
        commit_ack <= 1'b0;
        if (!commit_req)    commit_pending <= 1'b0;
        if (!read_switched) copy_pending   <= 1'b0;
        if (!inj_we)        inj_pending    <= 1'b0;
      end
    end
  end

  // scrubber
  // Visit n reads entry n mod 256 of the active region, ticking every 64 cycles
  // from the first block marker after reset. A visit waits only for lookups,
  // register reads and a running injection, a few cycles at most.
  // An uncorrectable entry is left as it is, because the read side must keep
  // sending its slot as lost. A flag per entry of regions 1 and 2 records that
  // it has been counted. The flag is cleared when a commit or an injection
  // writes the entry, and after reset.
  (* ram_style = "distributed" *) logic counted [512];
  logic       flag_we, flag_value, flag_we_q, flag_value_q;
  logic [8:0] flag_addr, flag_addr_q;

  // The flag write lands a cycle after its grant. Nothing reads a flag in
  // that cycle (see the check below).
  always_ff @(posedge clk) begin
    flag_we_q    <= flag_we;
    flag_addr_q  <= flag_addr;
    flag_value_q <= flag_value;
    if (flag_we_q) counted[flag_addr_q] <= flag_value_q;
  end

  always_comb begin
    flag_we    = 1'b0;
    flag_value = 1'b1;
    flag_addr  = {scrub_target[9], scrub_target[7:0]};
    if (eng_wr_req && (engine == ENG_CLEAR || engine == ENG_PLACE || engine == ENG_INJECT)) begin
      flag_we    = eng_wr_grant;
      flag_value = 1'b0;
      flag_addr  = engine == ENG_CLEAR ? eng_wr_addr[8:0] : {eng_wr_addr[9], eng_wr_addr[7:0]};
    end else begin
      flag_we    = scrub_wr_grant && scrub_mark;
    end
  end

  assign scrub_tick    = scrub_run ? scrub_zero : scrub_start;
  assign scrub_idle    = scrub_waiting && !scrub_due && !scrub_tick;
  assign scrub_rd_req  = scrub_state == S_READ;
  assign scrub_wr_req  = (scrub_state == S_WRITE || scrub_state == S_CHECK) && scrub_write
                         && scrub_target[9:8] == act_region;

  // The decode is registered as two flags, and the visit's outcome is taken
  // from them in S_CHECK, the cycle after S_DECODE. S_CHECK acts as S_WRITE
  // when there is something to write and as S_WAIT otherwise, and the events
  // leave in it, so they keep the cycle of a registered decode.
  assign scrub_fix     = scrub_single && !scrub_bad;
  assign scrub_mark    = scrub_bad && !scrub_counted;
  assign scrub_waiting = scrub_state == S_WAIT || (scrub_state == S_CHECK && !scrub_write);
  assign scrub_write   = scrub_fix || scrub_mark;
  assign evt_corr      = scrub_state == S_CHECK && scrub_fix;
  assign evt_uncorr    = scrub_state == S_CHECK && scrub_mark;
  assign evt_entry     = scrub_target[7:0];

  // decode, syndrome and parity only
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      scrub_syndrome[half] = scrub_raw[16*half+11 +: 4] ^ secded_check11(scrub_raw[16*half +: 11]);
      scrub_parity[half]   = ^scrub_raw[16*half +: 16];
    end
    found_single = scrub_parity != '0;
    found_bad    = (!scrub_parity[0] && scrub_syndrome[0] != '0) || (!scrub_parity[1] && scrub_syndrome[1] != '0);
  end

  // The counted flag is read in S_DATA, two cycles ahead of its use, with the
  // flag write landing in that cycle forwarded, and then held.
  always_ff @(posedge clk) begin
    if (scrub_state == S_DATA) begin
      if (flag_we_q && flag_addr_q == {scrub_target[9], scrub_target[7:0]})
        scrub_counted <= flag_value_q;
      else
        scrub_counted <= counted[{scrub_target[9], scrub_target[7:0]}];
    end
  end

  // The scrubber decodes in the second cycle after its read, when its word is
  // at the output register. It reads only the active region, which no write
  // in flight can hit (checked below), so it skips the bypass.
  assign scrub_raw = tbl_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scrub_state   <= S_WAIT;
      scrub_run     <= 1'b0;
      scrub_due     <= 1'b0;
      scrub_timer   <= '0;
      scrub_zero    <= 1'b1;
      scrub_entry   <= '0;
      scrub_target  <= '0;
      scrub_single  <= 1'b0;
      scrub_bad     <= 1'b0;
      scrub_wr_data <= '0;
    end else begin
      if (scrub_start) scrub_run <= 1'b1;
      if (scrub_tick) scrub_timer <= 6'(SCRUB_GAP - 1);
      else if (scrub_timer != '0) scrub_timer <= scrub_timer - 6'd1;
      scrub_zero <= !scrub_tick && scrub_timer <= 6'd1;
      if (scrub_tick) scrub_due <= 1'b1;

      if (scrub_waiting) begin
        if (scrub_due && engine != ENG_INJECT && engine != ENG_CLEAR) begin
          scrub_due    <= scrub_tick;
          scrub_target <= {act_region, scrub_entry};
          scrub_state  <= S_READ;
        end else begin
          scrub_state  <= S_WAIT;
        end
      end else case (scrub_state)
        S_READ: if (scrub_rd_grant) scrub_state <= S_DATA;

        S_DATA: scrub_state <= S_DECODE;

        S_DECODE: begin
          scrub_single  <= found_single;
          scrub_bad     <= found_bad;
          scrub_wr_data <= {secded_fix11(scrub_raw[31:16]), secded_fix11(scrub_raw[15:0])};
          // The next entry is only taken in S_WAIT, so it is counted here to
          // keep the decode off its enable.
          scrub_entry   <= scrub_entry + 8'd1;
          scrub_state   <= S_CHECK;
        end

        // A region switch since the read drops the write-back.
        default: begin
          if (scrub_wr_grant || scrub_target[9:8] != act_region) scrub_state <= S_WAIT;
          else                                                    scrub_state <= S_WRITE;
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  // collision checks of the waived memories
  logic       table_meet, table_meet_q, table_meet_qq;
  logic       scr_meet, scr_meet_q, scr_meet_qq;
  logic [9:0] eng_rd_expect;

  assign table_meet = mem_we && mem_waddr == rd_addr;
  assign scr_meet   = scr_we_q && scr_waddr_q == scr_raddr;

  // engine read address as the engine state gives it

  always_comb begin
    case (engine)
      ENG_INJECT:           eng_rd_expect = target;
      ENG_CHECK, ENG_PLACE: eng_rd_expect = {2'd0, count[7:0]};
      default:              eng_rd_expect = {act_region, count[7:0]};
    endcase
  end

  always_ff @(posedge clk) begin
    table_meet_q  <= table_meet;
    table_meet_qq <= table_meet_q;
    scr_meet_q    <= scr_meet;
    scr_meet_qq   <= scr_meet_q;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
    end else begin
      if (eng_rd_grant && eng_rd_addr != eng_rd_expect)
        $error("router: engine read of word %0d, expected %0d", eng_rd_addr, eng_rd_expect);
      if (scrub_state == S_DECODE && bypass)
        $error("router: scrub read of word %0d met a write in flight", scrub_target);
      if (table_meet_qq && !bypass)
        $error("router: table_mem read of word %0d met its write and was used", rd_addr_q);
      if (engine == ENG_CHECK && check_done != (done_count == 9'd256))
        $error("router: check pass end flag %0d at entry count %0d", check_done, done_count);
      if (engine == ENG_CHECK && check_error != (range_error || twice_error || kept_count > KEPT_LIMIT))
        $error("router: check refusal flag %0d against its terms", check_error);
      if (engine == ENG_CHECK && c4_valid && c4_forward != (fwd_valid && fwd_addr == {3'd0, c4_data[5:0]}))
        $error("router: early forwarding compare of seen word %0d is wrong", c4_data[5:0]);
      if (engine == ENG_CHECK && c4_valid && scr_meet_qq && !c4_forward)
        $error("router: scratch seen word %0d met its write and was not forwarded", c4_data[5:0]);
      if (engine == ENG_PLACE && c4_valid && scr_meet_qq)
        $error("router: scratch placement read met its write");
      if (engine == ENG_ALLOC && alloc_phase == 3'd1 && scr_meet_qq)
        $error("router: scratch seen word of subband %0d met its write", alloc_subband);
      if (scrub_state == S_DECODE && flag_we_q && flag_addr_q == {scrub_target[9], scrub_target[7:0]})
        $error("router: counted flag %0d read in the cycle of its write", flag_addr_q);
    end
  end

  // Legal engine runs against the watchdog
  // A run that ends by itself must stay under the weight of the age's top
  // bit. The length is counted here apart from the age, which a test may flip.
  int  engine_cycles;
  logic engine_forced;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      engine_cycles <= 0;
      engine_forced <= 1'b0;
    end else begin
      engine_cycles <= engine == ENG_IDLE ? 0 : engine_cycles + 1;
      engine_forced <= engine_expire;
      if (engine == ENG_IDLE && !engine_forced && engine_cycles >= 2048)
        $error("router: table engine back in idle after %0d cycles", engine_cycles);
    end
  end
`endif

  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{tbl_wdata[31:11], lookup_entry.single_error, lookup_loc.single_error,
                    eng_entry.single_error, eng_loc.single_error,
                    spi_raw[31:16], spi_entry_q.single_error, spi_entry_q.double_error};
  // verilator lint_on UNUSEDSIGNAL

endmodule
