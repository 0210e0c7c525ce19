// Gather of the outgoing word from the three buffers, with header and idle insertion.
module rpt_tx_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lb_open,

  input  logic         in_run,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [1:0]   in_buffer,
  input  logic [1:0]   in_crc_lane,
  input  logic [383:0] held_data,
  input  logic [383:0] capture_data,

  output logic         out_run,
  output logic         out_valid,
  output logic         out_first,
  output logic         out_last,
  output logic [1:0]   out_crc_lane,
  output logic         out_invert,
  output logic [127:0] out_word,
  output logic [127:0] out_crc_word   // CRC input, aligned to end with the last data lane
);

  // SOURCE ROW
  logic [127:0] held_row;
  logic [127:0] capture_row;
  logic [127:0] source;
  logic [31:0]  header;

  always_comb begin
    held_row = '0;
    capture_row = '0;
    for (int b = 0; b < 3; b++) begin
      if (in_buffer == 2'(b)) begin
        held_row = held_data[128*b +: 128];
        capture_row = capture_data[128*b +: 128];
      end
    end
  end

  // The reader has already rebuilt the header in lane 0 of the held row.
  assign source = in_first ? held_row : capture_row;
  assign header = held_row[31:0];

  // LANES
  // After a writer reset the rest of the packet goes out as idle lanes, and its
  // CRC lane is inverted so that the next receiver drops it.
  logic         abort_seen;
  logic         abort;
  logic [127:0] word;

  assign abort = abort_seen | ~lb_open;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (in_valid && in_first && lane == 0) begin
        word[32*lane +: 32] = header;
      end else if (in_valid && !abort && (!in_last || 2'(lane) < in_crc_lane)) begin
        word[32*lane +: 32] = source[32*lane +: 32];
      end else begin
        word[32*lane +: 32] = '0;
      end
    end
  end

  // CRC ALIGNMENT
  // The CRC input runs behind the word by as many lanes as the last word leaves
  // empty ahead of the CRC lane, so that the last CRC step is a whole word.
  logic [1:0]   shift;
  logic [255:0] joined;
  logic [127:0] crc_word;

  assign shift = 2'd0 - in_crc_lane;
  assign joined = {word, in_first ? 128'd0 : out_word};
  assign crc_word = joined[32*(4 - 32'(shift)) +: 128];

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_seen <= 1'b0;
      out_run <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_crc_lane <= '0;
      out_invert <= 1'b0;
    end else begin
      abort_seen <= in_valid & ~in_last & abort;
      out_run <= in_run;
      out_valid <= in_valid;
      out_first <= in_first;
      out_last <= in_last;
      out_crc_lane <= in_crc_lane;
      out_invert <= in_valid & abort;
    end
  end

  always_ff @(posedge clk) begin
    out_word <= word;
    out_crc_word <= crc_word;
  end

endmodule
