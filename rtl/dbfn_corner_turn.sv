// Frame buffer of one lane that puts the subband FFT output back into natural
// subband order. Frame m is written in arrival order into one half of a
// 512-word block RAM while frame m-1 is read from the other half at the
// bit-reversed bin address, so subband k of element e leaves in cycle 4k + e
// of the next frame.
module dbfn_corner_turn (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_frame,
  input  logic               in_block,
  input  logic               in_switch,
  input  logic               in_zero,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,

  output logic               out_frame,
  output logic               out_block,
  output logic               out_switch,
  output logic               out_zero,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int LATENCY = 256 + 4;

  // Frame position and half
  logic [7:0] position;
  logic       half;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      position <= '0;
      half     <= 1'b0;
    end else begin
      position <= in_frame ? 8'd0 : position + 8'd1;
      if (in_frame) half <= !half;
    end
  end

  // Input register
  logic [31:0] write_word;

  always_ff @(posedge clk) begin
    write_word <= {in_re, in_im};
  end

  // Frame buffer
  function automatic logic [5:0] bit_reverse(logic [5:0] bin);
    for (int i = 0; i < 6; i++) bit_reverse[i] = bin[5-i];
  endfunction

  (* ram_style = "block" *) logic [31:0] frames [512];
  logic [8:0]  read_address;
  logic [31:0] read_word;

  assign read_address = {!half, bit_reverse(position[7:2]), position[1:0]};

  always_ff @(posedge clk) begin
    frames[{half, position}] <= write_word;
    read_word <= frames[read_address];
  end

  // Output registers
  // The RAM output is registered twice. With a single register the static
  // placer of nextpnr did not converge on this unit out of context.
  logic [31:0] held_word;

  always_ff @(posedge clk) begin
    held_word <= read_word;
    out_re    <= held_word[31:16];
    out_im    <= held_word[15:0];
  end

  // Markers and zero flag
  dbfn_front_frame_delay #(
    .LATENCY(LATENCY)
  ) markers (
    .clk,
    .rst,
    .in_frame,
    .in_block,
    .in_switch,
    .in_flag    (in_zero),
    .out_frame,
    .out_block,
    .out_switch,
    .out_flag   (out_zero)
  );

endmodule
