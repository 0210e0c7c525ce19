// Forward link parser: input register, packet tracking, CRC check and lock state.
module rpt_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] fwd_data,
  input  logic         fwd_valid,

  // header of the word leaving the tracker, for the stream filter
  output logic         header_valid,
  output logic [15:0]  header_fields,
  output logic         tracked_valid,

  // word with its packet marks, one cycle later
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         a_open,       // a packet is open at the word start
  output logic         a_end,
  output logic [1:0]   crc_lane,
  output logic         b_start,
  output logic [1:0]   b_lane,
  output logic         b_video,
  output logic         crc_ok,       // with a_end
  output logic         hunting,      // with the marked word: no good verdict since the last loss of lock

  output logic         crc_error,
  output logic         header_error
);

  // INPUT REGISTER
  // fwd_data goes straight into this bank, so it is clocked every cycle.
  logic         input_valid;
  logic [127:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fwd_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= fwd_data;
  end

  // LANE DECODE
  logic [67:0]  reject_value;
  logic [3:0]   reject_valid;
  logic         decoded_valid;
  logic [127:0] decoded_data;
  logic [3:0]   decoded_idle;
  logic [3:0]   decoded_start;
  logic [3:0]   decoded_patterned;
  logic [3:0]   decoded_end_next;
  logic [43:0]  decoded_end_word;
  logic [7:0]   decoded_end_lane;

  rpt_lane_decode u_decode (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (input_valid),
    .in_data      (input_data),
    .reject_value (reject_value),
    .reject_valid (reject_valid),
    .out_valid    (decoded_valid),
    .out_data     (decoded_data),
    .idle         (decoded_idle),
    .start        (decoded_start),
    .patterned    (decoded_patterned),
    .end_next     (decoded_end_next),
    .end_word     (decoded_end_word),
    .end_lane     (decoded_end_lane)
  );

  // PACKET TRACKER
  logic [127:0] tracked_data;
  logic [3:0]   tracked_a_mask;
  logic         tracked_a_end;
  logic [1:0]   tracked_crc_lane;
  logic         tracked_crc_patterned;
  logic         tracked_follow_idle;
  logic         tracked_lead_idle;
  logic         tracked_b_start;
  logic [1:0]   tracked_b_lane;
  logic         tracked_b_follow;
  logic         tracked_junk;

  rpt_packet_tracker u_tracker (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (decoded_valid),
    .in_data     (decoded_data),
    .idle        (decoded_idle),
    .start       (decoded_start),
    .patterned   (decoded_patterned),
    .end_next    (decoded_end_next),
    .end_word    (decoded_end_word),
    .end_lane    (decoded_end_lane),
    .out_valid   (tracked_valid),
    .out_data    (tracked_data),
    .a_mask      (tracked_a_mask),
    .a_end       (tracked_a_end),
    .crc_lane    (tracked_crc_lane),
    .crc_patterned (tracked_crc_patterned),
    .follow_idle (tracked_follow_idle),
    .lead_idle   (tracked_lead_idle),
    .b_start     (tracked_b_start),
    .b_lane      (tracked_b_lane),
    .b_follow    (tracked_b_follow),
    .junk        (tracked_junk)
  );

  logic [16:0] header_value;

  assign header_valid = tracked_valid & tracked_b_start;
  assign header_value = tracked_data[32*tracked_b_lane +: 17];
  assign header_fields = header_value[15:0];

  // MARKED WORD REGISTER
  logic        junk;
  logic        crc_patterned;
  logic        follow_idle;
  logic        lead_idle;
  logic        b_follow;
  logic [16:0] b_header;              // header bits that fix a valid header
  logic        word_clk;

  rpt_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (tracked_valid),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= tracked_valid;
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_open <= 1'b0;
      a_end <= 1'b0;
      crc_lane <= '0;
      b_start <= 1'b0;
      b_lane <= '0;
      b_follow <= 1'b0;
      junk <= 1'b0;
      crc_patterned <= 1'b0;
      follow_idle <= 1'b0;
      lead_idle <= 1'b0;
    end else begin
      a_open <= tracked_a_mask[0];
      a_end <= tracked_a_end;
      crc_lane <= tracked_crc_lane;
      b_start <= tracked_b_start;
      b_lane <= tracked_b_lane;
      b_follow <= tracked_b_follow;
      junk <= tracked_junk;
      crc_patterned <= tracked_crc_patterned;
      follow_idle <= tracked_follow_idle;
      lead_idle <= tracked_lead_idle;
    end
  end

  always_ff @(posedge word_clk) begin
    word_data <= tracked_data;
    b_header <= header_value;
  end

  // CRC CHECK
  rpt_crc_check u_crc (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .term_valid   (tracked_valid),
    .term_data    (tracked_data),
    .term_a_mask  (tracked_a_mask),
    .term_b_lane  (tracked_b_lane),
    .loop_valid   (word_valid),
    .loop_b_start (b_start),
    .crc_ok       (crc_ok)
  );

  // LOCK STATE AND REJECT LIST
  // In a word the CRC lane always comes before any junk lane, so the verdict
  // is applied first. A change of the reject list reaches the lane decode
  // three words late (four after a CRC lane in lane 3), so inside that window
  // a header just rejected can be tried once more and one just cleared is
  // still skipped.
  logic        locked;
  logic [16:0] open_header;        // header of the packet open at the word start
  logic        verdict;
  logic        locked_after_crc;
  logic        listed;
  logic        open_aligned;       // the open packet continues the boundaries of a locked packet
  logic        base_aligned;       // the last packet to end was good or aligned
  logic        ended_aligned;
  logic        hunt_miss;          // a packet placed while hunting ends, not listed, CRC aside
  logic        kept;               // the ending packet is aligned or its CRC lane looks like a CRC
  logic        next_kept;          // the next packet starts straight after its CRC lane, as the sender may
  logic        reject_now;
  logic        reject_pending;     // a failed packet's CRC lane was lane 3, lane 0 of the next word decides
  logic        pending_kept;       // that packet was kept
  logic        reject_push;
  logic        reject_clear;

  assign b_video = ~b_header[14];
  assign hunting = ~locked;
  assign verdict = word_valid & a_end;
  assign locked_after_crc = verdict ? crc_ok : locked;

  always_comb begin
    listed = 1'b0;
    for (int e = 0; e < 4; e++) begin
      listed = listed | (reject_valid[e] & (open_header == reject_value[17*e +: 17]));
    end
  end

  // A packet placed while hunting whose CRC fails is listed unless the lane
  // after its CRC lane is idle, or that lane starts a packet as the sender's
  // rules allow (another stream's anywhere, or any stream's in lane 0 after a
  // CRC lane in lane 3) and the failed packet is kept: aligned, or with a CRC
  // lane that is neither a valid header nor a repeat of one of the three lanes
  // before it. A true packet ends on a CRC value, which has these forms by
  // chance only; a false header found in a flat or striped picture ends on a
  // lane of that picture. An aligned packet starts with only idle lanes after
  // the CRC lane of a packet that was good or aligned, so it sits on the
  // sender's boundaries. The terms beside crc_ok come from registers and the
  // list compare, so crc_ok keeps a short path to the reject gate.
  assign ended_aligned = verdict ? crc_ok | open_aligned : base_aligned;
  assign hunt_miss = verdict & ~locked & ~listed;
  assign kept = open_aligned | ~crc_patterned;
  assign next_kept = kept & b_start & b_lane == crc_lane + 2'd1 & b_header[13:12] != open_header[13:12];
  assign reject_now = hunt_miss & crc_lane != 2'd3 & ~follow_idle & ~next_kept;
  assign reject_push = reject_now & ~crc_ok
                     | reject_pending & word_valid & ~lead_idle & ~(pending_kept & b_start & b_lane == 2'd0);
  assign reject_clear = verdict & crc_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      crc_error <= 1'b0;
      header_error <= 1'b0;
      reject_valid <= '0;
      reject_pending <= 1'b0;
      pending_kept <= 1'b0;
      base_aligned <= 1'b0;
    end else begin
      crc_error <= verdict & ~crc_ok & locked;
      header_error <= word_valid & junk & locked_after_crc;
      if (word_valid) begin
        locked <= locked_after_crc & ~junk;
        base_aligned <= ended_aligned;
        reject_pending <= hunt_miss & ~crc_ok & crc_lane == 2'd3;
        pending_kept <= kept;
      end
      if (reject_clear) begin
        reject_valid <= '0;
      end else if (reject_push) begin
        reject_valid <= {reject_valid[2:0], 1'b1};
      end
    end
  end

  // A packet after a CRC lane in lane 3 starts in the next word at the
  // earliest, so open_header still holds the failed packet's header when a
  // pending push is taken.
  logic reject_clk;

  rpt_clock_gate u_reject_gate (
    .clk     (clk),
    .enable  (reject_push),
    .scan_en (scan_en),
    .gclk    (reject_clk)
  );

  always_ff @(posedge reject_clk or negedge rst_n) begin
    if (!rst_n) begin
      reject_value <= '0;
    end else begin
      reject_value <= {reject_value[50:0], open_header};
    end
  end

  logic header_clk;

  rpt_clock_gate u_header_gate (
    .clk     (clk),
    .enable  (word_valid & b_start),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_header <= '0;
      open_aligned <= 1'b0;
    end else begin
      open_header <= b_header;
      open_aligned <= b_follow & ended_aligned;
    end
  end

endmodule
