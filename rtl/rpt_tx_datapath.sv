// Read side of the three line buffers and the re-framer, on tx_clk.
module rpt_tx_datapath (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lb_clear,
  input  logic         lb_open,
  input  logic         scan_en,

  output logic [127:0] ds_data,
  output logic         ds_valid,

  input  logic [1:0]   cfg_local_stream,
  input  logic [11:0]  cfg_h_total,
  input  logic [47:0]  cfg_slot_len,
  input  logic [11:0]  cfg_lat_lo,
  input  logic [11:0]  cfg_lat_hi,
  input  logic         cfg_valid,

  output logic [15:0]  stat_underflows,
  output logic [15:0]  stat_skips,
  output logic [15:0]  stat_lines_long,
  output logic [15:0]  stat_lines_short,

  output logic [2:0]   buf_rd_en,
  output logic [26:0]  buf_rd_addr,
  input  logic [383:0] buf_rd_data,
  input  logic [29:0]  buf_commit_gray,
  input  logic [29:0]  buf_video_gray,
  input  logic [2:0]   buf_drop_toggle,
  output logic [29:0]  buf_rdptr_gray
);

  // READERS
  logic [2:0]   held_valid;
  logic [2:0]   held_too_long;
  logic [2:0]   held_fits;
  logic [2:0]   held_single;
  logic [383:0] held_data;
  logic [32:0]  held_words_left;
  logic [29:0]  held_data_row;
  logic [383:0] capture_data;
  logic [2:0]   take;
  logic [2:0]   data_read;
  logic [8:0]   data_addr;
  logic [2:0]   skip;
  logic [2:0]   wait_valid;
  logic [35:0]  wait_cycles;
  logic [11:0]  rest_ahead;
  logic [55:0]  slot_limit;
  logic [38:0]  consumed;

  for (genvar b = 0; b < 3; b++) begin : g_reader
    rpt_lb_reader u_reader (
      .clk             (clk),
      .rst_n           (rst_n),
      .lb_clear        (lb_clear),
      .lb_open         (lb_open),
      .scan_en         (scan_en),
      .slot_limit      (slot_limit),
      .rest_ahead      (rest_ahead),
      .commit_gray     (buf_commit_gray[10*b +: 10]),
      .video_gray      (buf_video_gray[10*b +: 10]),
      .rdptr_gray      (buf_rdptr_gray[10*b +: 10]),
      .other_consumed  ({consumed[13*((b+2)%3) +: 13], consumed[13*((b+1)%3) +: 13]}),
      .consumed        (consumed[13*b +: 13]),
      .rd_en           (buf_rd_en[b]),
      .rd_addr         (buf_rd_addr[9*b +: 9]),
      .rd_data         (buf_rd_data[128*b +: 128]),
      .held_valid      (held_valid[b]),
      .held_too_long   (held_too_long[b]),
      .held_fits       (held_fits[b]),
      .held_single     (held_single[b]),
      .held_data       (held_data[128*b +: 128]),
      .held_words_left (held_words_left[11*b +: 11]),
      .held_data_row   (held_data_row[10*b +: 10]),
      .capture_data    (capture_data[128*b +: 128]),
      .take            (take[b]),
      .data_read       (data_read[b]),
      .data_addr       (data_addr),
      .skip            (skip[b]),
      .wait_valid      (wait_valid[b]),
      .wait_cycles     (wait_cycles[12*b +: 12])
    );
  end

  // LINE TIMING
  logic        running;
  logic        slot_active;
  logic [1:0]  slot_stream;
  logic        slot_first;
  logic        slot_last;
  logic        line_long;
  logic        line_short;

  rpt_line_timing u_timing (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_valid    (cfg_valid),
    .cfg_h_total  (cfg_h_total),
    .cfg_slot_len (cfg_slot_len),
    .cfg_lat_lo   (cfg_lat_lo),
    .cfg_lat_hi   (cfg_lat_hi),
    .wait_valid   (wait_valid),
    .wait_cycles  (wait_cycles),
    .drop_toggle  (buf_drop_toggle),
    .running      (running),
    .slot_active  (slot_active),
    .slot_stream  (slot_stream),
    .slot_first   (slot_first),
    .slot_last    (slot_last),
    .rest_ahead   (rest_ahead),
    .slot_limit   (slot_limit),
    .line_long    (line_long),
    .line_short   (line_short)
  );

  // RE-FRAMER
  logic underflow;

  rpt_reframer u_reframer (
    .clk             (clk),
    .rst_n           (rst_n),
    .lb_open         (lb_open),
    .running         (running),
    .slot_active     (slot_active),
    .slot_stream     (slot_stream),
    .slot_first      (slot_first),
    .slot_last       (slot_last),
    .held_valid      (held_valid),
    .held_too_long   (held_too_long),
    .held_fits       (held_fits),
    .held_single     (held_single),
    .held_data       (held_data),
    .held_words_left (held_words_left),
    .held_data_row   (held_data_row),
    .capture_data    (capture_data),
    .take            (take),
    .data_read       (data_read),
    .data_addr       (data_addr),
    .local_stream    (cfg_local_stream),
    .underflow       (underflow),
    .ds_data         (ds_data),
    .ds_valid        (ds_valid)
  );

  // STATUS COUNTERS
  logic [2:0]  skip_seen;
  logic [1:0]  skip_count;
  logic [16:0] skips_sum;

  assign skip_count = 2'(skip_seen[0]) + 2'(skip_seen[1]) + 2'(skip_seen[2]);
  assign skips_sum = 17'(stat_skips) + 17'(skip_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_seen <= '0;
      stat_underflows <= '0;
      stat_skips <= '0;
      stat_lines_long <= '0;
      stat_lines_short <= '0;
    end else begin
      skip_seen <= skip;
      if (underflow && stat_underflows != 16'hFFFF) begin
        stat_underflows <= stat_underflows + 16'd1;
      end
      stat_skips <= skips_sum[16] ? 16'hFFFF : skips_sum[15:0];
      if (line_long && stat_lines_long != 16'hFFFF) begin
        stat_lines_long <= stat_lines_long + 16'd1;
      end
      if (line_short && stat_lines_short != 16'hFFFF) begin
        stat_lines_short <= stat_lines_short + 16'd1;
      end
    end
  end

endmodule
