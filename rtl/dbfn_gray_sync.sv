// Binary counter value carried across clock domains as Gray code.
// The source value must change by at most one per source clock cycle, so the
// destination sees either the old or the new count and never a mixture.
module dbfn_gray_sync #(
  parameter int WIDTH       = 4,
  parameter int HOLD_STAGES = 0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_bin,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_gray,
  output logic [WIDTH-1:0] dst_bin
);

  logic [WIDTH-1:0] src_gray;

  // Source register, Gray coded
  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) src_gray <= '0;
    else         src_gray <= src_bin ^ (src_bin >> 1);
  end

  logic [WIDTH-1:0] src_late;

  if (HOLD_STAGES > 0) begin : g_hold
    dbfn_hold_chain #(.WIDTH(WIDTH), .STAGES(HOLD_STAGES)) u_hold (
      .d (src_gray),
      .q (src_late)
    );
  end else begin : g_direct
    assign src_late = src_gray;
  end

  dbfn_sync #(.WIDTH(WIDTH)) u_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (src_late),
    .q   (dst_gray)
  );

  // Gray to binary
  always_comb begin
    dst_bin[WIDTH-1] = dst_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) dst_bin[i] = dst_bin[i+1] ^ dst_gray[i];
  end

endmodule
