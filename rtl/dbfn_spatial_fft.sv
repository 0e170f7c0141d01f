// Sixteen-point spatial FFT across the four lanes, one subband every four cycles.
// The first radix-4 stage combines the lanes of one cycle (elements c, c+4,
// c+8, c+12), lanes 1 to 3 then take the twiddle W16^(c*k1), and a 4x4 register
// transpose turns the four cycles of a subband around so that the second
// radix-4 stage puts beams c, c+4, c+8, c+12 on lanes 0 to 3 in output cycle c.
module dbfn_spatial_fft (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_frame,
  input  logic               in_block,
  input  logic               in_switch,
  input  logic [1:0]         in_zero,
  input  logic signed [15:0] in_re [4],
  input  logic signed [15:0] in_im [4],

  output logic               out_frame,
  output logic               out_block,
  output logic               out_switch,
  output logic [1:0]         out_zero,
  output logic signed [15:0] out_re [4],
  output logic signed [15:0] out_im [4]
);

  localparam int LATENCY = 16;

  // Input registers and subband phase
  logic               s0_frame, s0_block, s0_switch;
  logic [1:0]         s0_zero;
  logic signed [15:0] s0_re [4];
  logic signed [15:0] s0_im [4];
  logic [1:0]         phase_q, phase;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s0_frame <= 1'b0;
      s0_block <= 1'b0;
      s0_switch <= 1'b0;
      s0_zero <= '0;
      phase_q <= '0;
      for (int i = 0; i < 4; i++) begin
        s0_re[i] <= '0;
        s0_im[i] <= '0;
      end
    end else begin
      s0_frame <= in_frame;
      s0_block <= in_block;
      s0_switch <= in_switch;
      s0_zero <= in_zero;
      phase_q <= phase;
      for (int i = 0; i < 4; i++) begin
        s0_re[i] <= in_re[i];
        s0_im[i] <= in_im[i];
      end
    end
  end

  assign phase = s0_frame ? 2'd0 : phase_q + 2'd1;

  // Phase delay to the twiddle and the transpose
  // The delay line is reset because an unknown phase would stick for good in
  // the transpose's axis flag in four-state simulation.
  logic [1:0] phase_pipe [7];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < 7; i++) phase_pipe[i] <= '0;
    end else begin
      phase_pipe[0] <= phase;
      for (int i = 1; i < 7; i++) phase_pipe[i] <= phase_pipe[i-1];
    end
  end

  // First stage
  logic signed [15:0] first_re [4];
  logic signed [15:0] first_im [4];

  dbfn_back_radix4 first_stage (
    .clk    (clk),
    .in_re  (s0_re),
    .in_im  (s0_im),
    .out_re (first_re),
    .out_im (first_im)
  );

  // Twiddle W16^(c*k1) on lanes 1 to 3
  logic signed [15:0] twiddled_re [4];
  logic signed [15:0] twiddled_im [4];
  logic signed [15:0] pass_re [4];
  logic signed [15:0] pass_im [4];

  always_ff @(posedge clk) begin
    pass_re[0] <= first_re[0];
    pass_im[0] <= first_im[0];
    for (int i = 1; i < 4; i++) begin
      pass_re[i] <= pass_re[i-1];
      pass_im[i] <= pass_im[i-1];
    end
  end

  assign twiddled_re[0] = pass_re[3];
  assign twiddled_im[0] = pass_im[3];

  for (genvar lane = 1; lane < 4; lane++) begin : g_twiddle
    dbfn_back_twiddle #(.LANE(lane)) twiddle (
      .clk    (clk),
      .phase  (phase_pipe[2]),
      .in_re  (first_re[lane]),
      .in_im  (first_im[lane]),
      .out_re (twiddled_re[lane]),
      .out_im (twiddled_im[lane])
    );
  end

  // Transpose
  // The 4x4 array loads a subband along one axis while the previous subband
  // leaves along the other, and the axes swap every subband.
  logic signed [15:0] grid_re [4][4];
  logic signed [15:0] grid_im [4][4];
  logic               vertical_q, vertical;
  logic signed [15:0] turned_re [4];
  logic signed [15:0] turned_im [4];

  assign vertical = phase_pipe[6] == 2'd0 ? !vertical_q : vertical_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) vertical_q <= 1'b0;
    else vertical_q <= vertical;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      turned_re[i] <= vertical ? grid_re[0][i] : grid_re[i][0];
      turned_im[i] <= vertical ? grid_im[0][i] : grid_im[i][0];
    end
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        if (vertical) begin
          grid_re[r][c] <= r == 3 ? twiddled_re[c] : grid_re[(r + 1) % 4][c];
          grid_im[r][c] <= r == 3 ? twiddled_im[c] : grid_im[(r + 1) % 4][c];
        end else begin
          grid_re[r][c] <= c == 3 ? twiddled_re[r] : grid_re[r][(c + 1) % 4];
          grid_im[r][c] <= c == 3 ? twiddled_im[r] : grid_im[r][(c + 1) % 4];
        end
      end
    end
  end

  // Second stage
  dbfn_back_radix4 second_stage (
    .clk    (clk),
    .in_re  (turned_re),
    .in_im  (turned_im),
    .out_re (out_re),
    .out_im (out_im)
  );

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

endmodule
