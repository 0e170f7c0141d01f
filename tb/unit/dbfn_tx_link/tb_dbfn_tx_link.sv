`timescale 1ps / 1ps
// Output links with their shared clock and reset controller, decoded at the pins, under
// soft resets (+plan=0) or under fill check plants and divider slips (+plan=1)

module tb_dbfn_tx_link;

  localparam int     BLOCK_CYCLES = 4096;
  localparam int     EVENTS       = 7;
  localparam int     PLANTS       = 64;
  localparam longint DP_PS        = 10000;
  localparam longint BIT_PS       = 2500;

  // Figures of the specification under test
  localparam longint PIN_OFFSET_PS   = 77500;
  localparam longint REQUEST_LEAD_PS = 70000;
  localparam int     FIRST_PULSE     = 3;
  localparam int     RESTART_AFTER   = 34;
  localparam int     WINDOW_CYCLES   = 32;
  localparam int     HAND_OVER_FILL  = 2;
  localparam int     RETURN_FILL     = 7;

  int break_check;
  int grid_offset;
  int plan;
  int flip_only;

  initial begin
    if (!$value$plusargs("break=%d", break_check)) break_check = 0;
    if (!$value$plusargs("grid_offset=%d", grid_offset)) grid_offset = 0;
    if (!$value$plusargs("plan=%d", plan)) plan = 0;
    if (!$value$plusargs("flip_only=%d", flip_only)) flip_only = 0;
  end

  // Clocks from the PLL model
  logic ref_clk = 1'b0;
  logic dp_clk;
  logic link_eclk;
  logic link_eclk_bridged;
  logic ctl_clk;
  logic phase_ref;
  logic pll_locked;

  initial begin
    forever begin
      ref_clk = 1'b1;
      #20000;
      ref_clk = 1'b0;
      #20000;
    end
  end

  dbfn_clocks u_clocks (
    .ref_clk           (ref_clk),
    .pll_rst           (1'b0),
    .dp_clk            (dp_clk),
    .link_eclk         (link_eclk),
    .link_eclk_bridged (link_eclk_bridged),
    .ctl_clk           (ctl_clk),
    .phase_ref         (phase_ref),
    .pll_locked        (pll_locked)
  );

  // Resets
  logic       reset_n = 1'b0;
  logic [4:0] soft_reset = 5'b00000;
  logic [4:0] soft_next = 5'b00000;
  logic       ctl_rst;
  logic       spi_rst;
  logic       dp_rst;
  logic [1:0] adc_rst;
  logic [1:0] adc_seq_req;
  logic [1:0] link_request;
  logic       link_pair;

  dbfn_reset_ctrl u_reset_ctrl (
    .clk          (ctl_clk),
    .reset_n      (reset_n),
    .pll_locked   (pll_locked),
    .soft_reset   (soft_reset),
    .adc_steady   (2'b00),
    .dp_clk       (dp_clk),
    .adc0_clk     (1'b0),
    .adc1_clk     (1'b0),
    .ctl_rst      (ctl_rst),
    .spi_rst      (spi_rst),
    .dp_rst       (dp_rst),
    .adc_rst      (adc_rst),
    .link_request (link_request),
    .link_pair    (link_pair),
    .adc_seq_req  (adc_seq_req)
  );

  initial #200000 reset_n = 1'b1;

  // Transmit clock and both links
  logic       eclk;
  logic       link_clk;
  logic       gear_rst;
  logic       clock_up;
  logic [1:0] link_up;
  logic [1:0] quiet;
  logic [1:0] pin_clk;
  logic [3:0] pin_data [2];
  logic [15:0] tx_word [2];
  logic       tx_valid = 1'b0;
  logic       block_start = 1'b0;

  logic       phase_confirmed;
  logic [1:0] fill_mismatch;

  dbfn_tx_clock u_tx_clock (
    .link_eclk   (link_eclk),
    .eclk_source (link_eclk_bridged),
    .ctl_clk     (ctl_clk),
    .ctl_rst     (ctl_rst),
    .pair_req    (link_pair),
    .clock_up    (clock_up),
    .dp_clk      (dp_clk),
    .dp_rst      (dp_rst),
    .links_quiet (&quiet),
    .phase_confirmed (phase_confirmed),
    .eclk        (eclk),
    .link_clk    (link_clk),
    .gear_rst    (gear_rst)
  );

  for (genvar link = 0; link < 2; link++) begin : g_link
    dbfn_tx_link u_link (
      .eclk          (eclk),
      .link_clk      (link_clk),
      .gear_rst      (gear_rst),
      .clock_up      (clock_up),
      .link_up       (link_up[link]),
      .reset_request (link_request[link]),
      .dp_clk        (dp_clk),
      .dp_rst        (dp_rst),
      .tx_word       (tx_word[link]),
      .tx_valid      (tx_valid),
      .block_start   (block_start),
      .phase_confirmed (phase_confirmed),
      .quiet         (quiet[link]),
      .pin_clk       (pin_clk[link]),
      .pin_data      (pin_data[link]),
      .fill_mismatch (fill_mismatch[link])
    );
  end

  // Word of every dp_clk cycle, never zero, different on the two links
  function automatic logic [15:0] word_of(int link, int cycle);
    logic [31:0] mixed;
    mixed = (cycle + 1) * 32'h9E37_79B1 + link * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[15:0] == 16'h0000 ? 16'h0001 : mixed[15:0];
  endfunction

  // Slot grid
  // The grid starts at dp_clk cycle grid_cycle, which the clock sequence after the
  // board reset has long finished by. grid_offset moves it by one cycle, so that block
  // starts fall either on ctl_clk edges or between them.
  int     dp_cycle = -1;
  longint dp_zero_ps = -1;
  int     grid_cycle;
  int     end_cycle;
  int     blocks;
  int     timing_errors = 0;

  initial begin
    grid_cycle = 2000 + grid_offset;
    blocks     = plan == 1 ? 19 : 16;
    end_cycle  = grid_cycle + blocks * BLOCK_CYCLES;
  end

  always @(posedge dp_clk) begin
    dp_cycle = dp_cycle + 1;
    if (dp_cycle == 0) dp_zero_ps = $time;
    else if ($time != dp_zero_ps + dp_cycle * DP_PS) timing_errors++;
    tx_valid    <= dp_cycle >= grid_cycle;
    block_start <= dp_cycle >= grid_cycle && (dp_cycle - grid_cycle) % BLOCK_CYCLES == 0;
    for (int link = 0; link < 2; link++)
      tx_word[link] <= dp_cycle >= grid_cycle ? word_of(link, dp_cycle) : 16'h0000;
  end

  function automatic longint cycle_ps(int cycle);
    return dp_zero_ps + cycle * DP_PS;
  endfunction

  function automatic longint block_ps(int block);
    return cycle_ps(grid_cycle + block * BLOCK_CYCLES);
  endfunction

  // Soft resets
  // Each event pulses SOFT_RESET bits for one ctl_clk cycle from a register, as the
  // register file does, lead ps before the start of a block. The edge that raises the
  // pulse is the write's arrival.
  always @(posedge ctl_clk) soft_reset <= soft_next;

  int     event_count;
  int     event_mask [EVENTS];
  int     event_block [EVENTS];
  longint event_lead [EVENTS];
  longint event_arrival [EVENTS];
  int     silent_block [EVENTS];
  int     event_slips [EVENTS];
  int     events_done = 0;
  int     setup_errors = 0;

  // First pulse that the failure of the soft reset case counts, -1 until it has come
  int     request_pulse = -1;

  initial begin
    event_count = plan == 0 ? EVENTS : 2;
    // mid-traffic: link 0, link 1, both
    event_mask[0] = 1; event_block[0] = 2;  event_lead[0] = 20480000 + grid_offset * DP_PS;
    event_mask[1] = 2; event_block[1] = 4;  event_lead[1] = 20480000 + grid_offset * DP_PS;
    event_mask[2] = 3; event_block[2] = 6;  event_lead[2] = 20480000 + grid_offset * DP_PS;
    // close to a block start, either side of the request latency
    event_mask[3] = 1; event_block[3] = 8;  event_lead[3] = grid_offset ? 70000 : 80000;
    event_mask[4] = 2; event_block[4] = 10; event_lead[4] = grid_offset ? 50000 : 40000;
    // both links again, 960 ns before the end of the block that the first write silences
    event_mask[5] = 3; event_block[5] = 12; event_lead[5] = 20480000 + grid_offset * DP_PS;
    event_mask[6] = 3; event_block[6] = 13; event_lead[6] = 960000 + grid_offset * DP_PS;
    // both links while a fill restart of link 0 is pending
    if (plan == 1) begin
      event_mask[0] = 3; event_block[0] = 14; event_lead[0] = 400000 + grid_offset * DP_PS;
      // link 0 at the first ctl_clk edge after the first pulse that a pending restart counts
      event_mask[1] = 1; event_block[1] = -1; event_lead[1] = 0;
    end
  end

  // First block whose slot 0 word 0 is on the framer side no earlier than the
  // request latency after the arrival
  function automatic int first_silent(longint arrival);
    longint lead;
    lead = REQUEST_LEAD_PS + (break_check == 3 ? DP_PS : 0);
    for (int block = 0; block < blocks; block++)
      if (block_ps(block) >= arrival + lead) return block + (break_check == 1 ? 1 : 0);
    return blocks;
  endfunction

  initial begin
    wait (dp_zero_ps >= 0);
    for (int index = 0; index < event_count; index++) begin
      longint target;
      if (event_block[index] < 0) begin
        while (request_pulse < 0) @(negedge dp_clk);
        if (cycle_ps(request_pulse) > $time) #(cycle_ps(request_pulse) - $time);
        @(posedge ctl_clk);
        target = $time;
      end else begin
        target = block_ps(event_block[index]) - event_lead[index] - 2 * DP_PS;
        #(target - 1000 - $time);
        @(posedge ctl_clk);
      end
      if ($time != target) begin
        setup_errors++;
        $display("ERROR event %0d: no ctl_clk edge at %0d ps (next at %0d)", index, target, $time);
      end
      // The pulse register takes the bits at the next edge, the arrival.
      #(DP_PS);
      soft_next = 5'(event_mask[index] << 3);
      event_arrival[index] = $time + DP_PS;
      silent_block[index] = first_silent(event_arrival[index]);
      if (event_block[index] < 0) begin
        event_block[index] = silent_block[index];
        event_lead[index] = block_ps(silent_block[index]) - event_arrival[index];
      end
      #(2 * DP_PS);
      soft_next = 5'b00000;
      events_done = index + 1;
    end
  end

  // Slips of every sequence, taken when the clock comes up
  int sequences = 0;
  int first_slips = -1;

  always @(posedge clock_up) begin
    if (sequences == 0) first_slips = int'(u_tx_clock.slip_count);
    for (int index = 0; index < events_done; index++)
      if (event_mask[index] == 3 && event_slips[index] < 0)
        event_slips[index] = int'(u_tx_clock.slip_count);
    sequences++;
    $display("%0t clock up, slips %0d", $time, u_tx_clock.slip_count);
  end

  initial for (int index = 0; index < EVENTS; index++) event_slips[index] = -1;

  // Fill check plants
  // A step moves the write pointer and every stage of its crossing by one word 3 ns before
  // the dp_clk edge of cycle c, clear of the link_clk edge 5 ns before it. A flip lasts to
  // the next edge of its own clock: dp_clk flops are flipped 2 ns after a dp_clk edge and
  // link_clk flops 2 ns after a link_clk edge, so that the next stage takes the flip. A slip
  // makes the divider hold for one edge-clock cycle with the clock up, 2 or 28 cycles after
  // a phase_confirmed pulse, so early or late in a detector window.
  localparam int FULLER        = 0;
  localparam int EMPTIER       = 1;
  localparam int WRITE_SOURCE  = 2;
  localparam int WRITE_STAGE1  = 3;
  localparam int WRITE_STAGE2  = 4;
  localparam int RETURN_SOURCE = 5;
  localparam int RETURN_STAGE1 = 6;
  localparam int RETURN_STAGE2 = 7;
  localparam int SLIP          = 8;
  localparam int SLIP_LATE     = 9;
  localparam int PENDING_SLIP  = 10;
  localparam int FAILED_FLIP   = 11;

  // Aims of a flip, found from the pointers at the plant time: the bits that make the
  // write pointer equal the read pointer at the read that takes it (an empty FIFO), the
  // highest bit above 2 in which the two differ, or a returned pointer that makes
  // wr_level 16 or more (a full FIFO)
  localparam int AIM_NONE    = 0;
  localparam int AIM_EMPTY   = 1;
  localparam int AIM_HIGH    = 2;
  localparam int AIM_FULL    = 3;
  localparam int AIM_WINDOW  = 8;

  int plant_count = 0;
  int plant_kind [PLANTS];
  int plant_link [PLANTS];
  int plant_bit [PLANTS];
  int plant_cycle [PLANTS];
  int plant_restarts [PLANTS];
  int plant_aim [PLANTS];
  int plants_done = 0;

  // Measured per plant: the window phase j, the restart pulse and, for a slip, its failing
  // reads and the cycles in which the clock went down and came back
  int plant_phase [PLANTS];
  int restart_seen [PLANTS];
  int slip_cycle [PLANTS];
  int down_cycle [PLANTS];
  int up_cycle [PLANTS];
  int slip_reads [PLANTS];

  // Measured per aimed flip and flag flip: the bits flipped, the reads that found the FIFO
  // empty or off the hand-over fill, the cycles with wr_level 16 or more and the reads with
  // the failure flag set
  int flip_mask [PLANTS];
  int empty_reads [PLANTS];
  int off_reads [PLANTS];
  int full_cycles [PLANTS];
  int flag_reads [PLANTS];

  // Plants of the soft reset case
  int request_plant = -1;
  int resume_flip = -1;
  int resume_slip = -1;

  task automatic add_plant(input int kind, input int link, input int bit_index, input int cycle,
                           input int restarts);
    plant_kind[plant_count] = kind;
    plant_link[plant_count] = link;
    plant_bit[plant_count] = bit_index;
    plant_cycle[plant_count] = cycle;
    plant_restarts[plant_count] = restarts;
    plant_phase[plant_count] = -1;
    restart_seen[plant_count] = -1;
    slip_cycle[plant_count] = -1;
    down_cycle[plant_count] = -1;
    up_cycle[plant_count] = -1;
    slip_reads[plant_count] = 0;
    plant_aim[plant_count] = AIM_NONE;
    flip_mask[plant_count] = 0;
    empty_reads[plant_count] = 0;
    off_reads[plant_count] = 0;
    full_cycles[plant_count] = 0;
    flag_reads[plant_count] = 0;
    plant_count++;
  endtask

  // +flip_only=n keeps the nth of these flips alone, so that each can be seen to fail on
  // its own against a link without the fix.
  int flips_added = 0;

  task automatic add_aimed(input int kind, input int link, input int bit_index, input int cycle,
                           input int aim);
    flips_added++;
    if (flip_only == 0 || flip_only == flips_added) begin
      add_plant(kind, link, bit_index, cycle, 0);
      plant_aim[plant_count - 1] = aim;
    end
  endtask

  function automatic logic is_slip(int kind);
    return kind == SLIP || kind == SLIP_LATE || kind == PENDING_SLIP;
  endfunction

  function automatic int block_cycle(int block, int offset);
    return grid_cycle + block * BLOCK_CYCLES + offset;
  endfunction

  initial begin
    #1;
    if (plan == 1) begin
      // Steps that restart their link, each way on each link, far from a block start and
      // at four phases of the detector window
      add_plant(FULLER, 0, 0, block_cycle(1, 1000), 1);
      add_plant(EMPTIER, 1, 0, block_cycle(3, 1011), 1);
      add_plant(EMPTIER, 0, 0, block_cycle(5, 1022), 1);
      add_plant(FULLER, 1, 0, block_cycle(7, 1033), 1);

      // One-read flips of every synchronizer flop, none of which restarts anything
      for (int link = 0; link < 2; link++) begin
        add_plant(WRITE_SOURCE, link, 0, block_cycle(9, 200 + 1500 * link), 0);
        add_plant(WRITE_STAGE1, link, 0, block_cycle(9, 300 + 1500 * link), 0);
        add_plant(WRITE_STAGE2, link, 0, block_cycle(9, 400 + 1500 * link), 0);
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          add_plant(RETURN_SOURCE, link, bit_index, block_cycle(9, 500 + 1500 * link + 300 * bit_index), 0);
          add_plant(RETURN_STAGE1, link, bit_index, block_cycle(9, 600 + 1500 * link + 300 * bit_index), 0);
          add_plant(RETURN_STAGE2, link, bit_index, block_cycle(9, 700 + 1500 * link + 300 * bit_index), 0);
        end
      end

      // Divider slips with the clock up, early and late in a detector window
      add_plant(SLIP, 0, 0, block_cycle(10, 1000), 0);
      add_plant(SLIP_LATE, 0, 0, block_cycle(11, 1000), 0);

      // A restart pending on link 1 when a slip takes the clock down, the slip placed in
      // the window after the first pulse that the restart counts
      add_plant(FULLER, 1, 0, block_cycle(12, 1000), 0);
      add_plant(PENDING_SLIP, 1, 0, block_cycle(12, 1000), 0);

      // One-read flips that show the FIFO empty or full, and the failure flag set for one
      // read on a sound link, none of which restarts anything. Each aimed flip waits, a
      // cycle at a time, for pointers at which it hits its aim.
      for (int kind = WRITE_SOURCE; kind <= WRITE_STAGE2; kind++)
        add_aimed(kind, 0, -1, block_cycle(13, 200 + 200 * (kind - WRITE_SOURCE)), AIM_EMPTY);
      for (int kind = WRITE_SOURCE; kind <= WRITE_STAGE2; kind++)
        add_aimed(kind, 1, -1, block_cycle(13, 800 + 200 * (kind - WRITE_SOURCE)), AIM_HIGH);
      for (int kind = RETURN_SOURCE; kind <= RETURN_STAGE2; kind++)
        add_aimed(kind, 0, 3, block_cycle(13, 1400 + 200 * (kind - RETURN_SOURCE)), AIM_FULL);
      for (int kind = RETURN_SOURCE; kind <= RETURN_STAGE2; kind++)
        add_aimed(kind, 1, 4, block_cycle(13, 2000 + 200 * (kind - RETURN_SOURCE)), AIM_FULL);
      add_aimed(FAILED_FLIP, 0, 0, block_cycle(13, 2600), AIM_NONE);
      add_aimed(FAILED_FLIP, 1, 0, block_cycle(13, 2800), AIM_NONE);

      // A restart pending on link 0 when the links are armed for the both-links reset of
      // event 0, which arrives 40 cycles before block 14
      add_plant(FULLER, 0, 0, block_cycle(14, -30), 0);

      // A soft reset of link 0 (event 1) arriving with its failure flag set and one pulse
      // counted, then after the resume a one-read flip and a slip late in a window. The link
      // stays armed over the next pulse, which it holds back, so a count kept through the
      // flush would restart the link as soon as the slip's failing reads reach dp_clk.
      request_plant = plant_count;
      add_plant(FULLER, 0, 0, block_cycle(16, 1000), 0);
      resume_flip = plant_count;
      add_plant(WRITE_STAGE2, 0, 0, block_cycle(18, 200), 0);
      resume_slip = plant_count;
      add_plant(SLIP_LATE, 0, 0, block_cycle(18, 1000), 0);
    end
  end

  function automatic logic [4:0] gray_step(logic [4:0] gray, int step);
    logic [4:0] count;
    count[4] = gray[4];
    for (int i = 3; i >= 0; i--) count[i] = count[i + 1] ^ gray[i];
    count = count + 5'(step);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [4:0] gray_to_bin(logic [4:0] gray);
    logic [4:0] count;
    count[4] = gray[4];
    for (int i = 3; i >= 0; i--) count[i] = count[i + 1] ^ gray[i];
    return count;
  endfunction

  function automatic logic [4:0] bin_to_gray(logic [4:0] count);
    return count ^ (count >> 1);
  endfunction

`define TB_STEP(fifo, step) \
    begin \
      fifo.wr_ptr = fifo.wr_ptr + 5'(step); \
      fifo.u_wr_ptr_to_rd.src_gray = gray_step(fifo.u_wr_ptr_to_rd.src_gray, step); \
      fifo.u_wr_ptr_to_rd.u_sync.sync_meta = gray_step(fifo.u_wr_ptr_to_rd.u_sync.sync_meta, step); \
      fifo.u_wr_ptr_to_rd.u_sync.sync_hold = gray_step(fifo.u_wr_ptr_to_rd.u_sync.sync_hold, step); \
    end

`define TB_FLIP(fifo, kind, bit_index) \
    case (kind) \
      WRITE_SOURCE:  fifo.u_wr_ptr_to_rd.src_gray[bit_index] = !fifo.u_wr_ptr_to_rd.src_gray[bit_index]; \
      WRITE_STAGE1:  fifo.u_wr_ptr_to_rd.u_sync.sync_meta[bit_index] = !fifo.u_wr_ptr_to_rd.u_sync.sync_meta[bit_index]; \
      WRITE_STAGE2:  fifo.u_wr_ptr_to_rd.u_sync.sync_hold[bit_index] = !fifo.u_wr_ptr_to_rd.u_sync.sync_hold[bit_index]; \
      RETURN_SOURCE: fifo.u_rd_ptr_to_wr.src_gray[bit_index] = !fifo.u_rd_ptr_to_wr.src_gray[bit_index]; \
      RETURN_STAGE1: fifo.u_rd_ptr_to_wr.u_sync.sync_meta[bit_index] = !fifo.u_rd_ptr_to_wr.u_sync.sync_meta[bit_index]; \
      default:       fifo.u_rd_ptr_to_wr.u_sync.sync_hold[bit_index] = !fifo.u_rd_ptr_to_wr.u_sync.sync_hold[bit_index]; \
    endcase

`define TB_XOR(fifo, kind, mask) \
    case (kind) \
      WRITE_SOURCE:  fifo.u_wr_ptr_to_rd.src_gray = fifo.u_wr_ptr_to_rd.src_gray ^ mask; \
      WRITE_STAGE1:  fifo.u_wr_ptr_to_rd.u_sync.sync_meta = fifo.u_wr_ptr_to_rd.u_sync.sync_meta ^ mask; \
      WRITE_STAGE2:  fifo.u_wr_ptr_to_rd.u_sync.sync_hold = fifo.u_wr_ptr_to_rd.u_sync.sync_hold ^ mask; \
      RETURN_SOURCE: fifo.u_rd_ptr_to_wr.src_gray = fifo.u_rd_ptr_to_wr.src_gray ^ mask; \
      RETURN_STAGE1: fifo.u_rd_ptr_to_wr.u_sync.sync_meta = fifo.u_rd_ptr_to_wr.u_sync.sync_meta ^ mask; \
      default:       fifo.u_rd_ptr_to_wr.u_sync.sync_hold = fifo.u_rd_ptr_to_wr.u_sync.sync_hold ^ mask; \
    endcase

`define TB_FLOP(fifo, kind) \
    case (kind) \
      WRITE_SOURCE:  return fifo.u_wr_ptr_to_rd.src_gray; \
      WRITE_STAGE1:  return fifo.u_wr_ptr_to_rd.u_sync.sync_meta; \
      WRITE_STAGE2:  return fifo.u_wr_ptr_to_rd.u_sync.sync_hold; \
      RETURN_SOURCE: return fifo.u_rd_ptr_to_wr.src_gray; \
      RETURN_STAGE1: return fifo.u_rd_ptr_to_wr.u_sync.sync_meta; \
      default:       return fifo.u_rd_ptr_to_wr.u_sync.sync_hold; \
    endcase

  function automatic logic [4:0] flop_value(int link, int kind);
    if (link == 0) `TB_FLOP(g_link[0].u_link.u_fifo, kind)
    else           `TB_FLOP(g_link[1].u_link.u_fifo, kind)
  endfunction

  function automatic logic [4:0] read_pointer(int link);
    return link == 0 ? g_link[0].u_link.u_fifo.rd_ptr : g_link[1].u_link.u_fifo.rd_ptr;
  endfunction

  // Bits to flip for the aim of a plant, zero while the pointers do not allow it. A write
  // pointer in the source register, first or second stage is taken by the read 2, 1 or 0
  // link_clk edges on. A returned pointer reaches wr_level with the write pointer
  // RETURN_FILL words ahead of it.
  function automatic logic [4:0] aim_mask(int index);
    logic [4:0] value;
    logic [4:0] mask;
    int         kind;
    kind  = plant_kind[index];
    value = flop_value(plant_link[index], kind);
    mask  = '0;
    if (plant_aim[index] == AIM_FULL) begin
      mask = 5'(1 << plant_bit[index]);
      if (5'(gray_to_bin(value) + 5'(RETURN_FILL) - gray_to_bin(value ^ mask)) < 5'd16) mask = '0;
    end else begin
      mask = value ^ bin_to_gray(read_pointer(plant_link[index]) + 5'(WRITE_STAGE2 - kind));
      if (plant_aim[index] == AIM_HIGH) mask = mask[4] ? 5'b10000 : mask[3] ? 5'b01000 : '0;
    end
    return mask;
  endfunction

  // After a slip the link_clk edges sit on the dp_clk edges, and in the device the Gray
  // bits can then be taken a cycle early. The simulation takes them exactly, so the first
  // stage of both links is stepped a word ahead after every link_clk edge until the clock
  // goes down, and every read finds a fill of 4.
  logic early_capture = 1'b0;
  int   slip_now = -1;

  always @(posedge link_clk) begin
    if (early_capture) begin
      #2000;
      if (early_capture && clock_up === 1'b1) begin
        g_link[0].u_link.u_fifo.u_wr_ptr_to_rd.u_sync.sync_meta =
          gray_step(g_link[0].u_link.u_fifo.u_wr_ptr_to_rd.u_sync.sync_meta, 1);
        g_link[1].u_link.u_fifo.u_wr_ptr_to_rd.u_sync.sync_meta =
          gray_step(g_link[1].u_link.u_fifo.u_wr_ptr_to_rd.u_sync.sync_meta, 1);
      end
    end
  end

  always @(negedge clock_up) early_capture = 1'b0;

  // Failing reads from a slip until the clock goes down
  always @(posedge link_clk) begin
    if (slip_now >= 0 && clock_up === 1'b1) begin
      if (g_link[0].u_link.reading && g_link[0].u_link.read_level != 5'(HAND_OVER_FILL)) slip_reads[slip_now]++;
      if (g_link[1].u_link.reading && g_link[1].u_link.read_level != 5'(HAND_OVER_FILL)) slip_reads[slip_now]++;
    end
  end

  always @(negedge clock_up) slip_now = -1;

  function automatic string kind_name(int kind);
    case (kind)
      FULLER:        return "write pointer a word ahead";
      EMPTIER:       return "write pointer a word behind";
      WRITE_SOURCE:  return "write pointer source flip";
      WRITE_STAGE1:  return "write pointer first stage flip";
      WRITE_STAGE2:  return "write pointer second stage flip";
      RETURN_SOURCE: return "read pointer source flip";
      RETURN_STAGE1: return "read pointer first stage flip";
      RETURN_STAGE2: return "read pointer second stage flip";
      SLIP:          return "divider slip early in a window";
      SLIP_LATE:     return "divider slip late in a window";
      FAILED_FLIP:   return "failure flag flip";
      default:       return "divider slip with a restart pending";
    endcase
  endfunction

  // First phase_confirmed seen in or after a cycle, -1 while none has come
  localparam int PULSES = 4096;

  int confirmed [PULSES];
  int confirmed_count = 0;

  function automatic int confirmed_from(int cycle);
    for (int index = 0; index < confirmed_count; index++)
      if (confirmed[index] >= cycle) return confirmed[index];
    return -1;
  endfunction

  initial begin
    wait (dp_zero_ps >= 0);
    for (int index = 0; index < plant_count; index++) begin
      longint moment;
      int     kind;
      kind = plant_kind[index];
      if (kind == FULLER || kind == EMPTIER) moment = cycle_ps(plant_cycle[index]) - 3000;
      else if (kind == WRITE_STAGE1 || kind == WRITE_STAGE2 || kind == RETURN_SOURCE || kind == FAILED_FLIP)
        moment = cycle_ps(plant_cycle[index]) + 7000;
      else moment = cycle_ps(plant_cycle[index]) + 2000;
      if (moment > $time) #(moment - $time);

      // The slip of a pending restart comes two cycles after the first pulse counted
      if (is_slip(kind)) begin
        while (confirmed_from(plant_cycle[index] + FIRST_PULSE) < 0) @(negedge dp_clk);
        plant_cycle[index] = confirmed_from(plant_cycle[index] + FIRST_PULSE) + (kind == SLIP_LATE ? 28 : 2);
        #(cycle_ps(plant_cycle[index]) + 2000 - $time);
      end

      if (plant_aim[index] != AIM_NONE) begin
        for (int tries = 0; tries < 32 && aim_mask(index) == '0; tries++) begin
          #(DP_PS);
          plant_cycle[index]++;
        end
        flip_mask[index] = int'(aim_mask(index));
      end

      case (kind)
        FULLER, EMPTIER: begin
          if (plant_link[index] == 0) `TB_STEP(g_link[0].u_link.u_fifo, kind == FULLER ? 1 : -1)
          else                        `TB_STEP(g_link[1].u_link.u_fifo, kind == FULLER ? 1 : -1)
        end
        SLIP, SLIP_LATE, PENDING_SLIP: begin
          u_tx_clock.u_clkdiv.wait_one = 1'b1;
          slip_cycle[index] = plant_cycle[index];
          slip_now = index;
          early_capture = kind != PENDING_SLIP;
        end
        FAILED_FLIP: begin
          if (plant_link[index] == 0) g_link[0].u_link.fill_failed = 1'b1;
          else                        g_link[1].u_link.fill_failed = 1'b1;
        end
        default: begin
          if (plant_aim[index] != AIM_NONE) begin
            if (plant_link[index] == 0) `TB_XOR(g_link[0].u_link.u_fifo, kind, 5'(flip_mask[index]))
            else                        `TB_XOR(g_link[1].u_link.u_fifo, kind, 5'(flip_mask[index]))
          end else begin
            if (plant_link[index] == 0) `TB_FLIP(g_link[0].u_link.u_fifo, kind, plant_bit[index])
            else                        `TB_FLIP(g_link[1].u_link.u_fifo, kind, plant_bit[index])
          end
        end
      endcase
      plants_done = index + 1;
      $display("plant %0d: %s, link %0d bits %b, before the edge of cycle %0d (block %0d word %0d)",
               index, kind_name(kind), plant_link[index],
               plant_aim[index] != AIM_NONE ? 5'(flip_mask[index]) :
               kind >= WRITE_SOURCE && kind <= RETURN_STAGE2 ? 5'(1 << plant_bit[index]) : 5'b00000,
               plant_cycle[index],
               (plant_cycle[index] - grid_cycle) / BLOCK_CYCLES, (plant_cycle[index] - grid_cycle) % BLOCK_CYCLES);
    end
  end

`undef TB_STEP
`undef TB_FLIP
`undef TB_XOR
`undef TB_FLOP

  // Pulses, taken at the falling edge of dp_clk in the cycle they are high
  int mismatches [2][PULSES];
  int mismatch_count [2];

  initial mismatch_count = '{0, 0};

  always @(negedge dp_clk) begin
    if (phase_confirmed === 1'b1 && confirmed_count < PULSES) begin
      confirmed[confirmed_count] = dp_cycle;
      confirmed_count++;
    end
    for (int link = 0; link < 2; link++)
      if (fill_mismatch[link] === 1'b1 && mismatch_count[link] < PULSES) begin
        mismatches[link][mismatch_count[link]] = dp_cycle;
        mismatch_count[link]++;
      end
  end

  // A restarting step: the window phase j from the first pulse that the restart can count,
  // then the restart 34 cycles after that pulse, 37 + j after the edge of cycle c
  always @(negedge dp_clk) begin
    for (int index = 0; index < plants_done; index++)
      if ((plant_kind[index] == FULLER || plant_kind[index] == EMPTIER) && plant_phase[index] < 0 &&
          confirmed_from(plant_cycle[index] + FIRST_PULSE) >= 0) begin
        plant_phase[index] = confirmed_from(plant_cycle[index] + FIRST_PULSE) - plant_cycle[index] - FIRST_PULSE;
        if (index == request_plant) request_pulse = confirmed_from(plant_cycle[index] + FIRST_PULSE);
      end
  end

  // Soft reset case: the failure flag and pulse count of link 0 when the request leaves its
  // synchronizer and at the resume, the largest count in between, the reads off the fill
  // from the resume to the slip, and the largest count from the slip until the clock goes down
  int request_failed = -1;
  int request_count = -1;
  int held_count_most = -1;
  int resume_failed = -1;
  int resume_count = -1;
  int resume_wrong_reads = 0;
  int slip_count_most = -1;

  always @(negedge dp_clk) begin
    if (request_plant >= 0 && plants_done > request_plant) begin
      if (request_failed < 0 && g_link[0].u_link.request_new === 1'b1) begin
        request_failed = int'(g_link[0].u_link.failed_dp);
        request_count = int'(g_link[0].u_link.confirm_count);
      end
      if (request_failed >= 0 && resume_failed < 0 && int'(g_link[0].u_link.confirm_count) > held_count_most)
        held_count_most = int'(g_link[0].u_link.confirm_count);
      if (request_failed >= 0 && resume_failed < 0 && g_link[0].u_link.resume === 1'b1) begin
        resume_failed = int'(g_link[0].u_link.failed_dp);
        resume_count = int'(g_link[0].u_link.confirm_count);
      end
      if (slip_now == resume_slip && clock_up === 1'b1 && int'(g_link[0].u_link.confirm_count) > slip_count_most)
        slip_count_most = int'(g_link[0].u_link.confirm_count);
    end
  end

  always @(posedge link_clk) begin
    if (resume_failed >= 0 && plants_done <= resume_slip && g_link[0].u_link.reading &&
        g_link[0].u_link.read_level != 5'(HAND_OVER_FILL))
      resume_wrong_reads++;
  end

  // Reads and returned fills in the cycles after the latest aimed flip or flag flip
  function automatic logic watched(int index);
    return index >= 0 && (plant_aim[index] != AIM_NONE || plant_kind[index] == FAILED_FLIP) &&
           dp_cycle >= plant_cycle[index] && dp_cycle < plant_cycle[index] + AIM_WINDOW;
  endfunction

  always @(posedge link_clk) begin
    if (watched(plants_done - 1)) begin
      if (plant_link[plants_done - 1] == 0) begin
        if (g_link[0].u_link.reading && g_link[0].u_link.u_fifo.rd_empty) empty_reads[plants_done - 1]++;
        if (g_link[0].u_link.reading && g_link[0].u_link.read_level != 5'(HAND_OVER_FILL)) off_reads[plants_done - 1]++;
        if (g_link[0].u_link.reading && g_link[0].u_link.fill_failed) flag_reads[plants_done - 1]++;
      end else begin
        if (g_link[1].u_link.reading && g_link[1].u_link.u_fifo.rd_empty) empty_reads[plants_done - 1]++;
        if (g_link[1].u_link.reading && g_link[1].u_link.read_level != 5'(HAND_OVER_FILL)) off_reads[plants_done - 1]++;
        if (g_link[1].u_link.reading && g_link[1].u_link.fill_failed) flag_reads[plants_done - 1]++;
      end
    end
  end

  always @(negedge dp_clk) begin
    if (watched(plants_done - 1)) begin
      if (plant_link[plants_done - 1] == 0 ? g_link[0].u_link.u_fifo.wr_level >= 5'd16
                                           : g_link[1].u_link.u_fifo.wr_level >= 5'd16)
        full_cycles[plants_done - 1]++;
    end
  end

  // Clock down and up again after each slip
  always @(negedge dp_clk) begin
    for (int index = 0; index < plants_done; index++)
      if (slip_cycle[index] >= 0) begin
        if (down_cycle[index] < 0 && clock_up !== 1'b1) down_cycle[index] = dp_cycle;
        if (down_cycle[index] >= 0 && up_cycle[index] < 0 && clock_up === 1'b1) up_cycle[index] = dp_cycle;
      end
  end

  // Reads with a fill other than the hand-over's, and returned fills other than 8, counted
  // per link in the block of the flips
  int wrong_reads [2];
  int wrong_returns [2];

  initial begin
    wrong_reads = '{0, 0};
    wrong_returns = '{0, 0};
  end

  function automatic logic in_flip_block(int cycle);
    return plan == 1 && cycle >= block_cycle(9, 0) && cycle < block_cycle(10, 0);
  endfunction

  always @(posedge link_clk) begin
    if (in_flip_block(dp_cycle)) begin
      if (g_link[0].u_link.reading && g_link[0].u_link.read_level != 5'(HAND_OVER_FILL)) wrong_reads[0]++;
      if (g_link[1].u_link.reading && g_link[1].u_link.read_level != 5'(HAND_OVER_FILL)) wrong_reads[1]++;
    end
  end

  always @(negedge dp_clk) begin
    if (in_flip_block(dp_cycle)) begin
      if (g_link[0].u_link.u_fifo.wr_level != 5'(RETURN_FILL)) wrong_returns[0]++;
      if (g_link[1].u_link.u_fifo.wr_level != 5'(RETURN_FILL)) wrong_returns[1]++;
    end
  end

  // Block that a restart silences: the first whose word 0 is on tx_word 38 + j or more
  // cycles after the edge of cycle c
  function automatic int restart_block(int index);
    for (int block = 0; block < blocks; block++)
      if (block_cycle(block, 0) >= plant_cycle[index] + 38 + plant_phase[index]) return block;
    return blocks;
  endfunction

  // A word is silent when its cycle lies in the silent block of an event that reset its
  // link or of a restart; all_links keeps to the events that reset both.
  function automatic logic silent(int link, int cycle, logic all_links);
    int first;
    logic found;
    found = 1'b0;
    for (int index = 0; index < events_done; index++) begin
      first = grid_cycle + silent_block[index] * BLOCK_CYCLES;
      if (((event_mask[index] >> link) & 1) == 1 && (!all_links || event_mask[index] == 3) &&
          cycle >= first && cycle < first + BLOCK_CYCLES)
        found = 1'b1;
    end
    for (int index = 0; index < plants_done && !all_links; index++)
      if (plant_restarts[index] != 0 && plant_link[index] == link && plant_phase[index] >= 0) begin
        first = block_cycle(restart_block(index), 0);
        if (cycle >= first && cycle < first + BLOCK_CYCLES) found = 1'b1;
      end
    return found;
  endfunction

  function automatic logic [15:0] sent_word(int link, int cycle);
    return cycle < grid_cycle || silent(link, cycle, 1'b0) ? 16'h0000 : word_of(link, cycle);
  endfunction

  // Last pin word that a step moves: the one before the silent block for a restart or a
  // reset, the one before the slip for a restart that the slip drops
  function automatic int step_end(int index);
    int first;
    if (plant_restarts[index] != 0)
      return plant_phase[index] < 0 ? end_cycle : block_cycle(restart_block(index), 0);
    for (int later = index + 1; later < plants_done; later++)
      if (plant_kind[later] == PENDING_SLIP) return plant_cycle[later] - 10;
    for (int event_index = 0; event_index < events_done; event_index++) begin
      first = grid_cycle + silent_block[event_index] * BLOCK_CYCLES;
      if (first > plant_cycle[index]) return first;
    end
    return end_cycle;
  endfunction

  // Pin words from a slip until the clock is up again and the FIFOs have refilled are not
  // checked, since the slip moves the link_clk edges under the gearboxes.
  localparam int REFILL_CYCLES = 8;

  function automatic logic unchecked(int cycle);
    for (int index = 0; index < plants_done; index++)
      if (slip_cycle[index] >= 0 && cycle >= slip_cycle[index] - 10 &&
          (up_cycle[index] < 0 || cycle < up_cycle[index] + REFILL_CYCLES))
        return 1'b1;
    return 1'b0;
  endfunction

  // Word of pin cycle k: a step a word ahead sends the word of k - 1, after the skipped slot
  // with the word written 16 cycles before; a step a word behind sends the word of k + 1,
  // and the word of c - 2 is lost. A word reaches the FIFO through the write register, a
  // cycle after it is on tx_word, so a step before the edge of cycle c acts from c - 1.
  localparam int WRITE_STAGES = 1;

  function automatic logic [15:0] expected_word(int link, int cycle);
    int c;
    for (int index = 0; index < plants_done; index++)
      if (plant_link[index] == link && (plant_kind[index] == FULLER || plant_kind[index] == EMPTIER)) begin
        c = plant_cycle[index] - WRITE_STAGES;
        if (plant_kind[index] == FULLER && cycle == c - 1) return sent_word(link, c - 17);
        if (plant_kind[index] == FULLER && cycle >= c && cycle <= step_end(index))
          return sent_word(link, cycle - 1);
        if (plant_kind[index] == EMPTIER && cycle >= c - 2 && cycle < step_end(index))
          return sent_word(link, cycle + 1);
      end
    return sent_word(link, cycle);
  endfunction

  // Pin decoders
  // Word of cycle c must start on the pins PIN_OFFSET_PS after the dp_clk edge that
  // put it on tx_word, and the clock pair must show 1010 across it. Each bit is taken
  // in the middle of its 2.5 ns.
  int errors [2];
  int checked [2];
  int silent_words [2];

  initial begin
    errors = '{0, 0};
    checked = '{0, 0};
    silent_words = '{0, 0};
  end

  task automatic check_link(input int link);
    longint      offset;
    logic [15:0] got;
    logic [15:0] want;
    logic [3:0]  clock_bits;
    wait (dp_zero_ps >= 0);
    offset = PIN_OFFSET_PS + (break_check == 2 ? BIT_PS : 0);
    for (int cycle = grid_cycle - 64; cycle < end_cycle; cycle++) begin
      for (int b = 0; b < 4; b++) begin
        #(cycle_ps(cycle) + offset + b * BIT_PS + BIT_PS / 2 - $time);
        for (int p = 0; p < 4; p++) got[4*p + 3 - b] = pin_data[link][p];
        clock_bits[3 - b] = pin_clk[link];
      end
      if (unchecked(cycle)) continue;
      want = expected_word(link, cycle);
      checked[link]++;
      if (want == 16'h0000 && cycle >= grid_cycle) silent_words[link]++;
      if (got !== want) begin
        errors[link]++;
        if (errors[link] <= 8)
          $display("ERROR link %0d cycle %0d (block %0d word %0d): got %h want %h", link, cycle,
                   (cycle - grid_cycle) / BLOCK_CYCLES, (cycle - grid_cycle) % BLOCK_CYCLES, got, want);
      end
      if (!silent(link, cycle, 1'b1) && clock_bits !== 4'b1010) begin
        errors[link]++;
        if (errors[link] <= 8)
          $display("ERROR link %0d cycle %0d: clock pair %b", link, cycle, clock_bits);
      end
    end
  endtask

  initial check_link(0);
  initial check_link(1);

  // Result
  int fill_errors = 0;

  task automatic fill_error(input string message);
    fill_errors++;
    $display("ERROR %s", message);
  endtask

  initial begin
    int total;
    int expected_pulses [2];
    int want;
    wait (dp_zero_ps >= 0);
    #(cycle_ps(end_cycle + 64) - $time);
    total = errors[0] + errors[1] + timing_errors + setup_errors;
    if (timing_errors != 0) $display("ERROR dp_clk edges off the 10 ns grid: %0d", timing_errors);
    for (int index = 0; index < event_count; index++)
      $display("event %0d: links %b, arrival %0d ps, %0d ps before block %0d, silent block %0d, sequence slips %0d",
               index, 2'(event_mask[index]), event_arrival[index], event_lead[index],
               event_block[index], silent_block[index], event_slips[index]);
    if (events_done != event_count) begin
      total++;
      $display("ERROR %0d events of %0d", events_done, event_count);
    end

    // Each restarting step gives one pulse on its link, at 37 + j after the edge of cycle c
    expected_pulses = '{0, 0};
    if (plants_done != plant_count) fill_error($sformatf("%0d plants of %0d", plants_done, plant_count));
    for (int index = 0; index < plants_done; index++) begin
      int link;
      int c;
      link = plant_link[index];
      c = plant_cycle[index];
      if (plant_restarts[index] != 0) begin
        expected_pulses[link]++;
        want = c + FIRST_PULSE + plant_phase[index] + RESTART_AFTER;
        for (int pulse = 0; pulse < mismatch_count[link]; pulse++)
          if (mismatches[link][pulse] >= c && mismatches[link][pulse] < c + 200) restart_seen[index] = mismatches[link][pulse];
        $display("plant %0d: %s on link %0d, window phase j = %0d, restart %0d cycles after c, expected %0d, silent block %0d",
                 index, kind_name(plant_kind[index]), link, plant_phase[index],
                 restart_seen[index] < 0 ? -1 : restart_seen[index] - c, want - c, restart_block(index));
        if (plant_phase[index] < 0 || plant_phase[index] >= WINDOW_CYCLES)
          fill_error($sformatf("plant %0d: window phase %0d outside 0 to %0d", index, plant_phase[index],
                               WINDOW_CYCLES - 1));
        if (restart_seen[index] != want)
          fill_error($sformatf("plant %0d: restart pulse at cycle %0d, expected %0d", index, restart_seen[index], want));
      end
      if (slip_cycle[index] >= 0) begin
        int pulses;
        // Only the window in which the slip falls can still end good
        pulses = 0;
        for (int pulse = 0; pulse < confirmed_count; pulse++)
          if (confirmed[pulse] > slip_cycle[index] && (down_cycle[index] < 0 || confirmed[pulse] <= down_cycle[index]))
            pulses++;
        $display("plant %0d: %s at cycle %0d, %0d failing reads on both links, %0d pulses, clock down %0d cycles after it, up again %0d cycles after it",
                 index, kind_name(plant_kind[index]), slip_cycle[index], slip_reads[index], pulses,
                 down_cycle[index] < 0 ? -1 : down_cycle[index] - slip_cycle[index],
                 up_cycle[index] < 0 ? -1 : up_cycle[index] - slip_cycle[index]);
        if (pulses > 1) fill_error($sformatf("plant %0d: %0d pulses between the slip and the clock going down", index, pulses));
        if (down_cycle[index] < 0 || down_cycle[index] > slip_cycle[index] + 200 || up_cycle[index] < 0)
          fill_error($sformatf("plant %0d: the slip did not take the clock down within 2 us and up again", index));
        if (slip_reads[index] < 4)
          fill_error($sformatf("plant %0d: %0d failing reads after the slip, too few to test the check", index,
                               slip_reads[index]));
      end
    end
    // The soft reset case restarts nothing from its step on
    if (request_plant >= 0) begin
      int pulses;
      pulses = 0;
      for (int pulse = 0; pulse < mismatch_count[0]; pulse++)
        if (mismatches[0][pulse] >= plant_cycle[request_plant]) pulses++;
      $display("soft reset with a restart pending: flag %0d and count %0d at the request, count up to %0d until the resume, flag %0d and count %0d at the resume, %0d reads off the fill before the slip, count up to %0d after it, %0d fill mismatch pulses",
               request_failed, request_count, held_count_most, resume_failed, resume_count, resume_wrong_reads,
               slip_count_most, pulses);
      if (request_failed != 1 || request_count != 1)
        fill_error($sformatf("soft reset with a restart pending: the request found flag %0d and count %0d, expected 1 and 1",
                             request_failed, request_count));
      if (resume_failed != 0)
        fill_error($sformatf("soft reset with a restart pending: flag %0d at the resume, expected 0", resume_failed));
      if (resume_wrong_reads != 1)
        fill_error($sformatf("soft reset with a restart pending: %0d reads off the fill from the resume to the slip, expected 1 for the flip",
                             resume_wrong_reads));
      if (pulses != 0)
        fill_error($sformatf("soft reset with a restart pending: %0d fill mismatch pulses on link 0 from the step on, expected none",
                             pulses));
    end

    // Each aimed flip hits its aim once and the flag flip lasts one read, with no restart
    for (int index = 0; index < plants_done; index++)
      if (plant_aim[index] != AIM_NONE || plant_kind[index] == FAILED_FLIP) begin
        int    link;
        int    pulses;
        int    hits;
        int    off_want;
        string aim;
        link = plant_link[index];
        pulses = 0;
        for (int pulse = 0; pulse < mismatch_count[link]; pulse++)
          if (mismatches[link][pulse] >= plant_cycle[index] && mismatches[link][pulse] < plant_cycle[index] + 200)
            pulses++;
        case (plant_aim[index])
          AIM_EMPTY: begin hits = empty_reads[index]; off_want = 1; aim = "reads that found the FIFO empty"; end
          AIM_HIGH:  begin hits = off_reads[index];   off_want = 1; aim = "reads off the fill at the high bit"; end
          AIM_FULL:  begin hits = full_cycles[index]; off_want = 0; aim = "cycles with wr_level 16 or more"; end
          default:   begin hits = flag_reads[index];  off_want = 0; aim = "reads with the flag set"; end
        endcase
        $display("plant %0d: %s on link %0d, bits %b, at cycle %0d, %0d %s, %0d reads off the fill, %0d fill mismatch pulses",
                 index, kind_name(plant_kind[index]), link, 5'(flip_mask[index]), plant_cycle[index], hits, aim,
                 off_reads[index], pulses);
        if (plant_aim[index] != AIM_NONE && flip_mask[index] == 0)
          fill_error($sformatf("plant %0d: no pointer within 32 cycles let the flip hit its aim", index));
        if (hits != 1)
          fill_error($sformatf("plant %0d: %0d %s, expected 1", index, hits, aim));
        if (off_reads[index] != off_want)
          fill_error($sformatf("plant %0d: %0d reads off the fill, expected %0d", index, off_reads[index], off_want));
        if (pulses != 0)
          fill_error($sformatf("plant %0d: %0d fill mismatch pulses within 2 us, expected none", index, pulses));
      end

    for (int link = 0; link < 2; link++) begin
      $display("link %0d: %0d fill mismatch pulses, expected %0d", link, mismatch_count[link], expected_pulses[link]);
      if (mismatch_count[link] != expected_pulses[link])
        fill_error($sformatf("link %0d: %0d fill mismatch pulses, expected %0d", link, mismatch_count[link],
                             expected_pulses[link]));
    end

    // Every write-side flip spoils exactly one read, and every returned flip one cycle
    if (plan == 1)
      for (int link = 0; link < 2; link++) begin
        $display("link %0d: %0d reads off the hand-over fill and %0d returned fills off %0d in the flip block",
                 link, wrong_reads[link], wrong_returns[link], RETURN_FILL);
        if (wrong_reads[link] != 3 || wrong_returns[link] != 9)
          fill_error($sformatf("link %0d: the flips spoiled %0d reads and %0d returned fills, expected 3 and 9",
                               link, wrong_reads[link], wrong_returns[link]));
      end
    total += fill_errors;

    // board reset, then one for each event that resets both links and one for each slip
    want = 1;
    for (int index = 0; index < event_count; index++) if (event_mask[index] == 3) want++;
    for (int index = 0; index < plant_count; index++) if (is_slip(plant_kind[index])) want++;
    if (sequences != want) begin
      total++;
      $display("ERROR %0d clock sequences, expected %0d", sequences, want);
    end
    for (int link = 0; link < 2; link++)
      $display("link %0d: %0d words checked, %0d of them silent, %0d errors",
               link, checked[link], silent_words[link], errors[link]);
    $display("slips %0d, first sequence", first_slips);
    if (total == 0) $display("PASS %0d words", checked[0] + checked[1]);
    else $display("FAIL %0d errors", total);
    $finish;
  end

endmodule
