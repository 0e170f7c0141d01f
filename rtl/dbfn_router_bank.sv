// One reorder-buffer bank with its written flags
//
// The 8,192 words are split into 2-bit slices so that every slice is one
// DP16KD in 8192x2 mode and the bank needs no read multiplexer.
module dbfn_router_bank #(
  parameter int WIDTH = 25
) (
  input  logic             clk,

  input  logic             wr_en,
  input  logic [12:0]      wr_addr,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_last,

  input  logic             clr_en,
  input  logic [6:0]       clr_addr,

  input  logic [12:0]      rd_addr,
  output logic [WIDTH-1:0] rd_data,

  input  logic [6:0]       flag_addr,
  output logic             flag
);

  localparam int PARTS = (WIDTH + 1) / 2;

  logic [2*PARTS-1:0] wr_word;
  logic [2*PARTS-1:0] rd_word;

  assign wr_word = (2*PARTS)'(wr_data);

  // sample storage
  // Each slice is a DP16KD instance in 8192x2 mode with its output register
  // (REGMODE_B OUTREG) in place of a fabric register behind it, because the
  // block's unregistered clock-to-out of 5 ns at grade 7 left too little of the
  // cycle for the route out of the RAM column. synth_ecp5 never sets OUTREG on
  // an inferred memory. The read takes two cycles, as the register pair before.
  // Waived collision check, see the bank check in dbfn_router.
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic [13:0] wr_port, rd_port;
    logic [17:0] wr_bits;
    logic [17:0] rd_bits;
    logic [17:0] port_a;

    assign wr_port = {wr_addr, 1'b0};
    assign rd_port = {rd_addr, 1'b0};
    assign wr_bits = {16'd0, wr_word[2*part +: 2]};

    DP16KD #(
      .DATA_WIDTH_A (2),
      .DATA_WIDTH_B (2),
      .REGMODE_A    ("NOREG"),
      .REGMODE_B    ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .GSR          ("DISABLED")
    ) u_ram (
      .CLKA (clk), .CEA (wr_en), .OCEA (1'b0), .WEA (wr_en), .RSTA (1'b0),
      .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (wr_port[13]), .ADA12 (wr_port[12]), .ADA11 (wr_port[11]), .ADA10 (wr_port[10]),
      .ADA9 (wr_port[9]), .ADA8 (wr_port[8]), .ADA7 (wr_port[7]), .ADA6 (wr_port[6]),
      .ADA5 (wr_port[5]), .ADA4 (wr_port[4]), .ADA3 (wr_port[3]), .ADA2 (wr_port[2]),
      .ADA1 (wr_port[1]), .ADA0 (wr_port[0]),
      .DIA17 (wr_bits[17]), .DIA16 (wr_bits[16]), .DIA15 (wr_bits[15]), .DIA14 (wr_bits[14]),
      .DIA13 (wr_bits[13]), .DIA12 (wr_bits[12]), .DIA11 (wr_bits[11]), .DIA10 (wr_bits[10]),
      .DIA9 (wr_bits[9]), .DIA8 (wr_bits[8]), .DIA7 (wr_bits[7]), .DIA6 (wr_bits[6]),
      .DIA5 (wr_bits[5]), .DIA4 (wr_bits[4]), .DIA3 (wr_bits[3]), .DIA2 (wr_bits[2]),
      .DIA1 (wr_bits[1]), .DIA0 (wr_bits[0]),
      .DOA17 (port_a[17]), .DOA16 (port_a[16]), .DOA15 (port_a[15]), .DOA14 (port_a[14]),
      .DOA13 (port_a[13]), .DOA12 (port_a[12]), .DOA11 (port_a[11]), .DOA10 (port_a[10]),
      .DOA9 (port_a[9]), .DOA8 (port_a[8]), .DOA7 (port_a[7]), .DOA6 (port_a[6]),
      .DOA5 (port_a[5]), .DOA4 (port_a[4]), .DOA3 (port_a[3]), .DOA2 (port_a[2]),
      .DOA1 (port_a[1]), .DOA0 (port_a[0]),

      .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
      .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (rd_port[13]), .ADB12 (rd_port[12]), .ADB11 (rd_port[11]), .ADB10 (rd_port[10]),
      .ADB9 (rd_port[9]), .ADB8 (rd_port[8]), .ADB7 (rd_port[7]), .ADB6 (rd_port[6]),
      .ADB5 (rd_port[5]), .ADB4 (rd_port[4]), .ADB3 (rd_port[3]), .ADB2 (rd_port[2]),
      .ADB1 (rd_port[1]), .ADB0 (rd_port[0]),
      .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
      .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
      .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
      .DOB17 (rd_bits[17]), .DOB16 (rd_bits[16]), .DOB15 (rd_bits[15]), .DOB14 (rd_bits[14]),
      .DOB13 (rd_bits[13]), .DOB12 (rd_bits[12]), .DOB11 (rd_bits[11]), .DOB10 (rd_bits[10]),
      .DOB9 (rd_bits[9]), .DOB8 (rd_bits[8]), .DOB7 (rd_bits[7]), .DOB6 (rd_bits[6]),
      .DOB5 (rd_bits[5]), .DOB4 (rd_bits[4]), .DOB3 (rd_bits[3]), .DOB2 (rd_bits[2]),
      .DOB1 (rd_bits[1]), .DOB0 (rd_bits[0])
    );

    assign rd_word[2*part +: 2] = rd_bits[1:0];

    // verilator lint_off UNUSEDSIGNAL
    logic unused_bits;
    assign unused_bits = ^{rd_bits[17:2], port_a};
    // verilator lint_on UNUSEDSIGNAL
  end

  assign rd_data = rd_word[WIDTH-1:0];

  // written flags, one per half and slot
  logic written [128];

  always_ff @(posedge clk) begin
    if (clr_en)                 written[clr_addr] <= 1'b0;
    else if (wr_en && wr_last)  written[{wr_addr[12], wr_addr[11:6]}] <= 1'b1;
  end

  assign flag = written[flag_addr];

  // The top bit of the last slice pads an odd width and is never read.
  // verilator lint_off UNUSEDSIGNAL
  logic unused_pad;
  assign unused_pad = rd_word[2*PARTS-1];
  // verilator lint_on UNUSEDSIGNAL

endmodule
