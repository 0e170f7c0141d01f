// CRC-32 of the link packets, 16-bit word at a time, most significant bit first
package dbfn_crc32_pkg;

  localparam logic [31:0] CRC32_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC32_INIT = 32'hFFFF_FFFF;

  // raw register step, no final XOR
  function automatic logic [31:0] crc32_step16(input logic [31:0] state, input logic [15:0] word);
    logic [31:0] crc;
    logic        feedback;
    crc = state;
    for (int i = 15; i >= 0; i--) begin
      feedback = crc[31] ^ word[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC32_POLY : 32'h0);
    end
    return crc;
  endfunction

endpackage
