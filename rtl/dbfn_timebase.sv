// Grid timebase, PPS qualification and the change state machine on dp_clk.
// The grid starts on the first phase reference edge at least 2,048 cycles
// after reset and then issues the frame and block markers on its own. The
// seconds and tick counts run as a flywheel that qualified PPS edges steer,
// and an armed table change is issued as grid_switch with the marker of the
// first block that starts once its second (or the next block) has come.
module dbfn_timebase #(
  parameter int SAMPLES = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        phase_ref,
  input  logic        pps,

  input  logic [31:0] cfg_pps_period,
  input  logic [31:0] cfg_pps_window,
  input  logic [7:0]  cfg_pps_relock,

  input  logic        cmd_commit,
  input  logic        cmd_arm,
  input  logic        cmd_disarm,
  input  logic        seconds_we,
  input  logic [31:0] cmd_data,

  output logic        grid_running,
  output logic        grid_frame,
  output logic        grid_block,
  output logic        grid_switch,
  output logic [1:0]  grid_phase,
  output logic [15:0] grid_frame_count,
  output logic [31:0] blk_seconds,
  output logic [31:0] blk_ticks,
  output logic [23:0] blk_seq,

  output logic [31:0] seconds,
  output logic [31:0] ticks,
  output logic        pps_locked,
  output logic        pps_spurious_pulse,
  output logic        pps_missing_pulse,
  output logic        pps_step_pulse,

  output logic        commit_req,
  output logic [7:0]  commit_sched_id,
  input  logic        commit_ack,
  input  logic [3:0]  commit_code,
  input  logic        read_switched,
  output logic [1:0]  change_state,
  output logic [3:0]  change_refusal,

  output logic        commit_expired,
  output logic        switch_expired,
  output logic        grid_realigned
);

  localparam int BLOCK_CYCLES = 256 * SAMPLES;
  localparam int POS_BITS     = $clog2(BLOCK_CYCLES);
  localparam int SETTLE       = 2048;
  localparam int SWITCH_BITS  = $clog2(1024 * SAMPLES);

  localparam logic [POS_BITS-1:0] BLOCK_LAST = POS_BITS'(BLOCK_CYCLES - 1);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] COMMITTED = 2'd1;
  localparam logic [1:0] ARMED     = 2'd2;
  localparam logic [1:0] SWITCHING = 2'd3;

  // The phase reference rises together with dp_clk, so sampling it on the
  // rising edge would sit on its transition. We take it on the falling edge,
  // half a cycle from either of its edges, and retime it on the rising edge.
  logic       phase_mid;
  logic       phase_now;
  logic       phase_prev;
  logic       phase_known;
  logic [1:0] phase_count;

  always_ff @(negedge clk or posedge rst) begin
    if (rst) phase_mid <= 1'b0;
    else     phase_mid <= phase_ref;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase_now   <= 1'b0;
      phase_prev  <= 1'b0;
      phase_known <= 1'b0;
      phase_count <= '0;
    end else begin
      phase_now  <= phase_mid;
      phase_prev <= phase_now;
      if (phase_now && !phase_prev) begin
        phase_known <= 1'b1;
        phase_count <= 2'd2;
      end else begin
        phase_count <= phase_count + 2'd1;
      end
    end
  end

  assign grid_phase = phase_count;

  // Settling count and grid start
  logic [11:0] settle;
  logic        settled_next;
  logic        grid_start;

  assign grid_start = !grid_running && phase_known && phase_count == 2'd3 && settled_next;

  // Cycle 0 is the cycle that begins with the edge releasing rst, and
  // settled_next is set in cycle SETTLE - 1.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      settle       <= '0;
      settled_next <= 1'b0;
    end else begin
      if (settle != 12'(SETTLE)) settle <= settle + 12'd1;
      settled_next <= settle >= 12'(SETTLE - 2);
    end
  end

  // Grid position, voted
  // The position holds at zero until the grid starts, so adding the running
  // flag to it gives zero at the start without a load term in front of the
  // carry chain.
  logic [POS_BITS-1:0] position;
  logic [23:0]         block_count;
  logic                block_next;
  logic                frame_next;
  logic                issue;
  logic [31:0]         seconds_next;
  logic [31:0]         ticks_next;

  dbfn_vote #(.WIDTH(1), .RESET_VALUE(1'b0)) u_running_vote (
    .clk (clk),
    .rst (rst),
    .d   (grid_running || grid_start),
    .q   (grid_running)
  );

  dbfn_vote #(.WIDTH(POS_BITS), .RESET_VALUE('0)) u_position_vote (
    .clk (clk),
    .rst (rst),
    .d   (position + POS_BITS'(grid_running)),
    .q   (position)
  );

  logic at_block_last;
  logic at_frame_last;

  assign block_next = grid_start || at_block_last;
  assign frame_next = grid_start || at_frame_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      at_block_last    <= 1'b0;
      at_frame_last    <= 1'b0;
      block_count      <= '0;
      grid_frame_count <= '0;
      grid_frame       <= 1'b0;
      grid_block       <= 1'b0;
      grid_switch      <= 1'b0;
      blk_seconds      <= '0;
      blk_ticks        <= '0;
    end else begin
      // Last cycle of a block or frame, flagged a cycle ahead
      at_block_last <= grid_running && position == BLOCK_LAST - 1'b1;
      at_frame_last <= grid_running && position[7:0] == 8'hFE;

      if (grid_start) begin
        block_count      <= '0;
        grid_frame_count <= '0;
      end else if (grid_running) begin
        if (block_next) block_count      <= block_count + 24'd1;
        if (frame_next) grid_frame_count <= grid_frame_count + 16'd1;
      end
      grid_frame  <= frame_next;
      grid_block  <= block_next;
      grid_switch <= block_next && issue;
      if (block_next) begin
        blk_seconds <= seconds_next;
        blk_ticks   <= ticks_next;
      end
    end
  end

  assign blk_seq = block_count;

  // PPS and the flywheel
  logic pps_sync;
  logic pps_last;
  logic pps_edge;

  dbfn_sync #(.WIDTH(1)) u_pps_sync (
    .clk (clk),
    .rst (rst),
    .d   (pps),
    .q   (pps_sync)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pps_last <= 1'b0;
      pps_edge <= 1'b0;
    end else begin
      pps_last <= pps_sync;
      pps_edge <= pps_sync && !pps_last;
    end
  end

  // Window marks. Every window test is an equality against one of these or
  // against PPS_WINDOW itself, so an edge decision never waits on a 32-bit
  // magnitude compare.
  logic [31:0] period_last;
  logic [31:0] distance_open;
  logic [31:0] distance_close;
  logic        window_zero;
  logic        window_one;
  logic [31:0] window_early;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      period_last    <= '0;
      distance_open  <= '0;
      distance_close <= '0;
      window_zero    <= 1'b1;
      window_one     <= 1'b0;
      window_early   <= '0;
    end else begin
      period_last    <= cfg_pps_period - 32'd1;
      distance_open  <= cfg_pps_period - cfg_pps_window - 32'd1;
      distance_close <= cfg_pps_period + cfg_pps_window;
      window_zero    <= cfg_pps_window == 32'd0;
      window_one     <= cfg_pps_window == 32'd1;
      window_early   <= cfg_pps_window - 32'd2;
    end
  end

  logic        locked;
  logic        ever_locked;
  logic        late_zone;
  logic        early_zone;
  logic        accepted;
  logic [7:0]  missing_run;
  logic        candidate;
  logic        distance_window;
  logic [31:0] distance;
  logic        ticks_beyond;
  logic        wrap_due;
  logic        window_ahead;
  logic        relock_due;
  logic        seconds_pending;
  logic [31:0] seconds_value;
  logic [31:0] seconds_upcoming;

  logic counting;
  logic wrap;
  logic accept;
  logic early_accept;
  logic spurious;
  logic lock_now;
  logic second_event;
  logic to_zero;
  logic check_now;
  logic missing_now;
  logic relock_now;
  logic [31:0] ticks_plus_one;

  // Both counts start from zero at grid cycle 0, and an edge counts from the
  // cycle before it, so that its tick can read 0 in grid cycle 0.
  assign counting     = grid_running || grid_start;

  // The running flag reaches the wrap a cycle early through wrap_due, which
  // keeps the vote and its wide net off the head of the edge decisions.
  // ticks_beyond needs no gate, because it is set only after a running cycle
  // and the flag stays set until reset.
  assign wrap         = wrap_due || ticks_beyond;

  // A lock or a candidate is only ever taken while counting, so the edge
  // decisions need not wait for grid_start.
  assign accept       = pps_edge && locked && (late_zone || early_zone);
  assign early_accept = accept && !late_zone;
  assign spurious     = pps_edge && locked && !(late_zone || early_zone);
  assign lock_now     = pps_edge && !locked && candidate && distance_window;
  assign second_event = wrap || early_accept || lock_now;
  assign to_zero      = wrap || accept || lock_now;

  // The check of a second is seen in the cycle whose tick reads PPS_WINDOW.
  // window_ahead and relock_due are worked out a cycle ahead to keep the
  // 32-bit tick compare and the relock compare off this path. A write to
  // PPS_WINDOW or PPS_RELOCK therefore reaches the check one or two cycles
  // later than it would otherwise.
  //
  // The check and missing terms are written out for the locked and unlocked
  // cases, which keeps the edge off the head of a chain through to_zero.
  // Unlocked, a check comes only with a lock, and nothing is missing. Locked,
  // no edge can lock, and a missing second is one without an accepted edge,
  // so its check follows the wrap alone.
  logic edge_in_zone;
  logic missing_counted;

  assign edge_in_zone    = pps_edge && (late_zone || early_zone);
  assign check_now       = locked ? ((wrap || edge_in_zone) ? window_zero : window_ahead)
                                  : lock_now && window_zero;
  assign missing_now     = locked && !accepted && !edge_in_zone && (wrap ? window_zero : window_ahead);
  assign relock_now      = missing_now && relock_due;
  assign missing_counted = missing_now && !relock_due;

  // The lock flag's next value is taken straight from flops rather than
  // through the check and missing terms above. Locked, no edge can lock, so
  // it drops only on a missing second due for relock; unlocked, only a lock
  // sets it. A simulation check below holds it to the terms it replaces.
  logic locked_next;

  assign locked_next = locked
      ? !(!(pps_edge && (late_zone || early_zone)) && !accepted && relock_due
          && (wrap ? window_zero : window_ahead))
      : pps_edge && candidate && distance_window;

  assign ticks_next   = (to_zero || !grid_running) ? 32'd0 : ticks_plus_one;
  assign seconds_next = !grid_running ? 32'd0 : second_event ? seconds_upcoming : seconds;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ticks              <= '0;
      ticks_plus_one     <= 32'd1;
      seconds            <= '0;
      ticks_beyond       <= 1'b0;
      wrap_due           <= 1'b0;
      window_ahead       <= 1'b0;
      relock_due         <= 1'b0;
      seconds_pending    <= 1'b0;
      seconds_value      <= '0;
      seconds_upcoming   <= 32'd1;
      locked             <= 1'b0;
      ever_locked        <= 1'b0;
      late_zone          <= 1'b0;
      early_zone         <= 1'b0;
      accepted           <= 1'b0;
      missing_run        <= '0;
      candidate          <= 1'b0;
      distance_window    <= 1'b0;
      distance           <= '0;
      pps_spurious_pulse <= 1'b0;
      pps_missing_pulse  <= 1'b0;
      pps_step_pulse     <= 1'b0;
    end else begin
      ticks          <= ticks_next;
      ticks_plus_one <= (to_zero || !grid_running) ? 32'd1 : ticks_plus_one + 32'd1;
      seconds        <= seconds_next;
      ticks_beyond   <= grid_running && ticks > period_last;
      wrap_due       <= counting
                        && ((to_zero || !grid_running) ? period_last == '0 : ticks_plus_one == period_last);
      window_ahead   <= (to_zero || !grid_running) ? window_one : ticks == window_early;

      // SECONDS write waits for the next second
      if (seconds_we) begin
        seconds_pending <= 1'b1;
        seconds_value   <= cmd_data;
      end else if (second_event) begin
        seconds_pending <= 1'b0;
      end

      // Value of the next second event
      if (seconds_we)                        seconds_upcoming <= cmd_data;
      else if (grid_running && second_event) seconds_upcoming <= seconds_upcoming + 32'd1;

      // Acceptance zones around the wrap
      if (to_zero || !grid_running) begin
        late_zone  <= !window_zero;
        early_zone <= 1'b0;
      end else begin
        if (window_ahead)                     late_zone  <= 1'b0;
        if (ticks_plus_one == distance_open)  early_zone <= 1'b1;
      end

      // Lock and missing seconds. A check clears the run unless it counts
      // one more missing second, and relock_due follows the value that
      // missing_run takes.
      if (lock_now || (check_now && !missing_counted)) begin
        missing_run <= '0;
        relock_due  <= cfg_pps_relock <= 8'd1;
      end else if (missing_counted) begin
        missing_run <= missing_run + 8'd1;
        relock_due  <= 9'(missing_run) + 9'd2 >= 9'(cfg_pps_relock);
      end else begin
        relock_due  <= 9'(missing_run) + 9'd1 >= 9'(cfg_pps_relock);
      end

      if (check_now)               accepted <= 1'b0;
      else if (accept || lock_now) accepted <= 1'b1;
      locked <= locked_next;
      if (lock_now) ever_locked <= 1'b1;

      // First-lock candidate, timed from its own edge
      if (lock_now || locked) begin
        candidate       <= 1'b0;
        distance_window <= 1'b0;
      end else if (counting && pps_edge) begin
        candidate       <= 1'b1;
        distance        <= 32'd1;
        distance_window <= 1'b0;
      end else if (candidate) begin
        distance <= distance + 32'd1;
        if (distance == distance_open) distance_window <= 1'b1;
        if (distance == distance_close) begin
          candidate       <= 1'b0;
          distance_window <= 1'b0;
        end
      end

      pps_spurious_pulse <= spurious;
      pps_missing_pulse  <= missing_now;
      pps_step_pulse     <= lock_now && ever_locked && !wrap;
    end
  end

  assign pps_locked = locked;

  // Change state machine
  logic [1:0]  state;
  logic [3:0]  refusal;
  logic        commit_busy;
  logic        arm_held;
  logic [31:0] arm_held_data;
  logic        arm_next_block;
  logic [30:0] armed_second;
  logic [31:0] armed_before;

  logic [1:0]  state_n;
  logic [1:0]  state_next;
  logic [3:0]  refusal_n;
  logic [3:0]  refusal_next;
  logic        commit_busy_n;
  logic        arm_held_n;
  logic [31:0] arm_held_data_n;
  logic        arm_next_block_n;
  logic [30:0] armed_second_n;
  logic        commit_req_n;
  logic        arm_apply;
  logic        held_apply;

  // Armed-second compares
  // Every compare is registered against the values its operands take in the
  // next cycle, and seconds_moved picks the result for a cycle whose seconds
  // count has just stepped or been set. No compare then waits on the seconds
  // step or on the change decision. arm_held_data is loaded on every arm, also
  // a refused one, because it is only read while arm_held is set.
  logic [31:0] held_before;
  logic [31:0] held_next;
  logic [31:0] armed_next;
  logic [31:0] before_next;
  logic [31:0] value_next;
  logic        seconds_moved;
  logic        held_by_now;
  logic        held_by_move;
  logic        armed_by_now;
  logic        armed_by_move;
  logic        before_by_now;
  logic        before_by_move;
  logic        armed_by_value;

  // Each compare is read from the borrow of a subtraction, which synthesis
  // builds as a carry chain. Written as <=, it becomes a tree of LUTs six or
  // seven levels deep behind the operand select.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic not_above(input logic [31:0] x, input logic [31:0] y);
    logic [32:0] difference;
    difference = {1'b0, y} - {1'b0, x};
    return !difference[32];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  assign held_next   = {1'b0, cmd_arm ? cmd_data[30:0] : arm_held_data[30:0]};
  assign armed_next  = {1'b0, held_apply ? arm_held_data[30:0] : armed_second};
  assign before_next = held_apply ? held_before : armed_before;
  assign value_next  = seconds_we ? cmd_data : seconds_value;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      seconds_moved  <= 1'b0;
      held_by_now    <= 1'b1;
      held_by_move   <= 1'b1;
      armed_by_now   <= 1'b1;
      armed_by_move  <= 1'b1;
      before_by_now  <= 1'b1;
      before_by_move <= 1'b1;
      armed_by_value <= 1'b1;
    end else begin
      seconds_moved  <= grid_running && second_event;
      held_by_now    <= not_above(held_next, seconds);
      held_by_move   <= not_above(held_next, seconds_upcoming);
      armed_by_now   <= not_above(armed_next, seconds);
      armed_by_move  <= not_above(armed_next, seconds_upcoming);
      before_by_now  <= not_above(before_next, seconds);
      before_by_move <= not_above(before_next, seconds_upcoming);
      armed_by_value <= not_above(armed_next, value_next);
    end
  end

  logic held_passed;
  logic reached_now;
  logic reached_after_step;
  logic due_next;

  assign held_passed        = !arm_held_data[31] && (seconds_moved ? held_by_move : held_by_now);
  assign reached_now        = seconds_moved ? armed_by_move : armed_by_now;
  assign reached_after_step = seconds_moved ? before_by_move : before_by_now;
  assign due_next = arm_next_block
                 || (second_event ? (seconds_pending ? armed_by_value : reached_after_step)
                                  : reached_now);

  // Watchdogs
  // A count runs while its state lasts and restarts when the state is entered.
  // Its end is compared a cycle ahead into a flop, which is laid over the
  // change registers as a late answer: refusal 8 with commit_busy cleared, or
  // SWITCHING back to IDLE. The decision logic in front of the registers gains
  // no input this way, because commit_busy to state is a grade 7 worst path.
  logic [11:0]            commit_age;
  logic [SWITCH_BITS-1:0] switch_age;
  logic                   commit_forged;
  logic                   switch_forged;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      commit_age     <= '0;
      switch_age     <= '0;
      commit_forged  <= 1'b0;
      switch_forged  <= 1'b0;
      commit_expired <= 1'b0;
      switch_expired <= 1'b0;
    end else begin
      commit_age     <= !commit_busy ? 12'd0 : commit_req ? 12'd1 : commit_age + 12'd1;
      switch_age     <= state != SWITCHING || grid_switch ? '0 : switch_age + 1'b1;
      commit_forged  <= commit_busy && !commit_req && !commit_ack && commit_age == '1;
      switch_forged  <= state == SWITCHING && !grid_switch && !read_switched && switch_age == '1;
      commit_expired <= commit_forged && commit_busy;
      switch_expired <= switch_forged && state == SWITCHING;
    end
  end

  // A disarm taken before the marker's cycle withdraws it. One that arrives
  // with the marker finds grid_switch set and is refused.
  assign issue = state == ARMED && !cmd_disarm && block_next && due_next;

  always_comb begin
    state_n          = state;
    refusal_n        = refusal;
    commit_busy_n    = commit_busy;
    arm_held_n       = arm_held;
    arm_held_data_n  = arm_held_data;
    arm_next_block_n = arm_next_block;
    armed_second_n   = armed_second;
    commit_req_n     = 1'b0;
    arm_apply        = 1'b0;

    // Every arm waits in arm_held for a cycle, and for the router's answer
    // while a commit is in flight, so one compare serves all of them.
    if (held_apply) begin
      arm_held_n = 1'b0;
      arm_apply  = 1'b1;
    end

    // Router answer
    if (commit_ack && commit_busy) begin
      commit_busy_n = 1'b0;
      if (commit_code == 4'd0) begin
        state_n = COMMITTED;
      end else begin
        refusal_n  = commit_code;
        arm_held_n = 1'b0;
      end
    end

    if (cmd_commit) begin
      if (commit_busy_n || state_n == ARMED || state_n == SWITCHING) begin
        refusal_n = 4'd4;
      end else begin
        commit_req_n  = 1'b1;
        commit_busy_n = 1'b1;
        refusal_n     = 4'd0;
      end
    end

    if (cmd_arm) begin
      arm_held_data_n = cmd_data;
      if (commit_busy_n || (state_n == COMMITTED && !held_apply)) begin
        arm_held_n = 1'b1;
      end else if (state_n == IDLE) begin
        refusal_n = 4'd7;
      end else begin
        refusal_n = 4'd4;
      end
    end

    // The armed time is loaded on every arm, and only the state waits for the
    // passed-second flag.
    if (arm_apply) begin
      arm_next_block_n = arm_held_data[31];
      armed_second_n   = arm_held_data[30:0];
      state_n          = ARMED;
    end

    if (cmd_disarm) begin
      if (held_apply)                          state_n    = COMMITTED;
      else if (arm_held_n)                     arm_held_n = 1'b0;
      else if (state == ARMED && !grid_switch) state_n    = COMMITTED;
      else if (state_n != COMMITTED)           refusal_n  = 4'd6;
    end

    if (grid_switch)                              state_n = SWITCHING;
    else if (read_switched && state == SWITCHING) state_n = IDLE;
  end

  // Change registers, decided flat
  // Worked through in order, the decision above reaches the change registers
  // through the answer, commit and arm terms, eight or nine LUT levels from
  // commit_busy. The registers take the same values from the flat form below,
  // in which every case that moves one of them is tested directly, and the
  // decision above keeps only the held data and the request. A simulation
  // check below holds each flat value to the decision in order.
  logic       answer_taken;
  logic       answer_refused;
  logic [1:0] state_answered;
  logic       busy_after;
  logic       commit_refused;
  logic       arm_taken;
  logic       arm_kept;
  logic       disarm_refused;
  logic       arm_still_held;
  logic       commit_busy_next;
  logic       arm_held_next;
  logic       held_apply_next;

  assign answer_taken   = commit_ack && commit_busy && commit_code == 4'd0;
  assign answer_refused = commit_ack && commit_busy && commit_code != 4'd0;
  assign state_answered = answer_taken ? COMMITTED : state;
  assign busy_after     = (commit_busy && !commit_ack)
                       || (cmd_commit && (state_answered == IDLE || state_answered == COMMITTED));
  assign commit_refused = (commit_busy && !commit_ack) || state_answered == ARMED
                       || state_answered == SWITCHING;
  assign arm_taken      = cmd_arm && (busy_after || (state_answered == COMMITTED && !held_apply));
  assign arm_kept       = arm_taken || (arm_held && !held_apply && !answer_refused);
  assign disarm_refused = cmd_disarm && !held_apply && !answer_taken && state != COMMITTED
                       && !(state == ARMED && !grid_switch) && !(arm_held && !answer_refused)
                       && !(cmd_arm && ((commit_busy && !commit_ack) || (cmd_commit && state == IDLE)));

  assign commit_busy_next = busy_after;
  assign arm_held_next    = arm_kept && !(cmd_disarm && !held_apply);
  assign held_apply_next  = !held_apply && !cmd_disarm && !busy_after
                         && ((cmd_arm && state_answered == COMMITTED) || (arm_held && !answer_refused));

  // A disarm of an armed change reads the arm terms only to know whether an
  // arm is still held. With the state armed and nothing applied, that is an
  // arm held and not refused by the answer, or an arm taken while busy.
  assign arm_still_held = !answer_refused && (arm_held || (cmd_arm && commit_busy));

  always_comb begin
    if (grid_switch)                                          state_next = SWITCHING;
    else if (read_switched && state == SWITCHING)             state_next = IDLE;
    else if (held_apply && cmd_disarm)                        state_next = COMMITTED;
    else if (held_apply)                                      state_next = held_passed ? state : ARMED;
    else if (cmd_disarm && state == ARMED && !arm_still_held) state_next = COMMITTED;
    else if (answer_taken)                                    state_next = COMMITTED;
    else                                                      state_next = state;
  end

  // The arm of a second already passed refuses with 5 over any other refusal
  // of its cycle.
  always_comb begin
    if (held_apply && held_passed)  refusal_next = 4'd5;
    else if (disarm_refused)        refusal_next = 4'd6;
    else if (cmd_arm && !arm_taken) refusal_next = state_answered == IDLE ? 4'd7 : 4'd4;
    else if (cmd_commit)            refusal_next = commit_refused ? 4'd4 : 4'd0;
    else if (answer_refused)        refusal_next = commit_code;
    else                            refusal_next = refusal;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= IDLE;
      refusal         <= '0;
      commit_busy     <= 1'b0;
      arm_held        <= 1'b0;
      arm_held_data   <= '0;
      arm_next_block  <= 1'b0;
      armed_second    <= '0;
      armed_before    <= '0;
      held_before     <= '1;
      held_apply      <= 1'b0;
      commit_req      <= 1'b0;
      commit_sched_id <= '0;
    end else begin
      state          <= switch_forged ? IDLE : state_next;
      refusal        <= commit_forged ? 4'd8 : refusal_next;
      commit_busy    <= commit_busy_next && !commit_forged;
      arm_held       <= arm_held_next && !commit_forged;
      held_apply     <= held_apply_next && !commit_forged;
      arm_held_data  <= arm_held_data_n;
      arm_next_block <= arm_next_block_n;
      armed_second   <= armed_second_n;
      if (cmd_arm)   held_before  <= {1'b0, cmd_data[30:0]} - 32'd1;
      if (arm_apply) armed_before <= held_before;
      commit_req     <= commit_req_n;
      if (commit_req_n) commit_sched_id <= cmd_data[7:0];
    end
  end

  assign change_state   = state;
  assign change_refusal = refusal;

  assign grid_realigned = 1'b0;

`ifndef SYNTHESIS
  // Flags kept a cycle ahead against the compares they replace. The window and
  // relock flags are checked once their settings have held for three cycles.
  logic [31:0] window_last;
  logic [7:0]  relock_last;
  logic        settings_same;
  logic [1:0]  settings_held;

  assign settings_same = window_last == cfg_pps_window && relock_last == cfg_pps_relock;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      settings_held <= '0;
    end else begin
      window_last <= cfg_pps_window;
      relock_last <= cfg_pps_relock;
      if (!settings_same)              settings_held <= '0;
      else if (settings_held != 2'd3) settings_held <= settings_held + 2'd1;

      if (settings_same && settings_held == 2'd3) begin
        if (window_ahead != (ticks_plus_one == cfg_pps_window))
          $error("timebase: window_ahead is %b against the compare", window_ahead);
        if (relock_due != (9'(missing_run) + 9'd1 >= 9'(cfg_pps_relock)))
          $error("timebase: relock_due is %b against the compare", relock_due);
      end

      // Lock flag against the lock and relock terms, in every cycle
      if (locked_next != (lock_now ? 1'b1 : (check_now && relock_now) ? 1'b0 : locked))
        $error("timebase: locked_next is %b against the lock and relock terms", locked_next);

      // Flat change decision against the decision in order, in every cycle
      if (state_next != (held_apply && !cmd_disarm && !grid_switch
                         && !(read_switched && state == SWITCHING) && held_passed ? state : state_n))
        $error("timebase: state_next is %0d against the decision in order", state_next);
      if (refusal_next != (held_apply && held_passed ? 4'd5 : refusal_n))
        $error("timebase: refusal_next is %0d against the decision in order", refusal_next);
      if (commit_busy_next != commit_busy_n || arm_held_next != arm_held_n
          || held_apply_next != (arm_held_n && !commit_busy_n))
        $error("timebase: commit_busy, arm_held or held_apply against the decision in order");

      // Counts and armed-second flags, in every cycle
      if (ticks_beyond && !grid_running)
        $error("timebase: ticks_beyond is set with the grid stopped");
      if (ticks_plus_one != ticks + 32'd1)
        $error("timebase: ticks_plus_one is %0d with ticks at %0d", ticks_plus_one, ticks);
      if (seconds_upcoming != (seconds_pending ? seconds_value : seconds + 32'd1))
        $error("timebase: seconds_upcoming is %0d with seconds at %0d", seconds_upcoming, seconds);
      if (held_apply != (arm_held && !commit_busy))
        $error("timebase: held_apply is %b against arm_held and commit_busy", held_apply);
      if (held_passed != (!arm_held_data[31] && {1'b0, arm_held_data[30:0]} <= seconds))
        $error("timebase: held_passed is %b against the compare", held_passed);
      if (held_before != {1'b0, arm_held_data[30:0]} - 32'd1)
        $error("timebase: held_before is %0d against the held second", held_before);
      if (reached_now != ({1'b0, armed_second} <= seconds))
        $error("timebase: reached_now is %b against the compare", reached_now);
      if (reached_after_step != (armed_before <= seconds))
        $error("timebase: reached_after_step is %b against the compare", reached_after_step);
      if (armed_by_value != ({1'b0, armed_second} <= seconds_value))
        $error("timebase: armed_by_value is %b against the compare", armed_by_value);
    end
  end

  // Legal runs against the watchdogs
  // A real answer must come before one flip of a watchdog count, which moves
  // its expiry by the count's top bit, could end the run. The lengths are
  // counted here apart from the counts, which a test may flip.
  int commit_cycles;
  int switch_cycles;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      commit_cycles <= 0;
      switch_cycles <= 0;
    end else begin
      commit_cycles <= !commit_busy ? 0 : commit_req ? 1 : commit_cycles + 1;
      switch_cycles <= state != SWITCHING || grid_switch ? 0 : switch_cycles + 1;

      if (commit_ack && commit_busy && !commit_req && commit_cycles >= 2048)
        $error("timebase: commit answered after %0d cycles", commit_cycles);
      if (read_switched && state == SWITCHING && switch_cycles >= 512 * SAMPLES)
        $error("timebase: read side switched after %0d cycles", switch_cycles);
    end
  end
`endif

endmodule
