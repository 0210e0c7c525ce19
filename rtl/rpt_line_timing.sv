// Line and slot timing of the re-framer, with the line-length control.
module rpt_line_timing (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic [11:0] cfg_h_total,
  input  logic [47:0] cfg_slot_len,
  input  logic [11:0] cfg_lat_lo,
  input  logic [11:0] cfg_lat_hi,

  // waits measured by the readers
  input  logic [2:0]  wait_valid,
  input  logic [35:0] wait_cycles,

  output logic        running,
  output logic        slot_active,
  output logic [1:0]  slot_stream,
  output logic [11:0] slot_avail,     // cycles left in the slot, this one included
  output logic        slot_first,
  output logic        slot_last,

  output logic        line_long,
  output logic        line_short
);

  localparam logic [11:0] H_MIN = 12'd8;

  // NEXT SLOT
  // Slots of length zero are passed over. A slot is cut at the end of the line.
  logic [12:0] line_left;       // cycles left in the line, this one included
  logic [12:0] avail;
  logic [2:0]  slot;            // 4 after the last slot
  logic [12:0] next_length;
  logic [12:0] new_length;
  logic [11:0] h_base;
  logic        h_shorter;
  logic        h_longer;
  logic [2:0]  first_slot;
  logic [2:0]  following_slot;
  logic [12:0] first_len;
  logic [12:0] following_len;

  function automatic logic [2:0] next_nonzero(input logic [47:0] lengths, input logic [2:0] from);
    logic [2:0] found;
    found = 3'd4;
    for (int s = 3; s >= 0; s--) begin
      if (3'(s) >= from && lengths[12*s +: 12] != 12'd0) begin
        found = 3'(s);
      end
    end
    return found;
  endfunction

  assign h_base = (cfg_h_total < H_MIN) ? H_MIN : cfg_h_total;

  assign first_slot = next_nonzero(cfg_slot_len, 3'd0);
  assign following_slot = next_nonzero(cfg_slot_len, slot + 3'd1);
  assign first_len = first_slot[2] ? 13'd0 : 13'(cfg_slot_len[12*first_slot[1:0] +: 12]);
  assign following_len = following_slot[2] ? 13'd0 : 13'(cfg_slot_len[12*following_slot[1:0] +: 12]);

  // LINE AND SLOT COUNTERS
  logic line_end;
  logic start_line;

  assign line_end = running & (line_left == 13'd1);
  assign start_line = (~running & cfg_valid) | line_end;
  assign new_length = running ? next_length : 13'(h_base);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      line_left <= '0;
      slot <= 3'd4;
      avail <= '0;
      slot_first <= 1'b0;
      line_long <= 1'b0;
      line_short <= 1'b0;
    end else begin
      line_long <= 1'b0;
      line_short <= 1'b0;
      slot_first <= 1'b0;
      if (start_line) begin
        running <= 1'b1;
        line_left <= new_length;
        slot <= first_slot;
        avail <= (first_len < new_length) ? first_len : new_length;
        slot_first <= ~first_slot[2];
        line_long <= running & h_longer;
        line_short <= running & h_shorter;
      end else if (running) begin
        line_left <= line_left - 13'd1;
        if (!slot[2]) begin
          if (avail == 13'd1) begin
            slot <= following_slot;
            avail <= (following_len < line_left - 13'd1) ? following_len : line_left - 13'd1;
            slot_first <= ~following_slot[2];
          end else begin
            avail <= avail - 13'd1;
          end
        end
      end
    end
  end

  assign slot_active = running & ~slot[2];
  assign slot_stream = slot[1:0];
  assign slot_avail = (avail > 13'd4095) ? 12'hFFF : avail[11:0];
  assign slot_last = slot_active & (avail == 13'd1);

  // LINE LENGTH CONTROL
  // The waits are sampled one cycle before the last of the line, and a wait
  // measured in the last two cycles counts for the next line period.
  logic        sample;
  logic [2:0]  measured;
  logic [11:0] last_wait [3];
  logic [11:0] chosen_wait;
  logic        chosen_valid;
  logic        wait_high;
  logic        wait_low;

  assign sample = running & (line_left == 13'd2);

  always_comb begin
    chosen_valid = 1'b0;
    chosen_wait = '0;
    for (int b = 2; b >= 0; b--) begin
      if (measured[b]) begin
        chosen_valid = 1'b1;
        chosen_wait = last_wait[b];
      end
    end
  end

  // A window with LAT_LO above LAT_HI shortens rather than lengthens.
  assign wait_high = chosen_valid & (chosen_wait > cfg_lat_hi);
  assign wait_low = chosen_valid & (chosen_wait < cfg_lat_lo) & ~wait_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measured <= '0;
      last_wait[0] <= '0;
      last_wait[1] <= '0;
      last_wait[2] <= '0;
      h_shorter <= 1'b0;
      h_longer <= 1'b0;
      next_length <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (wait_valid[b]) begin
          last_wait[b] <= wait_cycles[12*b +: 12];
        end
        if (sample) begin
          measured[b] <= wait_valid[b];
        end else if (wait_valid[b]) begin
          measured[b] <= 1'b1;
        end
      end
      if (sample) begin
        h_shorter <= wait_high;
        h_longer <= wait_low;
        next_length <= 13'(h_base) + (wait_low ? 13'd1 : 13'd0) - (wait_high ? 13'd1 : 13'd0);
      end
    end
  end

endmodule
