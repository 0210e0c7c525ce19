// Slot scheduler and packet sequencer of the re-framer, ahead of gather and CRC generation.
module rpt_reframer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lb_open,

  // line timing
  input  logic         running,
  input  logic         slot_active,
  input  logic [1:0]   slot_stream,
  input  logic         slot_first,
  input  logic         slot_last,

  // readers
  input  logic [2:0]   held_valid,
  input  logic [2:0]   held_too_long,
  input  logic [2:0]   held_fits,
  input  logic [2:0]   held_single,
  input  logic [383:0] held_data,
  input  logic [32:0]  held_words_left,
  input  logic [29:0]  held_data_row,
  input  logic [383:0] capture_data,
  output logic [2:0]   take,
  output logic [2:0]   data_read,
  output logic [8:0]   data_addr,

  input  logic [1:0]   local_stream,
  output logic         underflow,

  output logic [127:0] ds_data,
  output logic         ds_valid
);

  // CANDIDATES
  // The readers register the length checks, so that this cycle holds only the
  // choice among the three buffers and the load of the sequencer.
  logic [2:0] candidate;
  logic [2:0] continuing;         // next packet does not start a frame
  logic [2:0] first_candidate;
  logic [2:0] first_continuing;
  logic [2:0] pick;               // one-hot buffer choice
  logic [2:0] lock_pick;
  logic       lock_valid;
  logic       locked;
  logic       busy;
  logic       start;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      candidate[b] = held_valid[b] & ~held_too_long[b] & (held_data[128*b + 12 +: 2] == slot_stream);
      continuing[b] = candidate[b] & ~(held_data[128*b + 15] & ~held_data[128*b + 14]);
    end
  end

  assign first_candidate = candidate & ~{candidate[1] | candidate[0], candidate[0], 1'b0};
  assign first_continuing = continuing & ~{continuing[1] | continuing[0], continuing[0], 1'b0};

  // The first buffer found in a slot keeps the slot to its end. Otherwise a
  // stream that moved to another buffer at its start of frame leaves the old buffer first.
  assign locked = lock_valid & ~slot_first;

  always_comb begin
    if (locked) begin
      pick = lock_pick & candidate;
    end else if (|continuing) begin
      pick = first_continuing;
    end else begin
      pick = first_candidate;
    end
  end

  // A take reaches the reader a cycle later, so no decision is made in that cycle.
  assign start = slot_active & ~busy & ~(|take) & (|(pick & held_fits));

  // LOCAL STREAM OF THE LINE
  // Slots follow each other in stream order, so a slot whose stream is not
  // above the previous slot's starts a line. The local stream is taken there
  // and exempts its slot from the underflow count up to the line's end.
  logic       sent;
  logic       line_first;
  logic [1:0] previous_stream;
  logic [1:0] line_local;
  logic [1:0] slot_local;

  assign line_first = slot_active & slot_first & (slot_stream <= previous_stream);
  assign slot_local = line_first ? local_stream : line_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
      lock_pick <= '0;
      sent <= 1'b0;
      previous_stream <= 2'd3;
      line_local <= '0;
      underflow <= 1'b0;
    end else begin
      if (!slot_active) begin
        lock_valid <= 1'b0;
      end else if (!locked) begin
        lock_valid <= |pick;
        lock_pick <= pick;
      end
      if (slot_active && slot_first) begin
        previous_stream <= slot_stream;
      end
      if (line_first) begin
        line_local <= local_stream;
      end
      sent <= slot_active & ((sent & ~slot_first) | start);
      underflow <= slot_last & (slot_stream != slot_local) & ~((sent & ~slot_first) | start);
    end
  end

  // CHOSEN PACKET
  logic [1:0]  chosen;
  logic        chosen_single;
  logic [10:0] chosen_words_left;
  logic [9:0]  chosen_rows_left;
  logic [9:0]  chosen_data_row;
  logic [1:0]  chosen_crc_lane;

  always_comb begin
    chosen = 2'd0;
    chosen_single = 1'b0;
    chosen_words_left = '0;
    chosen_rows_left = '0;
    chosen_data_row = '0;
    chosen_crc_lane = '0;
    for (int b = 0; b < 3; b++) begin
      if (pick[b]) begin
        chosen = chosen | 2'(b);
        chosen_single = chosen_single | held_single[b];
        chosen_words_left = chosen_words_left | held_words_left[11*b +: 11];
        chosen_rows_left = chosen_rows_left | held_data[128*b + 2 +: 10];
        chosen_data_row = chosen_data_row | held_data_row[10*b +: 10];
        chosen_crc_lane = chosen_crc_lane | (held_data[128*b +: 2] + 2'd1);
      end
    end
  end

  // SEQUENCER
  // Word 0 comes from the held header row, later words from rows read one a cycle.
  logic [10:0] words_left;
  logic [9:0]  rows_left;
  logic [9:0]  row;
  logic [1:0]  current_buf;
  logic [1:0]  current_crc_lane;

  typedef struct packed {
    logic       run;
    logic       valid;
    logic       first;
    logic       last;
    logic [1:0] buffer;
    logic [1:0] crc_lane;
  } word_ctrl_t;

  word_ctrl_t emit;
  logic       emit_read;

  always_comb begin
    emit.run = running;
    emit.valid = start | busy;
    emit.first = start;
    emit.last = start ? chosen_single : (words_left == 11'd1);
    emit.buffer = start ? chosen : current_buf;
    emit.crc_lane = start ? chosen_crc_lane : current_crc_lane;
    emit_read = busy & (rows_left != 10'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      words_left <= '0;
      rows_left <= '0;
      row <= '0;
      current_buf <= '0;
      current_crc_lane <= '0;
    end else begin
      if (start) begin
        busy <= ~chosen_single;
        words_left <= chosen_words_left;
        rows_left <= chosen_rows_left;
        row <= chosen_data_row;
        current_buf <= chosen;
        current_crc_lane <= chosen_crc_lane;
      end else if (busy) begin
        busy <= words_left > 11'd1;
        words_left <= words_left - 11'd1;
        if (rows_left != 10'd0) begin
          rows_left <= rows_left - 10'd1;
          row <= row + 10'd1;
        end
      end
    end
  end

  // CONTROL PIPELINE
  // Stage 1 drives port B of the readers; stage 4 meets the capture registers.
  word_ctrl_t stage_1;
  word_ctrl_t stage_2;
  word_ctrl_t stage_3;
  word_ctrl_t stage_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= '0;
      stage_2 <= '0;
      stage_3 <= '0;
      stage_4 <= '0;
      take <= '0;
      data_read <= '0;
      data_addr <= '0;
    end else begin
      stage_1 <= emit;
      stage_2 <= stage_1;
      stage_3 <= stage_2;
      stage_4 <= stage_3;
      for (int b = 0; b < 3; b++) begin
        take[b] <= start & pick[b];
        data_read[b] <= emit_read & (current_buf == 2'(b));
      end
      if (emit_read) begin
        data_addr <= row[8:0];
      end
    end
  end

  // GATHER AND CRC
  logic         gather_run;
  logic         gather_valid;
  logic         gather_first;
  logic         gather_last;
  logic [1:0]   gather_crc_lane;
  logic         gather_invert;
  logic [127:0] gather_word;
  logic [127:0] gather_crc_word;

  rpt_tx_gather u_gather (
    .clk           (clk),
    .rst_n         (rst_n),
    .lb_open       (lb_open),
    .in_run        (stage_4.run),
    .in_valid      (stage_4.valid),
    .in_first      (stage_4.first),
    .in_last       (stage_4.last),
    .in_buffer     (stage_4.buffer),
    .in_crc_lane   (stage_4.crc_lane),
    .held_data     (held_data),
    .capture_data  (capture_data),
    .out_run       (gather_run),
    .out_valid     (gather_valid),
    .out_first     (gather_first),
    .out_last      (gather_last),
    .out_crc_lane  (gather_crc_lane),
    .out_invert    (gather_invert),
    .out_word      (gather_word),
    .out_crc_word  (gather_crc_word)
  );

  rpt_crc_gen u_crc (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_run     (gather_run),
    .in_valid   (gather_valid),
    .in_first   (gather_first),
    .in_last    (gather_last),
    .in_crc_lane(gather_crc_lane),
    .in_invert  (gather_invert),
    .in_word    (gather_word),
    .in_crc_word(gather_crc_word),
    .ds_data    (ds_data),
    .ds_valid   (ds_valid)
  );

endmodule
