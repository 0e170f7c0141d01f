// SECDED encode and decode for weight (32-bit) and schedule (11-bit) entries
//
// Stored word layout, bit 0 is the least significant:
//   32 data bits: [38] overall parity, [37:32] check bits 5..0, [31:0] data
//   11 data bits: [15] overall parity, [14:11] check bits 3..0, [10:0] data
// Data bits 0, 1, 2, 3, 4 sit at Hamming positions 3, 5, 6, 7, 9 and so on,
// skipping powers of two. Check bit i is the even parity of the data bits
// whose position has bit i set. The overall parity makes the whole word even,
// so the all-zero word is the code word of zero.
package dbfn_secded_pkg;

  localparam int SECDED32_WIDTH = 39;
  localparam int SECDED11_WIDTH = 16;

  typedef struct packed {
    logic [31:0] data;
    logic        single_error;
    logic        double_error;
  } secded32_result_t;

  typedef struct packed {
    logic [10:0] data;
    logic        single_error;
    logic        double_error;
  } secded11_result_t;

  // check bits
  function automatic logic [5:0] secded_check32(input logic [31:0] data);
    logic [5:0] check;
    int d;
    check = '0;
    d = 0;
    for (int pos = 1; pos <= 38; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        for (int i = 0; i < 6; i++)
          if (pos[i]) check[i] ^= data[d];
        d++;
      end
    end
    return check;
  endfunction

  function automatic logic [3:0] secded_check11(input logic [10:0] data);
    logic [3:0] check;
    int d;
    check = '0;
    d = 0;
    for (int pos = 1; pos <= 15; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        for (int i = 0; i < 4; i++)
          if (pos[i]) check[i] ^= data[d];
        d++;
      end
    end
    return check;
  endfunction

  // encode
  function automatic logic [SECDED32_WIDTH-1:0] secded_encode32(input logic [31:0] data);
    logic [5:0] check;
    check = secded_check32(data);
    return {^{check, data}, check, data};
  endfunction

  function automatic logic [SECDED11_WIDTH-1:0] secded_encode11(input logic [10:0] data);
    logic [3:0] check;
    check = secded_check11(data);
    return {^{check, data}, check, data};
  endfunction

  // decode
  // The correction step is split from the syndrome so that a pipelined reader
  // can register the syndrome and the parity between the two.
  function automatic secded32_result_t secded_correct32(input logic [31:0] data,
                                                        input logic [5:0] syndrome,
                                                        input logic parity_error);
    secded32_result_t result;
    logic [31:0] flip;
    int d;
    result.single_error = 1'b0;
    result.double_error = 1'b0;
    // A syndrome that names no position (39 to 63) with odd parity means
    // three or more flips, so it is reported as uncorrectable.
    if (parity_error) begin
      if (syndrome > 6'd38) result.double_error = 1'b1;
      else result.single_error = 1'b1;
    end else if (syndrome != '0) begin
      result.double_error = 1'b1;
    end
    flip = '0;
    d = 0;
    for (int pos = 1; pos <= 38; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        flip[d] = parity_error && syndrome == 6'(pos);
        d++;
      end
    end
    result.data = data ^ flip;
    return result;
  endfunction

  function automatic logic [5:0] secded_syndrome32(input logic [SECDED32_WIDTH-2:0] word);
    return word[37:32] ^ secded_check32(word[31:0]);
  endfunction

  function automatic secded32_result_t secded_decode32(input logic [SECDED32_WIDTH-1:0] word);
    return secded_correct32(word[31:0], secded_syndrome32(word[37:0]), ^word);
  endfunction

  function automatic secded11_result_t secded_decode11(input logic [SECDED11_WIDTH-1:0] word);
    secded11_result_t result;
    logic [3:0] syndrome;
    logic [10:0] flip;
    logic parity_error;
    int d;
    syndrome = word[14:11] ^ secded_check11(word[10:0]);
    parity_error = ^word;
    result.single_error = parity_error;
    result.double_error = !parity_error && syndrome != '0;
    flip = '0;
    d = 0;
    for (int pos = 1; pos <= 15; pos++) begin
      if ((pos & (pos - 1)) != 0) begin
        flip[d] = parity_error && syndrome == 4'(pos);
        d++;
      end
    end
    result.data = word[10:0] ^ flip;
    return result;
  endfunction

endpackage
