// Packet boundary tracker: lane ownership and the next-header loop.
module rpt_packet_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [3:0]   idle,
  input  logic [3:0]   start,
  input  logic [3:0]   patterned,  // valid header lanes, listed or not, and repeats of a lane up to three before
  input  logic [3:0]   end_next,
  input  logic [43:0]  end_word,
  input  logic [7:0]   end_lane,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [3:0]   a_mask,     // lanes of the packet open at the word start, CRC lane included
  output logic         a_end,      // its CRC lane is in this word
  output logic [1:0]   crc_lane,
  output logic         crc_patterned, // its CRC lane is a valid header or repeats a lane up to three before
  output logic         follow_idle, // the lane after its CRC lane is idle, for CRC lanes 0 to 2
  output logic         lead_idle,   // lane 0 is idle
  output logic         b_start,    // a packet starts in this word
  output logic [1:0]   b_lane,
  output logic         b_follow,   // it follows the last CRC lane with idle lanes only between
  output logic         junk        // a lane between packets that is neither idle nor a header
);

  // TRACKER STATE
  logic        open;               // a packet continues into the next word
  logic        last;               // the next word holds its CRC lane
  logic [10:0] words_left;
  logic [1:0]  last_lane;
  logic        in_sequence;        // no junk lane since the last packet started

  logic [2:0]  free_from;
  logic [3:0]  free;
  logic [3:0]  candidate;
  logic        found;
  logic [1:0]  first;
  logic [3:0]  before_first;
  logic [3:0]  a_mask_d;
  logic        junk_d;

  // FREE LANES
  always_comb begin
    if (!open) begin
      free_from = 3'd0;
    end else if (last) begin
      free_from = {1'b0, last_lane} + 3'd1;
    end else begin
      free_from = 3'd4;
    end

    for (int i = 0; i < 4; i++) begin
      free[i] = 3'(i) >= free_from;
      a_mask_d[i] = open & (!last | 2'(i) <= last_lane);
    end
  end

  // FIRST HEADER
  always_comb begin
    candidate = start & free;
    found = |candidate;
    first = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (candidate[i]) begin
        first = 2'(i);
      end
    end

    for (int i = 0; i < 4; i++) begin
      before_first[i] = !found | 2'(i) < first;
    end
    junk_d = |(free & before_first & ~idle);
  end

  // NEXT HEADER LOOP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      last <= 1'b0;
      words_left <= '0;
      last_lane <= '0;
      in_sequence <= 1'b0;
    end else if (in_valid) begin
      in_sequence <= found | in_sequence & ~junk_d;
      if (found) begin
        open <= 1'b1;
        last <= end_next[first];
        words_left <= end_word[11*first +: 11];
        last_lane <= end_lane[2*first +: 2];
      end else if (open && !last) begin
        last <= words_left == 11'd2;
        words_left <= words_left - 11'd1;
      end else begin
        open <= 1'b0;
        last <= 1'b0;
      end
    end
  end

  // STAGE REGISTER
  logic stage_clk;

  rpt_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_mask <= '0;
      a_end <= 1'b0;
      crc_lane <= '0;
      crc_patterned <= 1'b0;
      follow_idle <= 1'b0;
      lead_idle <= 1'b0;
      b_start <= 1'b0;
      b_lane <= '0;
      b_follow <= 1'b0;
      junk <= 1'b0;
    end else begin
      a_mask <= a_mask_d;
      a_end <= open & last;
      crc_lane <= last_lane;
      crc_patterned <= patterned[last_lane];
      follow_idle <= idle[2'(last_lane + 2'd1)];
      lead_idle <= idle[0];
      b_start <= found;
      b_lane <= first;
      b_follow <= found & in_sequence & ~junk_d;
      junk <= junk_d;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_data <= in_data;
  end

endmodule
