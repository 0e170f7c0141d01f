// Integer-sample delay of the four elements of one lane. Each sample and its
// zero bit are written into a 1024-word block RAM, 256 words per element, and
// read back DELAY samples later. The four delays are taken at the block marker,
// so a new delay starts with the first sample of a block. The RAM is cleared
// after reset so that samples before the grid origin read as zero.
module dbfn_coarse_delay (
  input  logic              clk,
  input  logic              rst,

  input  logic [7:0]        delay [4],

  input  logic              in_frame,
  input  logic              in_block,
  input  logic              in_switch,
  input  logic              in_zero,
  input  logic signed [7:0] in_re,
  input  logic signed [7:0] in_im,

  output logic              out_frame,
  output logic              out_block,
  output logic              out_switch,
  output logic              out_zero,
  output logic signed [7:0] out_re,
  output logic signed [7:0] out_im
);

  localparam int LATENCY = 4;

  // Clear after reset
  logic       clearing;
  logic [9:0] clear_address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 10'd1;
      if (&clear_address) clearing <= 1'b0;
    end
  end

  // Element and sample count
  logic       running;
  logic [1:0] element;
  logic [7:0] write_sample;
  logic [1:0] next_element;
  logic [7:0] active_delay [4];

  assign next_element = in_frame ? 2'd0 : element + 2'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running      <= 1'b0;
      element      <= '0;
      write_sample <= '0;
      for (int i = 0; i < 4; i++) active_delay[i] <= '0;
    end else begin
      if (in_frame) running <= 1'b1;
      element <= next_element;
      if (next_element == 2'd0) write_sample <= write_sample + 8'd1;
      if (in_block) for (int i = 0; i < 4; i++) active_delay[i] <= delay[i];
    end
  end

  // Input register
  logic [16:0] write_word;

  always_ff @(posedge clk) begin
    write_word <= (running || in_frame) ? {in_zero, in_re, in_im} : '0;
  end

  // Delay memory
  // The read of element e is issued one cycle after its write, while the
  // write port has moved on to element e+1, so a delay of 0 returns the
  // sample just written. The element count can only repeat at the first
  // frame marker, and the delays are still 0 then, which keeps the read a
  // sample behind the write. Reads wait for the clear. The two ports
  // therefore never meet, and no_rw_check drops the collision bypass that
  // yosys would put after the EBR. The check below guards it in simulation.
  (* ram_style = "block", no_rw_check *) logic [16:0] memory [1024];
  logic [9:0]  write_address;
  logic [9:0]  read_address;
  logic [16:0] read_word;

  assign write_address = clearing ? clear_address : {element, write_sample};

  always_ff @(posedge clk) begin
    memory[write_address] <= clearing ? '0 : write_word;
  end

  always_ff @(posedge clk) begin
    read_address <= {element, write_sample - active_delay[element]};
    if (!clearing) read_word <= memory[read_address];
  end

`ifndef SYNTHESIS
  // Delay memory port collision
  always @(posedge clk) begin
    if (!clearing && write_address == read_address)
      $error("coarse delay: read and write meet at address %0d", read_address);
  end
`endif

  // Output register
  always_ff @(posedge clk) begin
    out_zero <= read_word[16];
    out_re   <= read_word[15:8];
    out_im   <= read_word[7:0];
  end

  // Markers
  logic [2:0] marker_pipe [LATENCY];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < LATENCY; i++) marker_pipe[i] <= '0;
    end else begin
      marker_pipe[0] <= {in_frame, in_block, in_switch};
      for (int i = 1; i < LATENCY; i++) marker_pipe[i] <= marker_pipe[i-1];
    end
  end

  assign {out_frame, out_block, out_switch} = marker_pipe[LATENCY-1];

endmodule
