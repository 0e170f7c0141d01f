// Framer against packets built by the model
module tb_dbfn_framer;

  parameter int   SAMPLES = 16;
  parameter logic LINK    = 1'b0;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic        rec_start, rec_valid, rec_lost;
  logic [3:0]  rec_beam;
  logic [5:0]  rec_subband;
  logic [6:0]  rec_slot;
  logic [1:0]  rec_zero;
  logic [7:0]  rec_sched_id;
  logic [23:0] rec_seq;
  logic [31:0] rec_seconds, rec_ticks;
  logic        smp_valid, smp_link, smp_sat;
  logic [5:0]  smp_index;
  logic [23:0] smp_data;
  logic [15:0] tx_word;
  logic        tx_valid, tx_slot_start, tx_block_start;

  dbfn_framer #(.SAMPLES(SAMPLES), .LINK(LINK)) dut (.*);

  string       dir;
  int          errors = 0;
  logic [15:0] expect_words [$];
  longint      expect_start [$];
  longint      cycle = 0;
  int          received = 0;
  int          word_index = -1;
  bit          started = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL: %s", message);
  endtask

  always @(posedge clk) if (!rst) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (!rst) begin
      if (tx_slot_start) begin
        if (word_index >= 0 && word_index < 128) fail($sformatf("packet %0d cut", received));
        if (received < expect_start.size() && cycle != expect_start[received])
          fail($sformatf("packet %0d starts in cycle %0d, expected %0d", received, cycle,
                         expect_start[received]));
        word_index = 0;
        started = 1'b1;
      end
      if (!started && (tx_valid || tx_word != '0)) fail("words before the first slot");
      if (started && !tx_valid) fail("tx_valid dropped");
      if (word_index >= 0 && word_index < 128) begin
        if (received < expect_start.size()
            && tx_word !== expect_words[128 * received + word_index])
          fail($sformatf("packet %0d word %0d is %h, expected %h", received, word_index,
                         tx_word, expect_words[128 * received + word_index]));
        word_index++;
        if (word_index == 128) received++;
      end
    end
  end

  initial begin
    int fd, stim;
    logic [151:0] line;
    longint number;
    logic [15:0] word;
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "no +dir=");
    fd = $fopen({dir, "/expected.pkt"}, "r");
    if (fd == 0) $fatal(1, "no expected.pkt");
    while ($fscanf(fd, "%h\n", word) == 1) expect_words.push_back(word);
    $fclose(fd);
    fd = $fopen({dir, "/starts.txt"}, "r");
    if (fd == 0) $fatal(1, "no starts.txt");
    while ($fscanf(fd, "%d\n", number) == 1) expect_start.push_back(number);
    $fclose(fd);
    if (expect_start.size() == 0 || expect_words.size() != 128 * expect_start.size())
      $fatal(1, "expected packets and start cycles do not agree");
    stim = $fopen({dir, "/stim.hex"}, "r");
    if (stim == 0) $fatal(1, "no stim.hex");

    {rec_start, rec_valid, rec_lost, rec_beam, rec_subband, rec_slot, rec_zero} = '0;
    {rec_sched_id, rec_seq, rec_seconds, rec_ticks} = '0;
    {smp_valid, smp_link, smp_index, smp_data, smp_sat} = '0;
    repeat (3) @(posedge clk);
    @(negedge clk) rst = 1'b0;

    while ($fscanf(stim, "%h\n", line) == 1) begin
      rec_start    = line[150];
      rec_valid    = line[149];
      rec_lost     = line[148];
      rec_beam     = line[147:144];
      rec_subband  = line[143:138];
      rec_slot     = line[137:131];
      rec_zero     = line[130:129];
      rec_sched_id = line[128:121];
      rec_seq      = line[120:97];
      rec_seconds  = line[96:65];
      rec_ticks    = line[64:33];
      smp_valid    = line[32];
      smp_link     = line[31];
      smp_index    = line[30:25];
      smp_data     = line[24:1];
      smp_sat      = line[0];
      @(negedge clk);
    end

    if (received < expect_start.size())
      fail($sformatf("%0d packets of %0d", received, expect_start.size()));
    if (errors == 0) $display("PASS: %0d packets", received);
    else             $display("FAILED with %0d errors", errors);
    $finish(errors != 0);
  end

endmodule
