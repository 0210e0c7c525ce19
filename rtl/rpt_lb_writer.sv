// Write side of one line buffer: staging FIFO, fit check, commit and rewind.
module rpt_lb_writer #(
  parameter int BUFFER = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,         // empty this half, Gray counts included
  input  logic         open,

  input  logic         word_valid,
  input  logic         a_here,        // the open packet goes to this buffer
  input  logic         a_end,
  input  logic         crc_ok,
  input  logic         b_here,        // a packet for this buffer starts in this word
  input  logic [10:0]  b_rows,
  input  logic         b_video,
  input  logic [1:0]   b_stream,

  // realigned words for this buffer, CRC lane still in place
  input  logic         first_valid,
  input  logic         first_new,
  input  logic [127:0] first_word,
  input  logic [2:0]   first_lanes,
  input  logic         first_sop,
  input  logic         first_eop,
  input  logic         second_valid,
  input  logic [127:0] second_data,
  input  logic [2:0]   second_lanes,

  input  logic [9:0]   rdptr_gray,

  // order across buffers
  input  logic [7:0]   stream_home,   // per stream, buffer of its last stored packet, 3 for none
  input  logic [25:0]  other_end,     // commit_end of buffers BUFFER+2 and BUFFER+1, modulo 3
  output logic [12:0]  commit_end,    // rows committed since the buffer opened, modulo 8192, with this cycle's commit
  output logic         stored,        // the pending packet is committed
  output logic [1:0]   stored_stream,

  output logic         wr_en,
  output logic [8:0]   wr_addr,
  output logic [127:0] wr_data,
  output logic [9:0]   commit_gray,
  output logic [9:0]   video_gray,
  output logic         drop
);

  // PACKET STATE
  logic        accept;                // the open packet is being stored
  logic        video;
  logic [1:0]  stream;
  logic [9:0]  write_ptr;             // next row, with wrap bit
  logic [9:0]  start_ptr;             // first row of the open packet
  logic        fresh;                 // the open packet has no row yet

  // verdict of the last packet, applied one cycle after its CRC lane
  logic        pending;
  logic        pending_ok;
  logic        pending_video;
  logic [1:0]  pending_stream;
  logic [9:0]  pending_start;

  logic        rewind;
  logic [9:0]  base_ptr;
  logic [9:0]  base_start;
  logic [9:0]  pushed_ptr;            // base_ptr plus the rows pushed this cycle

  assign rewind = pending & ~pending_ok;
  assign base_ptr = rewind ? pending_start : write_ptr;
  assign base_start = rewind & fresh ? pending_start : start_ptr;

  // FREE ROWS
  // The count is one cycle old and ignores up to three rows pushed since,
  // so a packet is taken only with three rows to spare.
  logic [9:0]         read_gray;
  logic [9:0]         read_ptr;
  logic signed [11:0] free_rows;

  rpt_sync #(
    .WIDTH (10)
  ) u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rdptr_gray),
    .q     (read_gray)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      free_rows <= 12'sd509;
    end else begin
      for (int i = 0; i < 10; i++) begin
        read_ptr[i] <= ^(read_gray >> i);
      end
      free_rows <= 12'sd509 - $signed({2'b00, write_ptr - read_ptr});
    end
  end

  // ROWS
  // A word holding only the CRC lane completes no row.
  logic a_active;
  logic b_active;
  logic b_fit;
  logic b_take;
  logic new_row;
  logic row_first;
  logic row_second;

  assign a_active = word_valid & a_here & accept;
  assign b_active = word_valid & b_here;
  assign b_fit = open & ($signed({1'b0, b_rows}) <= free_rows);
  assign b_take = b_active & b_fit;
  assign new_row = first_valid & first_new;
  assign row_first = first_valid & (first_new ? b_take : accept) & ~(first_eop & (first_lanes == 3'd1));
  assign row_second = second_valid & accept & (second_lanes != 3'd1);

  // ORDER STAMP
  // A packet whose stream last stored a packet in another buffer carries that
  // buffer and its commit_end in header bits 31:17, which tx rebuilds. Bit 17
  // is 0 in every received header (MARKER), so an unstamped header is stored
  // as it came. Bit 18 selects buffer BUFFER+2 over BUFFER+1.
  localparam logic [1:0] NEXT = 2'((BUFFER + 1) % 3);
  localparam logic [1:0] AFTER = 2'((BUFFER + 2) % 3);

  logic [1:0]   row_stream;
  logic [1:0]   home;
  logic         stamp;
  logic [14:0]  stamp_bits;
  logic [127:0] first_data;

  assign row_stream = first_new ? b_stream : stream;
  assign home = stream_home[2*row_stream +: 2];
  assign stamp = first_sop & ((home == NEXT) | (home == AFTER));
  assign stamp_bits = {(home == AFTER) ? other_end[25:13] : other_end[12:0], home == AFTER, 1'b1};
  assign first_data = {first_word[127:32], stamp ? stamp_bits : first_word[31:17], first_word[16:0]};

  // STAGING FIFO
  // The end of a packet can complete two rows, one more than the SRAMs take
  // in a cycle. A packet that would overflow the two entries is dropped.
  logic [8:0]   stage_addr [2];
  logic [127:0] stage_data [2];
  logic         stage_write;
  logic         stage_read;
  logic [1:0]   stage_count;
  logic         pop;
  logic         overflow;
  logic [1:0]   pushes;

  assign pop = stage_count != 2'd0;
  assign overflow = row_first & row_second & (stage_count == 2'd2);
  assign pushes = overflow ? 2'd0 : 2'(row_first) + 2'(row_second);

  // the row count arrives late, so it only selects between ready sums
  always_comb begin
    case (pushes)
      2'd1: pushed_ptr = base_ptr + 10'd1;
      2'd2: pushed_ptr = base_ptr + 10'd2;
      default: pushed_ptr = base_ptr;
    endcase
  end

  for (genvar i = 0; i < 2; i++) begin : g_stage
    logic         first_here;
    logic         second_here;
    logic         entry_clk;
    logic [8:0]   addr;
    logic [127:0] data;

    assign first_here = pushes != 2'd0 && stage_write == 1'(i);
    assign second_here = pushes == 2'd2 && stage_write != 1'(i);

    rpt_clock_gate u_gate (
      .clk     (clk),
      .enable  (first_here | second_here),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr <= first_here ? base_ptr[8:0] : base_ptr[8:0] + 9'd1;
      data <= first_here ? first_data : second_data;
    end

    assign stage_addr[i] = addr;
    assign stage_data[i] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
      stage_read <= 1'b0;
      stage_count <= '0;
    end else if (!open) begin
      stage_write <= 1'b0;
      stage_read <= 1'b0;
      stage_count <= '0;
    end else begin
      stage_write <= stage_write ^ pushes[0];
      stage_read <= stage_read ^ pop;
      stage_count <= stage_count + pushes - 2'(pop);
    end
  end

  assign wr_en = pop;
  assign wr_addr = stage_addr[stage_read];
  assign wr_data = stage_data[stage_read];

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
      video <= 1'b0;
      write_ptr <= '0;
      start_ptr <= '0;
      fresh <= 1'b0;
      pending <= 1'b0;
      pending_ok <= 1'b0;
      pending_video <= 1'b0;
      pending_stream <= '0;
      pending_start <= '0;
      stream <= '0;
      drop <= 1'b0;
    end else begin
      write_ptr <= overflow ? base_start : pushed_ptr;
      fresh <= b_take & ~new_row;
      pending <= a_active & a_end & ~overflow;
      pending_ok <= crc_ok;
      pending_video <= video;
      pending_stream <= stream;
      pending_start <= base_start;
      drop <= (b_active & ~b_fit) | overflow;

      if (b_active) begin
        accept <= b_fit;
      end else if (a_active && a_end) begin
        accept <= 1'b0;
      end

      if (b_take) begin
        video <= b_video;
        stream <= b_stream;
        if (overflow) begin
          start_ptr <= base_start;
        end else if (new_row) begin
          start_ptr <= base_ptr;
        end else begin
          start_ptr <= pushed_ptr;
        end
      end else begin
        start_ptr <= base_start;
      end

      // The packet being written when the buffer closes is dropped and counted once.
      if (!open) begin
        accept <= 1'b0;
        write_ptr <= '0;
        fresh <= 1'b0;
        pending <= 1'b0;
        drop <= accept | b_active;
      end
    end
  end

  // COMMIT COUNTS
  // A commit is counted two cycles after the CRC lane, when the packet's
  // last row has left the staging FIFO, so the reader never sees a
  // committed row before it is written.
  // The Gray counts have no reset. They keep their value through the rx reset
  // and are zeroed by clear only, when tx is known to be closed.
  // The video count covers every packet that fits, one row each.
  logic       commit;
  logic       commit_video;
  logic [9:0] commit_count;
  logic [9:0] commit_next;
  logic [9:0] video_count;
  logic [9:0] video_next;

  assign commit_next = commit_count + 10'(commit);
  assign video_next = video_count + 10'(commit_video);
  assign stored = pending & pending_ok;
  assign stored_stream = pending_stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
      commit_video <= 1'b0;
      commit_count <= '0;
      video_count <= '0;
    end else if (!open) begin
      commit <= 1'b0;
      commit_video <= 1'b0;
      commit_count <= '0;
      video_count <= '0;
    end else begin
      commit <= stored;
      commit_video <= stored & pending_video;
      commit_count <= commit_next;
      video_count <= video_next;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      commit_gray <= '0;
      video_gray <= '0;
    end else begin
      if (commit) begin
        commit_gray <= commit_next ^ (commit_next >> 1);
      end
      if (commit_video) begin
        video_gray <= video_next ^ (video_next >> 1);
      end
    end
  end

  // COMMIT END
  // In the cycle after the CRC lane, write_ptr is the end of the pending
  // packet, because the next packet of this buffer pushes its first row later.
  // The commit is passed on in that cycle, because the next header of the same
  // stream can complete its row in it.
  logic [12:0] commit_row;

  assign commit_end = stored ? {commit_row[12:10] + 3'(write_ptr < commit_row[9:0]), write_ptr} : commit_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_row <= '0;
    end else if (!open) begin
      commit_row <= '0;
    end else begin
      commit_row <= commit_end;
    end
  end

endmodule
