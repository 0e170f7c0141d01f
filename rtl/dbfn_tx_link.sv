// One output link: FIFO from dp_clk to the shared link clock, 4:1 output gearboxes and the
// clock pair. The FIFO is released only once the shared divider has passed its phase check,
// so a word written in a given dp_clk cycle leaves the pins at the same time after every start.
module dbfn_tx_link (
  input  logic        eclk,
  input  logic        link_clk,
  input  logic        gear_rst,
  input  logic        clock_up,
  output logic        link_up,
  input  logic        link_rst,

  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic [15:0] tx_word,
  input  logic        tx_valid,

  output logic        pin_clk,
  output logic [3:0]  pin_data
);

  localparam int START_LEVEL = 2;

  logic [15:0] send_word;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    ODDRX2F u_gearbox (
      .SCLK (link_clk),
      .ECLK (eclk),
      .RST  (gear_rst),
      .D0   (send_word[4*pair + 3]),
      .D1   (send_word[4*pair + 2]),
      .D2   (send_word[4*pair + 1]),
      .D3   (send_word[4*pair]),
      .Q    (pin_data[pair])
    );
  end

  ODDRX2F u_clock_gearbox (
    .SCLK (link_clk),
    .ECLK (eclk),
    .RST  (gear_rst),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (pin_clk)
  );

  // FIFO resets, held until the phase check has passed
  logic fifo_hold;
  logic read_rst;
  logic write_rst;

  assign fifo_hold = !clock_up || link_rst || dp_rst;
  assign link_up = clock_up && !link_rst;

  dbfn_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_link_reset (
    .clk (link_clk),
    .rst (fifo_hold),
    .d   (1'b0),
    .q   (read_rst)
  );

  dbfn_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_write_reset (
    .clk (dp_clk),
    .rst (fifo_hold),
    .d   (1'b0),
    .q   (write_rst)
  );

  // Hand-over FIFO
  logic [15:0] read_word;
  logic        read_empty;
  logic [4:0]  read_level;
  logic        reading;

  /* verilator lint_off PINCONNECTEMPTY */
  dbfn_async_fifo #(
    .WIDTH      (16),
    .ADDR_WIDTH (4)
  ) u_fifo (
    .wr_clk   (dp_clk),
    .wr_rst   (write_rst),
    .wr_en    (1'b1),
    .wr_data  (tx_valid ? tx_word : 16'h0000),
    .wr_full  (),
    .wr_level (),
    .rd_clk   (link_clk),
    .rd_rst   (read_rst),
    .rd_en    (reading),
    .rd_data  (read_word),
    .rd_empty (read_empty),
    .rd_level (read_level)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Reading starts at a fixed fill and then takes one word every cycle.
  always_ff @(posedge link_clk or posedge read_rst) begin
    if (read_rst) begin
      reading   <= 1'b0;
      send_word <= '0;
    end else begin
      if (read_level >= 5'(START_LEVEL)) reading <= 1'b1;
      send_word <= reading && !read_empty ? read_word : 16'h0000;
    end
  end

endmodule
