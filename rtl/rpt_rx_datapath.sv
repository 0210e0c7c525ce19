// Receive datapath: parser, stream filter, local output and line-buffer writers.
module rpt_rx_datapath (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lb_clear,
  input  logic         lb_open,
  input  logic         scan_en,

  input  logic [127:0] fwd_data,
  input  logic         fwd_valid,

  output logic [127:0] lv_data,
  output logic [3:0]   lv_keep,
  output logic         lv_sop,
  output logic         lv_eop,
  output logic         lv_crc_err,
  output logic         lv_valid,
  input  logic         lv_ready,

  input  logic [1:0]   cfg_local_stream,
  input  logic [7:0]   cfg_buf_map,
  input  logic         cfg_valid,

  output logic [15:0]  stat_crc_errors,
  output logic [15:0]  stat_hdr_errors,
  output logic [15:0]  stat_buf_drops,
  output logic [15:0]  stat_lv_losses,

  output logic [2:0]   buf_wr_en,
  output logic [26:0]  buf_wr_addr,
  output logic [383:0] buf_wr_data,
  output logic [29:0]  buf_commit_gray,
  output logic [29:0]  buf_video_gray,
  output logic [2:0]   buf_drop_toggle,  // turns over at each dropped packet, for tx
  input  logic [29:0]  buf_rdptr_gray
);

  // PARSER
  logic         header_valid;
  logic [15:0]  header_fields;
  logic         tracked_valid;
  logic         word_valid;
  logic [127:0] word_data;
  logic         a_open;
  logic         a_end;
  logic [1:0]   crc_lane;
  logic         b_start;
  logic [1:0]   b_lane;
  logic         b_video;
  logic         crc_ok;
  logic         hunting;
  logic         crc_error;
  logic         header_error;

  rpt_parser u_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fwd_data      (fwd_data),
    .fwd_valid     (fwd_valid),
    .header_valid  (header_valid),
    .header_fields (header_fields),
    .tracked_valid (tracked_valid),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .a_open        (a_open),
    .a_end         (a_end),
    .crc_lane      (crc_lane),
    .b_start       (b_start),
    .b_lane        (b_lane),
    .b_video       (b_video),
    .crc_ok        (crc_ok),
    .hunting       (hunting),
    .crc_error     (crc_error),
    .header_error  (header_error)
  );

  // STREAM FILTER
  logic [2:0]   a_buffer;
  logic [2:0]   b_buffer;
  logic [10:0]  b_rows;
  logic [1:0]   b_stream;
  logic [3:0]   out_dest;
  logic         first_valid;
  logic         first_new;
  logic [127:0] first_data;
  logic [2:0]   first_lanes;
  logic         first_sop;
  logic         first_eop;
  logic         first_false;
  logic         second_valid;
  logic [127:0] second_data;
  logic [2:0]   second_lanes;

  rpt_stream_filter u_filter (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tracked_valid    (tracked_valid),
    .header_valid     (header_valid),
    .header_fields    (header_fields),
    .cfg_local_stream (cfg_local_stream),
    .cfg_buf_map      (cfg_buf_map),
    .cfg_valid        (cfg_valid),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .a_open           (a_open),
    .a_end            (a_end),
    .crc_lane         (crc_lane),
    .b_start          (b_start),
    .b_lane           (b_lane),
    .hunting          (hunting),
    .a_buffer         (a_buffer),
    .b_buffer         (b_buffer),
    .b_rows           (b_rows),
    .b_stream         (b_stream),
    .out_dest         (out_dest),
    .first_valid      (first_valid),
    .first_new        (first_new),
    .first_data       (first_data),
    .first_lanes      (first_lanes),
    .first_sop        (first_sop),
    .first_eop        (first_eop),
    .first_false      (first_false),
    .second_valid     (second_valid),
    .second_data      (second_data),
    .second_lanes     (second_lanes)
  );

  // LOCAL OUTPUT
  logic [1:0] lv_lost;

  rpt_local_output u_local (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .first_valid  (first_valid & out_dest[3]),
    .first_data   (first_data),
    .first_lanes  (first_lanes),
    .first_sop    (first_sop),
    .first_eop    (first_eop),
    .first_false  (first_false),
    .second_valid (second_valid & out_dest[3]),
    .second_data  (second_data),
    .second_lanes (second_lanes),
    .crc_ok       (crc_ok),
    .lv_data      (lv_data),
    .lv_keep      (lv_keep),
    .lv_sop       (lv_sop),
    .lv_eop       (lv_eop),
    .lv_crc_err   (lv_crc_err),
    .lv_valid     (lv_valid),
    .lv_ready     (lv_ready),
    .lost         (lv_lost)
  );

  // LINE-BUFFER WRITERS
  // a_buffer keeps the last packet's buffer after its CRC lane.
  logic [2:0] buf_drop;
  logic [38:0] commit_end;
  logic [2:0]  stored;
  logic [5:0]  stored_stream;
  logic [7:0]  stream_home;           // with this cycle's commit
  logic [7:0]  home_held;

  for (genvar b = 0; b < 3; b++) begin : g_writer
    rpt_lb_writer #(
      .BUFFER (b)
    ) u_writer (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .clear        (lb_clear),
      .open         (lb_open),
      .word_valid   (word_valid),
      .a_here       (a_buffer[b] & a_open),
      .a_end        (a_end),
      .crc_ok       (crc_ok),
      .b_here       (b_buffer[b] & b_start),
      .b_rows       (b_rows),
      .b_video      (b_video),
      .b_stream     (b_stream),
      .first_valid  (first_valid & out_dest[b]),
      .first_new    (first_new),
      .first_word   (first_data),
      .first_lanes  (first_lanes),
      .first_sop    (first_sop),
      .first_eop    (first_eop),
      .second_valid (second_valid & out_dest[b]),
      .second_data  (second_data),
      .second_lanes (second_lanes),
      .rdptr_gray   (buf_rdptr_gray[10*b +: 10]),
      .stream_home  (stream_home),
      .other_end    ({commit_end[13*((b+2)%3) +: 13], commit_end[13*((b+1)%3) +: 13]}),
      .commit_end   (commit_end[13*b +: 13]),
      .stored       (stored[b]),
      .stored_stream(stored_stream[2*b +: 2]),
      .wr_en        (buf_wr_en[b]),
      .wr_addr      (buf_wr_addr[9*b +: 9]),
      .wr_data      (buf_wr_data[128*b +: 128]),
      .commit_gray  (buf_commit_gray[10*b +: 10]),
      .video_gray   (buf_video_gray[10*b +: 10]),
      .drop         (buf_drop[b])
    );
  end

  // STREAM HOMES
  // The buffer that took each stream's last stored packet. At most one
  // packet is committed per cycle, because a word holds one CRC lane. The
  // commit is passed on in its own cycle, as in the writers.
  always_comb begin
    stream_home = home_held;
    for (int b = 0; b < 3; b++) begin
      for (int s = 0; s < 4; s++) begin
        if (stored[b] && stored_stream[2*b +: 2] == 2'(s)) begin
          stream_home[2*s +: 2] = 2'(b);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      home_held <= '1;
    end else if (!lb_open) begin
      home_held <= '1;
    end else begin
      home_held <= stream_home;
    end
  end

  // STATUS COUNTERS
  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [1:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic [1:0] drop_step;

  // Each buffer's drops reach tx's line-length control as a level that turns
  // over at every drop (rpt_line_timing.sv).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_drop_toggle <= '0;
    end else begin
      buf_drop_toggle <= buf_drop_toggle ^ buf_drop;
    end
  end

  assign drop_step = 2'(buf_drop[0]) + 2'(buf_drop[1]) + 2'(buf_drop[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_crc_errors <= '0;
      stat_hdr_errors <= '0;
      stat_buf_drops <= '0;
      stat_lv_losses <= '0;
    end else begin
      stat_crc_errors <= saturate(stat_crc_errors, {1'b0, crc_error});
      stat_hdr_errors <= saturate(stat_hdr_errors, {1'b0, header_error});
      stat_buf_drops <= saturate(stat_buf_drops, drop_step);
      stat_lv_losses <= saturate(stat_lv_losses, lv_lost);
    end
  end

endmodule
