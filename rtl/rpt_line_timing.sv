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

  // per buffer, a level that the rx writer turns over at each dropped packet
  input  logic [2:0]  drop_toggle,

  // scheduler view, registered a cycle after the counters
  output logic        running,
  output logic        slot_active,
  output logic [1:0]  slot_stream,
  output logic        slot_first,
  output logic        slot_last,
  output logic [11:0] rest_ahead,     // slot cycles after the scheduler's next cycle
  output logic [55:0] slot_limit,     // per stream, the shortest LEN that its slot cannot take

  output logic        line_long,
  output logic        line_short
);

  localparam logic [11:0] H_MIN = 12'd8;

  // SETTINGS OF THE NEXT LINE
  // A line runs with the settings taken five cycles before its start and
  // held from then on, so its length and its slot lengths come from one
  // transfer. The registers load in every cycle while no line runs, so the
  // first line starts a cycle after the settings arrive. A slot's rest is its
  // length less one, what is left of it after its first cycle, and zero for a
  // slot not in use.
  logic        settings_seen;
  logic        take_settings;
  logic [3:0]  next_on;
  logic [47:0] next_rest;
  logic [11:0] h_next;
  logic [12:0] line_left;       // cycles left in the line, this one included
  logic        counting;

  assign take_settings = ~counting | (line_left > 13'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_seen <= 1'b0;
      next_on <= '0;
      next_rest <= '0;
      h_next <= H_MIN;
    end else begin
      settings_seen <= cfg_valid;
      if (take_settings) begin
        for (int s = 0; s < 4; s++) begin
          next_on[s] <= cfg_slot_len[12*s +: 12] != 12'd0;
          next_rest[12*s +: 12] <= (cfg_slot_len[12*s +: 12] == 12'd0) ? 12'd0 : cfg_slot_len[12*s +: 12] - 12'd1;
        end
        h_next <= (cfg_h_total < H_MIN) ? H_MIN : cfg_h_total;
      end
    end
  end

  // SLOTS OF THIS LINE
  // The readers' too-long check follows this copy too, so a line never mixes
  // two settings. A packet of LEN lanes is longer than a slot of L words when
  // LEN >= 4L-1, a limit whose bits 13:2 are the slot's rest. The reset value
  // skips nothing.
  logic [3:0]  line_on;
  logic [47:0] line_slot_rest;

  for (genvar s = 0; s < 4; s++) begin : g_limit
    assign slot_limit[14*s +: 14] = {line_slot_rest[12*s +: 12], line_on[s], line_on[s]};
  end

  // NEXT SLOT
  // Slots of length zero are passed over. A slot is cut at the end of the line.
  // The counters run one cycle ahead of the scheduler, which gets their state
  // through registers, so the readers can register their fit checks against
  // the slot. The slot counter holds the cycles after the current one, which
  // spares the readers an adder.
  logic        first;
  logic [11:0] rest;            // cycles left in the slot after this one
  logic [2:0]  slot;            // 4 after the last slot
  logic [12:0] next_length;
  logic [12:0] new_length;
  logic        h_shorter;
  logic        h_longer;
  logic [2:0]  first_slot;
  logic [2:0]  following_slot;
  logic [11:0] first_rest;
  logic [11:0] following_rest;
  logic [12:0] length_rest;
  logic [12:0] line_rest;

  function automatic logic [2:0] next_nonzero(input logic [3:0] used, input logic [2:0] from);
    logic [2:0] found;
    found = 3'd4;
    for (int s = 3; s >= 0; s--) begin
      if (3'(s) >= from && used[s]) begin
        found = 3'(s);
      end
    end
    return found;
  endfunction

  assign first_slot = next_nonzero(next_on, 3'd0);
  assign following_slot = next_nonzero(line_on, slot + 3'd1);
  assign first_rest = first_slot[2] ? 12'd0 : next_rest[12*first_slot[1:0] +: 12];
  assign following_rest = following_slot[2] ? 12'd0 : line_slot_rest[12*following_slot[1:0] +: 12];

  // LINE AND SLOT COUNTERS
  logic line_end;
  logic start_line;

  assign line_end = counting & (line_left == 13'd1);
  assign start_line = (~counting & settings_seen) | line_end;
  assign new_length = counting ? next_length : 13'(h_next);
  assign length_rest = new_length - 13'd1;
  assign line_rest = line_left - 13'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      line_left <= '0;
      slot <= 3'd4;
      rest <= '0;
      first <= 1'b0;
      line_on <= '1;
      line_slot_rest <= '1;
      line_long <= 1'b0;
      line_short <= 1'b0;
    end else begin
      line_long <= 1'b0;
      line_short <= 1'b0;
      first <= 1'b0;
      if (start_line) begin
        counting <= 1'b1;
        line_left <= new_length;
        slot <= first_slot;
        rest <= (13'(first_rest) < length_rest) ? first_rest : length_rest[11:0];
        first <= ~first_slot[2];
        line_on <= next_on;
        line_slot_rest <= next_rest;
        line_long <= counting & h_longer;
        line_short <= counting & h_shorter;
      end else if (counting) begin
        line_left <= line_left - 13'd1;
        if (!slot[2]) begin
          if (rest == 12'd0) begin
            slot <= following_slot;
            rest <= (13'(following_rest) < line_rest) ? following_rest : line_rest[11:0];
            first <= ~following_slot[2];
          end else begin
            rest <= rest - 12'd1;
          end
        end
      end
    end
  end

  assign rest_ahead = rest;

  // SCHEDULER VIEW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot_active <= 1'b0;
      slot_stream <= '0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
    end else begin
      running <= counting;
      slot_active <= counting & ~slot[2];
      slot_stream <= slot[1:0];
      slot_first <= first;
      slot_last <= counting & ~slot[2] & (rest == 12'd0);
    end
  end

  // LINE LENGTH CONTROL
  // The waits are sampled one cycle before the last of the line, and a wait
  // measured in the last two cycles counts for the next line period.
  //
  // While a stream loses every second line for lack of room, its buffer
  // measures a wait only in every second line period. A wait of a buffer that
  // dropped a packet in the same period or in the period before therefore
  // also counts in the next period, so that the control moves every line
  // until the losses end. Without drops a line period without a wait keeps
  // H_TOTAL.
  logic        sample;
  logic [2:0]  measured;
  logic [2:0]  held;            // a wait of the previous period that also counts in this one
  logic [2:0]  dropped;         // a drop seen in this period
  logic [2:0]  dropped_before;  // a drop seen in the previous period
  logic [2:0]  drop_level;
  logic [2:0]  drop_last;
  logic [2:0]  drop_seen;
  logic [11:0] last_wait [3];
  logic [11:0] chosen_wait;
  logic        chosen_valid;
  logic        wait_high;
  logic        wait_low;

  // Each bit turns over once per dropped packet, so the bits cross on their
  // own. Two drops of one buffer closer than the synchronizer count as none,
  // which at worst leaves one line at H_TOTAL.
  rpt_sync #(.WIDTH(3)) u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_toggle),
    .q     (drop_level)
  );

  assign drop_seen = drop_level ^ drop_last;

  assign sample = counting & (line_left == 13'd2);

  always_comb begin
    chosen_valid = 1'b0;
    chosen_wait = '0;
    for (int b = 2; b >= 0; b--) begin
      if (measured[b] | held[b]) begin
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
      held <= '0;
      dropped <= '0;
      dropped_before <= '0;
      drop_last <= '0;
      last_wait[0] <= '0;
      last_wait[1] <= '0;
      last_wait[2] <= '0;
      h_shorter <= 1'b0;
      h_longer <= 1'b0;
      next_length <= '0;
    end else begin
      drop_last <= drop_level;
      for (int b = 0; b < 3; b++) begin
        if (wait_valid[b]) begin
          last_wait[b] <= wait_cycles[12*b +: 12];
        end
        if (sample) begin
          held[b] <= measured[b] & (dropped[b] | dropped_before[b]);
          dropped_before[b] <= dropped[b];
          dropped[b] <= drop_seen[b];
        end else if (drop_seen[b]) begin
          dropped[b] <= 1'b1;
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
        next_length <= 13'(h_next) + (wait_low ? 13'd1 : 13'd0) - (wait_high ? 13'd1 : 13'd0);
      end
    end
  end

endmodule
