// dbfn_spi_slave testbench: an SPI master at 20 MHz and a control-side responder
`timescale 1ns / 1ps

module tb_dbfn_spi_slave;

  localparam int MAX_EVENTS = 64;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        cs_n = 1'b1;
  logic        mosi = 1'b0;
  logic        miso;
  logic        miso_oe;
  logic        wr_toggle;
  logic [15:0] wr_addr;
  logic [31:0] wr_data;
  logic        rd_toggle;
  logic [15:0] rd_addr;
  logic [31:0] rd_data = '0;

  dbfn_spi_slave dut (.*);

  int          errors = 0;
  int          write_count;
  int          read_count;
  logic [15:0] write_addr [MAX_EVENTS];
  logic [31:0] write_data [MAX_EVENTS];
  logic [15:0] read_addr [MAX_EVENTS];
  logic [31:0] read_data [MAX_EVENTS];
  int          write_index = 0;
  int          read_index = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%0t: %s", $time, message);
  endtask

  // Control side: writes in order, and read requests answered 250 ns later
  always @(wr_toggle) begin
    if (!rst) begin
      if (write_index >= write_count)
        fail($sformatf("unexpected write %h %h", wr_addr, wr_data));
      else if (wr_addr !== write_addr[write_index] || wr_data !== write_data[write_index])
        fail($sformatf("write %0d is %h %h, expected %h %h", write_index, wr_addr, wr_data,
                       write_addr[write_index], write_data[write_index]));
      write_index++;
    end
  end

  always @(rd_toggle) begin
    if (!rst) begin
      if (read_index >= read_count) begin
        fail($sformatf("unexpected read request %h", rd_addr));
      end else begin
        automatic int index = read_index;
        if (rd_addr !== read_addr[index])
          fail($sformatf("read request %0d is %h, expected %h", index, rd_addr, read_addr[index]));
        fork
          begin
            #250;
            rd_data = read_data[index];
          end
        join_none
      end
      read_index++;
    end
  end

  // miso_oe follows cs_n at all times
  always @(cs_n or miso_oe) begin
    #1;
    if (miso_oe !== !cs_n) fail("miso_oe does not follow cs_n");
  end

  task automatic transaction(input int mode, input int length, input string mosi_bits,
                             input string miso_bits);
    if (mode == 1) begin
      rst = 1'b1;
      #100 rst = 1'b0;
      #5;
    end else if (mode == 2) begin
      rst = 1'b1;
      #100;
    end
    cs_n = 1'b0;
    mosi = mosi_bits[0] == "1";
    #25;
    for (int i = 0; i < length; i++) begin
      if (miso !== (miso_bits[i] == "1"))
        fail($sformatf("miso bit %0d is %b, expected %s", i, miso, miso_bits[i]));
      clk = 1'b1;
      #25 clk = 1'b0;
      if (mode == 2 && i == 9) rst = 1'b0;
      if (i + 1 < length) mosi = mosi_bits[i + 1] == "1";
      #25;
    end
    cs_n = 1'b1;
    #200;
  endtask

  initial begin
    string dir;
    int    fd;
    int    count;
    int    mode;
    int    length;
    string mosi_bits;
    string miso_bits;

    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir");

    fd = $fopen({dir, "/writes.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%d\n", write_count) != 1) $fatal(1, "bad writes.txt");
    for (int i = 0; i < write_count; i++)
      if ($fscanf(fd, "%h %h\n", write_addr[i], write_data[i]) != 2) $fatal(1, "bad write line");
    $fclose(fd);

    fd = $fopen({dir, "/reads.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%d\n", read_count) != 1) $fatal(1, "bad reads.txt");
    for (int i = 0; i < read_count; i++)
      if ($fscanf(fd, "%h %h\n", read_addr[i], read_data[i]) != 2) $fatal(1, "bad read line");
    $fclose(fd);

    fd = $fopen({dir, "/transactions.txt"}, "r");
    if (fd == 0 || $fscanf(fd, "%d\n", count) != 1) $fatal(1, "bad transactions.txt");
    #50 rst = 1'b0;
    #100;
    for (int t = 0; t < count; t++) begin
      if ($fscanf(fd, "%d %d %s %s\n", mode, length, mosi_bits, miso_bits) != 4)
        $fatal(1, "bad transaction line %0d", t);
      transaction(mode, length, mosi_bits, miso_bits);
    end
    #500;

    if (write_index != write_count) fail($sformatf("%0d writes, expected %0d", write_index, write_count));
    if (read_index != read_count) fail($sformatf("%0d read requests, expected %0d", read_index, read_count));
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS: %0d transactions, %0d writes, %0d read requests", count, write_count, read_count);
    $finish;
  end

endmodule
