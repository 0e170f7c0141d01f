// ECP5 DP16KD block RAM, behavioural model
//
// The router's bank slices instantiate DP16KD with the output register, so the
// RTL runs on this model, and the netlist simulation runs every block RAM that
// synth_ecp5 infers on it. The copy of DP16KD that yosys ships with its ECP5
// cell models has parameters only and drives nothing, so the netlist smoke
// test reads the shipped cell file as a library, which makes this one win.
// The bit layout follows what synth_ecp5 writes into INITVAL: 1024 words of
// 18 bits, each two 9-bit bytes, and ports narrower than 9 bits use only the
// low eight bits of each byte. Data width 36 on both ports is the pseudo
// dual-port mode that synth_ecp5 writes for PDPW16KD, with writes on port A and
// reads on port B, and the word on DOB17..0 (high) and DOA17..0 (low).
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter integer DATA_WIDTH_A = 18;
  parameter integer DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter WID = 0;

  // pin inversions, only the plain pin is modelled
  parameter CEAMUX = "CEA";
  parameter CEBMUX = "CEB";
  parameter WEAMUX = "WEA";
  parameter WEBMUX = "WEB";
  parameter OCEAMUX = "OCEA";
  parameter OCEBMUX = "OCEB";
  parameter RSTAMUX = "RSTA";
  parameter RSTBMUX = "RSTB";

  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  localparam WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire clka = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clkb = CLKBMUX == "INV" ? ~CLKB : CLKB;

  // chip select, "0b" followed by the code for CS2, CS1 and CS0
  wire sela = {CSA2, CSA1, CSA0} == {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
  wire selb = {CSB2, CSB1, CSB0} == {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};

  reg [17:0] mem [0:1023];

  // Settings outside what synth_ecp5 writes stop the run
  integer word;
  initial begin
    if (!(DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 || DATA_WIDTH_A == 9 ||
          DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) ||
        !(DATA_WIDTH_B == 1 || DATA_WIDTH_B == 2 || DATA_WIDTH_B == 4 || DATA_WIDTH_B == 9 ||
          DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36) ||
        (WIDE && DATA_WIDTH_A != DATA_WIDTH_B) ||
        (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG") ||
        (RESETMODE != "SYNC" && RESETMODE != "ASYNC") ||
        (CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV") ||
        CEAMUX != "CEA" || CEBMUX != "CEB" || WEAMUX != "WEA" || WEBMUX != "WEB" ||
        OCEAMUX != "OCEA" || OCEBMUX != "OCEB" || RSTAMUX != "RSTA" || RSTBMUX != "RSTB") begin
      $display("DP16KD %m: setting not modelled");
      $finish;
    end

    for (word = 0; word < 1024; word = word + 1)
      mem[word] = init_word(word);
  end

  function [17:0] init_word(input integer index);
    reg [319:0] row;
    begin
      case (index / 16)
        'h00: row = INITVAL_00;  'h01: row = INITVAL_01;  'h02: row = INITVAL_02;  'h03: row = INITVAL_03;
        'h04: row = INITVAL_04;  'h05: row = INITVAL_05;  'h06: row = INITVAL_06;  'h07: row = INITVAL_07;
        'h08: row = INITVAL_08;  'h09: row = INITVAL_09;  'h0A: row = INITVAL_0A;  'h0B: row = INITVAL_0B;
        'h0C: row = INITVAL_0C;  'h0D: row = INITVAL_0D;  'h0E: row = INITVAL_0E;  'h0F: row = INITVAL_0F;
        'h10: row = INITVAL_10;  'h11: row = INITVAL_11;  'h12: row = INITVAL_12;  'h13: row = INITVAL_13;
        'h14: row = INITVAL_14;  'h15: row = INITVAL_15;  'h16: row = INITVAL_16;  'h17: row = INITVAL_17;
        'h18: row = INITVAL_18;  'h19: row = INITVAL_19;  'h1A: row = INITVAL_1A;  'h1B: row = INITVAL_1B;
        'h1C: row = INITVAL_1C;  'h1D: row = INITVAL_1D;  'h1E: row = INITVAL_1E;  'h1F: row = INITVAL_1F;
        'h20: row = INITVAL_20;  'h21: row = INITVAL_21;  'h22: row = INITVAL_22;  'h23: row = INITVAL_23;
        'h24: row = INITVAL_24;  'h25: row = INITVAL_25;  'h26: row = INITVAL_26;  'h27: row = INITVAL_27;
        'h28: row = INITVAL_28;  'h29: row = INITVAL_29;  'h2A: row = INITVAL_2A;  'h2B: row = INITVAL_2B;
        'h2C: row = INITVAL_2C;  'h2D: row = INITVAL_2D;  'h2E: row = INITVAL_2E;  'h2F: row = INITVAL_2F;
        'h30: row = INITVAL_30;  'h31: row = INITVAL_31;  'h32: row = INITVAL_32;  'h33: row = INITVAL_33;
        'h34: row = INITVAL_34;  'h35: row = INITVAL_35;  'h36: row = INITVAL_36;  'h37: row = INITVAL_37;
        'h38: row = INITVAL_38;  'h39: row = INITVAL_39;  'h3A: row = INITVAL_3A;  'h3B: row = INITVAL_3B;
        'h3C: row = INITVAL_3C;  'h3D: row = INITVAL_3D;  'h3E: row = INITVAL_3E;  default: row = INITVAL_3F;
      endcase
      init_word = row[20 * (index % 16) +: 18];
    end
  endfunction

  // Address decode. An access covers two words at most, so it is kept as the
  // first word and a 36-bit mask over that word (low half) and the next.
  function integer word_of(input integer width, input [13:0] address);
    word_of = width == 36 ? {address[13:5], 1'b0} : address[13:4];
  endfunction

  // position of data bit 0 in the word
  function integer base_of(input integer width, input [13:0] address);
    case (width)
      9:       base_of = 9 * address[3];
      4:       base_of = 9 * address[3] + 4 * address[2];
      2:       base_of = 9 * address[3] + 2 * address[2:1];
      1:       base_of = 9 * address[3] + address[2:0];
      default: base_of = 0;
    endcase
  endfunction

  function [35:0] read_mask(input integer width, input [13:0] address);
    case (width)
      36:      read_mask = {36{1'b1}};
      18:      read_mask = 36'h3FFFF;
      9:       read_mask = 36'h1FF << base_of(width, address);
      4:       read_mask = 36'h00F << base_of(width, address);
      2:       read_mask = 36'h003 << base_of(width, address);
      default: read_mask = 36'h001 << base_of(width, address);
    endcase
  endfunction

  // AD3 to AD0 are byte enables on a 36-bit write, AD1 and AD0 on an 18-bit one
  function [35:0] write_mask(input integer width, input [13:0] address);
    case (width)
      36:      write_mask = {{9{address[3]}}, {9{address[2]}}, {9{address[1]}}, {9{address[0]}}};
      18:      write_mask = {18'd0, {9{address[1]}}, {9{address[0]}}};
      default: write_mask = read_mask(width, address);
    endcase
  endfunction

  function [35:0] place(input integer width, input [13:0] address, input [35:0] data);
    place = width >= 18 ? data : data << base_of(width, address);
  endfunction

  function [35:0] extract(input integer width, input [13:0] address, input [35:0] data);
    extract = width >= 18 ? data : (data >> base_of(width, address)) & read_mask(width, 14'd0);
  endfunction

  function overlap(input integer first, input [35:0] first_mask, input integer second, input [35:0] second_mask);
    overlap = (first == second && |(first_mask & second_mask))
           || (first + 1 == second && |(first_mask[35:18] & second_mask[17:0]))
           || (second + 1 == first && |(second_mask[35:18] & first_mask[17:0]));
  endfunction

  // Ports
  //
  // Both ports see the words as they were before the edge, because every
  // write is nonblocking. A read of bits that the other port writes at the
  // same time is undefined on the device, so the model gives X for it, and the
  // bypass logic that synthesis adds must hide it. Each port keeps the time,
  // word and mask of its last read and write, so the collision is found
  // whichever port's block runs first.
  localparam time NEVER = {64{1'b1}};

  reg  [35:0] q_a, q_b, out_a, out_b;
  reg  [35:0] old_a, old_b, new_a, new_b, mask_a, mask_b;
  integer     index_a, index_b;
  time        read_time_a, read_time_b, write_time_a, write_time_b, spoil_time_a, spoil_time_b;
  integer     read_index_a, read_index_b, write_index_a, write_index_b;
  reg  [35:0] read_mask_a, read_mask_b, write_mask_a, write_mask_b;

  initial begin
    q_a = 36'd0;  out_a = 36'd0;  read_time_a = NEVER;  write_time_a = NEVER;  spoil_time_a = NEVER - 1;
    q_b = 36'd0;  out_b = 36'd0;  read_time_b = NEVER;  write_time_b = NEVER;  spoil_time_b = NEVER - 1;
  end

  // port A, the write port in 36-bit mode
  always @(posedge clka) begin
    if (CEA && sela) begin
      index_a = word_of(DATA_WIDTH_A, ada);
      old_a   = {mem[index_a + 1], mem[index_a]};
      if (WEA) begin
        mask_a = write_mask(DATA_WIDTH_A, ada);
        new_a  = (old_a & ~mask_a) | (place(DATA_WIDTH_A, ada, {dib, dia}) & mask_a);
        if (|mask_a[17:0])  mem[index_a]     <= new_a[17:0];
        if (|mask_a[35:18]) mem[index_a + 1] <= new_a[35:18];
        write_time_a  = $time;
        write_index_a = index_a;
        write_mask_a  = mask_a;
        if (write_time_b == $time && overlap(index_a, mask_a, write_index_b, write_mask_b)) begin
          $display("DP16KD %m: both ports write word %0d at %0t", index_a, $time);
          $finish;
        end
        if (read_time_b == $time && overlap(index_a, mask_a, read_index_b, read_mask_b))
          spoil_time_b = $time;
      end
      if (!WIDE && (!WEA || WRITEMODE_A != "NORMAL")) begin
        q_a          <= extract(DATA_WIDTH_A, ada, WEA && WRITEMODE_A == "WRITETHROUGH" ? new_a : old_a);
        read_time_a  = $time;
        read_index_a = index_a;
        read_mask_a  = read_mask(DATA_WIDTH_A, ada);
        if (write_time_b == $time && overlap(index_a, read_mask_a, write_index_b, write_mask_b))
          spoil_time_a = $time;
      end
    end
    if (RSTA) q_a <= 36'd0;
    if (OCEA) out_a <= RSTA ? 36'd0 : q_a;
  end

  // port B, the read port in 36-bit mode
  always @(posedge clkb) begin
    if (CEB && selb) begin
      index_b = word_of(DATA_WIDTH_B, adb);
      old_b   = {mem[index_b + 1], mem[index_b]};
      if (WEB && !WIDE) begin
        mask_b = write_mask(DATA_WIDTH_B, adb);
        new_b  = (old_b & ~mask_b) | (place(DATA_WIDTH_B, adb, {18'd0, dib}) & mask_b);
        if (|mask_b[17:0])  mem[index_b]     <= new_b[17:0];
        write_time_b  = $time;
        write_index_b = index_b;
        write_mask_b  = mask_b;
        if (write_time_a == $time && overlap(index_b, mask_b, write_index_a, write_mask_a)) begin
          $display("DP16KD %m: both ports write word %0d at %0t", index_b, $time);
          $finish;
        end
        if (read_time_a == $time && overlap(index_b, mask_b, read_index_a, read_mask_a))
          spoil_time_a = $time;
      end
      if (WIDE || !WEB || WRITEMODE_B != "NORMAL") begin
        q_b          <= extract(DATA_WIDTH_B, adb, WEB && !WIDE && WRITEMODE_B == "WRITETHROUGH" ? new_b : old_b);
        read_time_b  = $time;
        read_index_b = index_b;
        read_mask_b  = read_mask(DATA_WIDTH_B, adb);
        if (write_time_a == $time && overlap(index_b, read_mask_b, write_index_a, write_mask_a))
          spoil_time_b = $time;
      end
    end
    if (RSTB) q_b <= 36'd0;
    if (OCEB) out_b <= RSTB ? 36'd0 : q_b;
  end

  // Outputs
  wire [35:0] latch_a = spoil_time_a == read_time_a ? {36{1'bx}} : q_a;
  wire [35:0] latch_b = spoil_time_b == read_time_b ? {36{1'bx}} : q_b;
  wire [35:0] data_a  = RESETMODE == "ASYNC" && RSTA ? 36'd0 : REGMODE_A == "OUTREG" ? out_a : latch_a;
  wire [35:0] data_b  = RESETMODE == "ASYNC" && RSTB ? 36'd0 : REGMODE_B == "OUTREG" ? out_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? data_b[17:0] : data_a[17:0];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = WIDE ? data_b[35:18] : data_b[17:0];
endmodule
/* verilator lint_on BLKSEQ */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on MULTIDRIVEN */
