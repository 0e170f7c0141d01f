// Per-lane phase-slope weight multiply with its double-buffered SECDED table.
// The 256 weights of the lane's four elements sit twice in one true dual-port
// memory, the active half and the shadow half. Port A reads the active entry
// for every sample and the product is rounded by 15 and saturated to 16 bits.
// Port B serves the table bus on the shadow half, the copy of active into
// shadow after the read side switches, and a small engine that injects errors
// and scrubs the active half, writing corrected words back. The scrubber visits
// one entry every 16 cycles at a fixed frame position, counted from the first
// frame after reset, so the visit of every entry is known from the grid alone.
module dbfn_weight
  import dbfn_secded_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_frame,
  input  logic               in_block,
  input  logic               in_switch,
  input  logic [1:0]         in_zero,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  output logic               out_frame,
  output logic               out_block,
  output logic               out_switch,
  output logic [1:0]         out_zero,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,

  input  logic               tbl_we,
  input  logic               tbl_re,
  input  logic [15:0]        tbl_addr,
  input  logic [31:0]        tbl_wdata,
  output logic [31:0]        tbl_rdata,
  output logic               tbl_rvalid,
  output logic               tbl_drop,
  output logic               shadow_ready,
  input  logic               read_switched,

  input  logic               inj_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        inj_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               ecc_corr,
  output logic               ecc_uncorr,
  output logic [15:0]        ecc_addr
);

  localparam int LATENCY = 9;
  localparam int WIDTH = SECDED32_WIDTH;
  localparam logic [31:0] UNITY = 32'h7FFF_0000;
  localparam logic [WIDTH-1:0] UNITY_WORD = secded_encode32(UNITY);
  localparam logic [7:0] PAGE = 8'h10 + 8'(LANE);

  // Table memory, address {half, element within lane, subband}
  // The ports never write an address that the other port reads in the same
  // cycle, so the collision check is waived to let yosys map the DP16KD pair.
  (* no_rw_check *) logic [WIDTH-1:0] table_mem [512];
  logic             a_we;
  (* keep *) logic [8:0] a_addr;
  logic [WIDTH-1:0] a_wdata, a_rdata;
  logic             b_we;
  logic [8:0]       b_addr;
  logic [WIDTH-1:0] b_wdata, b_rdata;

  always_ff @(posedge clk) begin
    if (a_we) table_mem[a_addr] <= a_wdata;
    a_rdata <= table_mem[a_addr];
  end

  always_ff @(posedge clk) begin
    if (b_we) table_mem[b_addr] <= b_wdata;
    b_rdata <= table_mem[b_addr];
  end

  // Clear after reset
  // The shadow half is cleared first by both ports in 128 cycles, then the
  // active half by port A alone while port B already serves the table bus.
  // A table write that arrives in the first 128 cycles is held until then.
  // Each lane keeps its own copy of this and of the position and half state
  // below, which synthesis would otherwise share between the four lanes and
  // route across the die to every lane's memory address.
  (* keep *) logic [8:0] clear_count;
  logic                  clearing, clearing_shadow;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) clear_count <= '0;
    else if (clearing) clear_count <= clear_count + 9'd1;
  end

  // Ends of the clear, a cycle ahead
  // The count is compared a cycle early into a flop, so each flag's vote and
  // next value fit one LUT4. The shadow clear is the first 128 counts and
  // ends on the low bits alone.
  (* keep *) logic clear_end, shadow_end;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clear_end <= 1'b0;
      shadow_end <= 1'b0;
    end else begin
      clear_end <= clearing && clear_count == 9'd382;
      shadow_end <= clearing_shadow && clear_count[6:0] == 7'd126;
    end
  end

  // Clear flags, voted
  // Both flags only ever fall after reset, so one flipped copy or a flip of
  // the count cannot start a clear over the active half again.
  logic [7:0] clear_count_next;
  logic       clearing_next, clearing_shadow_next;

  assign clear_count_next = clearing ? clear_count[7:0] + 8'd1 : clear_count[7:0];
  assign clearing_next = clearing && !clear_end;
  assign clearing_shadow_next = clearing_shadow && !shadow_end;

  dbfn_vote #(.WIDTH(1), .RESET_VALUE(1'b1)) u_clearing_vote (
    .clk, .rst, .d (clearing_next), .q (clearing)
  );

  dbfn_vote #(.WIDTH(1), .RESET_VALUE(1'b1)) u_clearing_shadow_vote (
    .clk, .rst, .d (clearing_shadow_next), .q (clearing_shadow)
  );

  // Input registers and sample position
  // Position, switch and half are registered from the inputs, one cycle ahead
  // of the stage that uses them, so the port A address is one gate from a flop.
  logic                  s0_block, s0_switch;
  (* keep *) logic       s0_frame;
  logic [1:0]            s0_zero;
  logic signed [15:0]    s0_re, s0_im;
  (* keep *) logic [7:0] position;
  (* keep *) logic       switch_now;
  logic                  half_now, half_active;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s0_frame <= 1'b0;
      s0_block <= 1'b0;
      s0_switch <= 1'b0;
      s0_zero <= '0;
      s0_re <= '0;
      s0_im <= '0;
    end else begin
      s0_frame <= in_frame;
      s0_block <= in_block;
      s0_switch <= in_switch;
      s0_zero <= in_zero;
      s0_re <= in_re;
      s0_im <= in_im;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      position <= '0;
      switch_now <= 1'b0;
      half_active <= 1'b0;
    end else begin
      position <= in_frame ? 8'd0 : position + 8'd1;
      switch_now <= in_block && in_switch;
      half_active <= half_now;
    end
  end

  // Port A
  // The address is registered from the next cycle's clear, position and half,
  // so both the memory and the scrubber's address check take it from a flop.
  logic [7:0] position_next;
  logic       half_next;
  logic [8:0] a_addr_next;

  assign position_next = in_frame ? 8'd0 : position + 8'd1;
  assign half_next = half_now ^ (in_block && in_switch);

  dbfn_vote #(.WIDTH(1), .RESET_VALUE(1'b0)) u_half_vote (
    .clk, .rst, .d (half_next), .q (half_now)
  );

  always_comb begin
    if (clearing_shadow_next) a_addr_next = {2'b10, clear_count_next[6:0]};
    else if (clearing_next) a_addr_next = {1'b0, clear_count_next[7:0] - 8'd128};
    else a_addr_next = {half_next, position_next[1:0], position_next[7:2]};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) a_addr <= 9'h100;
    else     a_addr <= a_addr_next;
  end

  // The write enable comes straight from the vote, one LUT before the EBR.
  // A registered copy would be one flop whose flip writes the unity word over
  // an active entry, where no scrub sees it.
  assign a_we = clearing;
  assign a_wdata = UNITY_WORD;

`ifndef SYNTHESIS
  logic [8:0] a_addr_check;

  always_comb begin
    if (clearing_shadow) a_addr_check = {2'b10, clear_count[6:0]};
    else if (clearing) a_addr_check = {1'b0, clear_count[7:0] - 8'd128};
    else a_addr_check = {half_now, position[1:0], position[7:2]};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
    end else begin
      if (a_addr != a_addr_check)
        $error("weight lane %0d: registered port A address %h, expected %h", LANE, a_addr, a_addr_check);
      if (clearing_shadow != (clearing && !clear_count[8] && !clear_count[7]))
        $error("weight lane %0d: registered shadow clear flag wrong", LANE);
    end
  end
`endif

  // Weight decode, uncorrectable reads as zero
  logic [WIDTH-1:0]   a_raw;
  logic [31:0]        a_data;
  logic [5:0]         a_syndrome;
  logic               a_parity;
  /* verilator lint_off UNUSEDSIGNAL */
  secded32_result_t   a_result;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] weight_re, weight_im;

  always_ff @(posedge clk) begin
    a_raw <= a_rdata;
    a_data <= a_raw[31:0];
    a_syndrome <= secded_syndrome32(a_raw[WIDTH-2:0]);
    a_parity <= ^a_raw;
  end

  assign a_result = secded_correct32(a_data, a_syndrome, a_parity);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      weight_re <= '0;
      weight_im <= '0;
    end else if (a_result.double_error) begin
      weight_re <= '0;
      weight_im <= '0;
    end else begin
      weight_re <= a_result.data[31:16];
      weight_im <= a_result.data[15:0];
    end
  end

  // Sample delay to the weight
  logic signed [15:0] x_re [4];
  logic signed [15:0] x_im [4];

  always_ff @(posedge clk) begin
    x_re[0] <= s0_re;
    x_im[0] <= s0_im;
    for (int i = 1; i < 4; i++) begin
      x_re[i] <= x_re[i-1];
      x_im[i] <= x_im[i-1];
    end
  end

  // Complex product with three multipliers
  logic signed [16:0] sum_x, diff_w, sum_w;
  logic signed [15:0] mul_wr, mul_xr, mul_xi;
  logic signed [32:0] prod_1, prod_2, prod_3;
  logic signed [33:0] acc_re, acc_im;

  // Operands are registered inside the DSP blocks
  assign sum_x = 17'(x_re[3]) + 17'(x_im[3]);
  assign diff_w = 17'(weight_im) - 17'(weight_re);
  assign sum_w = 17'(weight_re) + 17'(weight_im);
  assign mul_wr = weight_re;
  assign mul_xr = x_re[3];
  assign mul_xi = x_im[3];

  dbfn_mult18 #(.A_WIDTH(16), .B_WIDTH(17)) u_mult_1 (
    .clk (clk), .a (mul_wr), .b (sum_x), .p (prod_1)
  );

  dbfn_mult18 #(.A_WIDTH(16), .B_WIDTH(17)) u_mult_2 (
    .clk (clk), .a (mul_xr), .b (diff_w), .p (prod_2)
  );

  dbfn_mult18 #(.A_WIDTH(16), .B_WIDTH(17)) u_mult_3 (
    .clk (clk), .a (mul_xi), .b (sum_w), .p (prod_3)
  );

  always_ff @(posedge clk) begin
    acc_re <= 34'(prod_1) - 34'(prod_3);
    acc_im <= 34'(prod_1) + 34'(prod_2);
  end

  // Round by 15 and saturate
  // The half-LSB bias is added as a carry after dropping 14 bits, because a
  // constant third operand costs a LUT adder beside the carry chain.
  function automatic logic signed [15:0] saturate16(input logic signed [33:0] value);
    logic signed [19:0] half;
    logic signed [18:0] shifted;
    half = 20'(value >>> 14) + 20'sd1;
    shifted = 19'(half >>> 1);
    if (shifted[18:15] != {4{shifted[15]}}) return shifted[18] ? -16'sd32768 : 16'sh7FFF;
    return shifted[15:0];
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= saturate16(acc_re);
      out_im <= saturate16(acc_im);
    end
  end

  // Marker delay
  logic [4:0] marker_pipe [LATENCY-1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < LATENCY - 1; i++) marker_pipe[i] <= '0;
    end else begin
      marker_pipe[0] <= {s0_frame, s0_block, s0_switch, s0_zero};
      for (int i = 1; i < LATENCY - 1; i++) marker_pipe[i] <= marker_pipe[i-1];
    end
  end

  assign {out_frame, out_block, out_switch, out_zero} = marker_pipe[LATENCY-2];

  // Table bus, registered at the entry
  logic        bus_read, bus_write, bus_read_next;
  logic [7:0]  bus_entry;
  logic [31:0] bus_data;

  assign bus_read_next = tbl_re && tbl_addr[15:8] == PAGE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus_read <= 1'b0;
      bus_write <= 1'b0;
    end else begin
      bus_read <= bus_read_next;
      bus_write <= tbl_we && tbl_addr[15:8] == PAGE;
    end
  end

  always_ff @(posedge clk) begin
    bus_entry <= tbl_addr[7:0];
    bus_data <= tbl_wdata;
  end

  // Table write execution
  // A write is dropped when the shadow is not ready in the cycle it reaches
  // the memory, which also covers a write that meets the switch marker.
  logic        write_pending;
  logic [7:0]  write_entry;
  logic [31:0] write_data;
  logic [WIDTH-1:0] write_word;
  logic        switch_wait, copy_active;
  logic        write_go, write_refused, write_blocked, write_take;
  logic        write_free;
  logic        write_pending_next;
  logic [7:0]  write_entry_next;

  assign shadow_ready = !switch_wait && !copy_active;
  assign write_refused = write_pending && !clearing_shadow && !bus_read
                         && (switch_wait || copy_active || switch_now);
  assign write_go = write_free && !bus_read;
  assign write_blocked = write_pending && (clearing_shadow || bus_read);
  assign write_take = bus_write && !write_blocked;
  assign write_pending_next = write_take || write_blocked;
  assign write_entry_next = write_take ? bus_entry : write_entry;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pending <= 1'b0;
      write_entry <= '0;
      write_data <= '0;
      write_word <= '0;
      tbl_drop <= 1'b0;
    end else begin
      tbl_drop <= write_refused || (bus_write && write_blocked);
      write_pending <= write_pending_next;
      write_entry <= write_entry_next;
      if (write_take) begin
        write_data <= bus_data;
        write_word <= secded_encode32(bus_data);
      end
    end
  end

  // Port B read pipeline for the table bus and the scrubber
  logic [WIDTH-1:0] b_raw, b_word;
  logic [5:0]       b_syndrome;
  logic             b_parity;
  secded32_result_t b_result;
  logic             b_check_error, b_error;

  // b_error repeats the decoder's flags, so the engine's next state is one gate from a flop
  always_ff @(posedge clk) begin
    b_raw <= b_rdata;
    b_word <= b_raw;
    b_syndrome <= secded_syndrome32(b_raw[WIDTH-2:0]);
    b_parity <= ^b_raw;
    b_error <= secded_syndrome32(b_raw[WIDTH-2:0]) != '0 || ^b_raw;
  end

  assign b_result = secded_correct32(b_word[31:0], b_syndrome, b_parity);
  assign b_check_error = b_syndrome == 6'd1 || b_syndrome == 6'd2 || b_syndrome == 6'd4
                         || b_syndrome == 6'd8 || b_syndrome == 6'd16 || b_syndrome == 6'd32;

  // Maintenance engine
  typedef enum logic [2:0] {
    E_IDLE, E_READ, E_WAIT, E_HOLD, E_DECODE, E_WRITE
  } engine_state_t;
  typedef enum logic [1:0] {C_READ, C_WAIT, C_WRITE} copy_state_t;

  engine_state_t    engine_state, engine_state_next;
  logic             engine_inject;
  logic [7:0]       engine_entry, engine_entry_next;
  logic             engine_half, engine_half_next;
  logic [WIDTH-1:0] engine_word;
  logic             engine_port, engine_write_ok, engine_uses_port, engine_meets;

  logic             inject_pending;
  logic [7:0]       inject_entry;
  logic [WIDTH-1:0] inject_mask;
  logic             scrub_run, scrub_tick, scrub_due;
  logic [7:0]       scrub_entry;

  copy_state_t      copy_state, copy_state_next;
  logic [7:0]       copy_count, copy_count_next;
  logic             copy_active_next, copy_last, copy_last_next;
  logic [WIDTH-1:0] copy_word;
  logic             copy_port;

  assign engine_port = !bus_read && !write_free && !clearing;
  assign engine_write_ok = engine_port && !engine_meets;
  assign copy_port = engine_port && !engine_uses_port;

  // One visit every 16 cycles, from the first frame after reset
  // Each lane ticks 4 cycles after the one below, so no two lanes report an
  // error in the same cycle, where the shared event line would count one.
  assign scrub_tick = (scrub_run || s0_frame) && position[3:0] == 4'(4 * LANE);

  // Requests
  logic switch_wait_next;

  assign switch_wait_next = switch_now || switch_wait && !read_switched;

  dbfn_vote #(.WIDTH(1), .RESET_VALUE(1'b0)) u_switch_wait_vote (
    .clk, .rst, .d (switch_wait_next), .q (switch_wait)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      inject_pending <= 1'b0;
      inject_entry <= '0;
      inject_mask <= '0;
      scrub_run <= 1'b0;
      scrub_due <= 1'b0;
    end else begin
      if (inj_we && inj_word[29:28] == 2'd0 && inj_word[12:8] == 5'(LANE)) begin
        inject_pending <= 1'b1;
        inject_entry <= inj_word[7:0];
        inject_mask <= (inj_word[19:14] < 6'(WIDTH) ? WIDTH'(1) << inj_word[19:14] : '0)
                       ^ (inj_word[26] && inj_word[25:20] < 6'(WIDTH) ? WIDTH'(1) << inj_word[25:20] : '0);
      end else if (engine_state == E_WRITE && engine_inject && engine_write_ok) begin
        inject_pending <= 1'b0;
      end

      if (s0_frame) scrub_run <= 1'b1;
      if (scrub_tick) scrub_due <= 1'b1;
      else if (engine_state == E_IDLE && !clearing) scrub_due <= 1'b0;
    end
  end

  // Engine state of the next cycle
  always_comb begin
    engine_state_next = engine_state;
    engine_entry_next = engine_entry;
    engine_half_next = engine_half;
    case (engine_state)
      E_IDLE: begin
        engine_half_next = half_active;
        if (!clearing && scrub_due) begin
          engine_entry_next = scrub_entry;
          engine_state_next = E_READ;
        end else if (!clearing && inject_pending) begin
          engine_entry_next = inject_entry;
          engine_state_next = E_READ;
        end
      end
      E_READ: if (engine_port) engine_state_next = E_WAIT;
      E_WAIT: engine_state_next = E_HOLD;
      E_HOLD: begin
        if (engine_inject) engine_state_next = E_WRITE;
        else engine_state_next = E_DECODE;
      end
      E_DECODE: begin
        if (b_error) engine_state_next = E_WRITE;
        else engine_state_next = E_IDLE;
      end
      E_WRITE: if (engine_write_ok) engine_state_next = E_IDLE;
      default: engine_state_next = E_IDLE;
    endcase
  end

  // Scrub and injection
  // A scrub visit goes ahead of an injection and either is over within 16
  // cycles, so no visit is ever late by a whole interval. An injection flips
  // its bits in one read-modify-write. A scrub waits for the decoded word and
  // repairs a single error by flipping the one bit that the syndrome names.
  // An uncorrectable entry is written back as zero, the value the datapath
  // already uses, so one upset is counted once.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      engine_state <= E_IDLE;
      engine_uses_port <= 1'b0;
      engine_inject <= 1'b0;
      engine_entry <= '0;
      engine_half <= 1'b0;
      engine_word <= '0;
      scrub_entry <= '0;
      ecc_corr <= 1'b0;
      ecc_uncorr <= 1'b0;
      ecc_addr <= '0;
    end else begin
      engine_state <= engine_state_next;
      engine_uses_port <= engine_state_next == E_READ || engine_state_next == E_WRITE;
      engine_entry <= engine_entry_next;
      engine_half <= engine_half_next;
      ecc_corr <= 1'b0;
      ecc_uncorr <= 1'b0;
      ecc_addr <= '0;

      case (engine_state)
        E_IDLE: begin
          if (!clearing) begin
            if (scrub_due) engine_inject <= 1'b0;
            else if (inject_pending) engine_inject <= 1'b1;
          end
        end

        // The word is taken from b_raw, because a gate straight after the EBR
        // output was the lane's slowest path.
        E_HOLD: engine_word <= b_raw ^ inject_mask;

        E_DECODE: begin
          ecc_corr <= b_result.single_error;
          ecc_uncorr <= b_result.double_error;
          if (b_result.single_error || b_result.double_error)
            ecc_addr <= {PAGE, engine_entry};
          if (b_result.double_error) engine_word <= '0;
          else engine_word <= {b_word[38] ^ (b_syndrome == '0),
                               b_word[37:32] ^ (b_check_error ? b_syndrome : 6'd0),
                               b_result.data};
          if (!b_result.single_error && !b_result.double_error) scrub_entry <= scrub_entry + 8'd1;
        end

        E_WRITE: if (engine_write_ok && !engine_inject) scrub_entry <= scrub_entry + 8'd1;

        default: ;
      endcase
    end
  end

  // Copy of active into shadow after the read side switches
  // It takes port B in the cycles the engine leaves free, three cycles an
  // entry. Port A never reads the shadow, so the copy needs no address check.
  always_comb begin
    copy_active_next = copy_active;
    copy_state_next = copy_state;
    copy_count_next = copy_count;
    copy_last_next = copy_last;
    if (read_switched) begin
      copy_active_next = 1'b1;
      copy_state_next = C_READ;
      copy_count_next = '0;
      copy_last_next = 1'b0;
    end else if (copy_active) begin
      case (copy_state)
        C_READ: if (copy_port) copy_state_next = C_WAIT;
        C_WAIT: copy_state_next = C_WRITE;
        default: begin
          if (copy_port) begin
            copy_count_next = copy_count + 8'd1;
            copy_last_next = copy_count == 8'd254;
            copy_state_next = C_READ;
            if (copy_last) copy_active_next = 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      copy_active <= 1'b0;
      copy_state <= C_READ;
      copy_count <= '0;
      copy_last <= 1'b0;
    end else begin
      copy_active <= copy_active_next;
      copy_state <= copy_state_next;
      copy_count <= copy_count_next;
      copy_last <= copy_last_next;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_state == C_WAIT) copy_word <= b_rdata;
  end

  // Port B
  // The controls are decided a cycle ahead from the next state of every
  // requester, so the EBR address and write enable are one gate from a flop.
  // A table bus read is not known a cycle ahead. It takes the port in its own
  // cycle through that gate, and the registered choice assumes no bus read.
  // The grants of the cycle (write_go, engine_port) use the same decisions.
  logic       write_free_next, switch_now_next, engine_meets_next, bus_turn_next;
  logic [7:0] position_after;
  logic       bus_turn, port_we, port_we_next;
  logic [8:0] port_addr, port_addr_next;
  logic       copy_write_next;
  logic       take_engine, take_write, take_copy;

  assign switch_now_next = in_block && in_switch;
  assign write_free_next = write_pending_next && !clearing_shadow_next
                           && !(switch_wait_next || copy_active_next || switch_now_next);
  assign bus_turn_next = bus_read_next && !clearing_shadow_next;

  // Write-back against the next datapath address
  // The engine's address holds from E_READ to the end of E_WRITE, and the
  // clear is excluded by engine_port, so only the position is compared.
  logic [8:0] datapath_addr_next;

  assign datapath_addr_next = in_frame ? {half_next, 8'd0} : {half_next, position_after[1:0], position_after[7:2]};
  assign engine_meets_next = {engine_half, engine_entry} == datapath_addr_next;

  always_comb begin
    port_we_next = 1'b0;
    port_addr_next = {!half_now, write_entry_next};
    if (clearing_shadow_next) begin
      port_we_next = 1'b1;
      port_addr_next = {2'b11, clear_count_next[6:0]};
    end else if (write_free_next) begin
      port_we_next = 1'b1;
    end else if (engine_state_next == E_READ) begin
      port_addr_next = {engine_half_next, engine_entry_next};
    end else if (engine_state_next == E_WRITE) begin
      port_we_next = !clearing_next && !engine_meets_next;
      port_addr_next = {engine_half, engine_entry};
    end else if (copy_active_next && copy_state_next == C_READ) begin
      port_addr_next = {half_now, copy_count_next};
    end else if (copy_active_next && copy_state_next == C_WRITE) begin
      port_we_next = 1'b1;
      port_addr_next = {!half_now, copy_count_next};
    end
  end

  // Data source, one-hot with the clear so the data are two gates from a flop
  assign copy_write_next = !clearing_shadow_next && !write_free_next && engine_state_next != E_READ
                           && engine_state_next != E_WRITE && copy_active_next && copy_state_next == C_WRITE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      position_after <= 8'd1;
      write_free <= 1'b0;
      engine_meets <= 1'b0;
      bus_turn <= 1'b0;
      port_we <= 1'b1;
      port_addr <= {2'b11, 7'd0};
      take_engine <= 1'b0;
      take_write <= 1'b0;
      take_copy <= 1'b0;
    end else begin
      position_after <= position_next + 8'd1;
      write_free <= write_free_next;
      engine_meets <= engine_meets_next;
      bus_turn <= bus_turn_next;
      port_we <= port_we_next;
      port_addr <= port_addr_next;
      take_engine <= bus_turn_next || !clearing_shadow_next && !write_free_next && !copy_write_next;
      take_write <= !bus_read_next && write_free_next;
      take_copy <= !bus_read_next && copy_write_next;
    end
  end

  assign b_we = port_we && !bus_turn;
  assign b_addr = bus_turn ? {!half_active, bus_entry} : port_addr;

  assign b_wdata = {WIDTH{take_engine}} & engine_word | {WIDTH{take_write}} & write_word
                   | {WIDTH{take_copy}} & copy_word | {WIDTH{clearing_shadow}} & UNITY_WORD;

`ifndef SYNTHESIS
  // Arbitration in the cycle of the access
  logic             b_we_check;
  logic [8:0]       b_addr_check;
  logic [WIDTH-1:0] b_wdata_check;

  always_comb begin
    b_we_check = 1'b0;
    b_addr_check = {!half_active, write_entry};
    b_wdata_check = engine_word;
    if (clearing_shadow) begin
      b_we_check = 1'b1;
      b_addr_check = {2'b11, clear_count[6:0]};
      b_wdata_check = UNITY_WORD;
    end else if (bus_read) begin
      b_addr_check = {!half_active, bus_entry};
    end else if (write_go) begin
      b_we_check = 1'b1;
      b_wdata_check = write_word;
    end else if (engine_state == E_READ) begin
      b_addr_check = {engine_half, engine_entry};
    end else if (engine_state == E_WRITE) begin
      b_we_check = engine_write_ok;
      b_addr_check = {engine_half, engine_entry};
    end else if (copy_active && copy_state == C_READ) begin
      b_addr_check = {half_active, copy_count};
    end else if (copy_active && copy_state == C_WRITE) begin
      b_we_check = 1'b1;
      b_addr_check = {!half_active, copy_count};
      b_wdata_check = copy_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && (b_we !== b_we_check || b_addr !== b_addr_check || b_wdata !== b_wdata_check))
      $error("weight lane %0d: early port B controls we %b addr %h data %h, expected %b %h %h", LANE,
             b_we, b_addr, b_wdata, b_we_check, b_addr_check, b_wdata_check);
    if (!rst && (copy_last !== (copy_count == 8'd255)
                 || engine_uses_port !== (engine_state == E_READ || engine_state == E_WRITE)
                 || engine_state == E_DECODE && b_error !== (b_result.single_error || b_result.double_error)))
      $error("weight lane %0d: early copy, engine or error flag wrong", LANE);
    if (!rst && bus_turn !== (bus_read && !clearing_shadow))
      $error("weight lane %0d: early bus turn %b wrong", LANE, bus_turn);
    if (!rst && write_go !== (write_pending && !clearing_shadow && !bus_read && !write_refused))
      $error("weight lane %0d: early write grant %b wrong", LANE, write_go);
    if (!rst && engine_state == E_WRITE
        && engine_write_ok !== (!bus_read && !write_go && !clearing && {engine_half, engine_entry} != a_addr))
      $error("weight lane %0d: early write-back grant %b wrong", LANE, engine_write_ok);
  end
`endif

  // Table read answer
  // While the shadow half is still being cleared the answer is the value the
  // entry will hold, which is the held write if it names the same entry.
  logic [2:0] read_pipe, read_early, read_held;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pipe <= '0;
      read_early <= '0;
      read_held <= '0;
      tbl_rdata <= '0;
      tbl_rvalid <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], bus_read};
      read_early <= {read_early[1:0], clearing_shadow};
      read_held <= {read_held[1:0], write_pending && write_entry == bus_entry};
      tbl_rvalid <= read_pipe[2];
      if (!read_pipe[2]) tbl_rdata <= '0;
      else if (read_early[2]) tbl_rdata <= read_held[2] ? write_data : UNITY;
      else tbl_rdata <= b_result.data;
    end
  end

endmodule
