// Per-lane idle and header decode of the registered link word.
module rpt_lane_decode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,

  input  logic [67:0]  reject_value,   // four headers, bits 16:0 each, entry 0 in the low bits
  input  logic [3:0]   reject_valid,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [3:0]   idle,
  output logic [3:0]   start,          // valid header that is not rejected
  output logic [3:0]   patterned,      // valid header, listed or not, or a repeat of one of the three lanes before
  output logic [3:0]   end_next,       // candidate ends in the next word
  output logic [43:0]  end_word,       // 4 x 11, words from this one to the CRC lane
  output logic [7:0]   end_lane        // 4 x 2, lane of the CRC lane
);

  logic [3:0]  idle_d;
  logic [3:0]  start_d;
  logic [3:0]  patterned_d;
  logic [223:0] window;            // this word over the last three lanes of the previous one
  logic [3:0]  end_next_d;
  logic [43:0] end_word_d;
  logic [7:0]  end_lane_d;

  // LANE CANDIDATES
  // A valid header is fixed by its bits 16:0, so the reject list keeps only those.
  always_comb begin
    window = {in_data, out_data[127:32]};
    for (int i = 0; i < 4; i++) begin
      logic [31:0] lane;
      logic        rejected;
      logic        repeated;
      logic [12:0] end_position;

      lane = in_data[32*i +: 32];
      rejected = 1'b0;
      for (int e = 0; e < 4; e++) begin
        rejected = rejected | (reject_valid[e] & (lane[16:0] == reject_value[17*e +: 17]));
      end

      idle_d[i] = lane == 32'h0;
      repeated = 1'b0;
      for (int back = 1; back <= 3; back++) begin
        repeated = repeated | (lane == window[32*(i + 3 - back) +: 32]);
      end

      start_d[i] = rpt_pkg::header_ok(lane) & ~rejected;
      patterned_d[i] = rpt_pkg::header_ok(lane) | repeated;

      // header lane, LEN payload lanes, then the CRC lane
      end_position = 13'(i) + {1'b0, lane[11:0]} + 13'd1;
      end_word_d[11*i +: 11] = end_position[12:2];
      end_lane_d[2*i +: 2] = end_position[1:0];
      end_next_d[i] = end_position[12:2] == 11'd1;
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
      idle <= '0;
      start <= '0;
      patterned <= '0;
      end_next <= '0;
      end_word <= '0;
      end_lane <= '0;
    end else begin
      idle <= idle_d;
      start <= start_d;
      patterned <= patterned_d;
      end_next <= end_next_d;
      end_word <= end_word_d;
      end_lane <= end_lane_d;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_data <= in_data;
  end

endmodule
