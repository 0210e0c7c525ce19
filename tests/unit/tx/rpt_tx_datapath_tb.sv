// Unit testbench for the tx datapath against a behavioural line-buffer writer.
`timescale 1ns/1ps
module rpt_tx_datapath_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lb_clear = 1'b1;
  logic lb_open = 1'b0;

  always #4.3475 clk = ~clk;

  logic [1:0]   cfg_local_stream = 2'd0;
  logic [11:0]  cfg_h_total = 12'd200;
  logic [47:0]  cfg_slot_len = '0;
  logic [11:0]  cfg_lat_lo = 12'd0;
  logic [11:0]  cfg_lat_hi = 12'hFFF;
  logic         cfg_valid = 1'b0;
  logic [127:0] ds_data;
  logic         ds_valid;
  logic [15:0]  stat_underflows;
  logic [15:0]  stat_skips;
  logic [15:0]  stat_lines_long;
  logic [15:0]  stat_lines_short;
  logic [2:0]   buf_rd_en;
  logic [26:0]  buf_rd_addr;
  logic [383:0] buf_rd_data;
  logic [29:0]  buf_commit_gray = '0;
  logic [29:0]  buf_video_gray = '0;
  logic [2:0]   buf_drop_toggle = '0;
  logic [29:0]  buf_rdptr_gray;

  rpt_tx_datapath u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .lb_clear         (lb_clear),
    .lb_open          (lb_open),
    .scan_en          (1'b0),
    .ds_data          (ds_data),
    .ds_valid         (ds_valid),
    .cfg_local_stream (cfg_local_stream),
    .cfg_h_total      (cfg_h_total),
    .cfg_slot_len     (cfg_slot_len),
    .cfg_lat_lo       (cfg_lat_lo),
    .cfg_lat_hi       (cfg_lat_hi),
    .cfg_valid        (cfg_valid),
    .stat_underflows  (stat_underflows),
    .stat_skips       (stat_skips),
    .stat_lines_long  (stat_lines_long),
    .stat_lines_short (stat_lines_short),
    .buf_rd_en        (buf_rd_en),
    .buf_rd_addr      (buf_rd_addr),
    .buf_rd_data      (buf_rd_data),
    .buf_commit_gray  (buf_commit_gray),
    .buf_video_gray   (buf_video_gray),
    .buf_drop_toggle  (buf_drop_toggle),
    .buf_rdptr_gray   (buf_rdptr_gray)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endtask

  // LINE BUFFERS
  // Port B model: read data one cycle after the read.
  logic [127:0] memory [3][512];

  always @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (buf_rd_en[b]) begin
        buf_rd_data[128*b +: 128] <= memory[b][buf_rd_addr[9*b +: 9]];
      end
    end
  end

  // WRITER MODEL
  localparam int MAX_PACKETS = 256;
  localparam int MAX_LEN = 1100;

  logic [31:0] packet_lane [MAX_PACKETS][MAX_LEN + 1];
  int          packet_len [MAX_PACKETS];
  int          packet_stream [MAX_PACKETS];
  int          packet_count = 0;
  int          write_row [3] = '{0, 0, 0};
  int          commits [3] = '{0, 0, 0};
  int          videos [3] = '{0, 0, 0};
  // Expected packets per buffer, in commit order. A ring per buffer, because
  // an array of queues lost entries in the simulator.
  int          expected_id [3][MAX_PACKETS];
  int          expected_head [3] = '{0, 0, 0};
  int          expected_tail [3] = '{0, 0, 0};
  int          expected_skips = 0;

  function automatic logic [9:0] gray(input int value);
    logic [9:0] binary;
    binary = 10'(value);
    return binary ^ (binary >> 1);
  endfunction

  function automatic int slot_length(input int stream);
    return int'(cfg_slot_len[12*stream +: 12]);
  endfunction

  task automatic publish();
    for (int b = 0; b < 3; b++) begin
      buf_commit_gray[10*b +: 10] = gray(commits[b]);
      buf_video_gray[10*b +: 10] = gray(videos[b]);
    end
  endtask

  // A stamp (bit 17 set) goes into header bits 31:17 of the stored row, as the
  // writer stores it for a stream that moved from another buffer.
  task automatic write_packet(input int b, input int stream, input bit ctrl, input int len,
                              input logic [14:0] stamp = '0);
    int id;
    int lane;
    id = packet_count;
    packet_count++;
    packet_len[id] = len;
    packet_stream[id] = stream;
    packet_lane[id][0] = rpt_pkg::make_header(1'b0, 1'b0, ctrl, 2'(stream), 12'(len));
    for (int i = 1; i <= len; i++) begin
      packet_lane[id][i] = $urandom | 32'h1;
    end
    lane = 0;
    for (int i = 0; i <= len; i++) begin
      memory[b][write_row[b] % 512][32*lane +: 32] = packet_lane[id][i];
      if (i == 0 && stamp[0]) begin
        memory[b][write_row[b] % 512][31:17] = stamp;
      end
      lane++;
      if (lane == 4) begin
        lane = 0;
        write_row[b]++;
      end
    end
    // junk after the last lane, which must never leave
    if (lane != 0) begin
      for (int l = lane; l < 4; l++) begin
        memory[b][write_row[b] % 512][32*l +: 32] = 32'hDEAD_0000 | 32'(l);
      end
      write_row[b]++;
    end
    if ((len + 5) / 4 > slot_length(stream)) begin
      expected_skips++;
    end else begin
      expected_id[b][expected_tail[b] % MAX_PACKETS] = id;
      expected_tail[b]++;
    end
    commits[b]++;
    if (!ctrl) begin
      videos[b]++;
    end
    publish();
  endtask

  // Writer reset: the rows restart at zero and every count returns to zero.
  task automatic writer_reset();
    for (int b = 0; b < 3; b++) begin
      write_row[b] = 0;
      commits[b] = 0;
      videos[b] = 0;
      expected_head[b] = expected_tail[b];
    end
    publish();
  endtask

  // MONITOR
  int          out_cycle = -1;
  bit          check_slots = 1'b1;
  bit          in_packet = 1'b0;
  int          current_id;
  int          current_len;
  int          current_stream;
  int          current_start;
  int          lanes_seen;
  logic [31:0] sent_crc;
  logic [31:0] sent_lane [MAX_LEN + 2];
  bit          abort_expected = 1'b0;
  int          aborted_packets = 0;
  int          packets_out = 0;
  int          sent_ids[$];
  bit          slot_used [4];
  int          observed_underflows = 0;
  // Gap rule, checked while every packet is committed well ahead of its slot:
  // a slot's first packet starts at the slot start, and the next one max(w, 5)
  // words after a packet of w words.
  bit          check_gaps = 1'b0;
  int          last_start [4];
  int          last_words [4];
  // Packet starts, logged for the checks of whole-line settings
  int          start_log_count = 0;
  int          start_log_stream [32];
  int          start_log_cycle [32];

  function automatic int slot_begin(input int stream);
    int sum;
    sum = 0;
    for (int s = 0; s < stream; s++) begin
      sum += slot_length(s);
    end
    return sum;
  endfunction

  function automatic int line_position();
    return out_cycle % int'(cfg_h_total);
  endfunction

  task automatic finish_packet();
    logic [31:0] crc;
    int          zero_from;
    crc = rpt_pkg::CRC32_INIT;
    for (int i = 0; i <= current_len; i++) begin
      crc = rpt_pkg::crc32_lane(crc, sent_lane[i]);
    end
    if (sent_lane[0] != packet_lane[current_id][0]) begin
      fail($sformatf("header %h, expected %h", sent_lane[0], packet_lane[current_id][0]));
    end
    if (abort_expected) begin
      zero_from = current_len + 1;
      while (zero_from > 1 && sent_lane[zero_from - 1] == 32'd0) begin
        zero_from--;
      end
      for (int i = 1; i < zero_from; i++) begin
        if (sent_lane[i] != packet_lane[current_id][i]) begin
          fail($sformatf("aborted packet lane %0d differs ahead of the idle lanes", i));
        end
      end
      if (zero_from > current_len) begin
        fail("aborted packet has no idle lanes");
      end
      if (sent_crc != ~crc) begin
        fail($sformatf("aborted packet CRC %h, expected inverted %h", sent_crc, ~crc));
      end
      $display("%0t: aborted packet %0d idle from lane %0d of %0d, CRC inverted", $time, current_id, zero_from, current_len);
      aborted_packets++;
      abort_expected = 1'b0;
    end else begin
      for (int i = 1; i <= current_len; i++) begin
        if (sent_lane[i] != packet_lane[current_id][i]) begin
          fail($sformatf("packet %0d lane %0d is %h, expected %h", current_id, i, sent_lane[i], packet_lane[current_id][i]));
        end
      end
      if (sent_crc != crc) begin
        fail($sformatf("packet %0d CRC %h, expected %h", current_id, sent_crc, crc));
      end
    end
    packets_out++;
    in_packet = 1'b0;
  endtask

  task automatic start_packet(input logic [31:0] lane);
    int stream;
    int chosen;
    if (!rpt_pkg::header_ok(lane)) begin
      fail($sformatf("word starts with %h, not a header", lane));
      return;
    end
    stream = int'(lane[13:12]);
    chosen = -1;
    for (int b = 2; b >= 0; b--) begin
      if (expected_tail[b] != expected_head[b]
          && packet_stream[expected_id[b][expected_head[b] % MAX_PACKETS]] == stream) begin
        chosen = b;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("unexpected packet of stream %0d", stream));
      current_id = 0;
    end else begin
      current_id = expected_id[chosen][expected_head[chosen] % MAX_PACKETS];
      expected_head[chosen]++;
      sent_ids.push_back(current_id);
    end
    current_len = int'(lane[11:0]);
    current_stream = stream;
    current_start = line_position();
    if ($test$plusargs("verbose")) begin
      $display("%0t: packet %0d stream %0d buffer %0d length %0d at line position %0d", $time, current_id,
               stream, chosen, current_len, current_start);
    end
    in_packet = 1'b1;
    lanes_seen = 0;
    if (start_log_count < 32) begin
      start_log_stream[start_log_count] = stream;
      start_log_cycle[start_log_count] = out_cycle;
      start_log_count++;
    end
    if (check_gaps) begin
      int expected_start;
      expected_start = slot_used[stream] ? last_start[stream] + ((last_words[stream] > 5) ? last_words[stream] : 5)
                                         : slot_begin(stream);
      if (current_start != expected_start) begin
        fail($sformatf("packet of stream %0d starts at %0d, expected %0d", stream, current_start, expected_start));
      end
      last_start[stream] = current_start;
      last_words[stream] = (current_len + 5) / 4;
    end
    if (check_slots) begin
      if (current_start < slot_begin(stream)
          || current_start + (current_len + 5) / 4 > slot_begin(stream) + slot_length(stream)) begin
        fail($sformatf("packet of stream %0d at %0d..%0d outside its slot", stream, current_start,
                       current_start + (current_len + 5) / 4 - 1));
      end
      slot_used[stream] = 1'b1;
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_cycle = -1;
      in_packet = 1'b0;
      observed_underflows = 0;
    end else if (ds_valid) begin
      out_cycle++;
      if (check_slots) begin
        if (line_position() == 0) begin
          for (int s = 0; s < 4; s++) begin
            slot_used[s] = 1'b0;
          end
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (!in_packet) begin
          if (lane == 0 && ds_data[31:0] != 32'd0) begin
            start_packet(ds_data[31:0]);
            if (in_packet) begin
              sent_lane[0] = ds_data[31:0];
              lanes_seen = 1;
            end
          end else if (ds_data[32*lane +: 32] != 32'd0) begin
            fail($sformatf("idle lane %0d is %h", lane, ds_data[32*lane +: 32]));
          end
        end else if (lanes_seen == current_len + 1) begin
          sent_crc = ds_data[32*lane +: 32];
          finish_packet();
        end else begin
          sent_lane[lanes_seen] = ds_data[32*lane +: 32];
          lanes_seen++;
        end
      end
      if (check_slots) begin
        for (int s = 0; s < 4; s++) begin
          if (s != int'(cfg_local_stream) && slot_length(s) != 0 && line_position() == slot_begin(s) + slot_length(s) - 1 && !slot_used[s]) begin
            observed_underflows++;
          end
        end
      end
    end else if (in_packet) begin
      fail("ds_valid fell inside a packet");
    end
  end

  // ds_valid must stay high once running, and each read pointer moves one Gray bit at most.
  bit ds_started = 1'b0;
  logic [29:0] last_rdptr = '0;
  logic [29:0] rdptr_change;
  int          changed_bits;
  logic        clear_last = 1'b1;

  // Only a clear may move a pointer by more than one bit, and it happens while rx is closed.
  always @(posedge clk) begin
    rdptr_change = buf_rdptr_gray ^ last_rdptr;
    for (int b = 0; b < 3; b++) begin
      changed_bits = 0;
      for (int i = 0; i < 10; i++) begin
        changed_bits += int'(rdptr_change[10*b + i]);
      end
      if (!lb_clear && !clear_last && changed_bits > 1) begin
        fail($sformatf("read pointer %0d stepped more than one Gray bit", b));
      end
    end
    last_rdptr = buf_rdptr_gray;
    clear_last = lb_clear;
  end

  always @(negedge clk) begin
    if (lb_open && ((^{ds_valid, buf_rd_en, buf_rdptr_gray, stat_underflows, stat_skips}) === 1'bx
                    || (ds_valid && (^ds_data) === 1'bx))) begin
      fail($sformatf("unknown output after reset: %b %b %h %h %h", ds_valid, buf_rd_en, buf_rdptr_gray, stat_underflows, stat_skips));
    end
    if (rst_n && cfg_valid && ds_valid) begin
      ds_started = 1'b1;
    end
    if (ds_started && rst_n && !ds_valid) begin
      fail("ds_valid dropped while running");
    end
    if (!rst_n) begin
      ds_started = 1'b0;
      if (ds_valid) begin
        fail("ds_valid high in reset");
      end
    end
  end

  // PHASE HELPERS
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Wait for a line position in the idle part after the last slot, where the
  // counters and the output agree.
  task automatic wait_idle_position();
    do begin
      @(posedge clk);
    end while (!(ds_valid && line_position() == int'(cfg_h_total) - 20));
  endtask

  task automatic check_drained(input string phase);
    if (check_slots && int'(stat_underflows) != observed_underflows) begin
      fail($sformatf("%s: underflows %0d, seen %0d", phase, stat_underflows, observed_underflows));
    end
    for (int b = 0; b < 3; b++) begin
      if (expected_tail[b] != expected_head[b]) begin
        fail($sformatf("%s: %0d packets of buffer %0d never left", phase, expected_tail[b] - expected_head[b], b));
      end
      if (buf_rdptr_gray[10*b +: 10] != gray(write_row[b])) begin
        fail($sformatf("%s: buffer %0d read pointer %h, expected %h", phase, b,
                       buf_rdptr_gray[10*b +: 10], gray(write_row[b])));
      end
    end
  endtask

  task automatic set_slots(input int l0, input int l1, input int l2, input int l3);
    cfg_slot_len = {12'(l3), 12'(l2), 12'(l1), 12'(l0)};
  endtask

  // An rx reset as the top's handshake shows it to tx: open falls and clear
  // rises at a clock edge, the writer's counts return to zero only after tx
  // has closed, and the buffers open again after clear has fallen.
  task automatic writer_side_reset(input int cycles);
    #1.3;
    lb_open = 1'b0;
    lb_clear = 1'b1;
    wait_cycles(2);
    writer_reset();
    wait_cycles(cycles);
    #1.3;
    lb_clear = 1'b0;
    wait_cycles(8);
    #1.3;
    lb_open = 1'b1;
  endtask

  // The end of a tx reset: the handshake clears the readers before they open.
  task automatic reader_side_release();
    rst_n = 1'b1;
    lb_clear = 1'b1;
    wait_cycles(2);
    lb_clear = 1'b0;
    wait_cycles(2);
    lb_open = 1'b1;
  endtask

  // TEST SEQUENCE
  int underflows_before;
  int last_log_cycle;
  int line_start;
  int long_before;
  int short_before;

  initial begin
    for (int b = 0; b < 3; b++) begin
      for (int r = 0; r < 512; r++) begin
        memory[b][r] = {4{32'hBAD0_BAD0}};
      end
    end
    buf_rd_data = '0;
    cfg_h_total = 12'd200;
    set_slots(40, 60, 50, 30);
    wait_cycles(5);
    reader_side_release();

    // Slot order, idle fill and skip: stream 0 is local, streams 1 to 3 in
    // buffers 0 to 2. Buffer 1 ends with a stream 3 packet, which must go
    // before buffer 2's stream 3 packets once it is the next.
    write_packet(0, 1, 1'b1, 3);
    write_packet(0, 1, 1'b1, 4);
    write_packet(0, 1, 1'b1, 5);
    write_packet(0, 1, 1'b1, 6);
    write_packet(0, 1, 1'b1, 14);
    write_packet(0, 1, 1'b1, 200);
    write_packet(0, 1, 1'b1, 7);
    write_packet(0, 1, 1'b1, 150);
    write_packet(0, 1, 1'b1, 100);
    write_packet(1, 2, 1'b1, 250);
    write_packet(1, 2, 1'b1, 190);
    write_packet(1, 2, 1'b1, 10);
    write_packet(1, 3, 1'b1, 20);
    write_packet(2, 3, 1'b1, 115);
    write_packet(2, 3, 1'b1, 9);
    wait_cycles(20);
    cfg_valid = 1'b1;
    check_gaps = 1'b1;
    wait_cycles(200 * 8);
    wait_idle_position();
    check_gaps = 1'b0;
    check_drained("slots");
    if (int'(stat_skips) != expected_skips) begin
      fail($sformatf("skips %0d, expected %0d", stat_skips, expected_skips));
    end
    $display("%0t: slots phase: %0d packets, %0d skips, %0d underflows", $time, packets_out, stat_skips, stat_underflows);

    // Packets that commit while the line runs.
    for (int i = 0; i < 12; i++) begin
      write_packet(i % 3, 1 + i % 3, 1'b1, 3 + 17 * i);
      wait_cycles(37);
    end
    wait_cycles(200 * 4);
    // a packet that commits in the middle of its own slot still leaves there
    do begin
      @(posedge clk);
    end while (!(ds_valid && line_position() == 60));
    write_packet(0, 1, 1'b1, 3);
    wait_cycles(200 * 2);
    wait_idle_position();
    check_drained("live commits");

    // Writer reset in the middle of a long packet.
    cfg_h_total = 12'd600;
    set_slots(10, 300, 20, 20);
    rst_n = 1'b0;
    lb_open = 1'b0;
    cfg_valid = 1'b0;
    writer_reset();
    wait_cycles(3);
    reader_side_release();
    write_packet(0, 1, 1'b1, 1000);
    write_packet(0, 1, 1'b1, 8);
    wait_cycles(10);
    cfg_valid = 1'b1;
    wait (in_packet && lanes_seen > 400);
    abort_expected = 1'b1;
    writer_side_reset(6);
    // a packet that commits in the first cycle the buffer is open again
    write_packet(0, 1, 1'b1, 33);
    write_packet(1, 2, 1'b1, 12);
    wait_cycles(600 * 3);
    wait_idle_position();
    check_drained("writer reset");
    if (aborted_packets != 1) begin
      fail($sformatf("%0d aborted packets, expected 1", aborted_packets));
    end

    // Line length: every wait is below LAT_LO, then above LAT_HI.
    check_slots = 1'b0;
    cfg_h_total = 12'd300;
    set_slots(10, 100, 20, 20);
    cfg_lat_lo = 12'd4000;
    cfg_lat_hi = 12'd4095;
    long_before = int'(stat_lines_long);
    for (int i = 0; i < 6; i++) begin
      write_packet(0, 1, 1'b0, 40);
      wait_cycles(300);
    end
    wait_cycles(600);
    if (int'(stat_lines_long) - long_before < 5 || stat_lines_short != 16'd0) begin
      fail($sformatf("lines long %0d short %0d with every wait below LAT_LO", stat_lines_long, stat_lines_short));
    end
    cfg_lat_lo = 12'd0;
    cfg_lat_hi = 12'd0;
    short_before = int'(stat_lines_short);
    long_before = int'(stat_lines_long);
    for (int i = 0; i < 6; i++) begin
      write_packet(0, 1, 1'b0, 40);
      wait_cycles(300);
    end
    wait_cycles(600);
    if (int'(stat_lines_short) - short_before < 5 || stat_lines_long != 16'(long_before)) begin
      fail($sformatf("lines long %0d short %0d with every wait above LAT_HI", stat_lines_long, stat_lines_short));
    end
    // no video: the line length holds
    short_before = int'(stat_lines_short);
    wait_cycles(1500);
    if (int'(stat_lines_short) != short_before || int'(stat_lines_long) != long_before) begin
      fail("line length changed with no wait measured");
    end

    // Far outside the window a line is still one cycle longer, so with one
    // packet in every slot 1 the packets leave 301 cycles apart.
    cfg_lat_lo = 12'd4000;
    cfg_lat_hi = 12'd4095;
    write_packet(0, 1, 1'b0, 300);
    for (int i = 0; i < 6; i++) begin
      write_packet(0, 1, 1'b0, 300);
      start_log_count = 0;
      wait (start_log_count == 1);
      if (i >= 3 && start_log_cycle[0] - last_log_cycle != 301) begin
        fail($sformatf("packets %0d cycles apart, expected lines of 301", start_log_cycle[0] - last_log_cycle));
      end
      last_log_cycle = start_log_cycle[0];
    end
    wait_cycles(1000);
    check_drained("line length");

    // tx reset in mid-traffic: ds_valid falls at once and the statistics clear.
    cfg_lat_hi = 12'hFFF;
    for (int i = 0; i < 4; i++) begin
      write_packet(0, 1, 1'b1, 60);
    end
    wait (in_packet);
    #2.1;
    rst_n = 1'b0;
    lb_open = 1'b0;
    cfg_valid = 1'b0;
    #0.5;
    if (ds_valid) begin
      fail("ds_valid still high after the tx reset asserted");
    end
    writer_reset();
    wait_cycles(4);
    if (stat_underflows != 16'd0 || stat_lines_short != 16'd0) begin
      fail("statistics not cleared by the tx reset");
    end
    reader_side_release();
    check_slots = 1'b1;
    cfg_h_total = 12'd200;
    set_slots(40, 60, 50, 30);
    wait_cycles(20);
    if (ds_valid) begin
      fail("ds_valid high before cfg_valid");
    end
    cfg_valid = 1'b1;
    write_packet(0, 1, 1'b1, 21);
    write_packet(1, 2, 1'b1, 22);
    write_packet(2, 3, 1'b1, 23);
    wait_cycles(600);
    wait_idle_position();
    check_drained("tx reset");

    // Settings written in the middle of a line take effect at the next line
    // start: slots, line period and the local stream's underflow exemption.
    // Slot 1 stays empty in the line of the change and counts as underflow.
    wait_idle_position();
    write_packet(1, 2, 1'b1, 34);
    write_packet(2, 3, 1'b1, 34);
    do begin
      @(posedge clk);
    end while (!(ds_valid && line_position() == 50));
    check_slots = 1'b0;
    line_start = out_cycle - 50;
    underflows_before = int'(stat_underflows);
    start_log_count = 0;
    cfg_h_total = 12'd100;
    set_slots(20, 20, 20, 20);
    cfg_local_stream = 2'd1;
    wait (out_cycle >= line_start + 185);
    write_packet(0, 1, 1'b1, 34);
    write_packet(1, 2, 1'b1, 34);
    write_packet(2, 3, 1'b1, 34);
    wait (out_cycle >= line_start + 205);
    if (int'(stat_underflows) - underflows_before != 1) begin
      fail($sformatf("%0d underflows counted in the line of the change, expected 1",
                     int'(stat_underflows) - underflows_before));
    end
    wait_cycles(200);
    begin
      int expected_stream [5] = '{2, 3, 1, 2, 3};
      int expected_cycle [5];
      expected_cycle = '{line_start + 100, line_start + 150, line_start + 220, line_start + 240, line_start + 260};
      if (start_log_count != 5) begin
        fail($sformatf("%0d packets around the settings change, expected 5", start_log_count));
      end
      for (int i = 0; i < 5 && i < start_log_count; i++) begin
        if (start_log_stream[i] != expected_stream[i] || start_log_cycle[i] != expected_cycle[i]) begin
          fail($sformatf("packet of stream %0d at line position %0d, expected stream %0d at %0d", start_log_stream[i],
                         start_log_cycle[i] - line_start, expected_stream[i], expected_cycle[i] - line_start));
        end
      end
    end
    check_drained("settings mid-line");

    // Order after a routing change: stream 1 moved from buffer 0 to buffer 1,
    // and its packet in buffer 0 waits behind a stream 2 packet. The first
    // stream 1 packet of buffer 1 carries the stamp of buffer 0's end and must
    // follow it, although stream 1's slot comes first in the line.
    begin
      int order_first;
      int old_packet;
      int new_packet;
      logic [14:0] stamp;
      rst_n = 1'b0;
      lb_open = 1'b0;
      cfg_valid = 1'b0;
      writer_reset();
      wait_cycles(3);
      reader_side_release();
      sent_ids.delete();
      write_packet(0, 2, 1'b0, 30);
      write_packet(0, 1, 1'b0, 20);
      old_packet = packet_count - 1;
      stamp = $test$plusargs("order_unstamped") ? 15'd0 : {13'(write_row[0]), 1'b1, 1'b1};
      write_packet(1, 1, 1'b0, 12, stamp);
      new_packet = packet_count - 1;
      write_packet(1, 1, 1'b0, 8);
      wait_cycles(10);
      cfg_valid = 1'b1;
      wait_cycles(200 * 4);
      wait_idle_position();
      check_drained("order");
      order_first = -1;
      foreach (sent_ids[i]) begin
        if (sent_ids[i] == old_packet && order_first < 0) order_first = old_packet;
        if (sent_ids[i] == new_packet && order_first < 0) order_first = new_packet;
      end
      if (order_first != old_packet) begin
        fail($sformatf("order: stream 1 packet %0d of buffer 1 left before packet %0d of buffer 0", new_packet, old_packet));
      end
      $display("%0t: order phase: %0d packets, stream 1 packet %0d left first", $time, sent_ids.size(), order_first);
    end

    // A burst of 17 video packets: the early ones leave with short waits and
    // take no part, the last two wait lines and lie inside the window.
    check_slots = 1'b0;
    set_slots(10, 24, 10, 10);
    cfg_lat_lo = 12'd150;
    cfg_lat_hi = 12'd3000;
    wait_cycles(200 * 2);
    wait_idle_position();
    long_before = int'(stat_lines_long);
    short_before = int'(stat_lines_short);
    for (int i = 0; i < 17; i++) begin
      write_packet(0, 1, 1'b0, 14);
    end
    wait_cycles(200 * 6);
    wait_idle_position();
    if (int'(stat_lines_long) != long_before || int'(stat_lines_short) != short_before) begin
      fail($sformatf("burst: lines long %0d short %0d, expected %0d and %0d", stat_lines_long, stat_lines_short,
                     long_before, short_before));
    end
    check_drained("burst");

    $display("%0t: %0d packets out, skips %0d, underflows %0d, long %0d, short %0d",
             $time, packets_out, stat_skips, stat_underflows, stat_lines_long, stat_lines_short);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
