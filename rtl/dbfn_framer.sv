// Packet framer of one output link
//
// The router hands over a packet record and then its samples while the previous
// packet goes out. Samples land in one half of a small packet buffer, and the next
// record starts the packet held in the other half. Words are built one a cycle and
// the CRC runs one register behind them, so its two words drop straight in after
// the payload. Word 0 of packet j leaves on tx_word 136 cycles after the fetch of
// slot j starts, for both links.
module dbfn_framer #(
  parameter int          SAMPLES = 64,
  parameter logic        LINK    = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        rec_start,
  input  logic        rec_valid,
  input  logic        rec_lost,
  input  logic [3:0]  rec_beam,
  input  logic [5:0]  rec_subband,
  input  logic [6:0]  rec_slot,
  input  logic [1:0]  rec_zero,
  input  logic [7:0]  rec_sched_id,
  input  logic [23:0] rec_seq,
  input  logic [31:0] rec_seconds,
  input  logic [31:0] rec_ticks,

  input  logic        smp_valid,
  input  logic        smp_link,
  input  logic [5:0]  smp_index,
  input  logic [23:0] smp_data,
  input  logic        smp_sat,

  output logic [15:0] tx_word,
  output logic        tx_valid,
  output logic        tx_slot_start,
  output logic        tx_block_start
);

  import dbfn_crc32_pkg::*;

  localparam int         PAYLOAD   = 3 * SAMPLES / 2;
  localparam logic [6:0] CRC_WORD  = 7'(16 + PAYLOAD);
  localparam logic [5:0] PAIRS     = 6'(SAMPLES / 2);

  typedef struct packed {
    logic        valid;
    logic        lost;
    logic [3:0]  beam;
    logic [5:0]  subband;
    logic [6:0]  slot;
    logic [1:0]  zero;
    logic        sat;
    logic [7:0]  sched_id;
    logic [23:0] seq;
    logic [31:0] seconds;
    logic [31:0] ticks;
  } record_t;

  // Link 0 gets its record one cycle before link 1, so it waits a cycle longer
  // to keep both links on the same word grid.
  localparam int GO_DELAY = LINK ? 1 : 2;

  logic [GO_DELAY-1:0] start_late;
  logic                go;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) start_late <= '0;
    else     start_late <= GO_DELAY'({start_late, rec_start});
  end

  assign go = start_late[GO_DELAY-1];

  // records: loading, ready to send, and sending
  record_t     load, ready, send;
  logic        load_valid, ready_valid;
  logic        load_sat;
  logic [6:0]  buf_waddr;
  logic [6:0]  buf_raddr;
  logic        buf_read;
  logic [23:0] buf_q;
  logic        my_sample;

  // Samples of packet j+1 go into the half named by the low bit of their slot
  // while packet j is read from the other half. Only the payload reads of a
  // data packet are enabled, and they end before the record of packet j+2
  // moves the writes into that half, so the two ports never meet.
  // no_rw_check keeps yosys from putting its collision bypass after the EBR,
  // a LUT after 5 ns of clock to data. The check after buf_read guards this
  // in simulation.
  (* no_rw_check *) logic [23:0] buffer [128];

  assign my_sample = smp_valid && smp_link == LINK;
  assign buf_waddr = {load.slot[0], smp_index};

  always_ff @(posedge clk) begin
    if (my_sample) buffer[buf_waddr] <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (buf_read) buf_q <= buffer[buf_raddr];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      load        <= '0;
      ready       <= '0;
      load_sat    <= 1'b0;
      load_valid  <= 1'b0;
      ready_valid <= 1'b0;
    end else begin
      if (rec_start) begin
        ready         <= load;
        ready.sat     <= load.valid && load_sat;
        ready_valid   <= load_valid;
        load_valid    <= 1'b1;
        load.valid    <= rec_valid;
        load.lost     <= rec_lost;
        load.beam     <= rec_valid || rec_lost ? rec_beam : 4'd0;
        load.subband  <= rec_valid || rec_lost ? rec_subband : 6'd0;
        load.slot     <= rec_slot;
        load.zero     <= rec_zero;
        load.sat      <= 1'b0;
        load.sched_id <= rec_sched_id;
        load.seq      <= rec_seq;
        load.seconds  <= rec_seconds;
        load.ticks    <= rec_ticks;
        load_sat      <= 1'b0;
      end else if (my_sample) begin
        load_sat <= load_sat | smp_sat;
      end
    end
  end

  // word counter of the packet being sent
  logic       start;
  logic       sending;
  logic [6:0] word;

  assign start = go && ready_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sending <= 1'b0;
      word    <= '0;
      send    <= '0;
    end else if (start) begin
      sending <= 1'b1;
      word    <= '0;
      send    <= ready;
    end else if (sending && word != 7'd127) begin
      word <= word + 7'd1;
    end
  end

  // payload reads: even sample, odd sample, then a cycle without a read
  logic [1:0] phase;
  logic [5:0] pair;
  logic       reading;
  logic       read_odd_q;
  logic [23:0] even_sample, odd_sample;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase      <= '0;
      pair       <= '0;
      reading    <= 1'b0;
      read_odd_q <= 1'b0;
    end else begin
      if (start) begin
        phase   <= 2'd0;
        pair    <= '0;
        reading <= 1'b0;
      end else if (sending && word == 7'd13) begin
        phase   <= 2'd0;
        pair    <= '0;
        reading <= 1'b1;
      end else if (reading) begin
        phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
        if (phase == 2'd2) pair <= pair + 6'd1;
      end
      read_odd_q <= phase == 2'd1;
    end
  end

  // The third read of a pair would only fetch the even sample again, so it is
  // left out, as is every read past the payload.
  assign buf_raddr = {send.slot[0], pair[4:0], phase == 2'd1};
  assign buf_read  = reading && send.valid && phase != 2'd2 && pair < PAIRS;

`ifndef SYNTHESIS
  // Buffer port collision
  always @(posedge clk) begin
    if (my_sample && buf_read && buf_waddr == buf_raddr)
      $error("framer %0d: buffer read and write meet at address %0d", LINK, buf_raddr);
  end
`endif

  always_ff @(posedge clk) begin
    if (read_odd_q) odd_sample  <= buf_q;
    else            even_sample <= buf_q;
  end

  // word content, stage A
  logic [15:0] next_word;
  logic        in_payload;

  assign in_payload = word >= 7'd16 && word < CRC_WORD && send.valid;

  always_comb begin
    next_word = 16'h0000;
    case (word)
      7'd0, 7'd1: next_word = 16'hFFFF;
      7'd3:       next_word = 16'hBA98;
      7'd4:       next_word = {send.valid, send.lost, LINK, send.slot, 6'd0};
      7'd5:       next_word = {send.beam, send.subband, send.zero[0], send.zero[1], send.sat, 3'd0};
      7'd6:       next_word = {send.sched_id, send.seq[23:16]};
      7'd7:       next_word = send.seq[15:0];
      7'd8:       next_word = send.seconds[31:16];
      7'd9:       next_word = send.seconds[15:0];
      7'd10:      next_word = send.ticks[31:16];
      7'd11:      next_word = send.ticks[15:0];
      default: begin
        if (in_payload) begin
          case (phase)
            2'd2:    next_word = even_sample[23:8];
            2'd0:    next_word = {even_sample[7:0], odd_sample[23:16]};
            default: next_word = odd_sample[15:0];
          endcase
        end
      end
    endcase
  end

  logic [15:0] a_word;
  logic [6:0]  a_index;
  logic        a_live;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      a_word  <= '0;
      a_index <= '0;
      a_live  <= 1'b0;
    end else begin
      a_word  <= sending ? next_word : 16'h0000;
      a_index <= word;
      a_live  <= sending;
    end
  end

  // stage B: CRC over words 4 to 15 + P, then its two words
  logic [31:0] crc;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc            <= CRC32_INIT;
      tx_word        <= '0;
      tx_valid       <= 1'b0;
      tx_slot_start  <= 1'b0;
      tx_block_start <= 1'b0;
    end else begin
      tx_slot_start  <= a_live && a_index == 7'd0;
      tx_block_start <= a_live && a_index == 7'd0 && send.slot == 7'd0;
      if (a_live) tx_valid <= 1'b1;

      if (a_index < 7'd4)                            crc <= CRC32_INIT;
      else if (a_index < CRC_WORD && a_live)         crc <= crc32_step16(crc, a_word);

      if (a_live && a_index == CRC_WORD)             tx_word <= ~crc[31:16];
      else if (a_live && a_index == CRC_WORD + 7'd1) tx_word <= ~crc[15:0];
      else                                           tx_word <= a_word;
    end
  end

endmodule
