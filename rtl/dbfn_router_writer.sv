// Buffer writer: write-map lookup, bank crossbar and per-half block records
//
// Each cycle the four lanes carry one write group. The writer reads the group's
// entry from the active write map, corrects it, and steers every kept lane to its
// bank through a two-stage registered crossbar. It also keeps the block header,
// the zero flags and the written-flag sweep of each half, and it scrubs the map
// from its own reads, so the map needs no second read port.
module dbfn_router_writer #(
  parameter int SAMPLES = 64
) (
  input  logic               clk,
  input  logic               rst,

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

  // allocator port into the committed map
  input  logic               map_commit_valid,
  input  logic               map_commit_next,
  input  logic               map_busy,
  input  logic               map_we,
  input  logic [8:0]         map_addr,
  input  logic [63:0]        map_data,
  output logic               map_sel,
  output logic               map_switched,

  // error injection and scrub events
  input  logic               inj_we,
  input  logic [9:0]         inj_slice,
  input  logic [5:0]         inj_first,
  input  logic [5:0]         inj_second,
  input  logic               inj_two,
  output logic               evt_valid,
  output logic               evt_uncorr,
  output logic [9:0]         evt_slice,
  input  logic               evt_ready,

  // bank write ports
  output logic               bank_we   [4],
  output logic [12:0]        bank_addr [4],
  output logic [24:0]        bank_data [4],
  output logic               bank_last [4],
  output logic               clr_en,
  output logic [6:0]         clr_addr,

  // block records
  output logic               mark,
  output logic               mark_half,
  output logic               mark_switch,
  output logic [31:0]        hdr_seconds [2],
  output logic [31:0]        hdr_ticks   [2],
  output logic [23:0]        hdr_seq     [2],
  output logic [1:0]         hdr_zero    [2]
);

  import dbfn_secded_pkg::*;

  localparam logic [5:0] LAST_SAMPLE = 6'(SAMPLES - 1);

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

  // s0 input register and counters
  logic signed [11:0] s0_re [4], s0_im [4];
  logic               s0_sat [4];
  logic               s0_block, s0_switch;
  logic [1:0]         s0_zero;
  logic [7:0]         s0_group;
  logic [5:0]         s0_sample;
  logic               s0_half;
  logic               switch_now, map_sel_next;

  assign switch_now   = in_block && in_switch && map_commit_valid;
  assign map_sel_next = map_sel ^ switch_now;

  dbfn_vote #(.WIDTH(1), .RESET_VALUE(1'b0)) u_map_sel_vote (
    .clk, .rst, .d (map_sel_next), .q (map_sel)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s0_block     <= 1'b0;
      s0_switch    <= 1'b0;
      s0_zero      <= '0;
      s0_group     <= '0;
      s0_sample    <= '0;
      s0_half      <= 1'b0;
      map_switched <= 1'b0;
    end else begin
      s0_block     <= in_block;
      s0_switch    <= switch_now;
      s0_zero      <= in_zero;
      s0_group     <= in_frame ? 8'd0 : s0_group + 8'd1;
      if (in_block)      s0_sample <= '0;
      else if (in_frame) s0_sample <= s0_sample + 6'd1;
      if (in_block)      s0_half <= blk_seq[0];
      map_switched <= switch_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      s0_re[lane]  <= in_re[lane];
      s0_im[lane]  <= in_im[lane];
      s0_sat[lane] <= in_sat[lane];
    end
  end

  // header and zero flags per half
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int h = 0; h < 2; h++) begin
        hdr_seconds[h] <= '0;
        hdr_ticks[h]   <= '0;
        hdr_seq[h]     <= '0;
        hdr_zero[h]    <= '0;
      end
    end else begin
      if (in_block) begin
        hdr_seconds[blk_seq[0]] <= blk_seconds;
        hdr_ticks[blk_seq[0]]   <= blk_ticks;
        hdr_seq[blk_seq[0]]     <= blk_seq;
      end
      if (s0_block) hdr_zero[s0_half] <= s0_zero;
      else          hdr_zero[s0_half] <= hdr_zero[s0_half] | s0_zero;
    end
  end

  // write map, lanes 0 to 3 in 16-bit fields
  // The allocator writes only the copy that is not read, and a write-back
  // lands at least five groups behind the read. The clear after reset writes
  // the read copy, but before the first block marker, whose reads are the
  // first ones used. So the collision check is waived.
  (* no_rw_check *) logic [63:0] map_mem [512];
  logic [63:0] map_q, map_ram_q;
  logic [8:0]  map_raddr;
  logic        wb_en;
  logic [8:0]  wb_addr;
  logic [63:0] wb_data;
  logic        port_we;
  logic [8:0]  port_addr;
  logic [63:0] port_data;

  // The allocator writes the other copy in bursts, so a write-back waits for
  // a free cycle. Its own copy is not read again for a frame. Every write
  // lands one cycle after this choice, to keep the allocator's encoder away
  // from the block.
  always_ff @(posedge clk) begin
    port_we   <= map_we || wb_en;
    port_addr <= map_we ? map_addr : wb_addr;
    port_data <= map_we ? map_data : wb_data;
  end

  always_ff @(posedge clk) begin
    if (port_we) map_mem[port_addr] <= port_data;
  end

  // The map is read a cycle ahead of s0, from the values that map_sel and
  // s0_group take next, because its output goes through map_ram_q, a register
  // that only passes the word on and can sit beside the block. While reset is
  // asserted both hold zero.
  // The copy bit comes from two flops loaded every cycle with the value that
  // map_sel takes next without and with a switch, which keeps the votes of
  // map_sel and map_commit_valid off the block's address. A flip of either
  // flop spoils at most the one read of that cycle. Both are zero in reset,
  // and the keep stops synthesis from merging read_sel into a copy of map_sel.
  (* keep *) logic read_sel;
  (* keep *) logic read_sel_switched;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_sel          <= 1'b0;
      read_sel_switched <= 1'b0;
    end else begin
      read_sel          <= map_sel_next;
      read_sel_switched <= map_sel_next ^ map_commit_next;
    end
  end

  always_comb begin
    map_raddr = {in_block && in_switch ? read_sel_switched : read_sel, in_frame ? 8'd0 : s0_group + 8'd1};
    if (rst) map_raddr[7:0] = '0;
  end

  always_ff @(posedge clk) begin
    map_q     <= map_mem[map_raddr];
    map_ram_q <= map_q;
  end

  // s1, s2 wait for the map
  logic signed [11:0] s1_re [4], s1_im [4], s2_re [4], s2_im [4];
  logic               s1_sat [4], s2_sat [4];
  logic               s1_block, s1_switch, s1_half, s2_block, s2_switch, s2_half;
  logic [5:0]         s1_sample, s2_sample;
  logic [8:0]         s1_addr, s2_addr;
  logic [63:0]        s2_raw;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s1_block <= 1'b0;
      s2_block <= 1'b0;
    end else begin
      s1_block <= s0_block;
      s2_block <= s1_block;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      s1_re[lane] <= s0_re[lane];  s1_im[lane] <= s0_im[lane];  s1_sat[lane] <= s0_sat[lane];
      s2_re[lane] <= s1_re[lane];  s2_im[lane] <= s1_im[lane];  s2_sat[lane] <= s1_sat[lane];
    end
    s1_switch <= s0_switch;  s1_half <= s0_half;  s1_sample <= s0_sample;
    s1_addr <= {map_sel, s0_group};
    s2_switch <= s1_switch;  s2_half <= s1_half;  s2_sample <= s1_sample;
    s2_addr <= s1_addr;
    s2_raw <= map_ram_q;
  end

  // s2 decode
  secded11_result_t [3:0] s2_entry;
  logic [3:0]       s2_kept;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      s2_entry[lane] = secded_decode11(s2_raw[16*lane +: 16]);
      s2_kept[lane]  = s2_entry[lane].data[8] && !s2_entry[lane].double_error;
    end
  end

  // s3 decoded entries
  logic signed [11:0] s3_re [4], s3_im [4];
  logic               s3_sat [4];
  logic               s3_block, s3_switch, s3_half;
  logic [5:0]         s3_sample;
  logic [3:0]         s3_kept;
  logic [1:0]         s3_bank [4];
  logic [5:0]         s3_slot [4];
  logic [3:0]         s3_single, s3_double;
  logic [63:0]        s3_raw, s3_fix;
  logic [8:0]         s3_addr;
  logic               s3_scrub_group, s3_inj_group;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s3_block <= 1'b0;
      s3_kept  <= '0;
    end else begin
      s3_block <= s2_block;
      s3_kept  <= s2_kept;
    end
  end

  always_ff @(posedge clk) begin
    s3_switch <= s2_switch;  s3_half <= s2_half;  s3_sample <= s2_sample;
    s3_raw  <= s2_raw;
    s3_addr <= s2_addr;
    for (int lane = 0; lane < 4; lane++) begin
      s3_re[lane]     <= s2_re[lane];
      s3_im[lane]     <= s2_im[lane];
      s3_sat[lane]    <= s2_sat[lane];
      s3_bank[lane]   <= s2_entry[lane].data[7:6];
      s3_slot[lane]   <= s2_entry[lane].data[5:0];
      s3_fix[16*lane +: 16] <= s2_entry[lane].double_error ? 16'h0000 : secded_fix11(s2_raw[16*lane +: 16]);
      s3_single[lane] <= s2_entry[lane].single_error;
      s3_double[lane] <= s2_entry[lane].double_error;
    end
  end

  // map scrub and injection, from the decoded group one stage after the writer's read
  logic        inj_pending;
  logic [7:0]  inj_group, inj_group_next;
  logic [63:0] inj_flip;
  logic [15:0] inj_lane_flip;

  assign inj_lane_flip = (inj_first < 6'd16 ? 16'd1 << inj_first[3:0] : 16'd0)
                         ^ (inj_two && inj_second < 6'd16 ? 16'd1 << inj_second[3:0] : 16'd0);
  logic        scrub_run, scrub_ready;
  logic [7:0]  scrub_group;
  logic [5:0]  scrub_timer;
  logic [3:0]  evt_corr_pending, evt_uncorr_pending;
  logic [7:0]  evt_group;
  logic        inj_hit, scrub_hit;

  // An uncorrectable lane is written back as zero (s3_fix), an entry that
  // keeps no slice, which is what the writer already does with it, so one
  // upset is counted once.

  // The scrub pointer steps by 65 groups and waits 64 cycles between visits, so
  // from the first block marker after reset it visits group 65*n mod 256 exactly
  // 3 + 65*n cycles after that marker. Nothing holds a visit back. An injection
  // that meets a visit of its group waits for the group's next read.
  // Both group compares are made at s2. The scrub group only moves on a hit,
  // and the timer blocks the cycle after it, so the compare may be a cycle old.
  // The injection group is compared with the value it takes next.
  assign inj_group_next = inj_we ? {inj_slice[5:0], inj_slice[7:6]} : inj_group;

  always_ff @(posedge clk) begin
    s3_scrub_group <= s2_addr[7:0] == scrub_group;
    s3_inj_group   <= s2_addr[7:0] == inj_group_next;
  end

  assign scrub_hit = scrub_ready && s3_scrub_group;
  assign inj_hit   = inj_pending && !map_busy && !wb_en && !scrub_hit && s3_inj_group;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      inj_pending        <= 1'b0;
      inj_group          <= '0;
      inj_flip           <= '0;
      scrub_run          <= 1'b0;
      scrub_ready        <= 1'b0;
      scrub_group        <= '0;
      scrub_timer        <= '0;
      evt_corr_pending   <= '0;
      evt_uncorr_pending <= '0;
      evt_group          <= '0;
      wb_en              <= 1'b0;
      wb_addr            <= '0;
      wb_data            <= '0;
    end else begin
      if (!map_we) wb_en <= 1'b0;
      if (s0_block) scrub_run <= 1'b1;
      if (scrub_timer != '0) scrub_timer <= scrub_timer - 6'd1;
      scrub_ready <= (scrub_run || s0_block) && !scrub_hit && scrub_timer <= 6'd1;

      if (inj_we) begin
        inj_pending <= 1'b1;
        inj_group   <= inj_group_next;
        inj_flip    <= 64'(inj_lane_flip) << (16 * inj_slice[9:8]);
      end else if (inj_hit) begin
        inj_pending <= 1'b0;
        wb_en       <= 1'b1;
        wb_addr     <= s3_addr;
        wb_data     <= s3_raw ^ inj_flip;
      end

      // Events of a visit drain in a few cycles, long before the next one.
      if (scrub_hit) begin
        scrub_group <= scrub_group + 8'd65;
        scrub_timer <= 6'd63;
        evt_group   <= scrub_group;
        evt_corr_pending   <= s3_single & ~s3_double;
        evt_uncorr_pending <= s3_double;
        if ((s3_single | s3_double) != '0) begin
          wb_en   <= 1'b1;
          wb_addr <= s3_addr;
          wb_data <= s3_fix;
        end
      end else if (evt_valid && evt_ready) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (evt_slice[9:8] == 2'(lane)) begin
            evt_corr_pending[lane]   <= 1'b0;
            evt_uncorr_pending[lane] <= 1'b0;
          end
        end
      end
    end
  end

  // lowest pending lane goes first
  logic [3:0] evt_any;
  logic [1:0] evt_lane;

  assign evt_any = evt_corr_pending | evt_uncorr_pending;

  always_comb begin
    evt_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--)
      if (evt_any[lane]) evt_lane = 2'(lane);
  end

  assign evt_valid  = evt_any != '0;
  assign evt_uncorr = evt_uncorr_pending[evt_lane];
  assign evt_slice  = {evt_lane, evt_group[1:0], evt_group[7:2]};

  // s4 crossbar select, lowest lane wins a bank
  logic               s4_en   [4];
  logic [1:0]         s4_lane [4];
  logic [5:0]         s4_slot [4];
  logic signed [11:0] s4_re [4], s4_im [4];
  logic               s4_sat [4];
  logic               s4_block, s4_switch, s4_half;
  logic [5:0]         s4_sample;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s4_block <= 1'b0;
      for (int bank = 0; bank < 4; bank++) s4_en[bank] <= 1'b0;
    end else begin
      s4_block <= s3_block;
      for (int bank = 0; bank < 4; bank++) begin
        s4_en[bank] <= 1'b0;
        for (int lane = 3; lane >= 0; lane--) begin
          if (s3_kept[lane] && s3_bank[lane] == 2'(bank)) s4_en[bank] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    s4_switch <= s3_switch;  s4_half <= s3_half;  s4_sample <= s3_sample;
    for (int lane = 0; lane < 4; lane++) begin
      s4_re[lane] <= s3_re[lane];  s4_im[lane] <= s3_im[lane];  s4_sat[lane] <= s3_sat[lane];
    end
    for (int bank = 0; bank < 4; bank++) begin
      s4_lane[bank] <= '0;
      s4_slot[bank] <= '0;
      for (int lane = 3; lane >= 0; lane--) begin
        if (s3_kept[lane] && s3_bank[lane] == 2'(bank)) begin
          s4_lane[bank] <= 2'(lane);
          s4_slot[bank] <= s3_slot[lane];
        end
      end
    end
  end

  // s5 bank write registers
  logic s5_block, s5_switch, s5_half;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s5_block <= 1'b0;
      for (int bank = 0; bank < 4; bank++) bank_we[bank] <= 1'b0;
    end else begin
      s5_block <= s4_block;
      for (int bank = 0; bank < 4; bank++) bank_we[bank] <= s4_en[bank];
    end
  end

  always_ff @(posedge clk) begin
    s5_switch <= s4_switch;
    s5_half   <= s4_half;
    for (int bank = 0; bank < 4; bank++) begin
      bank_addr[bank] <= {s4_half, s4_slot[bank], s4_sample};
      bank_data[bank] <= {s4_sat[s4_lane[bank]], s4_re[s4_lane[bank]], s4_im[s4_lane[bank]]};
      bank_last[bank] <= s4_sample == LAST_SAMPLE;
    end
  end

  assign mark        = s5_block;
  assign mark_half   = s5_half;
  assign mark_switch = s5_switch;

  // written-flag sweep of the half being entered
  logic       sweeping;
  logic [5:0] sweep_slot;
  logic       sweep_half;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sweeping   <= 1'b0;
      sweep_slot <= '0;
      sweep_half <= 1'b0;
    end else if (s5_block) begin
      sweeping   <= 1'b1;
      sweep_slot <= '0;
      sweep_half <= s5_half;
    end else if (sweeping) begin
      sweep_slot <= sweep_slot + 6'd1;
      if (sweep_slot == 6'd63) sweeping <= 1'b0;
    end
  end

  assign clr_en   = sweeping;
  assign clr_addr = {sweep_half, sweep_slot};

`ifndef SYNTHESIS
  // collision check of the write map, from the first block marker on
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
    end else if (scrub_run || s0_block || in_block) begin
      if (port_we && port_addr == map_raddr)
        $error("router: write-map write met the read of word %0d", port_addr);
    end
  end
`endif

endmodule
