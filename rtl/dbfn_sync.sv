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

// Fixed minimum delay on a crossing that must hold against a capture edge, not only
// settle before one. Each stage is a kept LUT4 that passes input A, so the path has a
// cell delay that neither synthesis nor placement can take out. In simulation it is a
// plain wire.
/* verilator lint_off UNUSEDPARAM */
module dbfn_hold_chain #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 4
) (
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
/* verilator lint_on UNUSEDPARAM */

`ifdef SYNTHESIS
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    (* keep *) logic [STAGES:0] stage;

    assign stage[0] = d[bit_index];

    for (genvar step = 0; step < STAGES; step++) begin : g_stage
      (* keep *)
      LUT4 #(.INIT(16'hAAAA)) u_lut (
        .A (stage[step]),
        .B (1'b0),
        .C (1'b0),
        .D (1'b0),
        .Z (stage[step + 1])
      );
    end

    assign q[bit_index] = stage[STAGES];
  end
`else
  assign q = d;
`endif

endmodule
