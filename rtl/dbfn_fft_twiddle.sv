// Twiddle rotation between subband FFT stages, three multipliers a product
module dbfn_fft_twiddle #(
  parameter int STAGE = 2,
  parameter int OFFSET = 1
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               sync,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // Twiddle table by array index
  // Entry i holds cos and -sin of W64^r scaled by 32768. After stage 2,
  // r = (i mod 16) * bitrev2(i div 16). After stage 4,
  // W16^((i mod 4) * bitrev2((i div 4) mod 4)) is W64 to four times that.
  // We multiply by (32768, 0) where r = 0 instead of skipping it, because
  // the product rounded by 15 returns the input bit for bit.
  localparam int INDEX_BITS = (STAGE == 2) ? 6 : 4;

  function automatic logic [33:0] twiddle_entry(int i);
    int  exponent;
    int  quarter;
    real angle;
    if (STAGE == 2) begin
      quarter  = ((i / 16) % 2) * 2 + (i / 32);
      exponent = (i % 16) * quarter;
    end else begin
      quarter  = ((i / 4) % 2) * 2 + ((i / 8) % 2);
      exponent = 4 * (i % 4) * quarter;
    end
    angle = 2.0 * 3.14159265358979323846 * real'(exponent) / 64.0;
    return {17'($rtoi($floor($cos(angle) * 32768.0 + 0.5))),
            17'($rtoi($floor(-$sin(angle) * 32768.0 + 0.5)))};
  endfunction

  function automatic logic [34*2**INDEX_BITS-1:0] twiddle_table();
    logic [34*2**INDEX_BITS-1:0] entries;
    for (int i = 0; i < 2**INDEX_BITS; i++) entries[34*i +: 34] = twiddle_entry(i);
    return entries;
  endfunction

  localparam logic [34*2**INDEX_BITS-1:0] TWIDDLES = twiddle_table();

  // Kept in LUTs because the block RAMs of the lane are taken by the delays.
  (* rom_style = "logic" *) logic [33:0] twiddle_rom [2**INDEX_BITS];

  initial begin
    for (int i = 0; i < 2**INDEX_BITS; i++) twiddle_rom[i] = TWIDDLES[34*i +: 34];
  end

  // Frame position of the input
  logic [INDEX_BITS+1:0] position;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) position <= '0;
    else     position <= sync ? (INDEX_BITS+2)'(1 - OFFSET) : position + 1'b1;
  end

  // Operands
  logic signed [16:0] twiddle_re, twiddle_im;
  logic signed [15:0] held_re, held_im;
  logic signed [15:0] data_re, data_im;
  logic signed [16:0] data_sum;
  logic signed [16:0] twiddle_sum, twiddle_difference;
  logic signed [16:0] cosine;

  always_ff @(posedge clk) begin
    {twiddle_re, twiddle_im} <= twiddle_rom[position[INDEX_BITS+1:2]];
    held_re <= in_re;
    held_im <= in_im;

  end

  // Operand sums, registered inside the DSP blocks
  assign data_re            = held_re;
  assign data_im            = held_im;
  assign data_sum           = 17'(held_re) + 17'(held_im);
  assign cosine             = twiddle_re;
  assign twiddle_sum        = twiddle_re + twiddle_im;
  assign twiddle_difference = twiddle_im - twiddle_re;

  // Products
  // (a + jb)(c + jd) with k1 = c(a + b), k2 = a(d - c), k3 = b(c + d) gives
  // re = k1 - k3 and im = k1 + k2, exactly as the four-multiplier form.
  logic signed [33:0] product_common, product_im, product_re;

  dbfn_mult18 #(.A_WIDTH(17), .B_WIDTH(17)) u_mult_common (
    .clk (clk), .a (cosine), .b (data_sum), .p (product_common)
  );

  dbfn_mult18 #(.A_WIDTH(16), .B_WIDTH(17)) u_mult_im (
    .clk (clk), .a (data_re), .b (twiddle_difference), .p (product_im[32:0])
  );

  dbfn_mult18 #(.A_WIDTH(16), .B_WIDTH(17)) u_mult_re (
    .clk (clk), .a (data_im), .b (twiddle_sum), .p (product_re[32:0])
  );

  assign product_im[33] = product_im[32];
  assign product_re[33] = product_re[32];

  // Sums
  logic signed [33:0] total_re, total_im;

  always_ff @(posedge clk) begin
    total_re <= product_common - product_re;
    total_im <= product_common + product_im;
  end

  // Round and saturate
  // The rounding bias is added here as an increment at bit 14, not with the
  // sum above, because yosys turns a three-operand sum into LUT adders.
  function automatic logic signed [15:0] round_saturate(logic signed [33:0] value);
    logic signed [19:0] quarter;
    logic signed [18:0] rounded;
    quarter = 20'(value >>> 14) + 20'sd1;
    rounded = 19'(quarter >>> 1);
    if (rounded[18:15] == 4'b0000 || rounded[18:15] == 4'b1111) return rounded[15:0];
    return rounded[18] ? 16'sh8000 : 16'sh7fff;
  endfunction

  always_ff @(posedge clk) begin
    out_re <= round_saturate(total_re);
    out_im <= round_saturate(total_im);
  end

endmodule
