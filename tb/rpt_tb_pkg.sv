// Link-format reference functions and the lane-level parser model of the testbench.
package rpt_tb_pkg;

  localparam logic [6:0] MARKER = 7'b1011010;

  // CRC TABLES
  // Byte-wise table CRCs, kept apart from the design's bit-serial functions.
  function automatic logic [31:0] crc32_table_entry(input logic [7:0] index);
    logic [31:0] value;
    value = {index, 24'h0};
    for (int i = 0; i < 8; i++)
      value = value[31] ? {value[30:0], 1'b0} ^ 32'h04C1_1DB7 : {value[30:0], 1'b0};
    return value;
  endfunction

  function automatic logic [7:0] crc8_table_entry(input logic [7:0] index);
    logic [7:0] value;
    value = index;
    for (int i = 0; i < 8; i++)
      value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    return value;
  endfunction

  logic [31:0] crc32_table [256];
  logic [7:0] crc8_table [256];
  bit tables_ready = 0;

  function automatic void build_tables();
    for (int i = 0; i < 256; i++) begin
      crc32_table[i] = crc32_table_entry(8'(i));
      crc8_table[i] = crc8_table_entry(8'(i));
    end
    tables_ready = 1;
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    return {crc[23:0], 8'h0} ^ crc32_table[crc[31:24] ^ data];
  endfunction

  function automatic logic [31:0] crc32_lane(input logic [31:0] crc, input logic [31:0] lane);
    logic [31:0] value;
    value = crc;
    for (int i = 3; i >= 0; i--)
      value = crc32_byte(value, lane[8*i +: 8]);
    return value;
  endfunction

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    return crc8_table[crc ^ data];
  endfunction

  function automatic logic [7:0] header_check(input logic [23:0] fields);
    logic [7:0] value;
    value = 8'h00;
    for (int i = 2; i >= 0; i--)
      value = crc8_byte(value, fields[8*i +: 8]);
    return value;
  endfunction

  function automatic bit is_header(input logic [31:0] lane);
    return lane[23:17] == MARKER && lane[31:24] == header_check(lane[23:0]) && lane[11:0] >= 12'd3;
  endfunction

  function automatic logic [31:0] header(input bit sol, input bit sof, input bit ctrl,
                                         input logic [1:0] stream, input logic [11:0] length);
    logic [23:0] fields;
    fields = {MARKER, sol, sof, ctrl, stream, length};
    return {header_check(fields), fields};
  endfunction

  // Payload lanes never look like a header or an idle lane.
  function automatic logic [31:0] clean_lane(input logic [31:0] value);
    logic [31:0] lane;
    lane = value;
    if (lane[23:17] == MARKER)
      lane[17] = ~lane[17];
    if (lane == 0)
      lane = 32'h1;
    return lane;
  endfunction

  function automatic int words_of(input int length);
    return (length + 2 + 3) / 4;
  endfunction

  // CLOCK DOMAIN CHECKS
  // Last edge of each clock and last assertion of each reset, for the checkers.
  realtime domain_rx_edge = -1.0;
  realtime domain_tx_edge = -1.0;
  realtime domain_rx_reset = -1.0;
  realtime domain_tx_reset = -1.0;
  bit domain_armed = 0;
  int domain_errors = 0;

  // LANE-LEVEL PARSER
  // Locked or hunting, with the four-entry reject list.
  class link_parser;
    bit locked;
    bit in_packet;
    bit hunt_start;
    int remaining;
    logic [31:0] crc;
    logic [31:0] reject [$];
    logic [31:0] pending_value [$];        // rejections still inside the verdict window
    int pending_words [$];
    int crc_errors;
    int header_errors;
    int packets_good;
    int packets_bad;
    logic [31:0] value_of_header;
    bit deciding;                          // a hunted failure, listed unless the next lane is idle
    logic [31:0] deciding_value;

    function new();
      reset();
      crc_errors = 0;
      header_errors = 0;
    endfunction

    function void reset();
      locked = 0;
      in_packet = 0;
      hunt_start = 0;
      remaining = 0;
      reject.delete();
      pending_value.delete();
      pending_words.delete();
      deciding = 0;
      packets_good = 0;
      packets_bad = 0;
    endfunction

    function bit rejected(input logic [31:0] lane);
      foreach (reject[i])
        if (reject[i] == lane)
          return 1;
      return 0;
    endfunction

    // Returns 0 nothing, 1 header starts a packet, 2 payload lane, 3 good end, 4 bad end.
    function int lane(input logic [31:0] value);
      if (deciding) begin
        if (value != 0) begin
          pending_value.push_back(deciding_value);
          pending_words.push_back(4);
        end
        deciding = 0;
      end
      if (in_packet) begin
        if (remaining > 1) begin
          crc = crc32_lane(crc, value);
          remaining--;
          return 2;
        end
        in_packet = 0;
        if (crc == value) begin
          locked = 1;
          reject.delete();
          pending_value.delete();
          pending_words.delete();
          packets_good++;
          return 3;
        end
        packets_bad++;
        if (locked)
          crc_errors++;
        else if (hunt_start && !rejected(value_of_header) && !(value_of_header inside {pending_value})) begin
          deciding = 1;
          deciding_value = value_of_header;
        end
        locked = 0;
        return 4;
      end
      if (locked) begin
        if (value == 0)
          return 0;
        if (is_header(value)) begin
          start(value, 0);
          return 1;
        end
        header_errors++;
        locked = 0;
        return 0;
      end
      if (is_header(value) && !rejected(value)) begin
        start(value, 1);
        return 1;
      end
      return 0;
    endfunction

    // A rejection takes effect from the fourth word after the word of its CRC
    // lane. A value already in the list takes no second entry.
    function void word_done();
      foreach (pending_words[i])
        pending_words[i]--;
      while (pending_words.size() > 0 && pending_words[0] == 0) begin
        if (!rejected(pending_value[0])) begin
          reject.push_back(pending_value[0]);
          if (reject.size() > 4)
            void'(reject.pop_front());
        end
        void'(pending_value.pop_front());
        void'(pending_words.pop_front());
      end
    endfunction

    function void start(input logic [31:0] value, input bit hunting);
      in_packet = 1;
      hunt_start = hunting;
      remaining = int'(value[11:0]) + 1;
      value_of_header = value;
      crc = crc32_lane(32'hFFFF_FFFF, value);
    endfunction
  endclass

endpackage
