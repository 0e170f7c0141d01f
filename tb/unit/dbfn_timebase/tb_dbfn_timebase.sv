// dbfn_timebase testbench: drives the vector file and checks every output each cycle
`timescale 1ns / 1ps

// Flops that the plants flip, overridden to plant into another design
`ifndef RUNNING_COPY_A
`define RUNNING_COPY_A dut.u_running_vote.copy_a
`define RUNNING_COPY_B dut.u_running_vote.copy_b
`define RUNNING_COPY_C dut.u_running_vote.copy_c
`endif
`ifndef POSITION_COPY_A
`define POSITION_COPY_A dut.u_position_vote.copy_a
`define POSITION_COPY_B dut.u_position_vote.copy_b
`define POSITION_COPY_C dut.u_position_vote.copy_c
`endif
`ifndef COMMIT_BUSY
`define COMMIT_BUSY dut.commit_busy
`endif
`ifndef CHANGE_STATE
`define CHANGE_STATE dut.state
`endif

module tb_dbfn_timebase;

  parameter int SAMPLES = 16;
  localparam int RESET_EDGE = 20;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        phase_ref = 1'b0;
  logic        pps = 1'b0;
  logic [31:0] cfg_pps_period;
  logic [31:0] cfg_pps_window;
  logic [7:0]  cfg_pps_relock;
  logic        cmd_commit = 1'b0;
  logic        cmd_arm = 1'b0;
  logic        cmd_disarm = 1'b0;
  logic        seconds_we = 1'b0;
  logic [31:0] cmd_data = '0;
  logic        commit_ack = 1'b0;
  logic [3:0]  commit_code = '0;
  logic        read_switched = 1'b0;

  logic        grid_running;
  logic        grid_frame;
  logic        grid_block;
  logic        grid_switch;
  logic [1:0]  grid_phase;
  logic [15:0] grid_frame_count;
  logic [31:0] blk_seconds;
  logic [31:0] blk_ticks;
  logic [23:0] blk_seq;
  logic [31:0] seconds;
  logic [31:0] ticks;
  logic        pps_locked;
  logic        pps_spurious_pulse;
  logic        pps_missing_pulse;
  logic        pps_step_pulse;
  logic        commit_req;
  logic [7:0]  commit_sched_id;
  logic [1:0]  change_state;
  logic [3:0]  change_refusal;
  logic        commit_expired;
  logic        switch_expired;
  logic        grid_realigned;

  dbfn_timebase #(.SAMPLES(SAMPLES)) dut (.*);

  always #5 clk = !clk;

  // Phase reference rising with dp_clk every fourth cycle
  int edge_count = 0;
  int phase;

  always @(posedge clk) begin
    edge_count++;
    phase_ref = ((((edge_count - 1 - RESET_EDGE - phase) % 4) + 4) % 4) < 2;
  end

  // Vector fields
  localparam int FIELDS = 31;
  localparam int OUTPUTS = FIELDS - 9;
  localparam string NAMES [FIELDS] = '{
    "pps", "cmd_commit", "cmd_arm", "cmd_disarm", "seconds_we", "cmd_data", "commit_ack",
    "commit_code", "read_switched", "grid_phase", "grid_running", "grid_frame", "grid_block",
    "grid_switch", "grid_frame_count", "blk_seconds", "blk_ticks", "blk_seq", "seconds", "ticks",
    "pps_locked", "pps_spurious_pulse", "pps_missing_pulse", "pps_step_pulse", "commit_req",
    "commit_sched_id", "change_state", "change_refusal", "commit_expired", "switch_expired",
    "grid_realigned"};

  logic [31:0] field [FIELDS];
  logic [31:0] actual [OUTPUTS];

`ifdef UPSET_PLANTS
  // Planted flips, made at the start of their cycle: targets 0 to 2 the
  // grid_running copies, 3 to 5 bit `value` of the position copies,
  // 6 commit_busy set, 7 the change state XOR `value`
  int plant_cycle [$];
  int plant_target [$];
  int plant_value [$];
  int planted = 0;

  task automatic plant(input int c);
    while (plant_cycle.size() != 0 && plant_cycle[0] == c) begin
      automatic int value = plant_value[0];
      case (plant_target[0])
        0: `RUNNING_COPY_A = ~`RUNNING_COPY_A;
        1: `RUNNING_COPY_B = ~`RUNNING_COPY_B;
        2: `RUNNING_COPY_C = ~`RUNNING_COPY_C;
        3: `POSITION_COPY_A[value] = ~`POSITION_COPY_A[value];
        4: `POSITION_COPY_B[value] = ~`POSITION_COPY_B[value];
        5: `POSITION_COPY_C[value] = ~`POSITION_COPY_C[value];
        6: `COMMIT_BUSY = 1'b1;
        default: `CHANGE_STATE = `CHANGE_STATE ^ 2'(value);
      endcase
      planted++;
      void'(plant_cycle.pop_front());
      void'(plant_target.pop_front());
      void'(plant_value.pop_front());
    end
  endtask
`endif

  initial begin
    string path;
    int    fd;
    int    cycles;
    int    period;
    int    window;
    int    relock;
    int    errors = 0;
    int    plants;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors file");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    if ($fscanf(fd, "%d %d %d %d %d\n", cycles, period, window, relock, phase) != 5)
      $fatal(1, "bad header");
    cfg_pps_period = period;
    cfg_pps_window = window;
    cfg_pps_relock = 8'(relock);
    plants = 0;
`ifdef UPSET_PLANTS
    if ($value$plusargs("plants=%s", path)) begin
      int plants_fd, c, target, value;
      plants_fd = $fopen(path, "r");
      if (plants_fd == 0) $fatal(1, "cannot open %s", path);
      while ($fscanf(plants_fd, "%d %d %d", c, target, value) == 3) begin
        plant_cycle.push_back(c);
        plant_target.push_back(target);
        plant_value.push_back(value);
      end
      if (!$feof(plants_fd) || plant_cycle.size() == 0) $fatal(1, "plants file %s not parsed", path);
      plants = plant_cycle.size();
    end
`endif

    // Release reset 1 ns after the edge that begins cycle 0
    repeat (RESET_EDGE + 1) @(posedge clk);
    #1 rst = 1'b0;

    for (int c = 0; c < cycles; c++) begin
`ifdef UPSET_PLANTS
      plant(c);
`endif
      for (int i = 0; i < FIELDS; i++)
        if ($fscanf(fd, "%h", field[i]) != 1) $fatal(1, "short vector line %0d", c);
      cmd_commit    = field[1][0];
      cmd_arm       = field[2][0];
      cmd_disarm    = field[3][0];
      seconds_we    = field[4][0];
      cmd_data      = field[5];
      commit_ack    = field[6][0];
      commit_code   = field[7][3:0];
      read_switched = field[8][0];
      #4 pps = field[0][0];
      #3;
      actual = '{32'(grid_phase), 32'(grid_running), 32'(grid_frame), 32'(grid_block),
                 32'(grid_switch), 32'(grid_frame_count), blk_seconds, blk_ticks, 32'(blk_seq),
                 seconds, ticks, 32'(pps_locked), 32'(pps_spurious_pulse),
                 32'(pps_missing_pulse), 32'(pps_step_pulse), 32'(commit_req),
                 32'(commit_sched_id), 32'(change_state), 32'(change_refusal),
                 32'(commit_expired), 32'(switch_expired), 32'(grid_realigned)};
      for (int i = 0; i < OUTPUTS; i++) begin
        if (actual[i] !== field[9 + i]) begin
          errors++;
          if (errors <= 20)
            $display("cycle %0d: %s is %h, expected %h", c, NAMES[9 + i], actual[i], field[9 + i]);
        end
      end
      @(posedge clk);
      #1;
    end

`ifdef UPSET_PLANTS
    if (planted != plants) begin
      $display("%0d of %0d flips planted", planted, plants);
      errors++;
    end else if (planted != 0) begin
      $display("%0d flips planted", planted);
    end
`endif
    if (errors != 0) begin
      $display("FAIL: %0d mismatches", errors);
      $fatal(1);
    end
    $display("PASS: %0d cycles", cycles);
    $finish;
  end

endmodule
