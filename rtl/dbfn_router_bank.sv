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
  // Waived collision check, see the bank check in dbfn_router.
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    (* no_rw_check *) logic [1:0] mem [8192];
    logic [1:0] q;

    always_ff @(posedge clk) begin
      if (wr_en) mem[wr_addr] <= wr_word[2*part +: 2];
    end

    always_ff @(posedge clk) q <= mem[rd_addr];

    assign rd_word[2*part +: 2] = q;
  end

  always_ff @(posedge clk) rd_data <= rd_word[WIDTH-1:0];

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
