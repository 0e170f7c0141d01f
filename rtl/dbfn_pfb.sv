// Eight-tap, 64-branch polyphase filter bank for the four elements of one lane.
// Each frame position has one history word with its last eight frames, which
// is read in the next frame, multiplied by the eight coefficients of the branch
// and written back one frame older. Branch p of frame m therefore leaves in
// frame m+1 in the cycle that carries sample p, and the wait lets the taint of
// the whole frame be known before its first output.
module dbfn_pfb (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_frame,
  input  logic               in_block,
  input  logic               in_switch,
  input  logic               in_zero,
  input  logic signed [7:0]  in_re,
  input  logic signed [7:0]  in_im,

  output logic               out_frame,
  output logic               out_block,
  output logic               out_switch,
  output logic               out_taint,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int TAPS = 8;
  localparam int PIPELINE = 9;
  localparam int LATENCY = 256 + PIPELINE;

  // Clear after reset
  logic       clearing;
  logic [7:0] clear_address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (&clear_address) clearing <= 1'b0;
    end
  end

  // Frame position
  logic       running;
  logic [7:0] position;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running  <= 1'b0;
      position <= '0;
    end else begin
      if (in_frame) running <= 1'b1;
      position <= in_frame ? 8'd0 : position + 8'd1;
    end
  end

  // Input register
  logic [15:0] sample;

  always_ff @(posedge clk) begin
    sample <= (running || in_frame) ? {in_re, in_im} : '0;
  end

  // History read
  // Word bits 16t+15 to 16t hold the sample of frame m-t at this position
  // when read in frame m+1.
  // The read takes a second register after the EBR, because the read data
  // otherwise costs 4 ns of the cycle on its way to the multipliers.
  // A position is written two cycles after its read, and only from the first
  // frame marker on, when the position count steps once a cycle. Reads wait
  // for the clear. The two ports therefore never meet, and no_rw_check drops
  // the collision bypass that yosys would put after the EBR. The check below
  // guards it in simulation.
  (* ram_style = "block", no_rw_check *) logic [16*TAPS-1:0] history [256];
  logic [16*TAPS-1:0] history_read;
  logic [16*TAPS-1:0] history_word;
  logic [15:0]        read_sample;
  logic [7:0]         read_position;
  logic [15:0]        written_sample;
  logic [7:0]         written_position;
  logic               read_live;
  logic               written_live;

  always_ff @(posedge clk) begin
    if (!clearing) history_read <= history[position];
    history_word     <= history_read;
    read_sample      <= sample;
    read_position    <= position;
    written_sample   <= read_sample;
    written_position <= read_position;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_live    <= 1'b0;
      written_live <= 1'b0;
    end else begin
      read_live    <= running;
      written_live <= read_live;
    end
  end

  // History write, one frame older
  // Before the first frame every word is zero and would be written back as
  // zero, so those writes are left out.
  logic [7:0] write_position;
  logic       write_enable;

  assign write_position = clearing ? clear_address : written_position;
  assign write_enable   = clearing || written_live;

  always_ff @(posedge clk) begin
    if (write_enable)
      history[write_position] <= clearing ? '0 : {history_word[16*(TAPS-1)-1:0], written_sample};
  end

`ifndef SYNTHESIS
  // History port collision
  always @(posedge clk) begin
    if (write_enable && !clearing && write_position == position)
      $error("filter bank: history read and write meet at position %0d", position);
  end
`endif

  // Coefficient ROM
  `include "dbfn_pfb_coeffs.svh"

  logic [18*TAPS-1:0] coefficient_word;

  logic [18*TAPS-1:0] coefficient_read;

  always_ff @(posedge clk) begin
    coefficient_read <= coefficient_rom[position[7:2]];
    coefficient_word <= coefficient_read;
  end

  // Products, operand and product registers inside the DSP blocks
  logic signed [25:0] product_re [TAPS];
  logic signed [25:0] product_im [TAPS];

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    dbfn_mult18 #(.A_WIDTH(18), .B_WIDTH(8)) u_mult_re (
      .clk (clk),
      .a   (coefficient_word[18*t +: 18]),
      .b   (history_word[16*t+8 +: 8]),
      .p   (product_re[t])
    );

    dbfn_mult18 #(.A_WIDTH(18), .B_WIDTH(8)) u_mult_im (
      .clk (clk),
      .a   (coefficient_word[18*t +: 18]),
      .b   (history_word[16*t +: 8]),
      .p   (product_im[t])
    );
  end

  // Adder tree
  logic signed [26:0] pair_re [4];
  logic signed [26:0] pair_im [4];
  logic signed [27:0] quad_re [2];
  logic signed [27:0] quad_im [2];
  logic signed [28:0] total_re;
  logic signed [28:0] total_im;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      pair_re[i] <= 27'(product_re[2*i]) + 27'(product_re[2*i+1]);
      pair_im[i] <= 27'(product_im[2*i]) + 27'(product_im[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      quad_re[i] <= 28'(pair_re[2*i]) + 28'(pair_re[2*i+1]);
      quad_im[i] <= 28'(pair_im[2*i]) + 28'(pair_im[2*i+1]);
    end
    total_re <= 29'(quad_re[0]) + 29'(quad_re[1]);
    total_im <= 29'(quad_im[0]) + 29'(quad_im[1]);
  end

  // Round and saturate
  // The rounding bias is added here as an increment at bit 9, not in the
  // tree, because yosys turns a three-operand sum into LUT adders.
  function automatic logic signed [15:0] round_saturate(logic signed [28:0] value);
    logic signed [19:0] half;
    logic signed [18:0] rounded;
    half = 20'(value >>> 9) + 20'sd1;
    rounded = 19'(half >>> 1);
    if (rounded[18:15] == 4'b0000 || rounded[18:15] == 4'b1111) return rounded[15:0];
    return rounded[18] ? 16'sh8000 : 16'sh7fff;
  endfunction

  always_ff @(posedge clk) begin
    out_re <= round_saturate(total_re);
    out_im <= round_saturate(total_im);
  end

  // Taint of the last eight frames
  logic       frame_zero;
  logic [7:0] zero_frames;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_zero  <= 1'b0;
      zero_frames <= '0;
    end else if (in_frame) begin
      frame_zero  <= in_zero;
      zero_frames <= {zero_frames[6:0], frame_zero};
    end else begin
      frame_zero <= frame_zero || (running && in_zero);
    end
  end

  // Aligned with the first output of the frame
  logic taint_pipe [PIPELINE-1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < PIPELINE - 1; i++) taint_pipe[i] <= 1'b0;
    end else begin
      taint_pipe[0] <= |zero_frames;
      for (int i = 1; i < PIPELINE - 1; i++) taint_pipe[i] <= taint_pipe[i-1];
    end
  end

  assign out_taint = taint_pipe[PIPELINE-2];

  // Markers
  dbfn_front_frame_delay #(
    .LATENCY(LATENCY)
  ) markers (
    .clk,
    .rst,
    .in_frame,
    .in_block,
    .in_switch,
    .in_flag    (1'b0),
    .out_frame,
    .out_block,
    .out_switch,
    /* verilator lint_off PINCONNECTEMPTY */
    // The taint needs the whole input frame, so it has its own path above.
    .out_flag   ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

endmodule
