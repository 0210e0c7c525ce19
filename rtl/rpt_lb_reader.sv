// Read side of one line buffer: commit tracking, header fetch, port B and capture registers.
module rpt_lb_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lb_clear,       // empty this half, read pointer included
  input  logic         lb_open,        // reader state is held empty while low
  input  logic         scan_en,

  input  logic [55:0]  slot_limit,     // per stream, the shortest LEN that its slot cannot take
  input  logic [11:0]  rest_ahead,     // slot cycles after the scheduler's next cycle

  // crossings with the writer
  input  logic [9:0]   commit_gray,
  input  logic [9:0]   video_gray,
  output logic [9:0]   rdptr_gray,

  // order across buffers
  input  logic [25:0]  other_consumed, // consumed of the buffers two and one above this one, modulo 3
  output logic [12:0]  consumed,       // rows consumed since the buffer opened, modulo 8192

  // port B
  output logic         rd_en,
  output logic [8:0]   rd_addr,
  input  logic [127:0] rd_data,

  // next packet, held for the scheduler
  output logic         held_valid,     // held and not held back for order
  output logic         held_too_long,
  output logic         held_fits,      // fits what is left of the slot
  output logic         held_single,    // one word long
  output logic [127:0] held_data,      // whole header row, rebuilt header in lane 0
  output logic [10:0]  held_words_left, // words after the first
  output logic [9:0]   held_data_row,  // first row after the header row
  output logic [127:0] capture_data,

  // requests from the scheduler, registered there
  input  logic         take,
  input  logic         data_read,
  input  logic [8:0]   data_addr,

  output logic         skip,
  output logic         wait_valid,
  output logic [11:0]  wait_cycles
);

  // COMMIT COUNTS
  logic [9:0] commit_gray_sync;
  logic [9:0] video_gray_sync;
  logic [9:0] commit_count;
  logic [9:0] video_count;
  logic [9:0] commit_binary;
  logic [9:0] video_binary;

  rpt_sync #(.WIDTH(10)) u_commit_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_gray),
    .q     (commit_gray_sync)
  );

  rpt_sync #(.WIDTH(10)) u_video_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (video_gray),
    .q     (video_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      commit_binary[i] = ^(commit_gray_sync >> i);
    end
    for (int i = 0; i < 10; i++) begin
      video_binary[i] = ^(video_gray_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_count <= '0;
      video_count <= '0;
    end else begin
      commit_count <= commit_binary;
      video_count <= video_binary;
    end
  end

  // HEADER FETCH
  logic [9:0]  fetched;         // packets whose header read was issued
  logic [9:0]  next_row;        // header row of the first packet not yet fetched
  logic        fetch_busy;
  logic        fetch_land;
  logic        fetch_request;
  logic        fetch_issue;
  logic        land;
  logic        consume;
  logic        held_present;    // a fetched header is held, maybe held back
  logic        present_next;
  logic        waiting_next;
  logic [11:0] land_len;
  logic [10:0] land_words_left;
  logic        held_ctrl;

  assign held_ctrl = held_data[14];

  // A packet longer than its stream's whole slot can never leave, so it is dropped here.
  logic too_long;

  assign held_too_long = held_valid & too_long;
  assign skip = held_too_long & ~take;
  assign consume = take | skip;

  assign fetch_request = lb_open & (fetched != commit_count) & ~fetch_busy & (~held_present | consume);
  assign fetch_issue = fetch_request & ~data_read;

  // The capture register holds a fetched header row for one cycle only.
  assign land = fetch_land & fetch_busy;
  assign land_len = capture_data[11:0];
  assign land_words_left = 11'((13'(land_len) + 13'd1) >> 2);
  assign present_next = land | (held_present & ~consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= '0;
      next_row <= '0;
      fetch_busy <= 1'b0;
      held_present <= 1'b0;
      held_valid <= 1'b0;
      held_single <= 1'b0;
      held_words_left <= '0;
      held_data_row <= '0;
    end else begin
      if (fetch_issue) begin
        fetched <= fetched + 10'd1;
        fetch_busy <= 1'b1;
      end else if (fetch_land) begin
        fetch_busy <= 1'b0;
      end

      held_present <= present_next;
      held_valid <= present_next & ~waiting_next;
      if (land) begin
        held_single <= land_words_left == 11'd0;
        held_words_left <= land_words_left;
        held_data_row <= next_row + 10'd1;
        next_row <= next_row + 10'(land_len >> 2) + 10'd1;
      end

      if (!lb_open) begin
        fetched <= '0;
        next_row <= '0;
        fetch_busy <= 1'b0;
        held_present <= 1'b0;
        held_valid <= 1'b0;
      end
    end
  end

  // SLOT CHECKS
  // Both flags are registered for the packet held in the next cycle, so that
  // the scheduler gets them straight from flops. A packet of LEN lanes fits A
  // words when LEN <= 4A-2, and the line timing gives A-1. The landing header
  // and the held one are checked side by side, which keeps the land select
  // off the compares.
  logic land_too_long;
  logic land_fits;
  logic stay_too_long;
  logic stay_fits;

  assign land_too_long = {2'b0, land_len} >= slot_limit[14*capture_data[13:12] +: 14];
  assign land_fits = {2'b0, land_len} <= {rest_ahead, 2'b10};
  assign stay_too_long = {2'b0, held_data[11:0]} >= slot_limit[14*held_data[13:12] +: 14];
  assign stay_fits = {2'b0, held_data[11:0]} <= {rest_ahead, 2'b10};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      too_long <= 1'b0;
      held_fits <= 1'b0;
    end else if (!lb_open) begin
      too_long <= 1'b0;
      held_fits <= 1'b0;
    end else begin
      too_long <= land ? land_too_long : stay_too_long;
      held_fits <= land ? land_fits : stay_fits;
    end
  end

  // ORDER ACROSS BUFFERS
  // A stamped header (bit 17, see the writer) is held back until its source
  // buffer has consumed every row up to the stamped commit_end. The stamp lags
  // the source by at most 512 rows when it is made, so the compare is exact
  // while the source stays less than 4096 rows past it. A source can run that
  // far only while this buffer is blocked behind older packets, and the sweep
  // below releases the header first: once the source has consumed 512 rows
  // after a round started, every packet committed here before that start is
  // known to be passed. The flag is registered into held_valid, so that the
  // candidate choice sees flops only.
  logic [1:0]  covered;
  logic [9:0]  done_count;                  // packets consumed
  logic        waiting;
  logic        stamp_after;
  logic [12:0] stamp_end;
  logic [12:0] land_source;
  logic [12:0] stay_source;
  logic [12:0] land_distance;
  logic [12:0] stay_distance;
  logic        land_waiting;
  logic        stay_waiting;

  assign land_source = capture_data[18] ? other_consumed[25:13] : other_consumed[12:0];
  assign land_distance = land_source - capture_data[31:19];
  assign land_waiting = capture_data[17] & land_distance[12] & ~covered[capture_data[18]];
  assign stay_source = stamp_after ? other_consumed[25:13] : other_consumed[12:0];
  assign stay_distance = stay_source - stamp_end;
  assign stay_waiting = waiting & stay_distance[12] & ~covered[stamp_after];
  assign waiting_next = land ? land_waiting : stay_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      stamp_after <= 1'b0;
      stamp_end <= '0;
      done_count <= '0;
    end else if (!lb_open) begin
      waiting <= 1'b0;
      done_count <= '0;
    end else begin
      waiting <= waiting_next;
      if (land) begin
        stamp_after <= capture_data[18];
        stamp_end <= capture_data[31:19];
      end
      if (consume) begin
        done_count <= done_count + 10'd1;
      end
    end
  end

  // one sweep per source buffer
  for (genvar o = 0; o < 2; o++) begin : g_sweep
    logic [9:0] round_index;                // commit count at the round start
    logic [9:0] round_base;                 // source position at the round start
    logic [9:0] progress;
    logic       round_done;
    logic       round_empty;
    logic [9:0] cover_index;
    logic       cover_valid;

    assign progress = other_consumed[13*o +: 10] - round_base;
    assign round_done = progress[9];
    assign round_empty = round_index == done_count;
    assign covered[o] = cover_valid & (cover_index != done_count);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        round_index <= '0;
        round_base <= '0;
        cover_index <= '0;
        cover_valid <= 1'b0;
      end else if (!lb_open) begin
        round_index <= '0;
        round_base <= '0;
        cover_valid <= 1'b0;
      end else begin
        if (round_done || round_empty) begin
          round_index <= commit_count;
          round_base <= other_consumed[13*o +: 10];
        end
        if (round_done && !round_empty) begin
          cover_index <= round_index;
          cover_valid <= 1'b1;
        end else if (cover_index == done_count) begin
          cover_valid <= 1'b0;
        end
      end
    end
  end

  // PORT B
  // These registers are not held with the reader state, so that the rows of a
  // packet already started are still read after an rx reset.
  logic       fetch_pending;
  logic       fetch_read;
  logic       read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= '0;
      fetch_pending <= 1'b0;
      fetch_read <= 1'b0;
      read_pending <= 1'b0;
      fetch_land <= 1'b0;
    end else begin
      rd_en <= data_read | fetch_issue;
      if (data_read) begin
        rd_addr <= data_addr;
      end else if (fetch_issue) begin
        rd_addr <= next_row[8:0];
      end
      fetch_pending <= fetch_issue;
      fetch_read <= fetch_pending;
      fetch_land <= fetch_read;
      read_pending <= rd_en;
    end
  end

  // CAPTURE
  // B_DOUT goes straight into these flops, which leaves the rest of the cycle to the wires.
  logic capture_clk;
  logic held_clk;

  rpt_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= rd_data;
  end

  rpt_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (fetch_land),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  // The header is rebuilt here, where it does not lengthen the gather.
  logic [31:0] rebuilt_header;

  assign rebuilt_header = rpt_pkg::make_header(capture_data[16], capture_data[15], capture_data[14],
                                               capture_data[13:12], capture_data[11:0]);

  always_ff @(posedge held_clk) begin
    held_data <= {capture_data[127:32], rebuilt_header};
  end

  // READ POINTER
  // The pointer walks one row a cycle towards the end of the last packet sent or
  // skipped. The end is taken two cycles late, so a row is freed only after its read.
  // The Gray pointer has no reset. It keeps its value through the tx reset and
  // is zeroed by lb_clear only, when rx is known to be closed.
  logic [9:0] release_next;
  logic [2:0] consumed_lap;
  logic [9:0] release_row;
  logic [9:0] read_pointer;
  logic [9:0] pointer_step;

  assign pointer_step = read_pointer + 10'd1;
  assign consumed = {consumed_lap, release_next};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_next <= '0;
      consumed_lap <= '0;
      release_row <= '0;
      read_pointer <= '0;
    end else if (!lb_open) begin
      release_next <= '0;
      consumed_lap <= '0;
      release_row <= '0;
      read_pointer <= '0;
    end else begin
      if (consume) begin
        release_next <= next_row;
        consumed_lap <= consumed_lap + 3'(next_row < release_next);
      end
      release_row <= release_next;
      if (read_pointer != release_row) begin
        read_pointer <= pointer_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lb_clear) begin
      rdptr_gray <= '0;
    end else if (read_pointer != release_row) begin
      rdptr_gray <= pointer_step ^ (pointer_step >> 1);
    end
  end

  // VIDEO WAIT
  // Two arrival ages cover the one line that waits while the next is written.
  // With more video packets outstanding no wait is reported.
  logic [9:0]  video_seen;
  logic [9:0]  video_done;
  logic [9:0]  video_waiting;
  logic [11:0] arrival_age [2];

  assign video_waiting = video_seen - video_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_seen <= '0;
      video_done <= '0;
      arrival_age[0] <= '0;
      arrival_age[1] <= '0;
      wait_valid <= 1'b0;
      wait_cycles <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (video_seen != video_count && video_seen[0] == 1'(i)) begin
          arrival_age[i] <= '0;
        end else if (arrival_age[i] != 12'hFFF) begin
          arrival_age[i] <= arrival_age[i] + 12'd1;
        end
      end
      if (video_seen != video_count) begin
        video_seen <= video_seen + 10'd1;
      end

      wait_valid <= 1'b0;
      if (consume & ~held_ctrl) begin
        video_done <= video_done + 10'd1;
        wait_valid <= take && video_waiting != 10'd0 && video_waiting <= 10'd2;
        wait_cycles <= arrival_age[video_done[0]];
      end

      if (!lb_open) begin
        video_seen <= '0;
        video_done <= '0;
        wait_valid <= 1'b0;
      end
    end
  end

endmodule
