// Register held in three copies with a majority vote. Every copy loads d in
// every cycle, and d is worked out from q by the caller, so a flip in one copy
// is outvoted at once and overwritten at the next edge.
module dbfn_vote #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Without keep, synthesis merges three flops that share their input.
  (* keep *) logic [WIDTH-1:0] copy_a;
  (* keep *) logic [WIDTH-1:0] copy_b;
  (* keep *) logic [WIDTH-1:0] copy_c;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      copy_a <= RESET_VALUE;
      copy_b <= RESET_VALUE;
      copy_c <= RESET_VALUE;
    end else begin
      copy_a <= d;
      copy_b <= d;
      copy_c <= d;
    end
  end

  assign q = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);

endmodule
