// Asynchronous FIFO with Gray-coded pointers and show-ahead read data.
// Each side compares its own binary pointer with the other side's pointer after
// a two-flop synchronizer, so the flags are pessimistic by the crossing delay.
// The storage is a small register array that maps to distributed RAM.
module dbfn_async_fifo #(
  parameter int WIDTH       = 16,
  parameter int ADDR_WIDTH  = 3,
  parameter int HOLD_STAGES = 0,
  parameter bit FREE_RUN    = 1'b0,
  parameter int FILL        = 0
) (
  input  logic                wr_clk,
  input  logic                wr_rst,
  input  logic                wr_en,
  input  logic [WIDTH-1:0]    wr_data,
  output logic                wr_full,
  output logic [ADDR_WIDTH:0] wr_level,

  input  logic                rd_clk,
  input  logic                rd_rst,
  input  logic                rd_en,
  output logic [WIDTH-1:0]    rd_data,
  output logic                rd_empty,
  output logic [ADDR_WIDTH:0] rd_level,
  output logic                rd_fill_ok
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [ADDR_WIDTH:0] wr_ptr, wr_ptr_seen;
  logic [ADDR_WIDTH:0] rd_ptr, rd_ptr_seen;
  logic [ADDR_WIDTH:0] wr_ptr_next, rd_ptr_next;
  logic [ADDR_WIDTH:0] wr_gray_seen, rd_gray;

  // Write side
  assign wr_ptr_next = wr_ptr + 1'b1;

  // A free-running FIFO writes and reads whatever its flags say, for a user that keeps
  // its fill fixed and checks it, so that a flag spoilt for one cycle moves no pointer.
  logic write_now;
  logic read_now;

  assign write_now = wr_en && (FREE_RUN || !wr_full);
  assign read_now  = rd_en && (FREE_RUN || !rd_empty);

  always_ff @(posedge wr_clk) begin
    if (write_now) mem[wr_ptr[ADDR_WIDTH-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst)         wr_ptr <= '0;
    else if (write_now) wr_ptr <= wr_ptr_next;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  dbfn_gray_sync #(.WIDTH(ADDR_WIDTH + 1)) u_rd_ptr_to_wr (
    .src_clk  (rd_clk),
    .src_rst  (rd_rst),
    .src_bin  (rd_ptr),
    .dst_clk  (wr_clk),
    .dst_rst  (wr_rst),
    .dst_gray (),
    .dst_bin  (rd_ptr_seen)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign wr_level = wr_ptr - rd_ptr_seen;
  assign wr_full  = wr_level[ADDR_WIDTH];

  // Read side
  assign rd_ptr_next = rd_ptr + 1'b1;

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (read_now) begin
      rd_ptr  <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  dbfn_gray_sync #(.WIDTH(ADDR_WIDTH + 1), .HOLD_STAGES(HOLD_STAGES)) u_wr_ptr_to_rd (
    .src_clk  (wr_clk),
    .src_rst  (wr_rst),
    .src_bin  (wr_ptr),
    .dst_clk  (rd_clk),
    .dst_rst  (rd_rst),
    .dst_gray (wr_gray_seen),
    .dst_bin  (wr_ptr_seen)
  );

  // Fill check on the Gray codes: the read side keeps the Gray code of its pointer plus
  // FILL, and the fill is FILL exactly when the synchronized write pointer equals it. This
  // keeps the subtractor off the check, as for empty.
  if (FILL > 0) begin : g_fill
    logic [ADDR_WIDTH:0] rd_fill_gray;
    logic [ADDR_WIDTH:0] rd_fill_next;

    assign rd_fill_next = rd_ptr_next + (ADDR_WIDTH + 1)'(FILL);

    always_ff @(posedge rd_clk or posedge rd_rst) begin
      if (rd_rst)        rd_fill_gray <= (ADDR_WIDTH + 1)'(FILL ^ (FILL >> 1));
      else if (read_now) rd_fill_gray <= rd_fill_next ^ (rd_fill_next >> 1);
    end

    assign rd_fill_ok = wr_gray_seen == rd_fill_gray;
  end else begin : g_no_fill
    assign rd_fill_ok = 1'b0;
  end

  // Empty is decided on the Gray codes, which keeps the subtractor off the read enable.
  assign rd_level = wr_ptr_seen - rd_ptr;
  assign rd_empty = wr_gray_seen == rd_gray;
  assign rd_data  = mem[rd_ptr[ADDR_WIDTH-1:0]];

endmodule
