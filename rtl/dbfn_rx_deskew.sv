// Deskew controller of one ADC link. Every pair has a DELAYF whose tap counter lives
// here, and the board reset and the start of a pattern training load it (LOADN) back to
// tap 64. At every link start
// the frame pair is swept over all 128 taps and centred on its eye, in a fixed number
// of samples. On request a pattern training then sweeps the eight data pairs against
// 0xFF00 and keeps each one's offset from the frame pair. While idle the frame pair is
// probed on both sides of its centre, and the whole link follows its drift.
module dbfn_rx_deskew #(
  parameter int CHECK_SAMPLES = 8,
  parameter int PROBE_SAMPLES = 1024,
  parameter int FRAME_SAMPLES = 1800,
  parameter int GUARD         = 10
) (
  // ADC clock domain
  input  logic        adc_clk,
  input  logic        tap_rst,
  input  logic        logic_rst,
  input  logic [3:0]  gear [9],
  input  logic        adc_aligned,
  output logic        sweeping,
  output logic [1:0]  probe_side,
  output logic        delay_loadn,
  output logic [8:0]  delay_move,
  output logic [8:0]  delay_direction,

  // Control clock domain
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        hold,
  input  logic        override_taps,
  input  logic        train,
  input  logic        tap_write,
  input  logic [3:0]  tap_write_pair,
  input  logic [7:0]  tap_write_offset,
  input  logic        link_ready,
  input  logic        link_down,
  output logic        training_ctl,
  output logic        join_allowed,
  output logic [31:0] status,
  output logic [23:0] tap_word [9],
  output logic        irq
);

  localparam logic [15:0] FRAME_WORD    = 16'hFF00;
  localparam int          FINAL_SAMPLES = 4 * CHECK_SAMPLES;
  localparam int          PROBE_CHECK   = 4;
  localparam int          ALIGN_WAIT    = 64;
  // The first sample after a move is partly old, and the next two still hold bits
  // from before it in the gearbox and the word history.
  localparam int          FLUSH_SAMPLES = 3;
  localparam int          PATTERN_LIMIT = 6000;
  localparam int          MOVED_LIMIT   = 16;

  // ---------------------------------------------------------------------------
  // ADC clock domain
  // ---------------------------------------------------------------------------

  // Bit history, newest bit at index 0. The word matches of the four offsets are
  // found on the incoming history and registered with it, to keep the 16-bit compares
  // off the position logic.
  logic [18:0] history [9];
  logic [18:0] history_next [9];
  logic [3:0]  match [9];
  logic [3:0]  match_next [9];
  logic [1:0]  gear_count;

  always_comb begin
    for (int p = 0; p < 9; p++) begin
      history_next[p] = {history[p][14:0], gear[p][0], gear[p][1], gear[p][2], gear[p][3]};
      for (int s = 0; s < 4; s++) match_next[p][s] = history_next[p][s +: 16] == FRAME_WORD;
    end
  end

  always_ff @(posedge adc_clk or posedge tap_rst) begin
    if (tap_rst) begin
      for (int p = 0; p < 9; p++) begin
        history[p] <= '0;
        match[p]   <= '0;
      end
      gear_count <= '0;
    end else begin
      for (int p = 0; p < 9; p++) begin
        history[p] <= history_next[p];
        match[p]   <= match_next[p];
      end
      gear_count <= gear_count + 2'd1;
    end
  end

  // Word position of every pair, once a sample
  logic [8:0] window_found;
  logic [8:0] window_multiple;
  logic [3:0] window_position [9];
  logic       sample_strobe;
  logic [8:0] sample_seen;
  logic [3:0] sample_position [9];

  always_ff @(posedge adc_clk or posedge tap_rst) begin
    if (tap_rst) begin
      window_found    <= '0;
      window_multiple <= '0;
      sample_strobe   <= 1'b0;
      sample_seen     <= '0;
      for (int p = 0; p < 9; p++) begin
        window_position[p] <= '0;
        sample_position[p] <= '0;
      end
    end else begin
      sample_strobe <= gear_count == 2'd3;
      for (int p = 0; p < 9; p++) begin
        logic       carry_on;
        logic [1:0] last;
        logic       found_now;
        logic       multiple_now;
        logic [3:0] position_now;
        last = match[p][3] ? 2'd3 : match[p][2] ? 2'd2 : match[p][1] ? 2'd1 : 2'd0;

        // 0xFF00 matches at one offset of a cycle at most, and a window sees every
        // position once, so a second match in a window is at another position.
        carry_on     = gear_count != 2'd0;
        found_now    = (window_found[p] && carry_on) || match[p] != '0;
        multiple_now = (window_multiple[p] && carry_on) || (window_found[p] && carry_on && match[p] != '0);
        position_now = match[p] != '0 ? {gear_count, 2'b00} - 4'(last) : window_position[p];
        window_found[p]    <= found_now;
        window_multiple[p] <= multiple_now;
        window_position[p] <= position_now;
        if (gear_count == 2'd3) begin
          sample_seen[p]     <= found_now && !multiple_now;
          sample_position[p] <= position_now;
        end
      end
    end
  end

  // Tap counters and the step engine. DIRECTION is set in one cycle and MOVE rises
  // in the next, so a step takes two cycles. A counter steps with its own MOVE flop
  // from the same registered decision, so it and the DELAYF agree whatever reset or
  // clock stop cuts a step. The decision (step_wanted) is held for the second cycle
  // only, so it also names the pairs that move at the next edge.
  logic [6:0] taps [9];
  logic [8:0] at_target;
  logic [8:0] above_target;
  logic [6:0] taps_above [9];
  logic [6:0] taps_below [9];
  logic       step_phase;
  logic [8:0] step_wanted;
  logic       engine_enable;
  logic       settled;
  logic       tap_load;

  // A load clears the counters and holds LOADN low through their own reset, which
  // tap_load (a flop of this clock) drives for one cycle. A synchronous load would put
  // a term in front of every counter bit.
  logic counter_rst;

  assign counter_rst = tap_rst || tap_load;

  always_ff @(posedge adc_clk or posedge tap_rst) begin
    if (tap_rst) step_phase <= 1'b0;
    else         step_phase <= !step_phase;
  end

  always_ff @(posedge adc_clk or posedge counter_rst) begin
    if (counter_rst) begin
      delay_loadn     <= 1'b0;
      step_wanted     <= '0;
      delay_move      <= '0;
      delay_direction <= '0;
      for (int p = 0; p < 9; p++) begin
        taps[p]       <= 7'd64;
        taps_above[p] <= 7'd65;
        taps_below[p] <= 7'd63;
      end
    end else begin
      delay_loadn <= 1'b1;
      for (int p = 0; p < 9; p++) begin
        if (!step_phase) begin
          delay_move[p]      <= 1'b0;
          delay_direction[p] <= above_target[p];
          step_wanted[p]     <= engine_enable && delay_loadn && !at_target[p];
        end else begin
          step_wanted[p] <= 1'b0;
          delay_move[p]  <= step_wanted[p];
          if (step_wanted[p]) begin
            taps[p]       <= taps[p] + {{6{delay_direction[p]}}, 1'b1};
            taps_above[p] <= taps_above[p] + {{6{delay_direction[p]}}, 1'b1};
            taps_below[p] <= taps_below[p] + {{6{delay_direction[p]}}, 1'b1};
          end
        end
      end
    end
  end

  // Settled is predicted a cycle ahead to keep the tap compares out of the sequencer.
  // Taps move only in the second cycle of a step and requests change only in the first,
  // so while the targets hold, the next cycle is settled exactly when every pair is at
  // its target now and no step is under way. A target write blocks it for two cycles,
  // the second one for the registered wanted taps.
  logic settled_next;
  logic settled_ahead;
  logic retarget;
  logic retarget_late;

  // The at-target test of each pair is taken a cycle early on the next taps, and
  // settled_next ANDs the registered results. A target write makes them wrong for the
  // cycle after it, which retarget blocks anyway. The wanted taps change a cycle after
  // their write, so in that cycle a following data pair is compared directly instead.
  // That compare reads an inverted copy of the wanted taps, because synthesis would
  // otherwise share it with the step engine's subtractor and wait for its carry chain.
  logic [8:0] at_target_ahead;
  logic       rewanted;
  logic [7:0] wanted_reached;

  always_ff @(posedge adc_clk or posedge tap_rst) begin
    if (tap_rst) begin
      settled_ahead <= 1'b0;
      retarget_late <= 1'b0;
    end else begin
      settled_ahead <= settled_next;
      retarget_late <= retarget;
    end
  end

  assign settled = engine_enable && settled_ahead && !retarget && !retarget_late;

  // Trained values, kept across every reset but the board reset
  logic [6:0]        frame_centre;
  logic [6:0]        frame_reference;
  logic [3:0]        frame_position;
  logic signed [7:0] offsets [8];
  logic [6:0]        widths [9];

  // Wanted tap of a data pair from the frame centre and its offset. It is registered and
  // lags both by a cycle, so a training result is followed only from the cycle after its
  // offsets are written (S_DATA_FOLLOW).
  logic [6:0]        wanted_clamped [8];
  logic [6:0]        wanted_inverse [8];
  logic [6:0]        wanted_next [8];
  logic [7:0]        wanted_low;
  logic [7:0]        wanted_high;
  logic              range_alarm;
  logic              moved_alarm;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic signed [9:0] wanted;
      wanted         = 10'(frame_centre) + 10'(offsets[p]);
      wanted_low[p]  = wanted < 0;
      wanted_high[p] = wanted > 10'sd127;
      wanted_next[p] = wanted_low[p] ? 7'd0 : wanted_high[p] ? 7'd127 : 7'(wanted);
    end
  end

  always_ff @(posedge adc_clk or posedge tap_rst) begin
    if (tap_rst) begin
      range_alarm <= 1'b0;
      moved_alarm <= 1'b0;
      for (int p = 0; p < 8; p++) begin
        wanted_clamped[p] <= 7'd64;
        wanted_inverse[p] <= ~7'd64;
      end
    end else begin
      logic signed [7:0] moved;
      for (int p = 0; p < 8; p++) begin
        wanted_clamped[p] <= wanted_next[p];
        wanted_inverse[p] <= ~wanted_next[p];
      end
      range_alarm <= frame_centre == 7'd0 || frame_centre == 7'd127 || wanted_low != '0 || wanted_high != '0;
      moved        = 8'(frame_centre) - 8'(frame_reference);
      moved_alarm <= moved > $signed(8'(MOVED_LIMIT)) || moved < -$signed(8'(MOVED_LIMIT));
    end
  end

  // Requests from the control domain
  logic       start_toggle;
  logic       start_toggle_adc;
  logic       start_seen;
  logic       write_toggle;
  logic       write_toggle_adc;
  logic       write_seen;
  logic [3:0] write_pair;
  logic [7:0] write_offset;

  dbfn_sync #(.WIDTH(2)) u_sync_requests (
    .clk (adc_clk),
    .rst (tap_rst),
    .d   ({start_toggle, write_toggle}),
    .q   ({start_toggle_adc, write_toggle_adc})
  );

  // Sweep sequencer
  typedef enum logic [4:0] {
    S_START, S_WALK, S_SWEEP_MOVE, S_SWEEP_FLUSH, S_SWEEP_CHECK, S_SWEEP_NEXT,
    S_SWEEP_END, S_PICK, S_FINAL_MOVE, S_FINAL_FLUSH, S_FINAL_CHECK, S_PAD,
    S_DATA_END, S_DATA_SETTLE, S_ALIGN, S_IDLE,
    S_PROBE_MOVE, S_PROBE_FLUSH, S_PROBE_CHECK, S_PROBE_RETURN, S_PROBE_SETTLE,
    S_DATA_FOLLOW
  } sweep_state_t;

  sweep_state_t sweep_state;
  logic         data_sweep;
  logic         pattern;
  logic         pattern_wanted;
  logic [10:0]  frame_timer;
  logic [12:0]  pattern_timer;
  logic [12:0]  wait_count;
  logic         frame_due;
  logic         pattern_expired;
  logic [6:0]   sweep_tap;
  logic [5:0]   sample_count;
  logic [8:0]   tap_good;
  logic [3:0]   tap_position [9];
  logic         final_good;
  logic         frame_held;
  logic         probe_mask;
  logic [1:0]   probe_index;
  logic [1:0]   probe_mode;
  logic [1:0]   probe_pass;
  logic [6:0]   probe_tap [2];
  logic [6:0]   frame_target;
  logic [6:0]   data_target;
  logic         follow;
  // The data pairs' own follow flag, which stays set through the frame part of a
  // pattern training
  logic         data_follow;
  logic         done_toggle;
  logic         done_ok;
  logic [8:0]   done_failing;
  logic         frame_failed;
  logic         frame_fail_toggle;

  // Eye finder, shared by the nine pairs
  logic       eye_clear;
  logic       eye_step;
  logic       eye_busy;
  logic [8:0] eye_found;
  logic [6:0] eye_centre [9];
  logic [6:0] eye_width [9];
  logic [3:0] eye_position [9];

  dbfn_rx_eye u_eye (
    .clk             (adc_clk),
    .rst             (tap_rst),
    .clear           (eye_clear),
    .step            (eye_step),
    .tap             (sweep_tap),
    .data_pairs      (data_sweep),
    .seen            (tap_good),
    .position        (tap_position),
    .wanted_position (frame_position),
    .busy            (eye_busy),
    .found           (eye_found),
    .centre          (eye_centre),
    .width           (eye_width),
    .found_position  (eye_position)
  );

  // Targets of the step engine. A data pair follows the frame centre plus its offset,
  // steps with a data sweep, and otherwise stays. Each candidate is compared with the
  // taps before the choice, so the compares start from registers.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      at_target[p]    = data_follow ? wanted_clamped[p] == taps[p] : !data_sweep || data_target == taps[p];
      above_target[p] = data_follow ? wanted_clamped[p] < taps[p] : data_sweep && data_target < taps[p];
    end
    at_target[8]    = follow ? frame_centre == taps[8] : frame_target == taps[8];
    above_target[8] = follow ? frame_centre < taps[8] : frame_target < taps[8];
  end

  // The same test on the next taps, against the targets of this cycle. A stepping pair
  // is compared with its tap one above or below, kept in registers beside the tap, so
  // that no adder sits in front of the compare. The equalities are written as XOR
  // reductions, because synthesis merges an == with the < on the same operands and the
  // test would then wait for the carry chain of the step engine's compare.
  function automatic logic same_tap(input logic [6:0] a, input logic [6:0] b);
    return (a ^ b) == '0;
  endfunction

  function automatic logic next_tap_is(input logic [6:0] target, input logic [6:0] tap,
                                       input logic [6:0] above, input logic [6:0] below,
                                       input logic up, input logic down);
    return (up && same_tap(target, above)) || (down && same_tap(target, below)) ||
           (!up && !down && same_tap(target, tap));
  endfunction

  always_ff @(posedge adc_clk or posedge tap_rst) begin
    if (tap_rst) begin
      at_target_ahead <= '1;
      rewanted        <= 1'b0;
    end else begin
      logic [8:0] up;
      logic [8:0] down;
      up   = step_wanted & ~delay_direction;
      down = step_wanted & delay_direction;
      for (int p = 0; p < 8; p++)
        at_target_ahead[p] <= data_follow ? next_tap_is(wanted_clamped[p], taps[p], taps_above[p], taps_below[p],
                                                        up[p], down[p]) :
                              !data_sweep || next_tap_is(data_target, taps[p], taps_above[p], taps_below[p],
                                                         up[p], down[p]);
      at_target_ahead[8] <= next_tap_is(follow ? frame_centre : frame_target, taps[8], taps_above[8], taps_below[8],
                                        up[8], down[8]);
      rewanted           <= retarget && data_follow;
    end
  end

  always_comb
    for (int p = 0; p < 8; p++)
      wanted_reached[p] = same_tap(~wanted_inverse[p], taps[p]);

  assign settled_next = step_wanted == '0 && at_target_ahead[8] &&
                        (rewanted ? wanted_reached == '1 : at_target_ahead[7:0] == '1);

  // Probe taps, clamped to the line. Near the low end both probes go above the
  // centre (near one must pass, far one must fail), and near the high end below it.
  // They are worked out over four cycles and lag the frame centre and width. That is
  // safe because a probe starts at least PROBE_SAMPLES samples after either changed.
  logic signed [8:0] half;
  logic signed [9:0] probe_high;
  logic signed [9:0] probe_low;
  logic              probe_low_cut;
  logic              probe_high_cut;
  logic [6:0]        probe_above;
  logic [6:0]        probe_below;
  logic [6:0]        probe_far_above;
  logic [6:0]        probe_far_below;
  logic [1:0]        probe_mode_next;
  logic [6:0]        probe_near;
  logic [6:0]        probe_far;

  always_ff @(posedge adc_clk or posedge tap_rst) begin
    if (tap_rst) begin
      half            <= 9'sd2;
      probe_high      <= '0;
      probe_low       <= '0;
      probe_low_cut   <= 1'b0;
      probe_high_cut  <= 1'b0;
      probe_above     <= '0;
      probe_below     <= '0;
      probe_far_above <= '0;
      probe_far_below <= '0;
      probe_mode_next <= '0;
      probe_near      <= '0;
      probe_far       <= '0;
    end else begin
      logic signed [8:0] half_now;
      half_now    = 9'(widths[8] >> 1) - 9'(GUARD);
      half       <= half_now < 9'sd2 ? 9'sd2 : half_now;
      probe_high <= 10'(frame_centre) + 10'(half);
      probe_low  <= 10'(frame_centre) - 10'(half);

      probe_low_cut   <= probe_low < 0;
      probe_high_cut  <= probe_high > 10'sd127;
      probe_above     <= 7'(probe_high);
      probe_below     <= 7'(probe_low);
      probe_far_above <= probe_high + 10'(2 * GUARD) > 10'sd127 ? 7'd127 : 7'(probe_high + 10'(2 * GUARD));
      probe_far_below <= probe_low < 10'(2 * GUARD) ? 7'd0 : 7'(probe_low - 10'(2 * GUARD));

      if (probe_low_cut) begin
        probe_mode_next <= 2'd1;
        probe_near      <= probe_above;
        probe_far       <= probe_far_above;
      end else if (probe_high_cut) begin
        probe_mode_next <= 2'd2;
        probe_near      <= probe_below;
        probe_far       <= probe_far_below;
      end else begin
        probe_mode_next <= 2'd0;
        probe_near      <= probe_above;
        probe_far       <= probe_below;
      end
    end
  end

  // Counter compares, kept in registers beside their counters. Every clear and every
  // count of a counter sets them as the compare of the new value would, so the sequencer
  // reads a flop where it read a 13-bit compare.
  typedef struct packed {
    logic flush_last;
    logic align_end;
    logic probe_due;
  } wait_marks_t;

  // Icarus takes no named members in a parameter's pattern, so the fields go in
  // order: flush_last, align_end, probe_due.
  localparam wait_marks_t WAIT_CLEAR = {FLUSH_SAMPLES == 1, ALIGN_WAIT == 0, PROBE_SAMPLES <= 0};

  wait_marks_t wait_marks;
  wait_marks_t wait_marks_step;
  logic        frame_due_step;
  logic        pattern_expired_step;

  assign wait_marks_step.flush_last = wait_count == 13'(FLUSH_SAMPLES - 2);
  assign wait_marks_step.align_end  = wait_count == 13'(ALIGN_WAIT - 1);
  assign wait_marks_step.probe_due  = wait_count >= 13'(PROBE_SAMPLES - 1) && wait_count != '1;
  assign frame_due_step             = frame_timer >= 11'(FRAME_SAMPLES - 1) && frame_timer != '1;
  assign pattern_expired_step       = pattern_timer == 13'(PATTERN_LIMIT - 1);

  assign engine_enable = !logic_rst;

  // Sweeping is kept as a flop beside the state, so the aligner does not decode it.
  // It falls only on the way into S_ALIGN, S_IDLE or a probe, and every way back
  // leads through S_START.
  always_ff @(posedge adc_clk or posedge tap_rst) begin
    if (tap_rst) begin
      sweep_state       <= S_START;
      sweeping          <= 1'b1;
      data_sweep        <= 1'b0;
      pattern           <= 1'b0;
      pattern_wanted    <= 1'b0;
      frame_timer       <= '0;
      frame_due         <= 1'b0;
      pattern_timer     <= '0;
      pattern_expired   <= 1'b0;
      wait_count        <= '0;
      wait_marks        <= WAIT_CLEAR;
      sweep_tap         <= '0;
      sample_count      <= '0;
      tap_good          <= '0;
      final_good        <= 1'b0;
      frame_held        <= 1'b1;
      probe_index       <= '0;
      probe_mode        <= '0;
      probe_pass        <= '0;
      probe_mask        <= 1'b0;
      frame_target      <= 7'd64;
      data_target       <= 7'd64;
      follow            <= 1'b1;
      data_follow       <= 1'b1;
      eye_clear         <= 1'b0;
      eye_step          <= 1'b0;
      retarget          <= 1'b1;
      frame_centre      <= 7'd64;
      frame_reference   <= 7'd64;
      frame_position    <= '0;
      done_toggle       <= 1'b0;
      done_ok           <= 1'b0;
      done_failing      <= '0;
      frame_failed      <= 1'b0;
      frame_fail_toggle <= 1'b0;
      start_seen        <= 1'b0;
      write_seen        <= 1'b0;
      probe_tap[0]      <= '0;
      probe_tap[1]      <= '0;
      tap_load          <= 1'b0;
      for (int p = 0; p < 9; p++) begin
        tap_position[p] <= '0;
        widths[p]       <= '0;
      end
      for (int p = 0; p < 8; p++) offsets[p] <= '0;
    end else begin
      eye_clear  <= 1'b0;
      eye_step   <= 1'b0;
      retarget   <= 1'b0;
      tap_load   <= 1'b0;

      // Offset writes
      write_seen <= write_toggle_adc;
      if (write_toggle_adc != write_seen && write_pair < 4'd8) begin
        offsets[write_pair[2:0]] <= write_offset;
        retarget                 <= 1'b1;
      end

      // Train requests wait for the idle state
      start_seen <= start_toggle_adc;
      if (start_toggle_adc != start_seen) pattern_wanted <= 1'b1;

      if (sample_strobe && sweeping) begin
        frame_timer <= frame_timer + 11'd1;
        frame_due   <= frame_due_step;
      end
      if (sample_strobe && pattern && pattern_timer != '1) begin
        pattern_timer   <= pattern_timer + 13'd1;
        pattern_expired <= pattern_expired_step;
      end

      if (logic_rst) begin
        // A reset of the ADC domain ends any training and starts the link afresh.
        // The taps stay where they are.
        sweep_state    <= S_START;
        sweeping       <= 1'b1;
        pattern        <= 1'b0;
        pattern_wanted <= 1'b0;
        probe_mask     <= 1'b0;
        frame_target   <= taps[8];
        data_sweep     <= 1'b0;
        follow         <= 1'b0;
        data_follow    <= 1'b0;
        retarget       <= 1'b1;
      end else begin
        unique case (sweep_state)
          S_START: begin
            frame_timer  <= '0;
            frame_due    <= 1'b0;
            wait_count   <= '0;
            wait_marks   <= WAIT_CLEAR;
            data_sweep   <= 1'b0;
            follow       <= 1'b0;
            data_follow  <= pattern;
            probe_mask   <= 1'b0;
            frame_target <= 7'd0;
            retarget     <= 1'b1;
            eye_clear    <= 1'b1;
            sweep_state  <= S_WALK;
          end

          S_WALK: begin
            sweep_tap  <= '0;
            wait_count <= '0;
            wait_marks <= WAIT_CLEAR;
            if (settled) sweep_state <= S_SWEEP_FLUSH;
          end

          // One tap of a sweep: move, skip two samples, check CHECK_SAMPLES
          S_SWEEP_MOVE: begin
            wait_count <= '0;
            wait_marks <= WAIT_CLEAR;
            if (settled) sweep_state <= S_SWEEP_FLUSH;
          end

          S_SWEEP_FLUSH: begin
            sample_count <= '0;
            if (sample_strobe) begin
              wait_count <= wait_count + 13'd1;
              wait_marks <= wait_marks_step;
              if (wait_marks.flush_last) begin
                wait_count  <= '0;
                wait_marks  <= WAIT_CLEAR;
                sweep_state <= S_SWEEP_CHECK;
              end
            end
          end

          S_SWEEP_CHECK: begin
            if (sample_strobe) begin
              sample_count <= sample_count + 6'd1;
              for (int p = 0; p < 9; p++) begin
                if (sample_count == '0) begin
                  tap_good[p]     <= sample_seen[p];
                  tap_position[p] <= sample_position[p];
                end else if (!sample_seen[p] || sample_position[p] != tap_position[p]) begin
                  tap_good[p] <= 1'b0;
                end
              end
              if (data_sweep && (!sample_seen[8] || sample_position[8] != frame_position))
                frame_held <= 1'b0;
              if (sample_count == 6'(CHECK_SAMPLES - 1)) begin
                eye_step    <= 1'b1;
                sweep_state <= S_SWEEP_NEXT;
              end
            end
          end

          S_SWEEP_NEXT: begin
            if (sweep_tap == 7'd127) begin
              sweep_state <= S_SWEEP_END;
            end else begin
              sweep_tap <= sweep_tap + 7'd1;
              retarget  <= 1'b1;
              if (data_sweep) data_target <= sweep_tap + 7'd1;
              else            frame_target <= sweep_tap + 7'd1;
              sweep_state <= S_SWEEP_MOVE;
            end
          end

          // The eye finder closes the last runs of the sweep
          S_SWEEP_END: begin
            if (!eye_busy) begin
              if (data_sweep) sweep_state <= S_DATA_END;
              else            sweep_state <= S_PICK;
            end
          end

          // Frame centre, then a long check there
          S_PICK: begin
            final_good   <= eye_found[8];
            frame_target <= eye_found[8] ? eye_centre[8] : frame_centre;
            retarget     <= 1'b1;
            sweep_state  <= S_FINAL_MOVE;
          end

          S_FINAL_MOVE: begin
            sample_count <= '0;
            wait_count   <= '0;
            wait_marks   <= WAIT_CLEAR;
            if (settled) sweep_state <= S_FINAL_FLUSH;
          end

          S_FINAL_FLUSH: begin
            if (sample_strobe) begin
              wait_count <= wait_count + 13'd1;
              wait_marks <= wait_marks_step;
              if (wait_marks.flush_last) begin
                wait_count  <= '0;
                wait_marks  <= WAIT_CLEAR;
                sweep_state <= S_FINAL_CHECK;
              end
            end
          end

          S_FINAL_CHECK: begin
            if (sample_strobe) begin
              sample_count <= sample_count + 6'd1;
              if (!sample_seen[8] || sample_position[8] != eye_position[8]) final_good <= 1'b0;
              if (sample_count == 6'(FINAL_SAMPLES - 1)) sweep_state <= S_PAD;
            end
          end

          // Link-start training always lasts FRAME_SAMPLES samples
          S_PAD: begin
            if (frame_due) begin
              data_follow <= 1'b0;
              if (!final_good) begin
                frame_failed      <= 1'b1;
                frame_fail_toggle <= !frame_fail_toggle;
                if (pattern) begin
                  pattern      <= 1'b0;
                  done_ok      <= 1'b0;
                  done_failing <= 9'h100;
                  done_toggle  <= !done_toggle;
                end
                sweep_state <= S_START;
              end else begin
                frame_failed   <= 1'b0;
                frame_centre   <= eye_centre[8];
                retarget       <= 1'b1;
                frame_position <= eye_position[8];
                widths[8]      <= eye_width[8];
                if (pattern) begin
                  data_sweep  <= 1'b1;
                  frame_held  <= 1'b1;
                  sweep_tap   <= '0;
                  data_target <= 7'd0;
                  eye_clear   <= 1'b1;
                  sweep_state <= S_WALK;
                end else begin
                  follow      <= 1'b1;
                  data_follow <= 1'b1;
                  wait_count  <= '0;
                  wait_marks  <= WAIT_CLEAR;
                  sweeping    <= 1'b0;
                  sweep_state <= S_ALIGN;
                end
              end
            end
          end

          // Pattern training result. Offsets change only when every pair passed.
          S_DATA_END: begin
            done_failing <= {!frame_held, ~eye_found[7:0]};
            done_ok      <= frame_held && eye_found[7:0] == 8'hFF;
            for (int p = 0; p < 8; p++) if (eye_found[p]) widths[p] <= eye_width[p];
            if (frame_held && eye_found[7:0] == 8'hFF) begin
              for (int p = 0; p < 8; p++) offsets[p] <= 8'(eye_centre[p]) - 8'(frame_centre);
              frame_reference <= frame_centre;
            end
            data_sweep  <= 1'b0;
            retarget    <= 1'b1;
            sweep_state <= S_DATA_FOLLOW;
          end

          S_DATA_FOLLOW: begin
            follow      <= 1'b1;
            data_follow <= 1'b1;
            retarget    <= 1'b1;
            sweep_state <= S_DATA_SETTLE;
          end

          // The result is reported once every pair sits at its new tap
          S_DATA_SETTLE: begin
            if (settled) begin
              pattern     <= 1'b0;
              done_toggle <= !done_toggle;
              wait_count  <= '0;
              wait_marks  <= WAIT_CLEAR;
              sweeping    <= 1'b0;
              sweep_state <= S_IDLE;
            end
          end

          // After a link-start training the aligner gets ALIGN_WAIT samples to confirm
          S_ALIGN: begin
            if (sample_strobe) begin
              wait_count <= wait_count + 13'd1;
              wait_marks <= wait_marks_step;
            end
            if (adc_aligned || wait_marks.align_end) begin
              wait_count  <= '0;
              wait_marks  <= WAIT_CLEAR;
              sweep_state <= S_IDLE;
            end
          end

          S_IDLE: begin
            follow <= 1'b1;
            data_follow <= 1'b1;
            if (sample_strobe) begin
              wait_count <= wait_count + 13'd1;
              wait_marks <= wait_marks_step;
            end
            // A pattern training first loads every DELAYF and its counter with tap 64,
            // so a counter that an upset moved away from its DELAYF agrees again. The
            // data pairs step back to their taps while the frame pair trains, which keeps
            // the data sweep and its timing as they were without the load.
            if (pattern_wanted) begin
              tap_load        <= 1'b1;
              pattern_wanted  <= 1'b0;
              pattern         <= 1'b1;
              pattern_timer   <= '0;
              pattern_expired <= 1'b0;
              sweeping        <= 1'b1;
              sweep_state     <= S_START;
            end else if (wait_marks.probe_due) begin
              wait_count   <= '0;
              wait_marks   <= WAIT_CLEAR;
              probe_index  <= '0;
              probe_pass   <= '0;
              probe_mask   <= 1'b1;
              follow       <= 1'b0;
              data_follow  <= 1'b0;
              probe_mode   <= probe_mode_next;
              probe_tap[0] <= probe_near;
              probe_tap[1] <= probe_far;
              frame_target <= frame_centre;
              data_target  <= frame_centre;
              retarget     <= 1'b1;
              sweep_state  <= S_PROBE_MOVE;
            end
          end

          // Drift tracking on the frame pair alone
          S_PROBE_MOVE: begin
            frame_target <= probe_tap[probe_index[0]];
            if (frame_target != probe_tap[probe_index[0]]) retarget <= 1'b1;
            sample_count <= '0;
            wait_count   <= '0;
            wait_marks   <= WAIT_CLEAR;
            if (frame_target == probe_tap[probe_index[0]] && settled) sweep_state <= S_PROBE_FLUSH;
          end

          S_PROBE_FLUSH: begin
            if (sample_strobe) begin
              wait_count <= wait_count + 13'd1;
              wait_marks <= wait_marks_step;
              if (wait_marks.flush_last) begin
                wait_count  <= '0;
                wait_marks  <= WAIT_CLEAR;
                probe_pass[probe_index[0]] <= 1'b1;
                sweep_state <= S_PROBE_CHECK;
              end
            end
          end

          S_PROBE_CHECK: begin
            if (sample_strobe) begin
              sample_count <= sample_count + 6'd1;
              if (!sample_seen[8] || sample_position[8] != frame_position)
                probe_pass[probe_index[0]] <= 1'b0;
              if (sample_count == 6'(PROBE_CHECK - 1)) begin
                probe_index <= probe_index + 2'd1;
                if (probe_index == 2'd0) sweep_state <= S_PROBE_MOVE;
                else                     sweep_state <= S_PROBE_RETURN;
              end
            end
          end

          S_PROBE_RETURN: begin
            // Normal mode: probe 0 above, probe 1 below; the centre moves toward the
            // side that passed. Clamped modes: probe 0 near, probe 1 far.
            unique case (probe_mode)
              2'd1: begin
                if (probe_pass[1])      frame_centre <= frame_centre == 7'd127 ? frame_centre : frame_centre + 7'd1;
                else if (!probe_pass[0]) frame_centre <= frame_centre == 7'd0 ? frame_centre : frame_centre - 7'd1;
              end
              2'd2: begin
                if (probe_pass[1])      frame_centre <= frame_centre == 7'd0 ? frame_centre : frame_centre - 7'd1;
                else if (!probe_pass[0]) frame_centre <= frame_centre == 7'd127 ? frame_centre : frame_centre + 7'd1;
              end
              default: begin
                if (!probe_pass[0] && probe_pass[1])
                  frame_centre <= frame_centre == 7'd0 ? frame_centre : frame_centre - 7'd1;
                else if (probe_pass[0] && !probe_pass[1])
                  frame_centre <= frame_centre == 7'd127 ? frame_centre : frame_centre + 7'd1;
              end
            endcase
            follow      <= 1'b1;
            data_follow <= 1'b1;
            retarget    <= 1'b1;
            wait_count  <= '0;
            wait_marks  <= WAIT_CLEAR;
            sweep_state <= S_PROBE_SETTLE;
          end

          // The mask stays up two samples past the last move back
          S_PROBE_SETTLE: begin
            if (!settled) begin
              wait_count <= '0;
              wait_marks <= WAIT_CLEAR;
            end else if (sample_strobe) begin
              wait_count <= wait_count + 13'd1;
              wait_marks <= wait_marks_step;
            end
            if (settled && sample_strobe && wait_marks.flush_last) begin
              probe_mask  <= 1'b0;
              wait_count  <= '0;
              wait_marks  <= WAIT_CLEAR;
              sweep_state <= S_IDLE;
            end
          end

          default: begin
            sweeping    <= 1'b1;
            sweep_state <= S_START;
          end
        endcase

        // Watchdog of a pattern training
        if (pattern && pattern_expired) begin
          pattern      <= 1'b0;
          data_follow  <= 1'b0;
          done_ok      <= 1'b0;
          done_failing <= 9'h1FF;
          done_toggle  <= !done_toggle;
          data_sweep   <= 1'b0;
          retarget     <= 1'b1;
          sweeping     <= 1'b1;
          sweep_state  <= S_START;
        end
      end
    end
  end

  // Levels and the tap mirror for the control domain. The mirror sends one pair at a
  // time and waits for the acknowledge, so each word is stable while it crosses.
  logic [3:0]  mirror_pair;
  logic [25:0] mirror_word;
  logic        mirror_toggle;
  logic        mirror_ack_adc;
  logic        mirror_ack;
  logic        training_adc;
  logic [6:0]  frame_tap_shown;

  assign training_adc = sweeping || sweep_state == S_ALIGN || pattern || pattern_wanted;

  // The frame pair is shown at its tracked centre while a probe has it away, so a read
  // does not depend on where a probe happens to be. The data pairs stay put during a
  // probe and need no such care.
  always_ff @(posedge adc_clk or posedge tap_rst) begin
    if (tap_rst) frame_tap_shown <= 7'd64;
    else         frame_tap_shown <= probe_mask ? frame_centre : taps[8];
  end

  // Side of the centre that a probe has the frame pair on, above (bit 1, later
  // bits) or below (bit 0, earlier bits), for the receive core's frame check
  always_ff @(posedge adc_clk or posedge tap_rst) begin
    if (tap_rst) probe_side <= 2'b00;
    else         probe_side <= {probe_mask && taps[8] > frame_centre, probe_mask && taps[8] < frame_centre};
  end

  always_ff @(posedge adc_clk or posedge tap_rst) begin
    if (tap_rst) begin
      mirror_pair     <= '0;
      mirror_word     <= {4'd0, 7'd64, 7'd0, 8'd0};
      mirror_toggle   <= 1'b0;
    end else if (mirror_ack_adc == mirror_toggle) begin
      mirror_word   <= {mirror_pair, mirror_pair == 4'd8 ? frame_tap_shown : taps[mirror_pair],
                        widths[mirror_pair], mirror_pair == 4'd8 ? 8'd0 : offsets[mirror_pair[2:0]]};
      mirror_toggle <= !mirror_toggle;
      mirror_pair   <= mirror_pair == 4'd8 ? 4'd0 : mirror_pair + 4'd1;
    end
  end

  dbfn_sync #(.WIDTH(1)) u_sync_mirror_ack (
    .clk (adc_clk),
    .rst (tap_rst),
    .d   (mirror_ack),
    .q   (mirror_ack_adc)
  );

  // ---------------------------------------------------------------------------
  // Control clock domain
  // ---------------------------------------------------------------------------

  logic       training_sync;
  logic       data_sweep_ctl;
  logic       range_ctl;
  logic       moved_ctl;
  logic       frame_failed_ctl;
  logic       done_toggle_ctl;
  logic       frame_toggle_ctl;
  logic       mirror_toggle_ctl;

  dbfn_sync #(.WIDTH(8)) u_sync_levels (
    .clk (ctl_clk),
    .rst (ctl_rst),
    .d   ({training_adc, data_sweep, range_alarm, moved_alarm, frame_failed, done_toggle,
           frame_fail_toggle, mirror_toggle}),
    .q   ({training_sync, data_sweep_ctl, range_ctl, moved_ctl, frame_failed_ctl, done_toggle_ctl,
           frame_toggle_ctl, mirror_toggle_ctl})
  );

  assign training_ctl = training_sync;

  // Tap mirror
  logic [6:0] mirror_tap [9];
  logic [6:0] mirror_width [9];
  logic [7:0] mirror_offset [9];

  always_ff @(posedge ctl_clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      mirror_ack <= 1'b0;
      for (int p = 0; p < 9; p++) begin
        mirror_tap[p]    <= 7'd64;
        mirror_width[p]  <= '0;
        mirror_offset[p] <= '0;
      end
    end else if (mirror_toggle_ctl != mirror_ack) begin
      mirror_ack <= mirror_toggle_ctl;
      for (int p = 0; p < 9; p++) begin
        if (mirror_word[25:22] == 4'(p)) begin
          mirror_tap[p]    <= mirror_word[21:15];
          mirror_width[p]  <= mirror_word[14:8];
          mirror_offset[p] <= mirror_word[7:0];
        end
      end
    end
  end

  always_comb
    for (int p = 0; p < 9; p++)
      tap_word[p] = {mirror_offset[p], 1'b0, mirror_width[p], 1'b0, mirror_tap[p]};

  // Train requests. One is taken only while the link is held, and it starts once the
  // link has left and is aligned again.
  logic [1:0] state;
  logic [8:0] failing;
  logic       pending;
  logic       running;
  logic       done_seen;
  logic       frame_seen;
  logic [3:0] alarm_before;
  logic [3:0] alarm_now;

  always_ff @(posedge ctl_clk or posedge ctl_rst) begin
    if (ctl_rst) begin
      state        <= 2'd0;
      failing      <= '0;
      pending      <= 1'b0;
      running      <= 1'b0;
      start_toggle <= 1'b0;
      done_seen    <= 1'b0;
      frame_seen   <= 1'b0;
      write_toggle <= 1'b0;
      write_pair   <= '0;
      write_offset <= '0;
      alarm_before <= '0;
    end else begin
      done_seen    <= done_toggle_ctl;
      frame_seen   <= frame_toggle_ctl;
      alarm_before <= alarm_now;

      if (tap_write) begin
        write_pair   <= tap_write_pair;
        write_offset <= tap_write_offset;
        write_toggle <= !write_toggle;
      end

      if (train && hold && !pending && !running) begin
        state   <= 2'd1;
        pending <= 1'b1;
      end else if (pending && link_ready && !training_sync && !link_down) begin
        pending      <= 1'b0;
        running      <= 1'b1;
        start_toggle <= !start_toggle;
      end else if (running && done_toggle_ctl != done_seen) begin
        running <= 1'b0;
        state   <= done_ok ? 2'd2 : 2'd3;
        failing <= done_failing;
      end else if (running && link_down) begin
        running <= 1'b0;
        state   <= 2'd3;
        failing <= data_sweep_ctl ? 9'h0FF : 9'h1FF;
      end
    end
  end

  // Each alarm interrupts when it rises, even while another one stands. A failed link
  // can still join by override, and its line-end alarm must not hide behind the failure.
  assign alarm_now    = {state == 2'd3, range_ctl, moved_ctl, frame_failed_ctl};
  assign irq          = |(alarm_now & ~alarm_before) || (frame_toggle_ctl != frame_seen);
  assign join_allowed = !hold && (override_taps || state == 2'd2);
  assign status       = {1'b0, mirror_tap[8], 7'd0, failing[8] || frame_failed_ctl, failing[7:0],
                         2'b00, moved_ctl, range_ctl, 2'b00, state};

`ifndef SYNTHESIS
  // Registers kept beside the logic they replace, against that logic in every cycle.
  // The top-level testbench starts every flop at a random value, so the checks wait
  // for the first reset.
  logic checking;

  initial checking = 1'b0;

  function automatic logic sweep_group(input sweep_state_t now);
    return now == S_START || now == S_WALK || now == S_SWEEP_MOVE || now == S_SWEEP_FLUSH ||
           now == S_SWEEP_CHECK || now == S_SWEEP_NEXT || now == S_SWEEP_END || now == S_PICK ||
           now == S_FINAL_MOVE || now == S_FINAL_FLUSH || now == S_FINAL_CHECK || now == S_PAD ||
           now == S_DATA_END || now == S_DATA_FOLLOW || now == S_DATA_SETTLE;
  endfunction

  always @(posedge adc_clk or posedge tap_rst) begin
    if (tap_rst) begin
      checking <= 1'b1;
    end else if (checking) begin
      if (sweeping != sweep_group(sweep_state))
        $error("deskew: sweeping is %b in state %0d", sweeping, sweep_state);
    end
  end
`endif

endmodule
