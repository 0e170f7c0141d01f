// SECDED package testbench, vectors from gen_vectors.py
module tb_dbfn_secded;
  import dbfn_secded_pkg::*;

  initial begin
    int fd, count, errors, bits, single, double_flag;
    logic [39:0] data, word, bad, expected;
    secded32_result_t result32;
    secded11_result_t result11;
    string path;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    count = 0;
    errors = 0;
    while ($fscanf(fd, "%d %h %h %h %h %d %d", bits, data, word, bad, expected, single, double_flag) == 7) begin
      count++;
      if (bits == 32) begin
        result32 = secded_decode32(bad[38:0]);
        if (secded_encode32(data[31:0]) != word[38:0] || result32.data != expected[31:0]
            || result32.single_error != single[0] || result32.double_error != double_flag[0]) begin
          errors++;
          if (errors < 10) $display("FAIL 32 data %h word %h bad %h: got %h %b %b", data, word, bad,
                                    result32.data, result32.single_error, result32.double_error);
        end
      end else begin
        result11 = secded_decode11(bad[15:0]);
        if (secded_encode11(data[10:0]) != word[15:0] || result11.data != expected[10:0]
            || result11.single_error != single[0] || result11.double_error != double_flag[0]) begin
          errors++;
          if (errors < 10) $display("FAIL 11 data %h word %h bad %h: got %h %b %b", data, word, bad,
                                    result11.data, result11.single_error, result11.double_error);
        end
      end
    end
    if (!$feof(fd)) begin
      $display("FAIL unparsed line after %0d vectors", count);
      errors++;
    end
    if (count == 0) errors++;
    $display("%0d vectors, %0d errors", count, errors);
    if (errors != 0) $fatal(1, "dbfn_secded FAILED");
    $display("dbfn_secded PASSED");
    $finish;
  end
endmodule
