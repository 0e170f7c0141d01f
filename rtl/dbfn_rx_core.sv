// Receive fabric of one ADC link: word alignment, frame check, FIFO and grid read.
// The aligner looks for 0xFF00 on the frame pair at all 16 bit offsets, confirms it
// on eight samples and then writes every sample into the FIFO, checking the frame
// word each time. The datapath side reads one sample at the read point of every grid
// sample, zeroes the link while it is lost and rejoins only at a block boundary, and
// only while deskew allows it. A leave request drops the link at the next block
// boundary as if it were lost, so the edge-clock sequence reruns and the link rejoins
// as after a lost clock. A joined link also drops at once when a read finds more than
// one sample waiting or when its read point changes, and restarts in the same way.
module dbfn_rx_core #(
  parameter int FIFO_ADDR_WIDTH = 3
) (
  // ADC clock domain
  input  logic          adc_clk,
  input  logic          adc_rst,
  input  logic [3:0]    gear_data [8],
  input  logic [3:0]    gear_frame,
  input  logic          sweeping,
  input  logic [1:0]    probe_side,
  output logic          adc_aligned,

  // Datapath domain
  input  logic          dp_clk,
  input  logic          dp_rst,
  input  logic          fifo_rd_rst,
  input  logic          grid_running,
  input  logic [1:0]    grid_phase,
  input  logic          grid_frame,
  input  logic          grid_block,
  input  logic [1:0]    read_point,
  input  logic          clock_lost,
  input  logic          restart_done,
  input  logic          leave,
  input  logic          join_allowed,
  output logic          restart_needed,
  output logic          link_ready,

  output logic [7:0]    out_re [2],
  output logic [7:0]    out_im [2],
  output logic [1:0]    out_zero,

  output logic          rx_lost,
  output logic          rx_aligned,
  output logic          rx_alarm,
  output logic [1:0]    rx_arrival_phase,
  output logic [3:0]    rx_bit_offset,
  output logic [15:0]   lost_first_frame,
  output logic [15:0]   lost_last_frame,
  output logic          fill_mismatch
);

  localparam logic [15:0] FRAME_WORD = 16'hFF00;
  // A probe moves the frame pair by up to a bit against the data, later above
  // the centre and earlier below it, so each transition of its word may show a
  // bit late or a bit early. The compare on that side leaves out the bit that
  // can then change. A dropout always brings the bits two or more early, which
  // fails on either side.
  localparam logic [15:0] LATE_MASK  = 16'h7F7F;
  localparam logic [15:0] EARLY_MASK = 16'hFEFE;
  localparam int CONFIRM_SAMPLES = 8;

  typedef enum logic [1:0] {HUNT, CONFIRM, ALIGNED, FAILED} align_state_t;

  // Bit history, newest bit at index 0. The frame word matches at the four shifts are
  // found on the incoming history and registered with it, to keep the 16-bit compares
  // off the aligner.
  logic [18:0] data_history [8];
  logic [14:0] frame_history;
  logic [18:0] frame_history_next;
  logic [3:0]  frame_match;
  logic [3:0]  frame_late;
  logic [3:0]  frame_early;
  logic [1:0]  gear_count;

  assign frame_history_next = {frame_history, gear_frame[0], gear_frame[1], gear_frame[2], gear_frame[3]};

  always_ff @(posedge adc_clk or posedge adc_rst) begin
    if (adc_rst) begin
      for (int p = 0; p < 8; p++) data_history[p] <= '0;
      frame_history <= '0;
      frame_match   <= '0;
      frame_late    <= '0;
      frame_early   <= '0;
      gear_count    <= '0;
    end else begin
      for (int p = 0; p < 8; p++)
        data_history[p] <= {data_history[p][14:0], gear_data[p][0], gear_data[p][1],
                            gear_data[p][2], gear_data[p][3]};
      frame_history <= frame_history_next[14:0];
      for (int s = 0; s < 4; s++) begin
        frame_match[s] <= frame_history_next[s +: 16] == FRAME_WORD;
        frame_late[s]  <= (frame_history_next[s +: 16] & LATE_MASK) == (FRAME_WORD & LATE_MASK);
        frame_early[s] <= (frame_history_next[s +: 16] & EARLY_MASK) == (FRAME_WORD & EARLY_MASK);
      end
      gear_count    <= gear_count + 1'b1;
    end
  end

  // Aligner
  align_state_t align_state;
  logic [1:0]   align_shift;
  logic [1:0]   align_slot;
  logic [2:0]   confirm_count;
  logic         sample_cycle;
  logic         sample_match;
  logic         sample_kept;

  assign sample_cycle = gear_count == align_slot;
  assign sample_match = frame_match[align_shift];
  assign sample_kept  = sample_match || (probe_side[1] && frame_late[align_shift])
                        || (probe_side[0] && frame_early[align_shift]);

  always_ff @(posedge adc_clk or posedge adc_rst) begin
    if (adc_rst) begin
      align_state   <= HUNT;
      align_shift   <= '0;
      align_slot    <= '0;
      confirm_count <= '0;
    end else begin
      // A sweep holds the aligner where it is, and a hunt waits for the sweep to end.
      if (sweeping && align_state != ALIGNED) begin
        align_state   <= HUNT;
        confirm_count <= '0;
      end else unique case (align_state)
        HUNT: begin
          confirm_count <= '0;
          for (int s = 3; s >= 0; s--) begin
            if (frame_match[s]) begin
              align_shift <= 2'(s);
              align_slot  <= gear_count;
              align_state <= CONFIRM;
            end
          end
        end
        CONFIRM: begin
          if (sample_cycle) begin
            if (!sample_match) align_state <= HUNT;
            else if (confirm_count == 3'(CONFIRM_SAMPLES - 1)) align_state <= ALIGNED;
            else confirm_count <= confirm_count + 1'b1;
          end
        end
        ALIGNED: begin
          if (sample_cycle && !sample_kept && !sweeping) align_state <= FAILED;
        end
        FAILED: ;
      endcase
    end
  end

  assign adc_aligned = align_state == ALIGNED;

  // FIFO write, one sample every four cycles
  logic         write_enable;
  logic [127:0] write_word;

  always_ff @(posedge adc_clk or posedge adc_rst) begin
    if (adc_rst) begin
      write_enable <= 1'b0;
      write_word   <= '0;
    end else begin
      write_enable <= adc_aligned && sample_cycle && sample_kept;
      for (int p = 0; p < 8; p++) write_word[16*p +: 16] <= data_history[p][{3'd0, align_shift} +: 16];
    end
  end

  logic [127:0]              read_word;
  logic                      read_enable;
  logic                      read_empty;
  logic [FIFO_ADDR_WIDTH:0]  read_level;

  // The write side has no use for its flags, because a full FIFO only drops samples
  // that the read side would flush anyway.
  /* verilator lint_off PINCONNECTEMPTY */
  dbfn_async_fifo #(
    .WIDTH      (128),
    .ADDR_WIDTH (FIFO_ADDR_WIDTH)
  ) u_fifo (
    .wr_clk   (adc_clk),
    .wr_rst   (adc_rst),
    .wr_en    (write_enable),
    .wr_data  (write_word),
    .wr_full  (),
    .wr_level (),
    .rd_clk   (dp_clk),
    .rd_rst   (fifo_rd_rst),
    .rd_en    (read_enable),
    .rd_data  (read_word),
    .rd_empty (read_empty),
    .rd_level (read_level),
    .rd_fill_ok ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Status crossings
  logic aligned_dp;

  dbfn_sync u_sync_aligned (
    .clk (dp_clk),
    .rst (dp_rst),
    .d   (adc_aligned),
    .q   (aligned_dp)
  );

  logic [1:0] shift_dp;
  logic [1:0] slot_dp;

  // Offset fields are static while aligned_dp is high, so a plain two-flop copy is safe.
  dbfn_sync #(.WIDTH(4)) u_sync_offset (
    .clk (dp_clk),
    .rst (dp_rst),
    .d   ({align_slot, align_shift}),
    .q   ({slot_dp, shift_dp})
  );

  // Grid inputs, registered once
  logic       running;
  logic [1:0] phase;
  logic       frame_marker;
  logic       block_marker;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      running      <= 1'b0;
      phase        <= '0;
      frame_marker <= 1'b0;
      block_marker <= 1'b0;
    end else begin
      running      <= grid_running;
      phase        <= grid_phase;
      frame_marker <= grid_frame;
      block_marker <= grid_block;
    end
  end

  // Grid frame number and block start of the current sample
  logic [15:0] frame_count;
  logic [15:0] frame_now;
  logic        block_seen;
  logic        block_now;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      frame_count <= '1;
      block_seen  <= 1'b0;
    end else begin
      if (frame_marker) frame_count <= frame_count + 1'b1;
      if (phase == 2'd0) block_seen <= block_marker;
    end
  end

  assign frame_now = frame_marker ? frame_count + 1'b1 : frame_count;
  assign block_now = phase == 2'd0 ? block_marker : block_seen;

  // Read point, decided a cycle ahead from the grid inputs so it leaves a flop
  logic read_now;
  logic joined;
  logic join_now;
  logic dry_now;
  logic loss_now;
  logic flush_now;
  logic leave_pending;
  logic leave_now;
  logic sample_zero;
  logic point_changed;
  logic fill_wrong;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) read_now <= 1'b0;
    else        read_now <= grid_running && grid_phase == read_point;
  end

  assign leave_now = leave_pending && read_now && block_now;
  assign dry_now   = read_now && read_empty;
  // A failed frame check stops the writes, so the link drops at the first dry
  // read, which is the first sample not delivered whole. The aligner's flag is
  // not taken as a loss, because it can cross before the read of the last good
  // sample.
  assign loss_now  = joined && (dry_now || clock_lost || leave_now || point_changed || fill_wrong);
  assign join_now  = !joined && read_now && block_now && !read_empty && aligned_dp &&
                     !clock_lost && !restart_needed && !leave_pending && join_allowed && !point_changed;
  assign flush_now = !joined && read_level > 1;

  assign read_enable = (read_now && !read_empty) || flush_now;
  assign link_ready  = !joined && aligned_dp && !restart_needed && !leave_pending;
  assign sample_zero = !(join_now || (joined && !loss_now));

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      joined         <= 1'b0;
      restart_needed <= 1'b0;
      leave_pending  <= 1'b0;
    end else begin
      if (loss_now) joined <= 1'b0;
      else if (join_now) joined <= 1'b1;

      if (loss_now || leave_now) restart_needed <= 1'b1;
      else if (restart_done) restart_needed <= 1'b0;

      if (leave) leave_pending <= 1'b1;
      else if (leave_now) leave_pending <= 1'b0;
    end
  end

  // Fill check. With the arrival one or two cycles ahead of the read, exactly one sample
  // waits at every read, and the alarm covers the other two arrival phases. A second
  // waiting sample on two reads running means the link runs a sample late, so it is
  // dropped in the cycle after the second read. One such read alone is a flipped
  // synchronizer flop and is let pass. A read point change is taken as a restart too,
  // because in the cycle that decides a read it can skip the read or make a second one.
  logic [1:0] read_point_seen;
  logic       fill_high;
  logic       fill_high_now;

  assign fill_high_now = joined && !rx_alarm && read_level > 1 && !point_changed;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      read_point_seen <= '0;
      point_changed   <= 1'b0;
      fill_high       <= 1'b0;
      fill_wrong      <= 1'b0;
      fill_mismatch   <= 1'b0;
    end else begin
      read_point_seen <= read_point;
      point_changed   <= read_point != read_point_seen;
      if (read_now) fill_high <= fill_high_now;
      fill_wrong      <= read_now && fill_high_now && fill_high;
      fill_mismatch   <= joined && fill_wrong;
    end
  end

  // Sample hold and output stage
  logic [127:0] hold_word;
  logic         hold_zero;
  logic [127:0] stage_word;
  logic         stage_zero;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      hold_word  <= '0;
      hold_zero  <= 1'b0;
      stage_word <= '0;
      stage_zero <= 1'b0;
    end else begin
      if (read_now) begin
        hold_word <= read_word;
        hold_zero <= sample_zero;
      end

      // With the read point at phase 3 the new sample bypasses the hold register.
      if (phase == 2'd3) begin
        stage_word <= read_now ? read_word : hold_word;
        stage_zero <= read_now ? sample_zero : hold_zero;
      end
    end
  end

  // Lane outputs, element 4L + phase
  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      for (int lane = 0; lane < 2; lane++) begin
        out_re[lane] <= '0;
        out_im[lane] <= '0;
      end
      out_zero <= '0;
    end else begin
      // Zeroed samples are cleared here, on 32 bits rather than on the 128-bit read word
      for (int lane = 0; lane < 2; lane++) begin
        out_re[lane] <= stage_zero ? '0 : stage_word[16*(4*lane + int'(phase)) + 8 +: 8];
        out_im[lane] <= stage_zero ? '0 : stage_word[16*(4*lane + int'(phase)) +: 8];
      end
      out_zero <= {2{stage_zero}};
    end
  end

  // Arrival phase, from the grid phase at which the synchronized write pointer moved
  logic [FIFO_ADDR_WIDTH:0] level_before;
  logic                     popped_before;
  logic                     arrived;

  assign arrived = read_level != level_before - (FIFO_ADDR_WIDTH + 1)'(popped_before);

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      level_before     <= '0;
      popped_before    <= 1'b0;
      rx_arrival_phase <= '0;
    end else begin
      level_before  <= read_level;
      popped_before <= read_enable;
      if (arrived) rx_arrival_phase <= phase;
    end
  end

  // Status
  // The zero-frame record is taken a cycle after the read, from registered
  // copies, because the registers that hold it sit beside the register file.
  logic [1:0]  lead;
  logic        zero_before;
  logic        record_read;
  logic        record_zero;
  logic [15:0] record_frame;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      record_read  <= 1'b0;
      record_zero  <= 1'b0;
      record_frame <= '0;
    end else begin
      record_read  <= read_now;
      record_zero  <= sample_zero;
      record_frame <= frame_now;
    end
  end

  assign lead = read_point - rx_arrival_phase;

  always_ff @(posedge dp_clk or posedge dp_rst) begin
    if (dp_rst) begin
      rx_lost          <= 1'b0;
      rx_aligned       <= 1'b0;
      rx_alarm         <= 1'b0;
      rx_bit_offset    <= '0;
      lost_first_frame <= '0;
      lost_last_frame  <= '0;
      zero_before      <= 1'b0;
    end else begin
      rx_lost    <= running && !joined;
      rx_aligned <= aligned_dp;
      // An arrival in the read cycle or the one after it can move by a sample.
      rx_alarm   <= aligned_dp && (lead == 2'd0 || lead == 2'd3);
      if (aligned_dp) rx_bit_offset <= {slot_dp, shift_dp};

      if (record_read) begin
        zero_before <= record_zero;
        if (record_zero) begin
          if (!zero_before) lost_first_frame <= record_frame;
          lost_last_frame <= record_frame;
        end
      end
    end
  end

endmodule
