// Slot scheduler and packet sequencer of the re-framer, ahead of gather and CRC generation.
module rpt_reframer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lb_open,

  // line timing
  input  logic         running,
  input  logic         slot_active,
  input  logic [1:0]   slot_stream,
  input  logic [11:0]  slot_avail,
  input  logic         slot_first,
  input  logic         slot_last,

  // readers
  input  logic [2:0]   held_valid,
  input  logic [2:0]   held_too_long,
  input  logic [383:0] held_data,
  input  logic [32:0]  held_words,
  input  logic [32:0]  held_rows,
  input  logic [29:0]  held_row,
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
  logic [2:0]  candidate;
  logic        lock_valid;
  logic [1:0]  lock_buf;
  logic        locked;
  logic        chosen_ok;
  logic [1:0]  chosen;
  logic [10:0] chosen_words;
  logic        fits;
  logic        busy;
  logic        start;

  logic [2:0]  continuing;        // next packet does not start a frame

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      candidate[b] = held_valid[b] & ~held_too_long[b] & (held_data[128*b + 12 +: 2] == slot_stream);
      continuing[b] = candidate[b] & ~(held_data[128*b + 15] & ~held_data[128*b + 14]);
    end
  end

  // The first buffer found in a slot keeps the slot to its end.
  assign locked = lock_valid & ~slot_first;

  always_comb begin
    chosen = 2'd0;
    chosen_ok = 1'b0;
    if (locked) begin
      chosen = lock_buf;
      chosen_ok = candidate[lock_buf];
    end else begin
      // A stream that moved to another buffer at its start of frame leaves the old buffer first.
      for (int b = 2; b >= 0; b--) begin
        if (candidate[b] && !(|continuing)) begin
          chosen = 2'(b);
          chosen_ok = 1'b1;
        end
        if (continuing[b]) begin
          chosen = 2'(b);
          chosen_ok = 1'b1;
        end
      end
    end
  end

  assign chosen_words = held_words[11*chosen +: 11];
  assign fits = {1'b0, chosen_words} <= slot_avail;

  // A take reaches the reader a cycle later, so no decision is made in that cycle.
  assign start = slot_active & ~busy & ~(|take) & chosen_ok & fits;

  logic sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
      lock_buf <= '0;
      sent <= 1'b0;
      underflow <= 1'b0;
    end else begin
      if (!slot_active) begin
        lock_valid <= 1'b0;
      end else if (!locked) begin
        lock_valid <= chosen_ok;
        lock_buf <= chosen;
      end
      sent <= slot_active & ((sent & ~slot_first) | start);
      underflow <= slot_last & (slot_stream != local_stream) & ~((sent & ~slot_first) | start);
    end
  end

  // SEQUENCER
  // Word 0 comes from the held header row, later words from rows read one a cycle.
  logic [10:0] words_left;
  logic [10:0] rows_left;
  logic [9:0]  row;
  logic [1:0]  current_buf;
  logic [1:0]  current_crc_lane;
  logic [1:0]  chosen_crc_lane;

  assign chosen_crc_lane = held_data[128*chosen +: 2] + 2'd1;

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
    emit.last = start ? (chosen_words == 11'd1) : (words_left == 11'd1);
    emit.buffer = start ? chosen : current_buf;
    emit.crc_lane = start ? chosen_crc_lane : current_crc_lane;
    emit_read = busy & (rows_left != 11'd0);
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
        busy <= chosen_words > 11'd1;
        words_left <= chosen_words - 11'd1;
        rows_left <= held_rows[11*chosen +: 11] - 11'd1;
        row <= held_row[10*chosen +: 10] + 10'd1;
        current_buf <= chosen;
        current_crc_lane <= chosen_crc_lane;
      end else if (busy) begin
        busy <= words_left > 11'd1;
        words_left <= words_left - 11'd1;
        if (rows_left != 11'd0) begin
          rows_left <= rows_left - 11'd1;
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
        take[b] <= start & (chosen == 2'(b));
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
