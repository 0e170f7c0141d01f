// Fixed delay of DELAY cycles, in registers up to 8 cycles and in RAM above
module dbfn_fft_delay #(
  parameter int WIDTH = 34,
  parameter int DELAY = 16
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the RAM form has a pointer to reset.
  input  logic             rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (DELAY <= 8) begin : g_registers

    logic [WIDTH-1:0] stages [DELAY];

    always_ff @(posedge clk) begin
      stages[0] <= in_data;
      for (int i = 1; i < DELAY; i++) stages[i] <= stages[i-1];
    end

    assign out_data = stages[DELAY-1];

  end else begin : g_memory

    // An input register, the RAM with its registered read and an output
    // register make up the delay, so the RAM read runs READ_AHEAD entries
    // behind the write pointer.
    localparam int READ_AHEAD = DELAY - 3;
    localparam int DEPTH = 2 ** $clog2(DELAY);
    localparam int ABITS = $clog2(DELAY);

    logic [WIDTH-1:0] write_data;
    logic [WIDTH-1:0] read_data;
    logic [ABITS-1:0] write_address;
    logic [ABITS-1:0] read_address;

    assign read_address = write_address - ABITS'(READ_AHEAD);

    always_ff @(posedge clk or posedge rst) begin
      if (rst) write_address <= '0;
      else     write_address <= write_address + 1'b1;
    end

    always_ff @(posedge clk) begin
      write_data <= in_data;
      out_data   <= read_data;
    end

    if (DEPTH >= 64) begin : g_block
      (* ram_style = "block" *) logic [WIDTH-1:0] memory [DEPTH];
      always_ff @(posedge clk) begin
        memory[write_address] <= write_data;
        read_data <= memory[read_address];
      end
    end else begin : g_distributed
      (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];
      always_ff @(posedge clk) begin
        memory[write_address] <= write_data;
        read_data <= memory[read_address];
      end
    end

  end

endmodule
