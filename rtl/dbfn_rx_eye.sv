// Eye finder of the nine pairs of a link, shared one pair a cycle. Every tap of a sweep
// gives each pair one observation (the bit position at which 0xFF00 held on every
// checked sample, or nothing), and a run of taps closes whenever the position changes or
// the word is lost, or at tap 127. A run with both edges seen is centred on its middle,
// and a run cut at a line end 50 taps from the middle of its crossing with the
// neighbouring bit's eye. The pair states circulate in a ring through a three-stage
// update, so every request takes 11 cycles, and the results are read at rest.
module dbfn_rx_eye (
  input  logic       clk,
  input  logic       rst,

  input  logic       clear,
  input  logic       step,
  input  logic [6:0] tap,
  input  logic       data_pairs,
  input  logic [8:0] seen,
  input  logic [3:0] position [9],
  input  logic [3:0] wanted_position,

  output logic       busy,
  output logic [8:0] found,
  output logic [6:0] centre [9],
  output logic [6:0] width [9],
  output logic [3:0] found_position [9]
);

  localparam int                PAIRS     = 9;
  localparam int                LOOP      = PAIRS + 2;
  localparam int                HALF_UI   = 50;
  localparam int                MIN_SPAN  = 40;
  // Runs shorter than this are noise at an eye edge and are not remembered
  localparam int                MIN_RUN   = 4;
  localparam logic signed [9:0] FIRST_TAP = 10'sd16;
  localparam logic signed [9:0] LAST_TAP  = 10'sd111;

  typedef struct packed {
    logic       run_open;
    logic [3:0] run_position;
    logic [6:0] run_start;
    logic       last_valid;
    logic [3:0] last_position;
    logic [7:0] last_end_shifted;
    logic       cut_pending;
    logic [3:0] cut_position;
    logic [6:0] cut_end;
    logic [1:0] candidates;
    logic [1:0] wanted_runs;
    logic [6:0] centre;
    logic [6:0] width;
    logic [3:0] found_position;
  } pair_state_t;

  function automatic logic neighbour(input logic [3:0] a, input logic [3:0] b);
    return a - b == 4'd1 || b - a == 4'd1;
  endfunction

  // Requests wait here while a pass runs. A clear drops the steps before it.
  logic       clear_pending;
  logic       step_pending;
  logic [6:0] pending_tap;
  logic       pending_data;

  logic              pass_run;
  logic [3:0]        pass_count;
  logic              pass_start;
  logic              pass_step;
  logic [6:0]        pass_tap;
  logic              last_step;
  logic [6:0]        close_end;
  // The end tap one and two below, widened so that they never match below tap 0
  logic [1:0][7:0]   close_end_less;
  logic [1:0][7:0]   pending_end_less;
  logic              end_last;
  // Twice the half UI is folded in here, so every centre takes one adder
  logic [7:0]        close_end_shifted;
  logic signed [7:0] tap_shifted;

  // Observations, shifted along with the ring
  logic [8:0] input_seen;
  logic [3:0] input_position [9];
  logic [8:0] input_active;
  logic [8:0] input_frame;

  assign pass_start = (clear_pending || step_pending) && (!pass_run || pass_count == 4'(LOOP - 1));
  assign busy       = pass_run || clear_pending || step_pending || clear || step;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clear_pending     <= 1'b0;
      step_pending      <= 1'b0;
      pending_tap       <= '0;
      pending_data      <= 1'b0;
      pass_run          <= 1'b0;
      pass_count        <= '0;
      pass_step         <= 1'b0;
      pass_tap          <= '0;
      last_step         <= 1'b0;
      close_end         <= '0;
      close_end_less[0] <= 8'hFF;
      close_end_less[1] <= 8'hFE;
      end_last          <= 1'b0;
      close_end_shifted <= '0;
      tap_shifted       <= '0;
      input_seen        <= '0;
      input_active      <= '0;
      input_frame       <= '0;
      for (int p = 0; p < PAIRS; p++) input_position[p] <= '0;
    end else begin
      if (pass_run) begin
        pass_count   <= pass_count + 4'd1;
        input_seen   <= input_seen >> 1;
        input_active <= input_active >> 1;
        input_frame  <= input_frame >> 1;
        for (int p = 0; p < PAIRS; p++) input_position[p] <= p == PAIRS - 1 ? 4'd0 : input_position[p + 1];
        if (pass_count == 4'(LOOP - 1)) pass_run <= 1'b0;
      end

      if (pass_start) begin
        pass_run          <= 1'b1;
        pass_count        <= '0;
        pass_step         <= !clear_pending;
        pass_tap          <= pending_tap;
        last_step         <= pending_tap == 7'd127;
        close_end         <= pending_tap - 7'd1;
        close_end_less    <= pending_end_less;
        end_last          <= pending_tap == 7'd0;
        tap_shifted       <= 8'(pending_tap) - 8'(2 * HALF_UI);
        close_end_shifted <= 8'(pending_tap - 7'd1) + 8'(2 * HALF_UI);
        input_seen        <= seen;
        input_active      <= pending_data ? 9'h0FF : 9'h100;
        input_frame       <= 9'h100;
        for (int p = 0; p < PAIRS; p++) input_position[p] <= position[p];
        if (clear_pending) clear_pending <= 1'b0;
        else               step_pending  <= 1'b0;
      end

      if (step) begin
        step_pending <= 1'b1;
        pending_tap  <= tap;
        pending_data <= data_pairs;
      end
      if (clear) begin
        clear_pending <= 1'b1;
        step_pending  <= 1'b0;
      end
    end
  end

  // Ring of pair states. At rest pairs 0 to 7 sit in ring[0] to ring[7] and pair 8 in
  // the acceptance stage, the other two stages hold spare entries, and a pass turns the
  // loop of 11 once.
  pair_state_t [PAIRS-2:0] ring;

  // Stage one: run closing and opening, every centre and the neighbour tests
  typedef struct packed {
    pair_state_t       state;
    logic              frame;
    logic [3:0]        position;
    logic              closing;
    logic              opening;
    logic              end_here;
    logic              short_run;
    logic              pair_now;
    logic              near_high;
    logic              near_now;
    logic              near_cut;
    logic              wanted_run;
    logic              judge_both;
    logic              judge_high;
    logic              judge_low_now;
    logic              judge_low_cut;
    logic [8:0]        both_width;
    logic [6:0]        both_centre;
    logic [7:0]        high_centre;
    logic signed [9:0] low_centre_now;
    logic signed [9:0] low_centre_cut;
  } run_stage_t;

  run_stage_t run_next;
  run_stage_t run_stage;

  // Tests on the head entry alone, taken a cycle early on the entry behind it. A pass
  // starts from pair 0 in ring[0], or in ring[1] when it follows another pass directly.
  typedef struct packed {
    logic moved;
    logic short_close;
    logic short_end;
    logic start_zero;
  } head_tests_t;

  // A run is short when it ends at most two taps after its start, so the start is
  // compared with the end and the two taps below it, which are kept in registers.
  function automatic head_tests_t test_head(input logic [3:0] run_position, input logic [6:0] run_start,
                                            input logic seen_now, input logic [3:0] position_now,
                                            input logic [6:0] end_tap, input logic [1:0][7:0] end_less);
    head_tests_t tests;
    tests.moved       = !seen_now || position_now != run_position;
    tests.short_close = run_start == end_tap || {1'b0, run_start} == end_less[0] ||
                        {1'b0, run_start} == end_less[1];
    tests.short_end   = run_start > 7'(128 - MIN_RUN);
    tests.start_zero  = run_start == 7'd0;
    return tests;
  endfunction

  head_tests_t head_tests;
  logic [6:0]  pending_end;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_tests          <= '0;
      pending_end         <= 7'd127;
      pending_end_less[0] <= 8'd126;
      pending_end_less[1] <= 8'd125;
    end else begin
      if (step) begin
        pending_end         <= tap - 7'd1;
        pending_end_less[0] <= {1'b0, tap - 7'd1} - 8'd1;
        pending_end_less[1] <= {1'b0, tap - 7'd1} - 8'd2;
      end

      if (!pass_start)
        head_tests <= test_head(ring[1].run_position, ring[1].run_start, input_seen[1], input_position[1],
                                close_end, close_end_less);
      else if (pass_run)
        head_tests <= test_head(ring[1].run_position, ring[1].run_start, seen[0], position[0],
                                pending_end, pending_end_less);
      else
        head_tests <= test_head(ring[0].run_position, ring[0].run_start, seen[0], position[0],
                                pending_end, pending_end_less);
    end
  end

  always_comb begin
    pair_state_t       head;
    logic              head_step;
    logic              moved;
    logic              to_end;
    logic              start_zero;
    logic [7:0]        both_sum;
    logic [8:0]        high_sum;
    logic signed [9:0] low_sum_now;
    logic signed [9:0] low_sum_cut;

    head        = ring[0];
    head_step   = pass_step && input_active[0];
    moved       = head_tests.moved;

    // A run still open at the last tap closes there, ending at 127
    to_end      = last_step && head.run_open && !moved;

    run_next.state      = head;
    run_next.frame      = input_frame[0];
    run_next.position   = input_position[0];
    run_next.closing    = head.run_open && head_step && (moved || last_step);
    run_next.opening    = head_step && input_seen[0] && (!head.run_open || moved);
    run_next.end_here   = end_last || to_end;
    run_next.short_run  = to_end ? head_tests.short_end : head_tests.short_close;
    // A cut-low run closing now is paired with the run opening in the same step
    run_next.pair_now   = run_next.closing && !run_next.short_run && head_tests.start_zero && !run_next.end_here;
    run_next.near_high  = neighbour(head.last_position, head.run_position);
    run_next.near_now   = neighbour(head.run_position, input_position[0]);
    run_next.near_cut   = neighbour(head.cut_position, input_position[0]);
    run_next.wanted_run = head.run_position == wanted_position;

    // Kind of judgement, at most one. It is chosen here so that stage two reads one
    // flag a kind instead of the pair test, whose fan-out reaches every judged field.
    start_zero             = head.run_start == 7'd0;
    run_next.judge_both    = run_next.closing && !start_zero && !run_next.end_here;
    run_next.judge_high    = run_next.closing && !start_zero && run_next.end_here && head.last_valid &&
                             run_next.near_high;
    run_next.judge_low_now = run_next.opening && run_next.pair_now && run_next.near_now;
    run_next.judge_low_cut = run_next.opening && !run_next.pair_now && head.cut_pending && run_next.near_cut &&
                             !run_next.judge_both && !run_next.judge_high;

    both_sum    = 8'(head.run_start) + 8'(close_end);
    high_sum    = 9'(head.last_end_shifted) + 9'(head.run_start);
    low_sum_now = 10'(close_end) + 10'(tap_shifted);
    low_sum_cut = 10'(head.cut_end) + 10'(tap_shifted);

    run_next.both_width     = 9'(close_end) - 9'(head.run_start) + 9'd1;
    run_next.both_centre    = 7'(both_sum >> 1);
    run_next.high_centre    = 8'(high_sum >> 1);
    run_next.low_centre_now = low_sum_now >>> 1;
    run_next.low_centre_cut = low_sum_cut >>> 1;
  end

  // Stage two: run bookkeeping and the choice of centre
  typedef struct packed {
    pair_state_t       state;
    logic              frame;
    logic              judge;
    logic              judge_high;
    logic              judge_low;
    logic signed [9:0] judge_centre;
    logic [8:0]        both_width;
    logic [7:0]        judge_span;
    logic [3:0]        judge_position;
    logic [6:0]        run_start;
    logic [6:0]        pair_end;
  } judge_stage_t;

  judge_stage_t judge_next;
  judge_stage_t judge_stage;

  always_comb begin
    pair_state_t state;
    logic [6:0]  pair_end;

    state    = run_stage.state;
    pair_end = run_stage.judge_low_now ? close_end : state.cut_end;

    judge_next.frame          = run_stage.frame;
    judge_next.both_width     = run_stage.both_width;
    judge_next.run_start      = state.run_start;
    judge_next.pair_end       = pair_end;
    judge_next.judge          = 1'b0;
    judge_next.judge_high     = 1'b0;
    judge_next.judge_low      = 1'b0;
    judge_next.judge_centre   = '0;
    judge_next.judge_span     = '0;
    judge_next.judge_position = state.run_position;

    // Judgement of the run that ends here
    if (run_stage.judge_both) begin
      judge_next.judge        = 1'b1;
      judge_next.judge_centre = 10'(run_stage.both_centre);
      judge_next.judge_span   = 8'(run_stage.both_width);
    end else if (run_stage.judge_high) begin
      judge_next.judge        = 1'b1;
      judge_next.judge_high   = 1'b1;
      judge_next.judge_centre = 10'(run_stage.high_centre);
      judge_next.judge_span   = 8'd128 - 8'(state.run_start);
    end else if (run_stage.judge_low_now || run_stage.judge_low_cut) begin
      judge_next.judge          = 1'b1;
      judge_next.judge_low      = 1'b1;
      judge_next.judge_centre   = run_stage.judge_low_now ? run_stage.low_centre_now : run_stage.low_centre_cut;
      judge_next.judge_span     = 8'(pair_end) + 8'd1;
      judge_next.judge_position = run_stage.judge_low_now ? state.run_position : state.cut_position;
    end

    // Run bookkeeping
    if (!pass_step) begin
      state.run_open    = 1'b0;
      state.last_valid  = 1'b0;
      state.cut_pending = 1'b0;
      state.candidates  = '0;
      state.wanted_runs = '0;
    end else begin
      if (run_stage.closing) state.run_open = 1'b0;

      if (run_stage.closing && !run_stage.short_run) begin
        state.last_valid       = 1'b1;
        state.last_position    = run_stage.state.run_position;
        state.last_end_shifted = run_stage.end_here ? 8'(127 + 2 * HALF_UI) : close_end_shifted;
        if (run_stage.wanted_run && state.wanted_runs != 2'd3) state.wanted_runs = state.wanted_runs + 2'd1;
      end

      if (run_stage.opening) begin
        state.run_open     = 1'b1;
        state.run_position = run_stage.position;
        state.run_start    = pass_tap;
      end

      if (run_stage.opening) state.cut_pending = 1'b0;
      else if (run_stage.pair_now) begin
        state.cut_pending  = 1'b1;
        state.cut_position = run_stage.state.run_position;
        state.cut_end      = close_end;
      end
    end

    judge_next.state = state;
  end

  // Stage three: acceptance of the centre, and its width
  typedef struct packed {
    pair_state_t state;
    logic        accept;
    logic [6:0]  centre;
    logic [6:0]  width;
    logic [3:0]  position;
  } accept_stage_t;

  accept_stage_t accept_next;
  accept_stage_t accept_stage;

  always_comb begin
    logic [7:0] high_offset;
    logic [7:0] low_offset;
    logic [8:0] judge_width;

    high_offset = 8'(judge_stage.judge_centre - 10'(judge_stage.run_start));
    low_offset  = 8'(10'(judge_stage.pair_end) - judge_stage.judge_centre);
    judge_width = judge_stage.judge_high ? {high_offset, 1'b0} :
                  judge_stage.judge_low  ? {low_offset, 1'b0} : judge_stage.both_width;

    accept_next.state    = judge_stage.state;
    accept_next.accept   = judge_stage.judge &&
                           (judge_stage.frame || judge_stage.judge_position == wanted_position) &&
                           judge_stage.judge_span >= 8'(MIN_SPAN) &&
                           judge_stage.judge_centre >= FIRST_TAP && judge_stage.judge_centre <= LAST_TAP;
    accept_next.centre   = 7'(judge_stage.judge_centre);
    accept_next.width    = judge_width[8:7] != '0 ? 7'd127 : 7'(judge_width);
    accept_next.position = judge_stage.judge_position;
  end

  // The accepted centre is written on the way into the ring. Pair 8 rests before this
  // step, so its results are read through it.
  pair_state_t judged;

  always_comb begin
    judged = accept_stage.state;
    if (accept_stage.accept) begin
      if (judged.candidates != 2'd3) judged.candidates = judged.candidates + 2'd1;
      judged.centre         = accept_stage.centre;
      judged.width          = accept_stage.width;
      judged.found_position = accept_stage.position;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      run_stage    <= '0;
      judge_stage  <= '0;
      accept_stage <= '0;
      for (int p = 0; p < PAIRS - 1; p++) ring[p] <= '0;
    end else if (pass_run) begin
      run_stage    <= run_next;
      judge_stage  <= judge_next;
      accept_stage <= accept_next;
      for (int p = 0; p < PAIRS - 2; p++) ring[p] <= ring[p + 1];
      ring[PAIRS - 2] <= judged;
    end
  end

  pair_state_t [PAIRS-1:0] rested;

  always_comb begin
    for (int p = 0; p < PAIRS - 1; p++) rested[p] = ring[p];
    rested[PAIRS - 1] = judged;
  end

  // Results, registered to keep the ring away from the sequencer. They lag the ring by a
  // cycle, so they are valid from the second cycle after busy falls. The sequencer reads
  // them only in the state after the one that waits for busy to fall.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      found <= '0;
      for (int p = 0; p < PAIRS; p++) begin
        centre[p]         <= '0;
        width[p]          <= '0;
        found_position[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        found[p]          <= rested[p].candidates == 2'd1 && (p == PAIRS - 1 || rested[p].wanted_runs <= 2'd1);
        centre[p]         <= rested[p].centre;
        width[p]          <= rested[p].width;
        found_position[p] <= rested[p].found_position;
      end
    end
  end

`ifndef SYNTHESIS
  // Registers kept beside the logic they replace, against that logic in every cycle.
  // The top-level testbench starts every flop at a random value, so the checks wait
  // for the first reset.
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      checking <= 1'b1;
    end else if (checking) begin
      if (close_end_less[0] != {1'b0, close_end} - 8'd1 || close_end_less[1] != {1'b0, close_end} - 8'd2 ||
          pending_end_less[0] != {1'b0, pending_end} - 8'd1 || pending_end_less[1] != {1'b0, pending_end} - 8'd2)
        $error("eye: end taps below %0d and %0d out of step", close_end, pending_end);
      if (run_stage.judge_both != (run_stage.closing && run_stage.state.run_start != '0 && !run_stage.end_here) ||
          run_stage.judge_high != (run_stage.closing && run_stage.state.run_start != '0 && run_stage.end_here &&
                                   run_stage.state.last_valid && run_stage.near_high) ||
          run_stage.judge_low_now != (run_stage.opening && run_stage.pair_now && run_stage.near_now) ||
          run_stage.judge_low_cut != (run_stage.opening && !run_stage.pair_now && run_stage.state.cut_pending &&
                                      run_stage.near_cut && !run_stage.judge_both && !run_stage.judge_high))
        $error("eye: judgement kind against the run flags");
    end
  end
`endif

endmodule
