// Eye finder of one pair. It takes one observation a tap during a 0 to 127 sweep
// (the bit position at which 0xFF00 held on every checked sample, or nothing) and
// closes a run of taps whenever the position changes or the word is lost. A run
// with both edges seen is centred on its middle. A run cut at a line end is centred
// 50 taps from the middle of its crossing with the neighbouring bit's eye.
module dbfn_rx_eye (
  input  logic       clk,
  input  logic       rst,

  input  logic       clear,
  input  logic       step,
  input  logic [6:0] tap,
  input  logic       seen,
  input  logic [3:0] position,
  input  logic       finish,

  input  logic       any_position,
  input  logic [3:0] wanted_position,

  output logic       found,
  output logic [6:0] centre,
  output logic [6:0] width,
  output logic [3:0] found_position
);

  localparam int                HALF_UI   = 50;
  localparam int                MIN_SPAN  = 40;
  // Runs shorter than this are noise at an eye edge and are not remembered
  localparam int                MIN_RUN   = 4;
  localparam logic signed [9:0] FIRST_TAP = 10'sd16;
  localparam logic signed [9:0] LAST_TAP  = 10'sd111;

  // Runs
  logic       run_open;
  logic [3:0] run_position;
  logic [6:0] run_start;
  logic       last_valid;
  logic [3:0] last_position;
  logic [6:0] last_end;
  logic       cut_pending;
  logic [3:0] cut_position;
  logic [6:0] cut_end;
  logic [1:0] candidates;
  logic [1:0] wanted_runs;

  function automatic logic neighbour(input logic [3:0] a, input logic [3:0] b);
    return a - b == 4'd1 || b - a == 4'd1;
  endfunction

  // Run closing and opening in this step
  logic       closing;
  logic       opening;
  logic [6:0] close_end;
  logic       short_run;

  assign closing   = run_open && ((step && (!seen || position != run_position)) || finish);
  assign short_run = close_end - run_start < 7'(MIN_RUN - 1) && close_end >= run_start;
  assign opening   = step && seen && (!run_open || position != run_position);
  assign close_end = finish ? 7'd127 : tap - 7'd1;

  // A cut-low run closing now is paired with the run opening in the same step
  logic       pair_pending;
  logic [3:0] pair_position;
  logic [6:0] pair_end;

  always_comb begin
    pair_pending  = cut_pending;
    pair_position = cut_position;
    pair_end      = cut_end;
    if (closing && !short_run && run_start == 7'd0 && close_end != 7'd127) begin
      pair_pending  = 1'b1;
      pair_position = run_position;
      pair_end      = close_end;
    end
  end

  // Centre of the run that ends here
  logic              judge;
  logic signed [9:0] judge_centre;
  logic        [8:0] judge_width;
  logic        [7:0] judge_span;
  logic        [3:0] judge_position;

  always_comb begin
    judge          = 1'b0;
    judge_centre   = '0;
    judge_width    = '0;
    judge_span     = '0;
    judge_position = run_position;

    if (closing && run_start != 7'd0 && close_end != 7'd127) begin
      judge        = 1'b1;
      judge_centre = 10'((9'(run_start) + 9'(close_end)) >> 1);
      judge_width  = 9'(close_end) - 9'(run_start) + 9'd1;
      judge_span   = 8'(judge_width);
    end else if (closing && run_start != 7'd0 && close_end == 7'd127 && last_valid &&
                 neighbour(last_position, run_position)) begin
      judge        = 1'b1;
      judge_centre = 10'((9'(last_end) + 9'(run_start)) >> 1) + 10'(HALF_UI);
      judge_width  = 9'({judge_centre - 10'(run_start), 1'b0});
      judge_span   = 8'd128 - 8'(run_start);
    end else if (opening && pair_pending && neighbour(pair_position, position)) begin
      judge          = 1'b1;
      judge_centre   = 10'((9'(pair_end) + 9'(tap)) >> 1) - 10'(HALF_UI);
      judge_width    = 9'({10'(pair_end) - judge_centre, 1'b0});
      judge_span     = 8'(pair_end) + 8'd1;
      judge_position = pair_position;
    end
  end

  logic accept;

  assign accept = judge && (any_position || judge_position == wanted_position) &&
                  judge_span >= 8'(MIN_SPAN) &&
                  judge_centre >= FIRST_TAP && judge_centre <= LAST_TAP;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      run_open       <= 1'b0;
      run_position   <= '0;
      run_start      <= '0;
      last_valid     <= 1'b0;
      last_position  <= '0;
      last_end       <= '0;
      cut_pending    <= 1'b0;
      cut_position   <= '0;
      cut_end        <= '0;
      candidates     <= '0;
      wanted_runs    <= '0;
      centre         <= '0;
      width          <= '0;
      found_position <= '0;
    end else if (clear) begin
      run_open    <= 1'b0;
      last_valid  <= 1'b0;
      cut_pending <= 1'b0;
      candidates  <= '0;
      wanted_runs <= '0;
    end else begin
      if (closing) run_open <= 1'b0;

      if (closing && !short_run) begin
        last_valid    <= 1'b1;
        last_position <= run_position;
        last_end      <= close_end;
        if (run_position == wanted_position && wanted_runs != 2'd3) wanted_runs <= wanted_runs + 2'd1;
      end

      if (opening) begin
        run_open     <= 1'b1;
        run_position <= position;
        run_start    <= tap;
      end

      if (opening) cut_pending <= 1'b0;
      else if (closing && !short_run && run_start == 7'd0 && close_end != 7'd127) begin
        cut_pending  <= 1'b1;
        cut_position <= run_position;
        cut_end      <= close_end;
      end

      if (accept) begin
        if (candidates != 2'd3) candidates <= candidates + 2'd1;
        centre         <= 7'(judge_centre);
        width          <= judge_width > 9'd127 ? 7'd127 : 7'(judge_width);
        found_position <= judge_position;
      end
    end
  end

  assign found = candidates == 2'd1 && (any_position || wanted_runs <= 2'd1);

endmodule
