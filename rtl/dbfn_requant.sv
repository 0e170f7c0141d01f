// Requantization of the four beam lanes to 12-bit I and Q with a saturation bit per sample
module dbfn_requant (
  input  logic               clk,
  input  logic               rst,

  input  logic [9:0]         cfg_gain,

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
  output logic signed [11:0] out_re [4],
  output logic signed [11:0] out_im [4],
  output logic               out_sat [4]
);

  localparam int LATENCY = 3;
  localparam logic [9:0] RESET_GAIN = 10'd16;

  // Result in bits 11 to 0, clip flag in bit 12
  function automatic logic [12:0] round8_saturate(input logic signed [26:0] value);
    logic signed [19:0] half;
    logic signed [18:0] shifted;
    half = 20'(value >>> 7) + 20'sd1;
    shifted = 19'(half >>> 1);
    if (shifted[18:11] != {8{shifted[11]}}) return {1'b1, shifted[18] ? 12'h800 : 12'h7FF};
    return {1'b0, shifted[11:0]};
  endfunction

  // Input registers, gain taken with the block marker
  logic               s0_frame, s0_block, s0_switch;
  logic [1:0]         s0_zero;
  logic [9:0]         gain;
  logic [9:0]         gain_next;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s0_frame <= 1'b0;
      s0_block <= 1'b0;
      s0_switch <= 1'b0;
      s0_zero <= '0;
      gain <= RESET_GAIN;
    end else begin
      s0_frame <= in_frame;
      s0_block <= in_block;
      s0_switch <= in_switch;
      s0_zero <= in_zero;
      gain <= gain_next;
    end
  end

  assign gain_next = in_block ? cfg_gain : gain;

  // Products
  logic signed [26:0] product_re [4];
  logic signed [26:0] product_im [4];

  // The input samples and the gain are registered inside the DSP blocks, in step
  // with the s0 markers.
  for (genvar i = 0; i < 4; i++) begin : g_lane
    dbfn_mult18 #(.A_WIDTH(16), .B_WIDTH(11)) u_mult_re (
      .clk (clk), .a (in_re[i]), .b ($signed({1'b0, gain_next})), .p (product_re[i])
    );

    dbfn_mult18 #(.A_WIDTH(16), .B_WIDTH(11)) u_mult_im (
      .clk (clk), .a (in_im[i]), .b ($signed({1'b0, gain_next})), .p (product_im[i])
    );
  end

  // Round by 8 and saturate
  logic clipped_re [4];
  logic clipped_im [4];
  logic signed [11:0] rounded_re [4];
  logic signed [11:0] rounded_im [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {clipped_re[i], rounded_re[i]} = round8_saturate(product_re[i]);
      {clipped_im[i], rounded_im[i]} = round8_saturate(product_im[i]);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        out_re[i] <= '0;
        out_im[i] <= '0;
        out_sat[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        out_re[i] <= rounded_re[i];
        out_im[i] <= rounded_im[i];
        out_sat[i] <= clipped_re[i] || clipped_im[i];
      end
    end
  end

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
