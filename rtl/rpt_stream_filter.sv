// Stream routing and realignment of routed packets to start in lane 0.
module rpt_stream_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // header leaving the tracker
  input  logic         tracked_valid,
  input  logic         header_valid,
  input  logic [15:0]  header_fields,

  input  logic [1:0]   cfg_local_stream,
  input  logic [7:0]   cfg_buf_map,
  input  logic         cfg_valid,

  // marked word from the parser
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         a_open,
  input  logic         a_end,
  input  logic [1:0]   crc_lane,
  input  logic         b_start,
  input  logic [1:0]   b_lane,
  input  logic         hunting,

  // buffers of the packets in the word, one bit each
  output logic [2:0]   a_buffer,      // packet open at the word start
  output logic [2:0]   b_buffer,      // packet starting in the word
  output logic [10:0]  b_rows,        // buffer rows of the starting packet
  output logic [1:0]   b_stream,

  // realigned words, at most two a cycle and both of one packet
  output logic [3:0]   out_dest,      // bit 3 local, bits 2:0 buffers
  output logic         first_valid,
  output logic         first_new,     // from the packet starting in this word
  output logic [127:0] first_data,
  output logic [2:0]   first_lanes,
  output logic         first_sop,
  output logic         first_eop,
  output logic         first_false,   // with first_eop: the packet was cut, so its CRC counts as bad
  output logic         second_valid,
  output logic [127:0] second_data,
  output logic [2:0]   second_lanes
);

  // DESTINATION TABLE
  // bit 3 local, bits 2:0 buffers, zero for none
  logic [3:0]  a_dest;
  logic [3:0]  b_dest;
  logic [15:0] destination;           // 4 x 4, stream 0 in the low bits
  logic [3:0]  open_dest;             // packet open after the tracked word
  logic [1:0]  open_stream;
  logic [1:0]  a_stream;
  logic [1:0]  stream;
  logic        frame_start;
  logic [3:0]  configured;
  logic [3:0]  header_dest;

  assign stream = header_fields[13:12];
  assign frame_start = header_fields[15] & ~header_fields[14];

  always_comb begin
    logic [1:0] buffer;
    buffer = cfg_buf_map[2*stream +: 2];
    configured = '0;
    if (cfg_valid) begin
      if (stream == cfg_local_stream) begin
        configured = 4'b1000;
      end else begin
        for (int b = 0; b < 3; b++) begin
          configured[b] = buffer == 2'(b);
        end
      end
    end
  end

  assign header_dest = frame_start ? configured : destination[4*stream +: 4];
  assign a_buffer = a_dest[2:0];
  assign b_buffer = b_dest[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      destination <= '0;
      open_dest <= '0;
      open_stream <= '0;
    end else if (header_valid) begin
      for (int s = 0; s < 4; s++) begin
        if (2'(s) == stream) begin
          destination[4*s +: 4] <= header_dest;
        end
      end
      open_dest <= header_dest;
      open_stream <= stream;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_dest <= '0;
      a_stream <= '0;
      b_dest <= '0;
      b_rows <= '0;
      b_stream <= '0;
    end else if (tracked_valid) begin
      a_dest <= open_dest;
      a_stream <= open_stream;
      b_dest <= header_valid ? header_dest : 4'b0000;
      b_rows <= 11'((13'(header_fields[11:0]) + 13'd4) >> 2);
      b_stream <= stream;
    end
  end

  // REALIGNER
  // Lanes of a packet that starts in lane h wait in the holding register for
  // the next word. A local packet flushes them as a partial word when the
  // link pauses, a buffered one keeps its row alignment.
  logic [1:0]   held;
  logic [95:0]  hold;
  logic         hold_local;
  logic         first;                // no word of the open packet sent yet

  logic         a_active;
  logic         b_active;
  logic         flush;
  logic [2:0]   total;
  logic         spill;
  logic [127:0] rotated;
  logic [127:0] merged;
  logic [127:0] hold_wide;

  assign a_active = word_valid & a_open & (a_dest != 4'b0000);
  assign b_active = word_valid & b_start & (b_dest != 4'b0000);
  assign flush = ~word_valid & (held != 2'd0) & hold_local;
  assign total = {1'b0, held} + (a_end ? {1'b0, crc_lane} + 3'd1 : 3'd4);
  assign spill = a_end & (total > 3'd4);
  assign hold_wide = {32'h0, hold};

  // CUT OF A FALSE PACKET
  // By the rules for the sender, a packet's header never shares a word with
  // the CRC lane of the previous packet of its stream. When a packet placed
  // while hunting ends in the word that starts the next local packet of its
  // stream, it is taken for false: of its last lanes only the word with its
  // CRC lane goes on, marked bad, and none when its header would be in that
  // word too. False packets that follow each other without idle lanes would
  // otherwise put more words into the local FIFO than the link brings.
  logic cut;

  assign cut = hunting & a_active & a_end & a_dest[3] & b_active & b_dest[3] & (a_stream == b_stream);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0] source;
      source = 2'(i) - held;
      rotated[32*i +: 32] = word_data[32*source +: 32];
      merged[32*i +: 32] = 2'(i) < held ? hold_wide[32*i +: 32] : rotated[32*i +: 32];
    end
  end

  always_comb begin
    first_valid = 1'b1;
    first_new = 1'b0;
    first_data = merged;
    first_sop = first;
    first_eop = 1'b0;
    first_lanes = 3'd4;
    out_dest = a_dest;
    if (flush) begin
      first_lanes = {1'b0, held};
      out_dest = 4'b1000;
    end else if (a_active) begin
      first_eop = a_end & ~spill;
      if (a_end && !spill) begin
        first_lanes = total;
      end
      if (cut && spill) begin
        first_valid = ~first;
        first_data = rotated;
        first_lanes = total - 3'd4;
        first_eop = 1'b1;
      end
    end else begin
      first_valid = b_active & (b_lane == 2'd0);
      first_new = 1'b1;
      first_data = word_data;
      first_sop = 1'b1;
      out_dest = b_dest;
    end
    first_false = cut;
    second_valid = a_active & spill & ~cut;
    second_data = rotated;
    second_lanes = total - 3'd4;
  end

  // HOLDING REGISTER
  logic [95:0] hold_next;
  logic        hold_clk;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [1:0] source;
      source = 2'(i) + b_lane;
      hold_next[32*i +: 32] = b_active ? word_data[32*source +: 32] : rotated[32*i +: 32];
    end
  end

  rpt_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  ((b_active & (b_lane != 2'd0)) | (a_active & ~a_end & (held != 2'd0))),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= hold_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      hold_local <= 1'b0;
      first <= 1'b0;
    end else if (b_active) begin
      held <= 2'd0 - b_lane;
      hold_local <= b_dest[3];
      first <= b_lane != 2'd0;
    end else if (word_valid && b_start) begin
      held <= '0;
      first <= 1'b0;
    end else if (a_active && a_end) begin
      held <= '0;
      first <= 1'b0;
    end else if (a_active || flush) begin
      first <= 1'b0;
      if (flush) begin
        held <= '0;
      end
    end
  end

endmodule
