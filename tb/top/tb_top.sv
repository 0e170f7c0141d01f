`timescale 1ps / 1ps
// Top-level testbench of dbfn_top, driven and checked at its pins

`ifndef TB_GRID_RUNNING
`define TB_GRID_RUNNING dut.grid_running
`endif
`ifndef TB_SQUARE_RAM
`define TB_SQUARE_RAM(part) dut.u_router.u_counters.g_square[part].u_ram
`endif

module tb_top #(
  parameter int SAMPLES = 64,
  parameter longint ADC_LATENCY_PS = 7000
);

  localparam longint REF_PS = 40000;
  localparam longint DP_PS = 10000;
  localparam longint BIT_PS = 2500;
  localparam longint PPS_OFFSET_PS = 5000;
  localparam longint RESET_OFFSET_PS = 5000;
  localparam longint PULSE_PS = 1000000;
  localparam longint SPI_START_PS = 10000;
  localparam longint SPI_HALF_PS = 25000;
  localparam longint SPI_GAP_PS = 200000;
  localparam int PAYLOAD = 3 * SAMPLES / 2;
  localparam int WORDS = 128;
  localparam int SHOWN_WORDS = 8;

  // Pins
  logic ref_clk = 1'b0;
  logic reset_n = 1'b1;
  logic pps = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq_n;
  // The board's pull-up on the open-drain interrupt
  pullup (irq_n);
  logic [1:0] adc_dclk = '0;
  logic [1:0] adc_frame = '0;
  logic [7:0] adc_data [2] = '{8'h00, 8'h00};
  wire [1:0] link_clk;
  wire [3:0] link_data [2];

  // A synthesized netlist has its SAMPLES fixed and no parameter left
`ifdef TB_NETLIST
  dbfn_top dut (
`else
  dbfn_top #(.SAMPLES(SAMPLES)) dut (
`endif
    .ref_clk    (ref_clk),
    .reset_n    (reset_n),
    .pps        (pps),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq_n      (irq_n),
    .adc0_dclk  (adc_dclk[0]),
    .adc0_frame (adc_frame[0]),
    .adc0_data  (adc_data[0]),
    .adc1_dclk  (adc_dclk[1]),
    .adc1_frame (adc_frame[1]),
    .adc1_data  (adc_data[1]),
    .link0_clk  (link_clk[0]),
    .link0_data (link_data[0]),
    .link1_clk  (link_clk[1]),
    .link1_data (link_data[1])
  );

  // Results
  int passed = 0;
  int failed = 0;
  int max_failures = 20;
  int dump_handle [2] = '{0, 0};

  function automatic void fail(string message);
    $display("FAIL %0t ps: %s", $time, message);
    failed++;
  endfunction

  // CHANGE_STATUS state 3 at every change, counted in dp_clk cycles from the
  // block start at which it takes effect. A change cut by a datapath reset is
  // not counted. +plant=switching expects a cycle less. A state 3 that a
  // planted upset made is timed by its watchdog instead, so it is only shown.
  // The synthesized netlist has no timebase hierarchy to watch.
  bit    state_planted = 1'b0;
`ifndef TB_NETLIST
  int    switching_cycles = -1;
  bit    switching_pps;
  bit    switching_upset;
  string switching_plant = "";

  initial void'($value$plusargs("plant=%s", switching_plant));

  always @(posedge dut.dp_clk) begin
    if (dut.dp_rst !== 1'b0) begin
      switching_cycles = -1;
    end else if (dut.u_timebase.change_state == 2'd3) begin
      if (switching_cycles < 0) begin
        switching_cycles = 0;
        switching_pps    = !dut.u_timebase.arm_next_block;
        switching_upset  = state_planted;
        state_planted    = 1'b0;
      end
      switching_cycles++;
    end else if (switching_cycles >= 0 && switching_upset) begin
      $display("change state 3 for %0d dp_clk cycles after a planted upset", switching_cycles);
      switching_cycles = -1;
    end else if (switching_cycles >= 0) begin
      $display("change state 3 for %0d dp_clk cycles at a %0s change", switching_cycles,
               switching_pps ? "PPS-timed" : "next-block");
      if (switching_cycles != 256 * SAMPLES + 860 - (switching_plant == "switching" ? 1 : 0))
        fail($sformatf("change state 3 lasted %0d dp_clk cycles, expected 256*SAMPLES + 860", switching_cycles));
      switching_cycles = -1;
    end
  end
`endif

  // Case files
  typedef struct {
    longint ref_edge;
    int code;
    longint a;
    longint b;
    longint c;
    int first_word;
    int words;
  } case_event_t;

  string case_dir;
  longint case_samples;
  longint grid_origin;
  longint case_packets;
  longint link_packets [2] = '{-1, -1};
  longint board_delay_ps [2];
  // A pair without a key keeps the nominal lead that tap 64 cancels
  longint skew_ps [2][9] = '{default: '{default: 1600}};
  longint data_drift_ps [2] = '{0, 0};
  // Payload computer's second of the first PPS pulse, -1 where the case has none
  longint pps_first_second = -1;
  logic [255:0] adc_samples [$];
  case_event_t events [$];
  // Data words of SPI bursts, and the read masks beside them
  logic [31:0] burst_values [$];
  logic [31:0] burst_masks [$];
  logic [15:0] expected [2][$];
  bit cut_packets [2][longint];
  // Packets that a planted transmit pointer moves at the pins, by block * slots + slot
  longint shift_first [2] = '{-1, -1};
  longint shift_end [2] = '{-1, -1};
  longint shift_ps [2] = '{0, 0};
  longint restart_edges [$];
  int expected_packets [2];
  longint end_edge;

  function automatic bit blank(byte character);
    return character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D;
  endfunction

  function automatic string trimmed(string line);
    int first = 0;
    int last = line.len() - 1;
    while (first <= last && blank(line[first])) first++;
    while (last >= first && blank(line[last])) last--;
    return first > last ? "" : line.substr(first, last);
  endfunction

  function automatic int hex_digit(byte character);
    if (character >= 8'h30 && character <= 8'h39) return character - 8'h30;
    if (character >= 8'h61 && character <= 8'h66) return character - 8'h61 + 10;
    if (character >= 8'h41 && character <= 8'h46) return character - 8'h41 + 10;
    return -1;
  endfunction

  typedef string words_t [$];

  function automatic words_t split(string line);
    words_t result;
    int first = -1;
    for (int position = 0; position <= line.len(); position++) begin
      if (position == line.len() || blank(line[position])) begin
        if (first >= 0)
          result.push_back(line.substr(first, position - 1));
        first = -1;
      end else if (first < 0) begin
        first = position;
      end
    end
    return result;
  endfunction

  // Strict number parsing, -1 on any stray character
  function automatic longint parse_number(string text, int base);
    longint value = 0;
    int digit;
    if (text.len() == 0 || text.len() > 15)
      return -1;
    for (int position = 0; position < text.len(); position++) begin
      digit = hex_digit(text[position]);
      if (digit < 0 || digit >= base)
        return -1;
      value = value * base + digit;
    end
    return value;
  endfunction

  function automatic int open_case_file(string name);
    int handle = $fopen({case_dir, "/", name}, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s/%s", case_dir, name);
    return handle;
  endfunction

  // Pair leads, skew_ps<link>_<pair>
  function automatic bit skew_key(string key, longint value);
    for (int link = 0; link < 2; link++)
      for (int pair = 0; pair < 9; pair++)
        if (key == $sformatf("skew_ps%0d_%0d", link, pair)) begin
          skew_ps[link][pair] = value;
          return 1'b1;
        end
    return 1'b0;
  endfunction

  task automatic load_meta();
    int handle = open_case_file("meta.txt");
    int number = 0;
    string line;
    string key;
    longint value;
    words_t fields_text;
    bit [7:0] seen = '0;

    while ($fgets(line, handle)) begin
      number++;
      line = trimmed(line);
      if (line == "")
        continue;
      fields_text = split(line);
      if (fields_text.size() != 2)
        $fatal(1, "meta.txt line %0d not understood: '%s'", number, line);
      key = fields_text[0];
      value = fields_text[1][0] == 8'h2D ? -parse_number(fields_text[1].substr(1, fields_text[1].len() - 1), 10)
                                         : parse_number(fields_text[1], 10);
      if (value == -1 && fields_text[1] != "-1")
        $fatal(1, "meta.txt line %0d not understood: '%s'", number, line);
      case (key)
        "samples": begin case_samples = value; seen[0] = 1'b1; end
        "grid_origin": begin grid_origin = value; seen[1] = 1'b1; end
        "rx_lag0": seen[2] = 1'b1;
        "rx_lag1": seen[3] = 1'b1;
        "adc_delay_ps0": begin board_delay_ps[0] = value; seen[4] = 1'b1; end
        "adc_delay_ps1": begin board_delay_ps[1] = value; seen[5] = 1'b1; end
        "packets": begin case_packets = value; seen[6] = 1'b1; end
        "end_edge": begin end_edge = value; seen[7] = 1'b1; end
        "packets0": link_packets[0] = value;
        "packets1": link_packets[1] = value;
        "data_drift_ps0": data_drift_ps[0] = value;
        "data_drift_ps1": data_drift_ps[1] = value;
        "pps_first_second": pps_first_second = value;
        default: if (!skew_key(key, value)) $display("note: meta.txt line %0d (%s) is not used", number, key);
      endcase
    end
    $fclose(handle);
    if (seen != 8'hFF)
      $fatal(1, "meta.txt lacks one of samples, grid_origin, rx_lag0, rx_lag1, adc_delay_ps0, adc_delay_ps1, packets, end_edge");
    if (case_samples != SAMPLES)
      $fatal(1, "case is for SAMPLES=%0d, testbench built with %0d", case_samples, SAMPLES);
  endtask

  task automatic load_adc();
    int handle = open_case_file("adc.hex");
    string line;
    logic [255:0] word;
    int digit;

    while ($fgets(line, handle)) begin
      line = trimmed(line);
      if (line.len() != 64)
        $fatal(1, "adc.hex line %0d is not 64 hex digits", adc_samples.size() + 1);
      word = '0;
      for (int position = 0; position < 64; position++) begin
        digit = hex_digit(line[position]);
        if (digit < 0)
          $fatal(1, "adc.hex line %0d is not hex", adc_samples.size() + 1);
        word = {word[251:0], 4'(digit)};
      end
      adc_samples.push_back(word);
    end
    $fclose(handle);
    if (adc_samples.size() == 0)
      $fatal(1, "adc.hex is empty");
  endtask

  task automatic load_events();
    int handle = open_case_file("events.txt");
    int number = 0;
    int fields;
    string line;
    words_t fields_text;
    case_event_t item;
    longint previous = 0;

    while ($fgets(line, handle)) begin
      number++;
      line = trimmed(line);
      if (line == "")
        continue;
      fields_text = split(line);
      fields = fields_text.size();
      if (fields < 2)
        $fatal(1, "events.txt line %0d not understood: '%s'", number, line);
      item = '{ref_edge: parse_number(fields_text[0], 10), code: int'(parse_number(fields_text[1], 10)),
               a: fields > 2 ? parse_number(fields_text[2], 16) : 0,
               b: fields > 3 ? parse_number(fields_text[3], 16) : 0,
               c: fields > 4 ? parse_number(fields_text[4], 16) : 0,
               first_word: 0, words: 0};
      if (item.ref_edge < 0 || item.code < 0 || item.a < 0 || item.b < 0 || item.c < 0)
        $fatal(1, "events.txt line %0d not understood: '%s'", number, line);

      // Bursts: edge, code, address, start offset in ns, then the words
      if (item.code == 14 || item.code == 15) begin
        automatic int step = item.code == 15 ? 2 : 1;
        automatic longint value;
        if (fields < 4 + step || (fields - 4) % step != 0 || item.a > 16'hFFFF
            || item.b * 1000 >= REF_PS)
          $fatal(1, "events.txt line %0d needs an address, a start offset under one reference period and whole words", number);
        item.c = item.b;
        item.b = 0;
        item.first_word = burst_values.size();
        item.words = (fields - 4) / step;
        for (int index = 4; index < fields; index += step) begin
          value = parse_number(fields_text[index], 16);
          if (value < 0 || value > 32'hFFFF_FFFF)
            $fatal(1, "events.txt line %0d not understood: '%s'", number, line);
          burst_values.push_back(32'(value));
          if (step == 2) begin
            value = parse_number(fields_text[index + 1], 16);
            if (value < 0 || value > 32'hFFFF_FFFF)
              $fatal(1, "events.txt line %0d not understood: '%s'", number, line);
            burst_masks.push_back(32'(value));
          end else begin
            burst_masks.push_back('0);
          end
        end
      end else if (fields > 5) begin
        $fatal(1, "events.txt line %0d not understood: '%s'", number, line);
      end

      case (item.code)
        1: if (fields < 4 || item.c * 1000 >= REF_PS)
             $fatal(1, "events.txt line %0d needs a, b and a start offset under one reference period", number);
        7: begin
          if (fields < 4) $fatal(1, "events.txt line %0d needs a and b", number);
`ifdef TB_NETLIST
          if (item.c != 0)
            $fatal(1, "events.txt line %0d checks a probe mask, which the netlist build does not keep", number);
`endif
        end
        2: if (fields < 5) $fatal(1, "events.txt line %0d needs a, b and c", number);
        4, 5: if (fields < 3 || item.a > 1) $fatal(1, "events.txt line %0d needs a link", number);
        8: if (fields < 5 || item.c < 1 || item.c >= 56)
             $fatal(1, "events.txt line %0d needs a, b and a cut inside the write", number);
        12: begin
          if (fields < 4 || item.a > 1) $fatal(1, "events.txt line %0d needs a link and a packet", number);
          cut_packets[item.a][item.b] = 1'b1;
        end
        13: begin
          if (fields < 3 || item.a <= item.ref_edge)
            $fatal(1, "events.txt line %0d needs a restart edge after its own", number);
          restart_edges.push_back(item.a);
        end
        16: begin
          if (fields < 3 || item.a <= item.ref_edge)
            $fatal(1, "events.txt line %0d needs a relock edge after its own", number);
`ifdef TB_NETLIST
          $fatal(1, "events.txt line %0d drops the PLL lock, which the netlist build cannot reach", number);
`endif
        end
        21: if (fields < 5) $fatal(1, "events.txt line %0d needs an address and two values", number);
        3, 6, 9, 14, 15: ;
        17: if (fields < 4 || item.a > 1 || item.b * 1000 >= REF_PS)
          $fatal(1, "events.txt line %0d needs a level and an offset under one reference period", number);
        18: begin
          if (fields < 5 || item.a > 2047 || item.b == 0 || item.b > 23'h7F_FFFF || item.c * 1000 >= REF_PS)
            $fatal(1, "events.txt line %0d needs a square table word, bits 22 to 0 and an offset under one reference period", number);
`ifdef TB_NETLIST
          $fatal(1, "events.txt line %0d flips a square table word, which the netlist build cannot reach", number);
`endif
        end
        19: begin
          if (fields < 5 || item.a >= 4 * PLANT_TARGETS || item.b > 255 || item.c * 1000 >= REF_PS)
            $fatal(1, "events.txt line %0d needs a target and copy, a bit and an offset under one reference period", number);
`ifdef TB_NETLIST
          $fatal(1, "events.txt line %0d plants an upset, which the netlist build cannot reach", number);
`endif
        end
        20: begin
          if (fields < 5 || item.a > 3 || item.c <= item.b)
            $fatal(1, "events.txt line %0d needs a link and direction, a first and an end packet", number);
          shift_first[item.a & 1] = item.b;
          shift_end[item.a & 1] = item.c;
          shift_ps[item.a & 1] = item.a > 1 ? -4 * BIT_PS : 4 * BIT_PS;
        end
        10: if (fields < 4 || item.a > 1 || item.b > 1)
          $fatal(1, "events.txt line %0d needs a link and 1 or 0", number);
        11: if (fields < 5 || item.a > 1 || item.b > 8)
          $fatal(1, "events.txt line %0d needs a link, a pair and a lead", number);
        default: $fatal(1, "events.txt line %0d has unknown code %0d", number, item.code);
      endcase
      if (item.code == 7 && item.a > 1)
        $fatal(1, "events.txt line %0d names link %0d", number, item.a);
      if (item.ref_edge < previous)
        $fatal(1, "events.txt line %0d is out of order", number);
      if (item.code == 9 && item.ref_edge != end_edge)
        $fatal(1, "end event at edge %0d, meta.txt says %0d", item.ref_edge, end_edge);
      previous = item.ref_edge;
      events.push_back(item);
    end
    $fclose(handle);
  endtask

  task automatic load_packets(int link);
    int handle = open_case_file($sformatf("link%0d.pkt", link));
    string line;
    logic [15:0] word;
    int digit;

    while ($fgets(line, handle)) begin
      line = trimmed(line);
      if (line.len() < 1 || line.len() > 4)
        $fatal(1, "link%0d.pkt line %0d is not a 16-bit word", link, expected[link].size() + 1);
      word = '0;
      for (int position = 0; position < line.len(); position++) begin
        digit = hex_digit(line[position]);
        if (digit < 0)
          $fatal(1, "link%0d.pkt line %0d is not hex", link, expected[link].size() + 1);
        word = {word[11:0], 4'(digit)};
      end
      expected[link].push_back(word);
    end
    $fclose(handle);
    if (expected[link].size() % WORDS != 0)
      $fatal(1, "link%0d.pkt holds %0d words, not whole packets", link, expected[link].size());
    expected_packets[link] = expected[link].size() / WORDS;
    // A link that lost packets to its own reset has a count of its own
    if (link_packets[link] < 0)
      link_packets[link] = case_packets;
    if (expected_packets[link] != link_packets[link])
      $fatal(1, "link%0d.pkt holds %0d packets, meta.txt says %0d", link, expected_packets[link],
             link_packets[link]);
  endtask

  // CRC-32, polynomial 0x04C11DB7, no reflection
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [15:0] data, int width);
    for (int position = width - 1; position >= 0; position--)
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ data[position]) ? 32'h04C1_1DB7 : 32'h0);
    return crc;
  endfunction

  function automatic logic [31:0] packet_crc(logic [15:0] words [WORDS]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int index = 4; index < 16 + PAYLOAD; index++)
      crc = crc_step(crc, words[index], 16);
    return ~crc;
  endfunction

  task automatic check_crc_function();
    string text = "123456789";
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int index = 0; index < text.len(); index++)
      crc = crc_step(crc, 16'(text[index]), 8);
    if (~crc == 32'hFC89_1918) begin
      passed++;
    end else begin
      fail($sformatf("CRC check value %08h, expected FC891918", ~crc));
    end
  endtask

  // Reference clock, first rising edge at 0 ns
  initial begin
    #0;
    forever begin
      ref_clk = 1'b1;
      #(REF_PS / 2);
      ref_clk = 1'b0;
      #(REF_PS / 2);
    end
  end

  // ADC boards
  // Sample k is taken at reference edge k and reaches its clock-centred
  // position at the pins ADC_LATENCY_PS plus the board delay later, with a
  // slow triangular drift on top. Bits and clock edges are placed at absolute
  // times, and one that would not come after the previous one on its pin is
  // dropped, so a shorter delay swallows the bits that would have left before
  // the previous ones ended.
  // Every pair (8 is the frame pair) is placed its own lead earlier than the
  // clock-centred position, plus the data drift of its link. Clock edges stay.
  localparam longint DATA_DRIFT_SAMPLES = 131072;
  localparam logic [15:0] FRAME_WORD = 16'hFF00;

  longint drift_amplitude_ps = 300;
  longint drift_samples = 4;
  int samples_past_file = 0;

  typedef struct {
    bit stopped;
    bit deskew_mode;
    longint board_delay;
    longint lead [9];
    int event_index;
  } board_state_t;

  function automatic longint drift_ps(int link, longint sample);
    longint position;
    longint shape;
    if (drift_amplitude_ps == 0)
      return 0;
    position = (sample / drift_samples) % (4 * drift_amplitude_ps);
    if (position < drift_amplitude_ps)
      shape = position;
    else if (position < 3 * drift_amplitude_ps)
      shape = 2 * drift_amplitude_ps - position;
    else
      shape = position - 4 * drift_amplitude_ps;
    return link == 0 ? shape : -shape;
  endfunction

  // Data against clock, rising first on link 0. The period (5.24 ms) keeps a
  // 500 ps drift under 25 ps per 1,024 samples, slow enough for tracking to follow.
  function automatic longint data_drift(int link, longint sample);
    longint quarter = DATA_DRIFT_SAMPLES / 4;
    longint position = sample % DATA_DRIFT_SAMPLES;
    longint shape;
    if (position < quarter)
      shape = position;
    else if (position < 3 * quarter)
      shape = 2 * quarter - position;
    else
      shape = position - 4 * quarter;
    shape = data_drift_ps[link] * shape / quarter;
    return link == 0 ? shape : -shape;
  endfunction

  function automatic board_state_t board_start(int link);
    board_state_t state;
    state.stopped = 1'b0;
    state.deskew_mode = 1'b0;
    state.board_delay = board_delay_ps[link];
    state.lead = skew_ps[link];
    state.event_index = 0;
    return state;
  endfunction

  // Each driver keeps its own copy of the board state and takes the events of
  // its link from the sample of their edge on, so every driver sees a change
  // at the same sample.
  function automatic void board_events(int link, longint sample, ref board_state_t state);
    while (state.event_index < events.size() && events[state.event_index].ref_edge <= sample) begin
      if (events[state.event_index].a == link) begin
        case (events[state.event_index].code)
          4: state.stopped = 1'b1;
          5: state.stopped = 1'b0;
          7: state.board_delay = events[state.event_index].b;
          10: state.deskew_mode = events[state.event_index].b != 0;
          11: state.lead[events[state.event_index].b] = events[state.event_index].c;
          default: ;
        endcase
      end
      state.event_index++;
    end
  endfunction

  function automatic longint sample_start(int link, longint sample, board_state_t state);
    return sample * REF_PS + ADC_LATENCY_PS + state.board_delay + drift_ps(link, sample);
  endfunction

  task automatic wait_until(longint moment);
    if (moment > $time)
      #(moment - $time);
  endtask

  task automatic drive_clock(int link);
    board_state_t state = board_start(link);
    longint start;
    longint moment;
    longint last = -BIT_PS;

    for (longint sample = 0; ; sample++) begin
      board_events(link, sample, state);
      start = sample_start(link, sample, state);
      if (state.stopped) begin
        wait_until(start);
        adc_dclk[link] = 1'b0;
        continue;
      end
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        moment = start + bit_index * BIT_PS + BIT_PS / 2;
        // A board delay step drops the bits it overlaps. A bit that would
        // follow the last one by less than half a bit is one of them, so the
        // clock drift never leaves a sliver of a bit before a step.
        if (moment < last + BIT_PS / 2)
          continue;
        wait_until(moment);
        adc_dclk[link] = bit_index % 2 == 0;
        last = moment;
      end
    end
  endtask

  function automatic void set_pair(int link, int pair, logic value);
    if (pair == 8)
      adc_frame[link] = value;
    else
      adc_data[link][pair] = value;
  endfunction

  task automatic drive_pair(int link, int pair);
    board_state_t state = board_start(link);
    longint start;
    longint moment;
    longint last = -BIT_PS;
    logic [15:0] word;

    for (longint sample = 0; ; sample++) begin
      board_events(link, sample, state);
      start = sample_start(link, sample, state) - state.lead[pair] - data_drift(link, sample);
      if (state.stopped) begin
        wait_until(start);
        set_pair(link, pair, 1'b0);
        continue;
      end

      if (pair == 8 || state.deskew_mode) begin
        word = FRAME_WORD;
      end else if (sample < adc_samples.size()) begin
        word = adc_samples[sample][16 * (8 * link + pair) +: 16];
      end else begin
        word = '0;
        if (pair == 0)
          samples_past_file++;
      end

      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        moment = start + bit_index * BIT_PS;
        if (moment < last + BIT_PS / 2)
          continue;
        wait_until(moment);
        set_pair(link, pair, word[15 - bit_index]);
        last = moment;
      end
    end
  endtask

  // SPI master, mode 0
  longint spi_ready_ps = 0;
  // Address of the single read on the wire, for the probe-read count
  int answered_address = -1;

  task automatic spi_transfer(input bit read, input logic [15:0] address, input logic [31:0] data,
                              input int cut, output logic [31:0] result);
    int bits = cut > 0 ? cut : read ? 64 : 56;
    logic [63:0] frame = read ? {8'h03, address, 8'h00, 32'h0} : {8'h02, address, data, 8'h00};

    result = '0;
    answered_address = read ? int'(address) : -1;
    spi_cs_n = 1'b0;
    spi_mosi = frame[63];
    #(SPI_HALF_PS);
    for (int index = 0; index < bits; index++) begin
      if (read && index >= 32)
        result = {result[30:0], spi_miso === 1'b1};
      spi_sclk = 1'b1;
      #(SPI_HALF_PS);
      spi_sclk = 1'b0;
      if (index + 1 < bits)
        spi_mosi = frame[62 - index];
      #(SPI_HALF_PS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // One command, one address and several words. The slave fetches each read
  // word as the one before it starts, so a read of n words also fetches the
  // word after the last, as a single read does.
  task automatic spi_burst(input bit read, input logic [15:0] address, input int first, input int words);
    logic [31:0] result;
    int header = read ? 32 : 24;
    logic [31:0] head = read ? {8'h03, address, 8'h00} : {8'h02, address, 8'h00};
    int bits = header + 32 * words;

    answered_address = -1;
    spi_cs_n = 1'b0;
    spi_mosi = head[31];
    #(SPI_HALF_PS);
    for (int index = 0; index < bits; index++) begin
      if (read && index >= header)
        result = {result[30:0], spi_miso === 1'b1};
      spi_sclk = 1'b1;
      #(SPI_HALF_PS);
      spi_sclk = 1'b0;

      // Each read word is checked with its own mask
      if (read && index >= header && (index - header) % 32 == 31) begin
        automatic int word = first + (index - header) / 32;
        if ((result & burst_masks[word]) == (burst_values[word] & burst_masks[word])) begin
          passed++;
        end else begin
          fail($sformatf("SPI burst read of %04h word %0d: got %08h, expected %08h under mask %08h",
                         address, (index - header) / 32, result, burst_values[word],
                         burst_masks[word]));
        end
      end

      if (index + 1 < bits)
        spi_mosi = index + 1 < header ? head[30 - index]
                 : read ? 1'b0 : burst_values[first + (index + 1 - header) / 32][31 - (index + 1 - header) % 32];
      #(SPI_HALF_PS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  task automatic run_spi();
    longint ref_edge;
    longint offset;
    logic [31:0] result;

    foreach (events[index]) begin
      if (events[index].code != 1 && events[index].code != 2 && events[index].code != 8
          && events[index].code != 14 && events[index].code != 15 && events[index].code != 21)
        continue;
      // A transaction waits for the first reference edge that keeps 200 ns
      // between the previous rising spi_cs_n and its own falling edge. A write
      // or burst may start up to one reference period later than usual.
      ref_edge = events[index].ref_edge;
      offset = events[index].code inside {1, 14, 15} ? events[index].c * 1000 : 0;
      if (ref_edge * REF_PS + SPI_START_PS + offset < spi_ready_ps)
        ref_edge = (spi_ready_ps - SPI_START_PS - offset + REF_PS - 1) / REF_PS;
      wait_until(ref_edge * REF_PS + SPI_START_PS + offset);
      if (events[index].code inside {14, 15}) begin
        spi_burst(events[index].code == 15, 16'(events[index].a), events[index].first_word,
                  events[index].words);
        spi_ready_ps = $time + SPI_GAP_PS;
        continue;
      end
      spi_transfer(events[index].code inside {2, 21}, 16'(events[index].a), 32'(events[index].b),
                   events[index].code == 8 ? int'(events[index].c) : 0, result);
      spi_ready_ps = $time + SPI_GAP_PS;

      // A word that an access dropped or made whole leaves one of two values
      if (events[index].code == 21) begin
        if (result == 32'(events[index].b) || result == 32'(events[index].c)) begin
          passed++;
          if (result == 32'(events[index].c))
            $display("SPI read of %04h at edge %0d: %08h, the written word", events[index].a,
                     events[index].ref_edge, result);
          else
            $display("SPI read of %04h at edge %0d: %08h, the old word", events[index].a,
                     events[index].ref_edge, result);
        end else begin
          fail($sformatf("SPI read of %04h at edge %0d: got %08h, expected %08h or %08h",
                         events[index].a, events[index].ref_edge, result, events[index].b,
                         events[index].c));
        end
      end

      if (events[index].code == 2) begin
        if ((result & 32'(events[index].c)) == (32'(events[index].b) & 32'(events[index].c))) begin
          passed++;
        end else begin
          fail($sformatf("SPI read of %04h at edge %0d: got %08h, expected %08h under mask %08h",
                         events[index].a, events[index].ref_edge, result, events[index].b,
                         events[index].c));
        end
      end
    end
  endtask

  // PPS and board reset
  longint board_reset_edge = 0;
  bit reset_released = 1'b0;
  bit board_reset_pending = 1'b1;

  // Overlapping pulses keep reset_n low until the last one ends
  int reset_pulses = 1;

  task automatic pulse_reset(longint ref_edge);
    wait_until(ref_edge * REF_PS + RESET_OFFSET_PS);
    board_reset_edge = ref_edge;
    board_reset_pending = 1'b1;
    reset_pulses++;
    reset_n = 1'b0;
    #(PULSE_PS);
    reset_pulses--;
    if (reset_pulses == 0) begin
      reset_n = 1'b1;
      reset_released = 1'b1;
    end
  endtask

  // Loss of PLL lock
  // LOCK is forced low and then high, each at the reset pin's offset from its
  // edge, while every PLL output runs on. LOCK keeps the forced 1 after the
  // release, because the model assigns it again only when it loses lock.
  bit lock_pending = 1'b0;
  longint relock_edge;
  event released;

  always @(posedge reset_n) if ($time > 0) -> released;

  task automatic drop_lock(longint ref_edge, longint relock);
`ifndef TB_NETLIST
    wait_until(ref_edge * REF_PS + RESET_OFFSET_PS);
    force dut.u_clocks.u_pll.LOCK = 1'b0;
    $display("PLL lock dropped at edge %0d", ref_edge);
    wait_until(relock * REF_PS + RESET_OFFSET_PS);
    relock_edge = relock;
    lock_pending = 1'b1;
    force dut.u_clocks.u_pll.LOCK = 1'b1;
    release dut.u_clocks.u_pll.LOCK;
    #1;
    if (dut.pll_locked !== 1'b1)
      fail($sformatf("PLL LOCK reads %b after its release at edge %0d", dut.pll_locked, relock));
    $display("PLL lock back at edge %0d", relock);
    -> released;
`endif
  endtask

  longint pps_rise_ps [$];

  task automatic pulse_pps(longint ref_edge);
    wait_until(ref_edge * REF_PS + PPS_OFFSET_PS);
    pps = 1'b1;
    pps_rise_ps.push_back($time);
    #(PULSE_PS);
    pps = 1'b0;
  endtask

  // Square table flips
  // Bit i of table word w is bit i mod 9 of RAM i / 9, in the upper byte of RAM
  // word w / 2 when w is odd. Each word is checked against its square and odd
  // parity before it is flipped, which also checks that layout.
  logic [22:0] square_flips [int];

  function automatic logic [26:0] configured_square(int word);
    logic [21:0] square = 22'(word * word);
    return {4'd0, ~^square, square};
  endfunction

`ifndef TB_NETLIST
  function automatic logic [26:0] square_table_word(int word);
    int index = word >> 1;
    int base = 9 * (word & 1);
    logic [17:0] part0 = `TB_SQUARE_RAM(0).mem[index];
    logic [17:0] part1 = `TB_SQUARE_RAM(1).mem[index];
    logic [17:0] part2 = `TB_SQUARE_RAM(2).mem[index];
    return {part2[base +: 9], part1[base +: 9], part0[base +: 9]};
  endfunction
`endif

  task automatic plant_flip(longint moment, int word, logic [22:0] bits);
`ifndef TB_NETLIST
    logic [26:0] stored;
    logic [26:0] expected;
    int index = word >> 1;
    int base = 9 * (word & 1);
    wait_until(moment);
    stored = square_table_word(word);
    expected = configured_square(word) ^ {4'd0, square_flips.exists(word) ? square_flips[word] : 23'd0};
    if (stored === expected)
      passed++;
    else
      fail($sformatf("square table word %0d holds %07h before its flip, expected %07h", word, stored, expected));
    square_flips[word] = (square_flips.exists(word) ? square_flips[word] : 23'd0) ^ bits;
    `TB_SQUARE_RAM(0).mem[index][base +: 9] = stored[8:0] ^ bits[8:0];
    `TB_SQUARE_RAM(1).mem[index][base +: 9] = stored[17:9] ^ bits[17:9];
    `TB_SQUARE_RAM(2).mem[index][base +: 9] = stored[26:18] ^ {4'd0, bits[22:18]};
    $display("square table word %0d: bits %06h flipped at %0d ps, now %07h", word, bits, $time,
             square_table_word(word));
`endif
  endtask

  // Planted upsets
  // Each target has a number that model/run.py gives in its event (code 19,
  // a = 4 * target + copy, copy 3 for a plain flop). A voted register takes
  // the flip in one copy, after a check that all three copies agree, and must
  // agree again two dp_clk cycles later. Bit 0 of each bridge state is its
  // handshake line. A receive fill target adds one word to the FIFO's write
  // pointer and to every stage of its crossing, so the read side sees the FIFO
  // one word fuller at once and the word it pops next is still the right one.
  // A transmit step does the same on the transmit FIFO, a word either way. The
  // slot that a step ahead skips is cleared, so the extra word at the pins is a
  // zero wherever the step lands between packets.
  localparam int PLANT_TARGETS = 26;

  function automatic logic [4:0] gray_step(logic [4:0] gray, int step);
    logic [4:0] count;
    count[4] = gray[4];
    for (int i = 3; i >= 0; i--) count[i] = count[i + 1] ^ gray[i];
    count = count + 5'(step);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [3:0] gray_plus_one(logic [3:0] gray);
    logic [3:0] count;
    count[3] = gray[3];
    for (int i = 2; i >= 0; i--) count[i] = count[i + 1] ^ gray[i];
    count = count + 4'd1;
    return count ^ (count >> 1);
  endfunction

`define TB_VOTE_FLIP(path) \
    begin \
      if (path.copy_a === path.copy_b && path.copy_b === path.copy_c) passed++; \
      else fail($sformatf("%s copies differ before the plant", name)); \
      previous = 64'(path.copy_a >> bit_index) & 64'd1; \
      case (copy) \
        0: path.copy_a[bit_index] = !path.copy_a[bit_index]; \
        1: path.copy_b[bit_index] = !path.copy_b[bit_index]; \
        default: path.copy_c[bit_index] = !path.copy_c[bit_index]; \
      endcase \
      note_plant(name, copy, bit_index, moment, previous); \
      #(2 * DP_PS); \
      if (path.copy_a === path.copy_b && path.copy_b === path.copy_c) passed++; \
      else fail($sformatf("%s copy %0d still differs two dp_clk cycles after the plant", name, copy)); \
    end

`define TB_PLAIN_FLIP(path) \
    begin \
      previous = 64'(path >> bit_index) & 64'd1; \
      path[bit_index] = !path[bit_index]; \
      note_plant(name, copy, bit_index, moment, previous); \
    end

`define TB_SCALAR_FLIP(path) \
    begin \
      previous = 64'(path); \
      path = !path; \
      note_plant(name, copy, bit_index, moment, previous); \
    end

`define TB_FILL_STEP(path) \
    begin \
      previous = 64'(path.rd_level); \
      path.wr_ptr = path.wr_ptr + 1'b1; \
      path.u_wr_ptr_to_rd.src_gray = gray_plus_one(path.u_wr_ptr_to_rd.src_gray); \
      path.u_wr_ptr_to_rd.u_sync.sync_meta = gray_plus_one(path.u_wr_ptr_to_rd.u_sync.sync_meta); \
      path.u_wr_ptr_to_rd.u_sync.sync_hold = gray_plus_one(path.u_wr_ptr_to_rd.u_sync.sync_hold); \
      note_plant(name, copy, bit_index, moment, previous); \
    end

`define TB_TX_STEP(path, step) \
    begin \
      previous = 64'(path.rd_level); \
      if (step > 0) path.mem[path.wr_ptr[3:0]] = '0; \
      path.wr_ptr = path.wr_ptr + 5'(step); \
      path.u_wr_ptr_to_rd.src_gray = gray_step(path.u_wr_ptr_to_rd.src_gray, step); \
      path.u_wr_ptr_to_rd.u_sync.sync_meta = gray_step(path.u_wr_ptr_to_rd.u_sync.sync_meta, step); \
      path.u_wr_ptr_to_rd.u_sync.sync_hold = gray_step(path.u_wr_ptr_to_rd.u_sync.sync_hold, step); \
      note_plant(name, copy, bit_index, moment, previous); \
    end

  // Shown as soon as the flip is made, because the task waits afterwards and
  // plants a few cycles apart overlap.
  function automatic void note_plant(string name, int copy, int bit_index, longint moment,
                                     longint previous);
    $display("plant %s copy %0d bit %0d at %0d ps, grid cycle %0d, was %0d", name, copy, bit_index,
             moment, (moment - origin_ps + DP_PS - 1) / DP_PS, previous);
  endfunction

  function automatic string plant_name(int target);
    case (target)
      0: return "cfg";
      1: return "half[0]";
      2: return "half[1]";
      3: return "half[2]";
      4: return "half[3]";
      5: return "act_sel";
      6: return "map_sel";
      7: return "running";
      8: return "position";
      9: return "gain";
      10: return "commit_busy";
      11: return "change_state";
      12: return "bridge_state";
      13: return "dp_state";
      14: return "rx_fill[0]";
      15: return "rx_fill[1]";
      16: return "tx_fuller[0]";
      17: return "tx_fuller[1]";
      18: return "tx_emptier[0]";
      19: return "tx_emptier[1]";
      20: return "tx_stage1[0]";
      21: return "tx_stage1[1]";
      22: return "tx_stage2[0]";
      23: return "tx_stage2[1]";
      24: return "tx_return[0]";
      25: return "tx_return[1]";
      default: return "";
    endcase
  endfunction

  task automatic plant(longint moment, int target, int copy, int bit_index);
`ifndef TB_NETLIST
    string name;
    longint previous;
    wait_until(moment);
    name = plant_name(target);
    case (target)
      0: `TB_VOTE_FLIP(dut.u_regs.u_cfg_vote)
      1: `TB_VOTE_FLIP(dut.g_weight[0].u_weight.u_half_vote)
      2: `TB_VOTE_FLIP(dut.g_weight[1].u_weight.u_half_vote)
      3: `TB_VOTE_FLIP(dut.g_weight[2].u_weight.u_half_vote)
      4: `TB_VOTE_FLIP(dut.g_weight[3].u_weight.u_half_vote)
      5: `TB_VOTE_FLIP(dut.u_router.u_sched.u_act_sel_vote)
      6: `TB_VOTE_FLIP(dut.u_router.u_writer.u_map_sel_vote)
      7: `TB_VOTE_FLIP(dut.u_timebase.u_running_vote)
      8: `TB_VOTE_FLIP(dut.u_timebase.u_position_vote)
      9: `TB_PLAIN_FLIP(dut.u_regs.gain)
      10: `TB_SCALAR_FLIP(dut.u_timebase.commit_busy)
      11: begin
        `TB_PLAIN_FLIP(dut.u_timebase.state)
        state_planted = 1'b1;
      end
      12: `TB_PLAIN_FLIP(dut.u_regs.bridge_state)
      13: `TB_PLAIN_FLIP(dut.u_regs.dp_state)
      14: `TB_FILL_STEP(dut.g_rx[0].u_rx.u_core.u_fifo)
      15: `TB_FILL_STEP(dut.g_rx[1].u_rx.u_core.u_fifo)
      16: `TB_TX_STEP(dut.g_tx[0].u_tx.u_fifo, 1)
      17: `TB_TX_STEP(dut.g_tx[1].u_tx.u_fifo, 1)
      18: `TB_TX_STEP(dut.g_tx[0].u_tx.u_fifo, -1)
      19: `TB_TX_STEP(dut.g_tx[1].u_tx.u_fifo, -1)
      20: `TB_PLAIN_FLIP(dut.g_tx[0].u_tx.u_fifo.u_wr_ptr_to_rd.u_sync.sync_meta)
      21: `TB_PLAIN_FLIP(dut.g_tx[1].u_tx.u_fifo.u_wr_ptr_to_rd.u_sync.sync_meta)
      22: `TB_PLAIN_FLIP(dut.g_tx[0].u_tx.u_fifo.u_wr_ptr_to_rd.u_sync.sync_hold)
      23: `TB_PLAIN_FLIP(dut.g_tx[1].u_tx.u_fifo.u_wr_ptr_to_rd.u_sync.sync_hold)
      24: `TB_PLAIN_FLIP(dut.g_tx[0].u_tx.u_fifo.u_rd_ptr_to_wr.u_sync.sync_hold)
      25: `TB_PLAIN_FLIP(dut.g_tx[1].u_tx.u_fifo.u_rd_ptr_to_wr.u_sync.sync_hold)
      default: $fatal(1, "plant target %0d is not in the table", target);
    endcase
`endif
  endtask

`undef TB_VOTE_FLIP
`undef TB_PLAIN_FLIP
`undef TB_SCALAR_FLIP
`undef TB_FILL_STEP
`undef TB_TX_STEP

  // irq_n is open drain, so only a low level counts as asserted
  task automatic check_irq(longint moment, bit asserted);
    wait_until(moment);
    if ((irq_n === 1'b0) == asserted)
      passed++;
    else
      fail($sformatf("irq_n %s at %0d ps, expected %s", irq_n === 1'b0 ? "asserted" : "released",
                     moment, asserted ? "asserted" : "released"));
  endtask

  // A dropout made by a board delay step swallows the bits that would have
  // left before the previous sample ended, so it sits where the sample at the
  // event's edge would have started at the old delay. With c set, the
  // dropout must come while a tracking probe masks the link's frame check.
  task automatic check_probe_mask(int link, longint sample, longint moment);
`ifndef TB_NETLIST
    logic mask;
    wait_until(moment);
    mask = link == 0 ? dut.g_rx[0].u_rx.u_deskew.probe_mask : dut.g_rx[1].u_rx.u_deskew.probe_mask;
    if (mask === 1'b1)
      passed++;
    else
      fail($sformatf("link %0d: no probe under way at the dropout of ADC sample %0d", link, sample));
    $display("link %0d: dropout of ADC sample %0d at %0d ps, probe mask %b", link, sample, moment, mask);
`endif
  endtask

  task automatic run_pins();
    longint pin_delay [2] = board_delay_ps;
    foreach (events[index]) begin
      if (events[index].code == 7) begin
        automatic int dropout_link = int'(events[index].a);
        automatic longint dropout_sample = events[index].ref_edge;
        automatic longint dropout_ps = dropout_sample * REF_PS + ADC_LATENCY_PS + pin_delay[dropout_link]
                                       + drift_ps(dropout_link, dropout_sample);
        if (events[index].c != 0)
          fork check_probe_mask(dropout_link, dropout_sample, dropout_ps); join_none
        pin_delay[dropout_link] = events[index].b;
      end
    end
    foreach (events[index]) begin
      automatic longint ref_edge = events[index].ref_edge;
      automatic longint restart_edge = events[index].a;
      automatic longint irq_moment = ref_edge * REF_PS + events[index].b * 1000;
      automatic bit irq_asserted = events[index].a == 1;
      if (events[index].code == 13) begin
        fork watch_link_clocks(ref_edge, restart_edge); join_none
        continue;
      end
      if (events[index].code == 16) begin
        fork drop_lock(ref_edge, restart_edge); join_none
        continue;
      end
      if (events[index].code == 17) begin
        fork check_irq(irq_moment, irq_asserted); join_none
        continue;
      end
      if (events[index].code == 18) begin
        fork plant_flip(ref_edge * REF_PS + events[index].c * 1000, int'(events[index].a),
                        23'(events[index].b)); join_none
        continue;
      end
      if (events[index].code == 19) begin
        automatic longint plant_moment = ref_edge * REF_PS + events[index].c * 1000;
        automatic int plant_target = int'(events[index].a) / 4;
        automatic int plant_copy = int'(events[index].a) % 4;
        automatic int plant_bit = int'(events[index].b);
        fork plant(plant_moment, plant_target, plant_copy, plant_bit); join_none
        continue;
      end
      if (events[index].code != 3 && events[index].code != 6)
        continue;
      wait_until(ref_edge * REF_PS);
      if (events[index].code == 3)
        fork pulse_pps(ref_edge); join_none
      else
        fork pulse_reset(ref_edge); join_none
    end
  endtask

  // Grid origin
  // The grid origin is the reference edge at which grid_running rises. The
  // first one must be meta.txt's. After a later board reset it must move by
  // exactly as many edges as the reset did, and after a datapath soft reset
  // it must be the edge that events.txt gives.
  longint origin_ps = -1;
  longint origin_edge;
  longint first_reset_edge;
  int origins = 0;
  int restarts = 0;

  always @(posedge `TB_GRID_RUNNING) begin
    if (reset_released) begin
      origin_ps = $time;
      origin_edge = $time / REF_PS;
      if ($time % REF_PS != 0) begin
        fail($sformatf("grid cycle 0 starts %0d ps after reference edge %0d", $time % REF_PS,
                       origin_edge));
      end else if (lock_pending) begin
        // The same count of edges from LOCK rising as from reset_n rising at the first origin
        if (origin_edge - relock_edge == grid_origin - first_reset_edge - PULSE_PS / REF_PS) begin
          passed++;
          $display("grid origin at edge %0d, %0d edges after the PLL relocked, as after reset_n",
                   origin_edge, origin_edge - relock_edge);
        end else begin
          fail($sformatf("grid origin at edge %0d, %0d edges after the PLL relocked, %0d after reset_n",
                         origin_edge, origin_edge - relock_edge,
                         grid_origin - first_reset_edge - PULSE_PS / REF_PS));
        end
        lock_pending = 1'b0;
      end else if (origins == 0 || board_reset_pending) begin
        if (origins == 0)
          first_reset_edge = board_reset_edge;
        if (origin_edge == grid_origin + board_reset_edge - first_reset_edge) begin
          passed++;
          $display("grid origin at edge %0d", origin_edge);
        end else begin
          fail($sformatf("grid origin at edge %0d, expected %0d", origin_edge,
                         grid_origin + board_reset_edge - first_reset_edge));
        end
      end else if (restarts < restart_edges.size()) begin
        if (origin_edge == restart_edges[restarts]) begin
          passed++;
          $display("grid restarted at edge %0d", origin_edge);
        end else begin
          fail($sformatf("grid restarted at edge %0d, expected %0d", origin_edge,
                         restart_edges[restarts]));
        end
        restarts++;
      end else begin
        fail($sformatf("grid restarted at edge %0d without a datapath soft reset", origin_edge));
      end
      origins++;
      board_reset_pending = 1'b0;
    end
  end

  // irq_n edges, for measuring the interrupt path
  always @(irq_n)
    if (reset_released && origin_ps >= 0)
      $display("irq_n %s at %0d ps, grid cycle %0d", irq_n === 1'b0 ? "asserted" : "released",
               $time, ($time - origin_ps) / DP_PS);

  // Bridge fields held through each handshake
  // bridge_we, bridge_addr and bridge_wdata must hold from the rise of the
  // request until the datapath end has seen it low, and bridge_rdata from the
  // rise of the acknowledge until the control end has seen it low. Every line
  // is sampled on the falling edge of dp_clk, where none of them moves. Each
  // end takes its line through two flops and needs two low samples running,
  // so it acts on a fall at the third of its own edges after two low samples,
  // and a window closes after four low samples taken before its edges. A
  // board reset or a loss of PLL lock resets both ends and ends both windows.
  // The synthesized netlist keeps no bridge hierarchy, so the check is left
  // out of the netlist build. +bridge_trace lists every rise of either line.
  int bridge_requests = 0;
  int bridge_answers = 0;
  int bridge_breaks = 0;

`ifndef TB_NETLIST
  bit          bridge_trace;
  bit          request_open = 1'b0;
  bit          answer_open = 1'b0;
  bit          request_broken;
  bit          answer_broken;
  int          request_low;
  int          answer_low;
  longint      request_rise_ps;
  longint      answer_rise_ps;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] answer_rdata;

  initial bridge_trace = $test$plusargs("bridge_trace");

  function automatic string access(logic write);
    string kind = "read";
    if (write)
      kind = "write";
    return kind;
  endfunction

  always @(negedge dut.dp_clk) begin
    if (dut.ctl_rst !== 1'b0) begin
      request_open = 1'b0;
      answer_open = 1'b0;
    end else begin
      // Request, counted in dp_clk samples
      if (!request_open && dut.u_regs.bridge_req === 1'b1) begin
        request_open = 1'b1;
        request_broken = 1'b0;
        request_low = 0;
        request_rise_ps = $time - DP_PS / 2;
        {request_we, request_addr, request_wdata} = {dut.u_regs.bridge_we, dut.u_regs.bridge_addr,
                                                     dut.u_regs.bridge_wdata};
        bridge_requests++;
        if (bridge_trace)
          $display("bridge request rises at %0d ps: %s %04h, data %08h", request_rise_ps,
                   access(request_we), request_addr, request_wdata);
      end
      if (request_open) begin
        if (!request_broken && {dut.u_regs.bridge_we, dut.u_regs.bridge_addr, dut.u_regs.bridge_wdata}
                               !== {request_we, request_addr, request_wdata}) begin
          fail($sformatf("bridge request of %0d ps (%s %04h, data %08h) changed to %s %04h, data %08h before the datapath end saw it fall",
                         request_rise_ps, access(request_we), request_addr, request_wdata,
                         access(dut.u_regs.bridge_we), dut.u_regs.bridge_addr,
                         dut.u_regs.bridge_wdata));
          request_broken = 1'b1;
          bridge_breaks++;
        end
        request_low = dut.u_regs.bridge_req === 1'b0 ? request_low + 1 : 0;
        if (request_low == 4)
          request_open = 1'b0;
      end

      // Acknowledge, counted in the samples before ctl_clk edges
      if (!answer_open && dut.u_regs.bridge_ack === 1'b1) begin
        answer_open = 1'b1;
        answer_broken = 1'b0;
        answer_low = 0;
        answer_rise_ps = $time - DP_PS / 2;
        answer_rdata = dut.u_regs.bridge_rdata;
        bridge_answers++;
        if (bridge_trace)
          $display("bridge acknowledge rises at %0d ps: data %08h", answer_rise_ps, answer_rdata);
      end
      if (answer_open) begin
        if (!answer_broken && dut.u_regs.bridge_rdata !== answer_rdata) begin
          fail($sformatf("bridge answer of %0d ps (data %08h) changed to %08h before the control end saw the acknowledge fall",
                         answer_rise_ps, answer_rdata, dut.u_regs.bridge_rdata));
          answer_broken = 1'b1;
          bridge_breaks++;
        end
        if (dut.ctl_clk === 1'b0) begin
          answer_low = dut.u_regs.bridge_ack === 1'b0 ? answer_low + 1 : 0;
          if (answer_low == 4)
            answer_open = 1'b0;
        end
      end
    end
  end
`endif

  // Transmit divider slips
`ifndef TB_NETLIST
  // The x-initial-edge build gives clock_up a false rising edge at time zero
  always @(posedge dut.u_tx_clock.clock_up)
    if ($time > 0)
      $display("transmit clock up at edge %0d after %0d slips", $time / REF_PS,
               dut.u_tx_clock.slip_count);
`endif

  // Input delays against their tap counters
`ifndef TB_NETLIST
  // Every DELAYF must step with its counter in the deskew controller, and 10 us after a
  // board reset or a loss of PLL lock ends every DELAYF and every counter must be back
  // at tap 64.
  localparam longint TAP_CHECK_PS = 10000000;
  int taps_at_nominal = 0;
  string release_cause;
  longint release_edge;

  for (genvar link = 0; link < 2; link++) begin : tap_check
    for (genvar pair = 0; pair < 9; pair++) begin : pair_check
      bit reported = 1'b0;

      always @(negedge dut.g_rx[link].u_rx.adc_clk)
        if (reset_released && dut.g_rx[link].u_rx.u_deskew.delay_loadn === 1'b1 && !reported &&
            dut.g_rx[link].u_rx.g_pair[pair].u_delay.steps != int'(dut.g_rx[link].u_rx.u_deskew.taps[pair])) begin
          fail($sformatf("link %0d pair %0d: DELAYF at tap %0d, its counter at %0d", link, pair,
                         dut.g_rx[link].u_rx.g_pair[pair].u_delay.steps,
                         dut.g_rx[link].u_rx.u_deskew.taps[pair]));
          reported = 1'b1;
        end

      always @(released) begin
        #(TAP_CHECK_PS);
        if (dut.g_rx[link].u_rx.g_pair[pair].u_delay.steps == 64 && dut.g_rx[link].u_rx.u_deskew.taps[pair] == 7'd64)
          taps_at_nominal++;
        else
          $display("link %0d pair %0d after the %s: DELAYF at tap %0d, its counter at %0d",
                   link, pair, release_cause, dut.g_rx[link].u_rx.g_pair[pair].u_delay.steps,
                   dut.g_rx[link].u_rx.u_deskew.taps[pair]);
      end
    end
  end

  always @(released) begin
    release_cause = lock_pending ? "loss of PLL lock" : "board reset";
    release_edge = lock_pending ? relock_edge : board_reset_edge;
    #(TAP_CHECK_PS + 1);
    if (taps_at_nominal == 18)
      $display("%s at edge %0d: every DELAYF and tap counter at 64", release_cause, release_edge);
    else
      fail($sformatf("%s at edge %0d: %0d of 18 DELAYFs and tap counters at 64",
                     release_cause, release_edge, taps_at_nominal));
    taps_at_nominal = 0;
  end
`endif

  // Frame-pair tap reads during tracking probes
  // A read of DESKEW_TAP[l][8] or DESKEW_STATUS[l] is counted as inside a probe
  // when the mirror word it returns was formed while a probe had the frame pair
  // away from its tracked centre. The word is followed from its register in
  // adc_clk through the mirror in ctl_clk to the read, each sampled on the
  // falling edge before the rising edge that takes it. Only the word that the
  // master shifts out counts, since the slave also fetches the word after it.
  // With +probe_trace=N every such read is listed, and fewer than N inside a
  // probe on either link fail. Reads inside bursts are not counted.
  int probe_reads_wanted = 0;
  int frame_reads [2] = '{0, 0};
  int probe_reads [2] = '{0, 0};

`ifndef TB_NETLIST
  for (genvar link = 0; link < 2; link++) begin : probe_watch
    bit shown_away;
    bit word_away;
    bit mirror_away;
    int shown_tap;
    int word_tap;
    int mirror_tap;

    always @(negedge dut.g_rx[link].u_rx.adc_clk) begin
      if (dut.g_rx[link].u_rx.u_deskew.tap_rst !== 1'b0) begin
        shown_away = 1'b0;
        word_away = 1'b0;
      end else begin
        if (dut.g_rx[link].u_rx.u_deskew.mirror_ack_adc == dut.g_rx[link].u_rx.u_deskew.mirror_toggle
            && dut.g_rx[link].u_rx.u_deskew.mirror_pair == 4'd8) begin
          word_away = shown_away;
          word_tap = shown_tap;
        end
        shown_away = dut.g_rx[link].u_rx.u_deskew.probe_mask
                     && dut.g_rx[link].u_rx.u_deskew.taps[8] != dut.g_rx[link].u_rx.u_deskew.frame_centre;
        shown_tap = int'(dut.g_rx[link].u_rx.u_deskew.taps[8]);
      end
    end

    always @(negedge dut.ctl_clk) begin
      if (dut.ctl_rst !== 1'b0) begin
        mirror_away = 1'b0;
      end else begin
        if (dut.g_rx[link].u_rx.u_deskew.mirror_toggle_ctl != dut.g_rx[link].u_rx.u_deskew.mirror_ack
            && dut.g_rx[link].u_rx.u_deskew.mirror_word[25:22] == 4'd8) begin
          mirror_away = word_away;
          mirror_tap = word_tap;
        end
        if (probe_reads_wanted > 0 && dut.u_regs.spi_read === 1'b1 && int'(dut.spi_rd_addr) == answered_address
            && (dut.spi_rd_addr == 16'h002A + 16'(link) || dut.spi_rd_addr == 16'h0068 + 16'(16 * link))) begin
          answered_address = -1;
          frame_reads[link]++;
          if (mirror_away)
            probe_reads[link]++;
          $display("frame tap read %04h at edge %0d: %s", dut.spi_rd_addr, $time / REF_PS,
                   mirror_away ? $sformatf("inside a probe, pair at tap %0d, centre %0d shown",
                                           mirror_tap, dut.g_rx[link].u_rx.u_deskew.mirror_tap[8])
                               : "outside a probe");
        end
      end
    end
  end
`endif

  // +probe_times lists every probe of either link, for placing events inside one
`ifndef TB_NETLIST
  bit probe_times;

  initial probe_times = $test$plusargs("probe_times");

  for (genvar link = 0; link < 2; link++) begin : probe_list
    always @(dut.g_rx[link].u_rx.u_deskew.probe_mask)
      if (probe_times && $time > 0)
        $display("link %0d: probe mask %b at %0d ps, ADC sample %0d, grid cycle %0d", link,
                 dut.g_rx[link].u_rx.u_deskew.probe_mask, $time,
                 ($time - ADC_LATENCY_PS - board_delay_ps[link]) / REF_PS,
                 origin_ps < 0 ? -1 : ($time - origin_ps) / DP_PS);
  end
`endif

  function automatic void check_probe_reads();
    if (probe_reads_wanted == 0)
      return;
    for (int link = 0; link < 2; link++) begin
      $display("link %0d: %0d frame tap reads, %0d inside a probe", link, frame_reads[link],
               probe_reads[link]);
      if (probe_reads[link] >= probe_reads_wanted)
        passed++;
      else
        fail($sformatf("link %0d: %0d frame tap reads inside a probe, at least %0d wanted", link,
                       probe_reads[link], probe_reads_wanted));
    end
  endfunction

  // Link receivers
  // Each pair is sampled a quarter bit after every edge of the forwarded
  // clock. A packet is found where all four pairs end their first four words
  // (FFFF FFFF 0000 BA98) on the same sample. Once a packet has been seen,
  // the next one must follow at once, unless the link first falls quiet for
  // four zero words.
  typedef enum int {HUNT, CAPTURE} receive_state_t;

  receive_state_t receive_state [2] = '{HUNT, HUNT};
  logic [15:0] pair_history [2][4];
  logic [15:0] packet_words [2][WORDS];
  int word_index [2];
  int bit_count [2];
  longint packet_start_ps [2];
  bit continuing [2];
  int gap_samples [2];
  int gap_offset [2];
  bit gap_known [2];
  longint shift_before [2];
  int received [2];
  int extra [2];
  longint latency_ps [2];
  bit latency_known [2];

  function automatic bit pattern_found(int link);
    for (int pair = 0; pair < 4; pair++)
      if (pair_history[link][pair] != {8'hFF, 4'h0, 4'(8 + pair)})
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit link_quiet(int link);
    for (int pair = 0; pair < 4; pair++)
      if (pair_history[link][pair] != 16'h0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Rates at the pins
  // Payload and wire rates are taken over the span from the first data packet's
  // first bit to the last data packet's last bit, and the ADC rate over the span
  // of each forwarded clock's edges.
  longint link_edges [2];
  longint start_edges [2];
  longint data_packets [2];
  longint first_data_ps [2] = '{-1, -1};
  longint first_data_edges [2];
  longint last_data_ps [2];
  longint last_data_edges [2];
  longint adc_edges [2];
  longint adc_first_ps [2] = '{-1, -1};
  longint adc_last_ps [2];

  function automatic void count_data_packet(int link);
    if (!packet_words[link][4][15])
      return;
    data_packets[link]++;
    if (first_data_ps[link] < 0) begin
      first_data_ps[link] = packet_start_ps[link];
      first_data_edges[link] = start_edges[link];
    end
    last_data_ps[link] = packet_start_ps[link] + WORDS * 4 * BIT_PS;
    last_data_edges[link] = start_edges[link] + WORDS * 4;
  endfunction

  function automatic void report_rates();
    real payload;
    real wire_rate;
    real adc;
    for (int link = 0; link < 2; link++) begin
      payload = 0.0;
      wire_rate = 0.0;
      if (first_data_ps[link] >= 0 && last_data_ps[link] > first_data_ps[link]) begin
        payload = 1.0e3 * real'(data_packets[link] * SAMPLES * 24) / real'(last_data_ps[link] - first_data_ps[link]);
        wire_rate = 1.0e3 * real'(4 * (last_data_edges[link] - first_data_edges[link]))
               / real'(last_data_ps[link] - first_data_ps[link]);
      end
      $display("rate link %0d: payload %.6f Gb/s, wire %.6f Gb/s over %0d data packets", link,
               payload, wire_rate, data_packets[link]);
    end
    for (int link = 0; link < 2; link++) begin
      adc = adc_last_ps[link] > adc_first_ps[link] && adc_first_ps[link] >= 0
            ? 1.0e3 * real'(8 * 16 * ((adc_edges[link] - 1) / 16)) / real'(adc_last_ps[link] - adc_first_ps[link])
            : 0.0;
      $display("rate adc %0d: %.6f Gb/s over %0d clock edges", link, adc, adc_edges[link]);
    end
  endfunction

  function automatic void start_packet(int link, longint sample_ps);
    if (cut_packets[link].exists(longint'(received[link]) - 1) && continuing[link])
      fail($sformatf("link %0d: packet %0d follows the cut packet without a quiet link", link,
                     received[link]));
    // The gap is checked once the header shows whether a planted step moved the packet.
    gap_known[link] = continuing[link];
    gap_offset[link] = gap_samples[link] - 15;
    packet_words[link][0] = 16'hFFFF;
    packet_words[link][1] = 16'hFFFF;
    packet_words[link][2] = 16'h0000;
    packet_words[link][3] = 16'hBA98;
    word_index[link] = 4;
    bit_count[link] = 0;
    packet_start_ps[link] = sample_ps - 15 * BIT_PS;
    start_edges[link] = link_edges[link] - 15;
    receive_state[link] = CAPTURE;
  endfunction

  // Recovery after a board reset or a loss of PLL lock
  // Each release starts a new count. The first packet, the first one with both
  // zero flags clear and the first such data packet are each given once per link,
  // timed from the release to the packet's first bit at the pins.
  longint recovery_ps = -1;
  string recovery_cause;
  bit [3:0] recovery_seen [2];

  // The relock's event comes 1 ps after LOCK rises, so that edge is taken instead
  always @(released) begin
    recovery_ps = lock_pending ? relock_edge * REF_PS + RESET_OFFSET_PS : $time;
    recovery_cause = lock_pending ? "PLL relock" : "board reset release";
    recovery_seen = '{4'b0000, 4'b0000};
  end

  function automatic void note_recovery(int link, int kind, string what, longint block_number,
                                        longint slot);
    if (recovery_ps < 0 || packet_start_ps[link] < recovery_ps || recovery_seen[link][kind])
      return;
    recovery_seen[link][kind] = 1'b1;
    $display("recovery link %0d: %s %0d ps after the %s, block %0d slot %0d", link, what,
             packet_start_ps[link] - recovery_ps, recovery_cause, block_number, slot);
  endfunction

  // Timestamps against the PPS pulses
  // Pulse n marks second pps_first_second + n of the payload computer's time.
  // The timebase sees a pulse three cycles after the first dp_clk edge that
  // samples it high, and a right tick count reads 0 in that cycle.
  int timestamps_after_right [2] = '{0, 0};
  int timestamps_wrong [2] = '{0, 0};

  function automatic bit timestamp_right(longint block_number, logic [31:0] seconds,
                                         logic [31:0] ticks);
    longint cycle = 256 * SAMPLES * block_number;
    longint pulse = -1;
    longint zero_cycle;
    longint seen;
    foreach (pps_rise_ps[index]) begin
      if (pps_rise_ps[index] < origin_ps)
        continue;
      seen = (pps_rise_ps[index] - origin_ps + DP_PS - 1) / DP_PS + 3;
      if (seen <= cycle) begin
        pulse = index;
        zero_cycle = seen;
      end
    end
    if (pulse < 0)
      return 1'b0;
    return seconds == 32'(pps_first_second + pulse) && ticks == 32'(cycle - zero_cycle);
  endfunction

  function automatic void check_timestamp(int link, longint number, longint block_number,
                                          longint slot);
    bit right = timestamp_right(block_number, {packet_words[link][8], packet_words[link][9]},
                                {packet_words[link][10], packet_words[link][11]});
    if (recovery_seen[link][3]) begin
      timestamps_after_right[link]++;
      if (!right) begin
        timestamps_wrong[link]++;
        fail($sformatf("link %0d packet %0d (block %0d slot %0d): timestamp %0d s %0d ticks after a right one",
                       link, number, block_number, slot, {packet_words[link][8], packet_words[link][9]},
                       {packet_words[link][10], packet_words[link][11]}));
      end
    end else if (right) begin
      note_recovery(link, 3, "first packet with a right timestamp", block_number, slot);
      if (recovery_seen[link][3])
        timestamps_after_right[link]++;
    end
  endfunction

  function automatic void finish_packet(int link);
    int number = received[link];
    int shown = 0;
    int differences = 0;
    bit good = 1'b1;
    logic [31:0] crc = packet_crc(packet_words[link]);
    logic [31:0] sent = {packet_words[link][16 + PAYLOAD], packet_words[link][17 + PAYLOAD]};
    longint block_number = {packet_words[link][6][7:0], packet_words[link][7]};
    longint slot = packet_words[link][4][12:6];
    longint offset;
    longint place = block_number * 2 * SAMPLES + slot;
    longint shift = place >= shift_first[link] && place < shift_end[link] ? shift_ps[link] : 0;

    received[link]++;
    if (crc == sent)
      count_data_packet(link);
    if (gap_known[link] && longint'(gap_offset[link]) * BIT_PS != shift - shift_before[link])
      fail($sformatf("link %0d: packet %0d starts %0d bit times after the previous one ended",
                     link, number, gap_offset[link]));
    shift_before[link] = shift;
    if (dump_handle[link] != 0)
      for (int index = 0; index < WORDS; index++)
        $fdisplay(dump_handle[link], "%04h", packet_words[link][index]);

    // A packet cut by a reset is neither checked nor compared
    if (cut_packets[link].exists(longint'(number))) begin
      $display("link %0d packet %0d: cut, as expected", link, number);
      return;
    end
    if (crc != sent) begin
      fail($sformatf("link %0d packet %0d: CRC %08h, computed %08h", link, number, sent, crc));
      good = 1'b0;
    end

    // Pin time against the grid
    if (origin_ps < 0) begin
      fail($sformatf("link %0d packet %0d sent before the grid started", link, number));
      good = 1'b0;
    end else begin
      offset = packet_start_ps[link] - origin_ps - DP_PS * (256 * SAMPLES * block_number + 128 * slot);
      if (!latency_known[link]) begin
        latency_ps[link] = offset - shift;
        latency_known[link] = 1'b1;
        $display("link %0d: packet of block b slot j starts %0d ps after grid cycle %0d*b + 128*j",
                 link, offset, 256 * SAMPLES);
      end else if (offset != latency_ps[link] + shift) begin
        fail($sformatf("link %0d packet %0d (block %0d slot %0d) leaves %0d ps off the first packet",
                       link, number, block_number, slot, offset - latency_ps[link] - shift));
        good = 1'b0;
      end
    end

    note_recovery(link, 0, "first packet", block_number, slot);
    if (pps_first_second >= 0 && crc == sent && origin_ps >= 0)
      check_timestamp(link, number, block_number, slot);
    if (number >= expected_packets[link]) begin
      extra[link]++;
      return;
    end
    for (int index = 0; index < WORDS; index++) begin
      if (packet_words[link][index] !== expected[link][number * WORDS + index]) begin
        differences++;
        if (shown < SHOWN_WORDS) begin
          $display("FAIL link %0d packet %0d word %0d: got %04h, expected %04h", link, number,
                   index, packet_words[link][index], expected[link][number * WORDS + index]);
          shown++;
        end
      end
    end
    if (differences != 0) begin
      fail($sformatf("link %0d packet %0d differs in %0d words", link, number, differences));
      good = 1'b0;
    end
    if (good && packet_words[link][5][5:4] == 2'b00) begin
      note_recovery(link, 1, "first packet without zero flags", block_number, slot);
      if (packet_words[link][4][15:14] == 2'b10)
        note_recovery(link, 2, "first data packet without zero flags", block_number, slot);
    end
    if (good)
      passed++;
  endfunction

  function automatic void take_bits(int link, logic [3:0] bits, longint sample_ps);
    for (int pair = 0; pair < 4; pair++)
      pair_history[link][pair] = {pair_history[link][pair][14:0], bits[pair]};

    if (receive_state[link] == CAPTURE) begin
      bit_count[link]++;
      if (bit_count[link] == 4) begin
        for (int pair = 0; pair < 4; pair++)
          packet_words[link][word_index[link]][4 * pair +: 4] = pair_history[link][pair][3:0];
        word_index[link]++;
        bit_count[link] = 0;
        if (word_index[link] == WORDS) begin
          finish_packet(link);
          receive_state[link] = HUNT;
          continuing[link] = 1'b1;
          gap_samples[link] = 0;
        end
      end
      return;
    end

    if (pattern_found(link)) begin
      start_packet(link, sample_ps);
      return;
    end
    gap_samples[link]++;
    if (gap_samples[link] >= 16 && link_quiet(link))
      continuing[link] = 1'b0;
    if (continuing[link] && gap_samples[link] == 4 * WORDS) begin
      fail($sformatf("link %0d: no packet in the %0d words after packet %0d", link, WORDS,
                     received[link] - 1));
      continuing[link] = 1'b0;
    end
  endfunction

  for (genvar link = 0; link < 2; link++) begin : adc_rate
    // The initial value gives an event at time zero, which is not a clock edge.
    always @(adc_dclk[link]) if ($time > 0) begin
      if (adc_first_ps[link] < 0)
        adc_first_ps[link] = $time;
      // Whole samples only, 16 edges each
      if (adc_edges[link] % 16 == 0)
        adc_last_ps[link] = $time;
      adc_edges[link]++;
    end
  end

  for (genvar link = 0; link < 2; link++) begin : receiver
    always @(link_clk[link]) begin
      link_edges[link]++;
      #(BIT_PS / 4);
      take_bits(link, link_data[link], $time - BIT_PS / 4);
      if (failed >= max_failures)
        finish_case();
    end
  end

  // Link clock pairs through a datapath soft reset
  // The link clock keeps running, so each clock pin must toggle every bit time
  // from the SOFT_RESET write until the grid restarts.
  task automatic watch_link_clocks(longint from_edge, longint to_edge);
    bit stalled [2] = '{1'b0, 1'b0};
    longint seen [2];
    wait_until(from_edge * REF_PS);
    seen = link_edges;
    while ($time < to_edge * REF_PS) begin
      #(2 * BIT_PS);
      for (int link = 0; link < 2; link++) begin
        if (!stalled[link] && link_edges[link] == seen[link]) begin
          fail($sformatf("link %0d clock pair still at %0d ps during the datapath soft reset at edge %0d",
                         link, $time, from_edge));
          stalled[link] = 1'b1;
        end
        seen[link] = link_edges[link];
      end
    end
    for (int link = 0; link < 2; link++)
      if (!stalled[link])
        passed++;
  endtask

  // Closing
  bit closing = 1'b0;

  function automatic void finish_case();
    int complete = 1;
    if (closing)
      return;
    closing = 1'b1;
    for (int link = 0; link < 2; link++) begin
      if (received[link] < expected_packets[link]) begin
        for (int number = received[link]; number < expected_packets[link]; number++)
          failed++;
        $display("FAIL link %0d: %0d of %0d packets received", link, received[link],
                 expected_packets[link]);
        complete = 0;
      end
      $display("link %0d: %0d packets received, %0d expected, %0d beyond the expected file",
               link, received[link], expected_packets[link], extra[link]);
      if (pps_first_second >= 0)
        $display("timestamps link %0d: %0d packets from the first right one, %0d wrong", link,
                 timestamps_after_right[link], timestamps_wrong[link]);
    end
    if (origins == 0) begin
      $display("FAIL the grid never started");
      failed++;
    end
    if (restarts < restart_edges.size()) begin
      $display("FAIL the grid restarted %0d times, expected %0d", restarts, restart_edges.size());
      failed++;
    end
    check_probe_reads();
`ifndef TB_NETLIST
    $display("bridge: %0d requests and %0d acknowledges followed, %0d changed their held fields early",
             bridge_requests, bridge_answers, bridge_breaks);
`endif
    if (samples_past_file != 0)
      $display("note: %0d ADC samples past the end of adc.hex were sent as zero", samples_past_file);
    report_rates();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || complete == 0)
      $fatal(1, "case %s failed", case_dir);
    $finish;
  endfunction

  // Case
  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "no +case=DIR given");
    if ($value$plusargs("adc_drift_ps=%d", drift_amplitude_ps)) begin
    end
    if ($value$plusargs("adc_drift_samples=%d", drift_samples)) begin
    end
    if ($value$plusargs("max_failures=%d", max_failures)) begin
    end
    if ($value$plusargs("probe_trace=%d", probe_reads_wanted)) begin
`ifdef TB_NETLIST
      $fatal(1, "+probe_trace looks into the deskew controller, which the netlist build does not keep");
`endif
      if (probe_reads_wanted < 1)
        $fatal(1, "+probe_trace needs at least 1");
    end
    if (drift_samples < 1)
      $fatal(1, "+adc_drift_samples must be at least 1");

    load_meta();
    // Received packets, for debugging against the expected files
    if ($test$plusargs("dump")) begin
      dump_handle[0] = $fopen({case_dir, "/got_link0.pkt"}, "w");
      dump_handle[1] = $fopen({case_dir, "/got_link1.pkt"}, "w");
    end
    load_adc();
    load_events();
    load_packets(0);
    load_packets(1);
    $display("case %s: SAMPLES=%0d, %0d ADC samples, %0d events, %0d packets a link, end at edge %0d",
             case_dir, SAMPLES, adc_samples.size(), events.size(), expected_packets[0], end_edge);
    check_crc_function();

    // Board reset at edge 0, so the case starts as after any board reset.
    // reset_n and spi_cs_n get an edge at 1 ps, because an asynchronous reset
    // that holds its level from time zero never fires in simulation.
    fork
      begin
        #1;
        reset_n = 1'b0;
        spi_cs_n = 1'b1;
        wait_until(RESET_OFFSET_PS + PULSE_PS);
        reset_pulses--;
        if (reset_pulses == 0) begin
          reset_n = 1'b1;
          reset_released = 1'b1;
        end
      end
      drive_clock(0);
      drive_clock(1);
      for (int link = 0; link < 2; link++)
        for (int pair = 0; pair < 9; pair++)
          fork
            automatic int fork_link = link;
            automatic int fork_pair = pair;
            drive_pair(fork_link, fork_pair);
          join_none
      run_spi();
      run_pins();
    join_none

    wait_until(end_edge * REF_PS);
    finish_case();
  end

endmodule
