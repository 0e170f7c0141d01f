`timescale 1ps / 1ps
// DELAYF model stepped as the deskew controller steps it, for Icarus and Verilator

module tb_dbfn_delayf;

  localparam int TAP_PS = 25;

  // Tap walk: up to 127, down to 0 and back to 64, with reversals on the way
  localparam int WALK_LENGTH = 9;
  localparam int SHUTTLES = 12;
  localparam int STEP_TOTAL = 328;

  function automatic int walk(input int index);
    case (index)
      0: return 100;
      1: return 90;
      2: return 127;
      3: return 120;
      4: return 0;
      5: return 30;
      6: return 10;
      7: return 65;
      default: return 64;
    endcase
  endfunction

  int fault;

  logic clk = 1'b0;
  always #5000 clk = !clk;

  logic       loadn = 1'b0;
  logic       move = 1'b0;
  logic       direction = 1'b0;
  logic       phase = 1'b0;
  logic       wanted = 1'b0;
  logic [6:0] count = 7'd64;
  logic [6:0] target = 7'd64;
  logic       pin = 1'b0;
  wire        delayed;

  /* verilator lint_off PINCONNECTEMPTY */
  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (64)
  ) u_delay (
    .A         (pin),
    .LOADN     (loadn),
    .MOVE      (move),
    .DIRECTION (direction),
    .Z         (delayed),
    .CFLAG     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Step engine: DIRECTION in the first cycle, MOVE and the counter in the second.
  // The planted fault sets DIRECTION in the same cycle as MOVE.
  always @(posedge clk) begin
    if (loadn) begin
      phase <= !phase;
      if (!phase) begin
        move   <= 1'b0;
        wanted <= target != count;
        if (fault == 0) direction <= target < count;
      end else begin
        move <= wanted;
        if (fault != 0 && wanted) direction <= target < count;
        if (wanted) count <= target < count ? count - 7'd1 : count + 7'd1;
      end
    end
  end

  // Counter against the model after every step
  int errors = 0;
  int steps_seen = 0;

  always @(negedge clk) begin
    if (loadn && move) begin
      steps_seen++;
      if (int'(count) != u_delay.steps) begin
        errors++;
        if (errors < 10)
          $display("ERROR step %0d toward %0d: counter %0d, DELAYF at %0d", steps_seen, target, count,
                   u_delay.steps);
      end
    end
  end

  task automatic go_to(input int tap);
    target = 7'(tap);
    @(negedge clk);
    while (count != target || wanted || move) @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  // Transport delay at rest, from a pin edge to the output edge
  task automatic check_delay();
    time start;
    pin = !pin;
    start = $time;
    @(delayed);
    if ($time - start != 64'(count) * TAP_PS) begin
      errors++;
      $display("ERROR delay %0d ps at counter %0d, expected %0d ps", $time - start, count,
               int'(count) * TAP_PS);
    end
    @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    repeat (3) @(negedge clk);
    loadn = 1'b1;
    check_delay();
    for (int i = 0; i < WALK_LENGTH; i++) begin
      go_to(walk(i));
      check_delay();
    end

    // One step each way in turn, a reversal at every step
    for (int i = 0; i < SHUTTLES; i++) begin
      go_to(i % 2 == 0 ? 65 : 64);
      check_delay();
    end

    if (u_delay.setup_errors != 0) begin
      errors++;
      $display("ERROR %0d DIRECTION changes within 1 ns of MOVE", u_delay.setup_errors);
    end
    if (steps_seen != STEP_TOTAL || u_delay.steps != 64) begin
      errors++;
      $display("ERROR %0d steps ending at %0d, expected %0d ending at 64", steps_seen, u_delay.steps,
               STEP_TOTAL);
    end
    if (errors == 0) $display("PASS %0d steps, DELAYF at %0d", steps_seen, u_delay.steps);
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
