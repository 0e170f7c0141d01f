// Frame markers and a per-frame flag delayed by between one and two frames
module dbfn_front_frame_delay #(
  parameter int LATENCY = 260
) (
  input  logic clk,
  input  logic rst,

  input  logic in_frame,
  input  logic in_block,
  input  logic in_switch,
  input  logic in_flag,

  output logic out_frame,
  output logic out_block,
  output logic out_switch,
  output logic out_flag
);

  // Markers only come with in_frame, and in_frame comes every 256 cycles, so
  // we keep the markers of the last two frames and replay them from in_frame
  // delayed by the excess over one frame and the output register.
  localparam int EXCESS = LATENCY - 257;

  if (EXCESS < 1 || EXCESS > 254) begin : g_bad_latency
    $error("dbfn_front_frame_delay needs LATENCY from 258 to 511");
  end

  // Last two frames
  logic [3:0] current_frame;
  logic [3:0] previous_frame;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      current_frame  <= '0;
      previous_frame <= '0;
    end else if (in_frame) begin
      current_frame  <= {1'b1, in_block, in_switch, in_flag};
      previous_frame <= current_frame;
    end
  end

  // Replay point
  logic frame_pipe [EXCESS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < EXCESS; i++) frame_pipe[i] <= 1'b0;
    end else begin
      frame_pipe[0] <= in_frame;
      for (int i = 1; i < EXCESS; i++) frame_pipe[i] <= frame_pipe[i-1];
    end
  end

  // Outputs
  logic replay;
  assign replay = frame_pipe[EXCESS-1] && previous_frame[3];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_frame  <= 1'b0;
      out_block  <= 1'b0;
      out_switch <= 1'b0;
      out_flag   <= 1'b0;
    end else begin
      out_frame  <= replay;
      out_block  <= replay && previous_frame[2];
      out_switch <= replay && previous_frame[1];
      if (replay) out_flag <= previous_frame[0];
    end
  end

endmodule
