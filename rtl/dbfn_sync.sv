// Two-flop synchronizer for levels crossing into clk
module dbfn_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The constraints find the first stage by the name sync_meta.
  (* async_reg = "true" *) logic [WIDTH-1:0] sync_meta;
  (* async_reg = "true" *) logic [WIDTH-1:0] sync_hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sync_meta <= RESET_VALUE;
      sync_hold <= RESET_VALUE;
    end else begin
      sync_meta <= d;
      sync_hold <= sync_meta;
    end
  end

  assign q = sync_hold;

endmodule
