// SPI mode 0 slave on spi_sclk. The frame logic is held in reset while cs_n
// is high and starts on the first SCLK edge after cs_n falls. A completed
// write word and each read address leave as a toggle with their data held
// until the next one, and read data is loaded on the falling edge that ends
// the dummy byte, one word ahead of the toggle that fetches the next word.
module dbfn_spi_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        miso_oe,

  output logic        wr_toggle,
  output logic [15:0] wr_addr,
  output logic [31:0] wr_data,
  output logic        rd_toggle,
  output logic [15:0] rd_addr,
  input  logic [31:0] rd_data
);

  typedef enum logic [1:0] {
    COMMAND,
    ADDRESS,
    DUMMY,
    DATA
  } phase_t;

  logic   hold;
  logic   start_blocked;
  phase_t phase;
  logic [4:0]  bit_count;
  logic [30:0] shift;
  logic        write_cmd;
  logic        read_cmd;
  logic [15:0] word_addr;
  logic [31:0] out_shift;

  assign hold = cs_n | rst;

  // A transaction that begins in reset stays ignored after the reset ends,
  // so this flag is taken on the falling edge of cs_n.
  always_ff @(negedge cs_n or posedge rst) begin
    if (rst) start_blocked <= 1'b1;
    else     start_blocked <= 1'b0;
  end

  // Frame decode
  always_ff @(posedge clk or posedge hold) begin
    if (hold) begin
      phase     <= COMMAND;
      bit_count <= '0;
      shift     <= '0;
      write_cmd <= 1'b0;
      read_cmd  <= 1'b0;
      word_addr <= '0;
    end else begin
      shift     <= {shift[29:0], mosi};
      bit_count <= bit_count + 5'd1;
      case (phase)
        COMMAND:
          if (bit_count == 5'd7) begin
            write_cmd <= !start_blocked && {shift[6:0], mosi} == 8'h02;
            read_cmd  <= !start_blocked && {shift[6:0], mosi} == 8'h03;
            phase     <= ADDRESS;
            bit_count <= '0;
          end
        ADDRESS:
          if (bit_count == 5'd15) begin
            word_addr <= {shift[14:0], mosi};
            if (read_cmd) phase <= DUMMY;
            else          phase <= DATA;
            bit_count <= '0;
          end
        DUMMY:
          if (bit_count == 5'd7) begin
            phase     <= DATA;
            bit_count <= '0;
          end
        DATA:
          if (write_cmd && bit_count == 5'd31) word_addr <= word_addr + 16'd1;
      endcase
    end
  end

  // Handoff to ctl_clk
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wr_toggle <= 1'b0;
      wr_addr   <= '0;
      wr_data   <= '0;
      rd_toggle <= 1'b0;
      rd_addr   <= '0;
    end else begin
      if (phase == DATA && write_cmd && bit_count == 5'd31) begin
        wr_addr   <= word_addr;
        wr_data   <= {shift, mosi};
        wr_toggle <= !wr_toggle;
      end
      if (phase == ADDRESS && read_cmd && bit_count == 5'd15) begin
        rd_addr   <= {shift[14:0], mosi};
        rd_toggle <= !rd_toggle;
      end else if (phase == DATA && read_cmd && bit_count == 5'd0) begin
        rd_addr   <= rd_addr + 16'd1;
        rd_toggle <= !rd_toggle;
      end
    end
  end

  // Read data out
  always_ff @(negedge clk or posedge hold) begin
    if (hold)                                            out_shift <= '0;
    else if (phase == DATA && read_cmd && bit_count == 5'd0) out_shift <= rd_data;
    else                                                 out_shift <= {out_shift[30:0], 1'b0};
  end

  assign miso    = out_shift[31];
  assign miso_oe = !cs_n;

endmodule
