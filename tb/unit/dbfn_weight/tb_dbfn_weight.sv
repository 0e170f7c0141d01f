// Weight lane testbench: samples every cycle, bus answers and ECC events in order

// Copies of the voted half select, overridden to plant into another design
`ifndef HALF_COPY_A
`define HALF_COPY_A dut.u_half_vote.copy_a
`endif
`ifndef HALF_COPY_B
`define HALF_COPY_B dut.u_half_vote.copy_b
`endif
`ifndef HALF_COPY_C
`define HALF_COPY_C dut.u_half_vote.copy_c
`endif

// Copies of the voted clear and switch wait flags, overridden in the same way
`ifndef CLEARING_COPY_A
`define CLEARING_COPY_A dut.u_clearing_vote.copy_a
`define CLEARING_COPY_B dut.u_clearing_vote.copy_b
`define CLEARING_COPY_C dut.u_clearing_vote.copy_c
`endif
`ifndef SHADOW_COPY_A
`define SHADOW_COPY_A dut.u_clearing_shadow_vote.copy_a
`define SHADOW_COPY_B dut.u_clearing_shadow_vote.copy_b
`define SHADOW_COPY_C dut.u_clearing_shadow_vote.copy_c
`endif
`ifndef WAIT_COPY_A
`define WAIT_COPY_A dut.u_switch_wait_vote.copy_a
`define WAIT_COPY_B dut.u_switch_wait_vote.copy_b
`define WAIT_COPY_C dut.u_switch_wait_vote.copy_c
`endif

module tb_dbfn_weight;
  localparam int LANE = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic in_frame, in_block, in_switch;
  logic [1:0] in_zero;
  logic signed [15:0] in_re, in_im;
  logic out_frame, out_block, out_switch;
  logic [1:0] out_zero;
  logic signed [15:0] out_re, out_im;
  logic tbl_we, tbl_re, tbl_rvalid, tbl_drop, shadow_ready, read_switched;
  logic [15:0] tbl_addr;
  logic [31:0] tbl_wdata, tbl_rdata;
  logic inj_we;
  logic [31:0] inj_word;
  logic ecc_corr, ecc_uncorr;
  logic [15:0] ecc_addr;

  dbfn_weight #(.LANE(LANE)) dut (.*);

  always #5 clk = !clk;

  string event_kind [$];
  logic [31:0] event_value [$];
  int event_cycle [$];
  int errors = 0;
  int waits = 0;
  int shadow_meets = 0;
  int copy_start = -1;

`ifdef UPSET_PLANTS
  // Planted flips, one copy in one row each, left in place until the next edge.
  // Targets 0 to 2 are the half select copies, 3 to 5 clearing, 6 to 8
  // clearing_shadow and 9 to 11 switch_wait.
  int plant_row [$];
  int plant_copy [$];
  int planted = 0;

  task automatic plant(input int cycle);
    while (plant_row.size() != 0 && plant_row[0] == cycle) begin
      case (plant_copy[0])
        0: `HALF_COPY_A = ~`HALF_COPY_A;
        1: `HALF_COPY_B = ~`HALF_COPY_B;
        2: `HALF_COPY_C = ~`HALF_COPY_C;
        3: `CLEARING_COPY_A = ~`CLEARING_COPY_A;
        4: `CLEARING_COPY_B = ~`CLEARING_COPY_B;
        5: `CLEARING_COPY_C = ~`CLEARING_COPY_C;
        6: `SHADOW_COPY_A = ~`SHADOW_COPY_A;
        7: `SHADOW_COPY_B = ~`SHADOW_COPY_B;
        8: `SHADOW_COPY_C = ~`SHADOW_COPY_C;
        9: `WAIT_COPY_A = ~`WAIT_COPY_A;
        10: `WAIT_COPY_B = ~`WAIT_COPY_B;
        default: `WAIT_COPY_C = ~`WAIT_COPY_C;
      endcase
      planted++;
      void'(plant_row.pop_front());
      void'(plant_copy.pop_front());
    end
  endtask
`endif

  task automatic expect_event(input string kind, input logic [31:0] value, input int cycle);
    if (event_kind.size() == 0) begin
      errors++;
      $display("FAIL cycle %0d unexpected %s %h", cycle, kind, value);
    end else begin
      if (event_kind[0] != kind || event_value[0] != value) begin
        errors++;
        $display("FAIL cycle %0d got %s %h expected %s %h", cycle, kind, value, event_kind[0], event_value[0]);
      end else if (event_cycle[0] >= 0 && event_cycle[0] != cycle) begin
        errors++;
        $display("FAIL cycle %0d got %s %h expected in cycle %0d", cycle, kind, value, event_cycle[0]);
      end
      void'(event_kind.pop_front());
      void'(event_value.pop_front());
      void'(event_cycle.pop_front());
    end
  endtask

  initial begin
    int stim, expect_fd, events_fd, trace_fd, cycle, got, last_read, when;
    logic [31:0] f [14];
    logic [15:0] e [8];
    string dir, kind, path;
    int expected_plants;
    logic [31:0] value;
    bit traffic;
`ifdef UPSET_PLANTS
    string clear_ends, shadow_ends;
    logic clearing_seen, shadow_seen;
    clear_ends = "";
    shadow_ends = "";
    clearing_seen = 1'b1;
    shadow_seen = 1'b1;
`endif

    expected_plants = 0;
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");
    stim = $fopen({dir, "/stimulus.txt"}, "r");
    expect_fd = $fopen({dir, "/expected.txt"}, "r");
    events_fd = $fopen({dir, "/events.txt"}, "r");
    if (stim == 0 || expect_fd == 0 || events_fd == 0) $fatal(1, "cannot open vectors in %s", dir);
    // Random traffic has no expected values and is only traced
    traffic = $test$plusargs("traffic");
    trace_fd = 0;
    if (traffic || $test$plusargs("trace")) begin
      trace_fd = $fopen({dir, "/trace.txt"}, "w");
      if (trace_fd == 0) $fatal(1, "cannot write the trace in %s", dir);
    end
    while ($fscanf(events_fd, "%s %h %d", kind, value, when) == 3) begin
      event_kind.push_back(kind);
      event_value.push_back(value);
      event_cycle.push_back(when);
    end
    if (!$feof(events_fd) || event_kind.size() == 0 && !traffic) $fatal(1, "events file not parsed");
`ifdef UPSET_PLANTS
    if ($value$plusargs("plants=%s", path)) begin
      int plants_fd, row, copy;
      plants_fd = $fopen(path, "r");
      if (plants_fd == 0) $fatal(1, "cannot open %s", path);
      while ($fscanf(plants_fd, "%d %d", row, copy) == 2) begin
        plant_row.push_back(row);
        plant_copy.push_back(copy);
      end
      if (!$feof(plants_fd) || plant_row.size() == 0) $fatal(1, "plants file not parsed");
      expected_plants = plant_row.size();
    end
`endif

    {in_frame, in_block, in_switch, in_zero, in_re, in_im} = '0;
    {tbl_we, tbl_re, tbl_addr, tbl_wdata, read_switched, inj_we, inj_word} = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    cycle = 0;
    last_read = -100;
    forever begin
      @(negedge clk);
      got = $fscanf(stim, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5],
                    f[6], f[7], f[8], f[9], f[10], f[11], f[12], f[13]);
      if (got != 14) break;
      got = $fscanf(expect_fd, "%h %h %h %h %h %h %h %h", e[0], e[1], e[2], e[3], e[4], e[5], e[6], e[7]);
      if (got != 8) begin
        $display("FAIL expected file short at cycle %0d", cycle);
        errors++;
        break;
      end
      {in_frame, in_block, in_switch} = {f[0][0], f[1][0], f[2][0]};
      in_zero = f[3][1:0];
      in_re = f[4][15:0];
      in_im = f[5][15:0];
      {tbl_we, tbl_re} = {f[6][0], f[7][0]};
      tbl_addr = f[8][15:0];
      tbl_wdata = f[9];
      read_switched = f[10][0];
      inj_we = f[11][0];
      inj_word = f[12];
      rst = f[13][0];
      if (tbl_re) last_read = cycle;
`ifdef UPSET_PLANTS
      plant(cycle);
`endif
      #1;

`ifdef UPSET_PLANTS
      // Cycles in which each clear ends, for the compare with a run without flips
      if (clearing_seen && !dut.clearing) clear_ends = {clear_ends, $sformatf(" %0d", cycle)};
      if (shadow_seen && !dut.clearing_shadow) shadow_ends = {shadow_ends, $sformatf(" %0d", cycle)};
      clearing_seen = dut.clearing;
      shadow_seen = dut.clearing_shadow;
`endif

      // Every output of the lane, for the cycle compare against other RTL
      if (trace_fd != 0)
        $fwrite(trace_fd, "%0d %b%b%b%b %h %h %b %h %b %b %b %b %h\n", cycle, out_frame, out_block, out_switch,
                out_zero, out_re, out_im, tbl_rvalid, tbl_rdata, tbl_drop, shadow_ready, ecc_corr, ecc_uncorr,
                ecc_addr);

      // The memory ports must never write an address that the other reads
      if (!dut.clearing && (dut.b_we && dut.b_addr == dut.a_addr || dut.a_we && dut.a_addr == dut.b_addr)) begin
        errors++;
        $display("FAIL cycle %0d port collision at %h", cycle, dut.a_addr);
      end

      // Write-backs that meet a datapath read or a shadow write
      if (dut.engine_state == 3'd5 && dut.engine_port && !dut.engine_write_ok) waits++;  // E_WRITE
      if (dut.engine_state == 3'd5 && dut.write_go) shadow_meets++;
      if (traffic) begin
        cycle++;
        continue;
      end

      if ({out_frame, out_block, out_switch, out_zero} != {e[0][0], e[1][0], e[2][0], e[3][1:0]}
          || e[7][0] && (out_re != e[4] || out_im != e[5])) begin
        errors++;
        if (errors < 10) $display("FAIL cycle %0d got %b%b%b%b %h %h expected %h %h", cycle, out_frame,
                                  out_block, out_switch, out_zero, out_re, out_im, e[4], e[5]);
      end
      if (e[6] != 16'd2 && shadow_ready != e[6][0]) begin
        errors++;
        if (errors < 10) $display("FAIL cycle %0d shadow_ready %b", cycle, shadow_ready);
      end

      // The shadow copy must be over within 1,024 cycles
      if (read_switched) copy_start = cycle;
      if (copy_start >= 0 && !dut.copy_active && cycle > copy_start + 1) begin
        $display("copy took %0d cycles", cycle - copy_start);
        if (cycle - copy_start > 1024) errors++;
        copy_start = -1;
      end

      // Every tick must find the previous visit under way
      if (dut.scrub_tick && dut.scrub_due) begin
        errors++;
        $display("FAIL cycle %0d scrub visit missed", cycle);
      end

      // The register read gives up seven cycles after the request
      if (tbl_rvalid) begin
        if (cycle - last_read > 5) begin
          errors++;
          $display("FAIL cycle %0d read answered %0d cycles after the request", cycle, cycle - last_read);
        end
        expect_event("R", tbl_rdata, cycle);
      end else if (tbl_rdata != '0) begin
        errors++;
        $display("FAIL cycle %0d rdata not zero while idle", cycle);
      end
      if (tbl_drop) expect_event("D", 32'd0, cycle);
      if (ecc_corr) expect_event("C", 32'(ecc_addr), cycle);
      if (ecc_uncorr) expect_event("U", 32'(ecc_addr), cycle);
      if (!ecc_corr && !ecc_uncorr && ecc_addr != '0) begin
        errors++;
        $display("FAIL cycle %0d ecc_addr not zero while idle", cycle);
      end
      cycle++;
    end
    if (trace_fd != 0) $fclose(trace_fd);
`ifdef UPSET_PLANTS
    if (planted != expected_plants) begin
      $display("FAIL %0d of %0d flips planted", planted, expected_plants);
      errors++;
    end else if (planted != 0) begin
      $display("%0d flips planted in the voted copies", planted);
    end
    $display("clears ended in cycles%s, shadow clears in cycles%s", clear_ends, shadow_ends);
`endif
    if (traffic) begin
      if (!$feof(stim)) $fatal(1, "unparsed stimulus line at cycle %0d", cycle);
      if (errors != 0) $fatal(1, "dbfn_weight FAILED under traffic");
      $display("%0d cycles of traffic traced, write-backs meeting a datapath read %0d, meeting a shadow write %0d",
               cycle, waits, shadow_meets);
      $finish;
    end
    if (!$feof(stim)) begin
      $display("FAIL unparsed stimulus line at cycle %0d", cycle);
      errors++;
    end
    if (event_kind.size() != 0) begin
      $display("FAIL %0d expected events never seen, next %s %h", event_kind.size(), event_kind[0],
               event_value[0]);
      errors++;
    end
    if (cycle < 1000) errors++;
    if (waits == 0 || shadow_meets == 0) begin
      $display("FAIL write-backs meeting a datapath read %0d, meeting a shadow write %0d", waits, shadow_meets);
      errors++;
    end
    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors != 0) $fatal(1, "dbfn_weight FAILED");
    $display("dbfn_weight PASSED");
    $finish;
  end
endmodule
