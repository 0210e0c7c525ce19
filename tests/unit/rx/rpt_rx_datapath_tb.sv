// Unit testbench of the receive datapath against a lane-level model of the parser and filter.
`timescale 1ns/1ps

module rpt_rx_datapath_tb;
  import rpt_pkg::*;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lb_clear = 1'b1;
  logic         lb_open = 1'b0;
  logic         scan_en = 1'b0;
  logic [127:0] fwd_data = '0;
  logic         fwd_valid = 1'b0;
  logic [127:0] lv_data;
  logic [3:0]   lv_keep;
  logic         lv_sop;
  logic         lv_eop;
  logic         lv_crc_err;
  logic         lv_valid;
  logic         lv_ready = 1'b1;
  logic [1:0]   cfg_local_stream = 2'd0;
  logic [7:0]   cfg_buf_map = 8'h93;
  logic         cfg_valid = 1'b0;
  logic [15:0]  stat_crc_errors;
  logic [15:0]  stat_hdr_errors;
  logic [15:0]  stat_buf_drops;
  logic [15:0]  stat_lv_losses;
  logic [2:0]   buf_wr_en;
  logic [26:0]  buf_wr_addr;
  logic [383:0] buf_wr_data;
  logic [29:0]  buf_commit_gray;
  logic [29:0]  buf_video_gray;
  logic [2:0]   buf_drop_toggle;
  logic [29:0]  buf_rdptr_gray = '0;

  rpt_rx_datapath dut (.*);

  // Each drop turns over its buffer's bit of buf_drop_toggle once.
  logic [2:0] toggle_last = '0;
  int         toggle_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      toggle_count <= 0;
    end else begin
      toggle_count <= toggle_count + $countones(buf_drop_toggle ^ toggle_last);
    end
    toggle_last <= buf_drop_toggle;
  end

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, what);
  endtask

  function automatic int gray_to_bin(input logic [9:0] gray);
    int value;
    value = 0;
    for (int i = 9; i >= 0; i--) begin
      value = value | ((((value >> (i + 1)) & 1) ^ int'(gray[i])) << i);
    end
    return value;
  endfunction

  // REFERENCE MODEL
  class Packet;
    logic [31:0] lanes[$];
    bit          ok;
    bit          video;
    int          seq0;
  endclass

  Packet       expect_local[$];
  Packet       packet_store[int];
  int          packet_count;
  int          expect_buffer[3][$];    // keys of packet_store

  // A push or pop on a queue array indexed by a task variable is lost in the simulator,
  // so every change names its queue.
  task automatic expect_push(input int b, input int key);
    case (b)
      0: expect_buffer[0].push_back(key);
      1: expect_buffer[1].push_back(key);
      default: expect_buffer[2].push_back(key);
    endcase
  endtask

  task automatic expect_pop(input int b, output int key);
    case (b)
      0: key = expect_buffer[0].pop_front();
      1: key = expect_buffer[1].pop_front();
      default: key = expect_buffer[2].pop_front();
    endcase
  endtask
  int          lane_cycle[int];
  int          model_crc_errors;
  int          model_hdr_errors;
  int          model_drops;
  bit          model_locked;
  bit          model_open;
  bit          model_in_sequence;      // no lane passed over since the last header
  bit          model_aligned;          // of the open packet
  bit          model_last_aligned;     // the last packet to end was good or aligned
  int          model_left;
  int          model_dest_of_packet;   // 0..2 buffer, 3 none, 4 local
  Packet       model_packet;
  logic [31:0] model_reject[$];
  bit          model_deciding;         // a failed packet placed while hunting, judged by the next lane
  logic [31:0] model_deciding_header;
  bit          model_deciding_kept;    // aligned, or its CRC lane is neither a header nor a repeat
  int          model_deciding_lane;    // of its CRC lane in the word
  int          model_dest[4];
  int          model_rows[3];          // rows of accepted good packets
  int          read_ptr[3];
  bit          reader_run = 1'b1;
  bit          buffers_closed;          // buffer packets are neither expected nor counted

  function automatic bit listed(input logic [31:0] lane);
    foreach (model_reject[i]) begin
      if (model_reject[i] == lane) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void reject(input logic [31:0] lane);
    model_reject.push_back(lane);
    if (model_reject.size() > 4) void'(model_reject.pop_front());
  endfunction

  // The sender may follow a CRC lane with another stream's header, or with any
  // header in lane 0 of the next word. A failed packet that is aligned, or
  // whose CRC lane is neither of header form nor equal to one of the three
  // lanes before it, is taken for a damaged true packet and stays off the list
  // before such a header. A false header in a flat or striped picture ends on
  // a lane of that picture.
  function automatic bit keeps_boundaries(input logic [31:0] lane);
    if (!model_deciding_kept || !header_ok(lane) || listed(lane)) return 1'b0;
    return lane[13:12] != model_deciding_header[13:12] || model_deciding_lane == 3;
  endfunction

  function automatic int rows_of(input int len);
    return (len + 4) / 4;
  endfunction

  task automatic model_reset();
    model_crc_errors = 0;
    model_hdr_errors = 0;
    model_drops = 0;
    model_locked = 1'b0;
    model_open = 1'b0;
    model_in_sequence = 1'b0;
    model_aligned = 1'b0;
    model_last_aligned = 1'b0;
    model_reject.delete();
    model_deciding = 1'b0;
    expect_local.delete();
    for (int s = 0; s < 4; s++) model_dest[s] = 3;
    expect_buffer[0].delete();
    expect_buffer[1].delete();
    expect_buffer[2].delete();
    for (int b = 0; b < 3; b++) begin
      model_rows[b] = 0;
      read_ptr[b] = 0;
    end
  endtask

  task automatic model_finish(input int crc_lane);
    logic [31:0] crc;
    int          last;
    bit          patterned;
    crc = CRC32_INIT;
    last = model_packet.lanes.size() - 1;
    for (int i = 0; i < last; i++) crc = crc32_lane(crc, model_packet.lanes[i]);
    model_packet.ok = crc == model_packet.lanes[last];
    if (model_packet.ok) begin
      model_locked = 1'b1;
      model_reject.delete();
    end else begin
      if (model_locked) begin
        model_crc_errors++;
      end else if (!listed(model_packet.lanes[0])) begin
        model_deciding = 1'b1;
        model_deciding_header = model_packet.lanes[0];
        // LEN is at least 3, so the three lanes before the CRC lane are payload
        patterned = header_ok(model_packet.lanes[last]);
        for (int back = 1; back <= 3; back++) begin
          patterned |= model_packet.lanes[last] == model_packet.lanes[last - back];
        end
        model_deciding_kept = model_aligned || !patterned;
        model_deciding_lane = crc_lane;
      end
      model_locked = 1'b0;
    end
    model_last_aligned = model_packet.ok || model_aligned;
    if (model_dest_of_packet < 3 && model_packet.ok) begin
      model_rows[model_dest_of_packet] += rows_of(model_packet.lanes.size() - 2);
    end
    model_open = 1'b0;
  endtask

  task automatic model_lane(input logic [31:0] lane, input int seq);
    if (model_deciding && lane != 32'h0 && !keeps_boundaries(lane)) begin
      reject(model_deciding_header);
    end
    model_deciding = 1'b0;

    if (model_open) begin
      model_packet.lanes.push_back(lane);
      model_left--;
      if (model_left == 0) model_finish(seq % 4);  // seq counts the lanes of valid words only
    end else if (header_ok(lane) && !listed(lane)) begin
      int stream;
      stream = int'(lane[13:12]);
      model_packet = new();
      model_packet.lanes.push_back(lane);
      model_packet.seq0 = seq;
      model_packet.video = !lane[14];
      model_open = 1'b1;
      model_aligned = model_in_sequence && model_last_aligned;
      model_in_sequence = 1'b1;
      model_left = int'(lane[11:0]) + 1;
      if (lane[15] && !lane[14]) begin
        if (!cfg_valid) model_dest[stream] = 3;
        else if (stream == int'(cfg_local_stream)) model_dest[stream] = 4;
        else model_dest[stream] = int'(cfg_buf_map[2*stream +: 2]);
      end
      model_dest_of_packet = model_dest[stream];
      if (model_dest_of_packet == 4) begin
        expect_local.push_back(model_packet);
      end else if (model_dest_of_packet < 3 && buffers_closed) begin
        model_dest_of_packet = 3;
      end else if (model_dest_of_packet < 3) begin
        int b;
        int used;
        b = model_dest_of_packet;
        used = (model_rows[b] - read_ptr[b]) & 1023;
        if (!lb_open || rows_of(int'(lane[11:0])) > 512 - used) begin
          model_drops++;
          model_dest_of_packet = 3;
        end else begin
          packet_store[packet_count] = model_packet;
          expect_push(b, packet_count);
          packet_count++;
        end
      end
    end else if (lane != 32'h0) begin
      if (model_locked) model_hdr_errors++;
      model_locked = 1'b0;
      model_in_sequence = 1'b0;
    end
  endtask

  // LINK GENERATOR
  logic [31:0] link[$];
  int          link_position;
  int          last_crc[4];
  int          gap_percent;
  int          seq;
  bit          link_pause;

  task automatic put(input logic [31:0] lane);
    link.push_back(lane);
    link_position++;
  endtask

  task automatic put_packet(input int stream, input bit sof, input bit ctrl, input int len,
                            input bit bad, input logic [31:0] fixed[$] = {},
                            input bit straight = 1'b0);
    logic [31:0] header;
    logic [31:0] crc;
    header = make_header(!ctrl, sof, ctrl, 2'(stream), 12'(len));
    crc = CRC32_INIT;
    // same-stream spacing of the sender rules
    while (!straight && link_position - last_crc[stream] < 4) put(32'h0);
    put(header);
    crc = crc32_lane(crc, header);
    for (int i = 0; i < len; i++) begin
      logic [31:0] lane;
      lane = i < fixed.size() ? fixed[i] : $urandom();
      put(lane);
      crc = crc32_lane(crc, lane);
    end
    if (bad) crc = crc ^ (32'h1 << $urandom_range(31));
    put(crc);
    last_crc[stream] = link_position - 1;
  endtask

  function automatic logic [31:0] garbage();
    logic [31:0] lane;
    do lane = $urandom(); while (lane == 32'h0 || header_ok(lane));
    return lane;
  endfunction

  // Bad packets and junk never follow each other, so the reject list stays
  // empty and its three-word lag cannot show.
  task automatic put_traffic(input int count, input int bad_percent, input int junk_percent,
                             input int long_percent);
    bit calm;
    calm = 1'b1;
    for (int s = 0; s < 4; s++) put_packet(s, 1'b1, 1'b0, $urandom_range(3, 20), 1'b0);
    for (int k = 0; k < count; k++) begin
      int stream;
      bit ctrl;
      bit sof;
      int len;
      bit bad;
      stream = $urandom_range(3);
      ctrl = $urandom_range(3) == 0;
      sof = $urandom_range(7) == 0;
      len = $urandom_range(99) < long_percent ? $urandom_range(100, 400) : $urandom_range(3, 24);
      bad = calm && $urandom_range(99) < bad_percent;
      repeat ($urandom_range(3) == 0 ? 0 : $urandom_range(3)) put(32'h0);
      if (calm && !bad && $urandom_range(99) < junk_percent) begin
        repeat ($urandom_range(1, 3)) put(garbage());
        calm = 1'b0;
      end else begin
        calm = !bad;
      end
      put_packet(stream, sof, ctrl, len, bad);
    end
  endtask

  // local packets from every start lane to every end lane
  task automatic put_lane_pairs();
    for (int first = 0; first < 4; first++) begin
      for (int last = 0; last < 4; last++) begin
        while (link_position - last_crc[0] < 4 || link_position % 4 != first) put(32'h0);
        put_packet(0, 1'b0, 1'b0, 4 + (last - first + 7) % 4, 1'b0);
      end
    end
  endtask

  // LINK DRIVER
  always @(negedge clk) begin
    if (link.size() != 0 && !link_pause && !(gap_percent != 0 && $urandom_range(99) < gap_percent)) begin
      for (int i = 0; i < 4; i++) begin
        logic [31:0] lane;
        lane = link.size() != 0 ? link.pop_front() : 32'h0;
        fwd_data[32*i +: 32] = lane;
        if (rst_n) model_lane(lane, seq);
        lane_cycle[seq] = cycle + 1;
        seq++;
      end
      fwd_valid = 1'b1;
    end else begin
      fwd_valid = 1'b0;
      fwd_data = {4{$urandom()}};
    end
  end

  // LOCAL PORT MONITOR
  int    ready_percent = 100;
  int    ready_after = -1;              // lv_ready rises once lv_valid was high this many cycles
  int    valid_cycles;
  bit    check_local = 1'b1;
  bit    check_latency = 1'b1;
  bit    local_open;
  int    local_index;
  Packet local_packet;
  int    local_packets;
  int    worst_latency;
  bit    lane_pairs[16];                // start lane x 4 + end lane of delivered packets

  always @(negedge clk) begin
    if (lv_valid) valid_cycles++;
    if (ready_after >= 0) lv_ready = valid_cycles > ready_after;
    else lv_ready = $urandom_range(99) < ready_percent;
    if (!rst_n) local_open = 1'b0;
    if (check_local && lv_valid && lv_ready) begin
      int lanes;
      lanes = 0;
      while (lanes < 4 && lv_keep[lanes]) lanes++;
      if (lanes == 0 || lv_keep != 4'((1 << lanes) - 1)) fail($sformatf("lv_keep %b", lv_keep));
      if (lv_sop) begin
        if (local_open) fail("lv_sop inside a packet");
        if (expect_local.size() == 0) begin
          fail("unexpected local packet");
          local_packet = new();
        end else begin
          local_packet = expect_local.pop_front();
        end
        local_open = 1'b1;
        local_index = 0;
      end else if (!local_open) begin
        fail("lv word outside a packet");
      end
      for (int l = 0; l < lanes; l++) begin
        int latency;
        if (local_index >= local_packet.lanes.size()) begin
          fail("local packet too long");
        end else if (lv_data[32*l +: 32] !== local_packet.lanes[local_index]) begin
          fail($sformatf("local lane %0d: %h, expected %h", local_index, lv_data[32*l +: 32],
                         local_packet.lanes[local_index]));
        end
        latency = cycle - lane_cycle[local_packet.seq0 + local_index];
        if (latency > worst_latency) worst_latency = latency;
        if (check_latency && latency > 7) fail($sformatf("local latency %0d cycles", latency));
        local_index++;
      end
      if (lv_eop) begin
        if (local_index != local_packet.lanes.size()) fail("lv_eop before the CRC lane");
        if (lv_crc_err !== !local_packet.ok) fail($sformatf("lv_crc_err %b", lv_crc_err));
        local_open = 1'b0;
        local_packets++;
        lane_pairs[4 * (local_packet.seq0 % 4) + (local_packet.seq0 + local_index - 1) % 4] = 1'b1;
      end else if (lv_crc_err) begin
        fail("lv_crc_err without lv_eop");
      end
    end
  end

  // LINE BUFFERS AND READER
  logic [127:0] memory[3][512];
  int           committed[3];
  int           video_committed[3];
  int           expect_ptr[3];
  int           buffer_packets;
  int           stamp_rows[3];          // commit_end of each buffer, modulo 8192
  logic [16:0]  stamps[$];              // buffer, stored header bits 31:17

  always @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (buf_wr_en[b]) memory[b][buf_wr_addr[9*b +: 9]] <= buf_wr_data[128*b +: 128];
    end
  end

  task automatic check_commit(input int b);
    Packet packet;
    int    len;
    int    key;
    forever begin
      if (expect_buffer[b].size() == 0) begin
        fail($sformatf("unexpected commit in buffer %0d", b));
        return;
      end
      expect_pop(b, key);
      packet = packet_store[key];
      if (packet.ok) break;
    end
    len = packet.lanes.size() - 2;
    for (int i = 0; i <= len; i++) begin
      logic [31:0] stored;
      stored = memory[b][(expect_ptr[b] + i / 4) % 512][32*(i % 4) +: 32];
      // a header stamped for order (bit 17 set) keeps only its fields
      if (i == 0 && stored[17]) begin
        stamps.push_back({2'(b), stored[31:17]});
        stored[31:17] = packet.lanes[0][31:17];
      end
      if (stored !== packet.lanes[i]) begin
        fail($sformatf("buffer %0d row %0d lane %0d: %h, expected %h", b, expect_ptr[b] + i / 4,
                       i % 4, stored, packet.lanes[i]));
        break;
      end
    end
    expect_ptr[b] = (expect_ptr[b] + rows_of(len)) & 1023;
    stamp_rows[b] = (stamp_rows[b] + rows_of(len)) & 8191;
    if (packet.video) video_committed[b]++;
    buffer_packets++;
  endtask

  always @(negedge clk) begin
    for (int b = 0; b < 3 && !lb_clear; b++) begin
      int count;
      int step;
      count = gray_to_bin(buf_commit_gray[10*b +: 10]);
      step = (count - committed[b]) & 1023;
      if (step > 1) fail($sformatf("commit count of buffer %0d jumped by %0d", b, step));
      if (step != 0) begin
        committed[b] = count;
        check_commit(b);
      end
      if (gray_to_bin(buf_video_gray[10*b +: 10]) != (video_committed[b] & 1023)) begin
        fail($sformatf("video count of buffer %0d", b));
      end
      if (reader_run) read_ptr[b] = expect_ptr[b];
      buf_rdptr_gray[10*b +: 10] = 10'(read_ptr[b] ^ (read_ptr[b] >> 1));
    end
  end

  // SEQUENCING
  task automatic clear_buffers();
    expect_buffer[0].delete();
    expect_buffer[1].delete();
    expect_buffer[2].delete();
    for (int b = 0; b < 3; b++) begin
      committed[b] = 0;
      video_committed[b] = 0;
      expect_ptr[b] = 0;
      stamp_rows[b] = 0;
      model_rows[b] = 0;
      read_ptr[b] = 0;
    end
  endtask

  // Resets change a cycle after a rising edge, so the model and the DUT agree
  // on the first and last words that count. Clear stands for the handshake,
  // which zeroes the Gray counts while the buffers are closed.
  task automatic reset_in_traffic(input bit whole);
    @(posedge clk);
    #1;
    lb_clear = 1'b1;
    lb_open = 1'b0;
    if (whole) begin
      rst_n = 1'b0;
      model_reset();
    end else begin
      buffers_closed = 1'b1;
    end
    clear_buffers();
    repeat (3) @(posedge clk);
    #1;
    if (whole) begin
      rst_n = 1'b1;
      lb_clear = 1'b0;
      lb_open = 1'b1;
    end else begin
      // reopen while the link pauses, then send in the next cycle
      link_pause = 1'b1;
      lb_clear = 1'b0;
      repeat (8) @(posedge clk);
      #1;
      lb_open = 1'b1;
      buffers_closed = 1'b0;
      link_pause = 1'b0;
    end
  endtask

  task automatic restart();
    rst_n = 1'b0;
    lb_clear = 1'b1;
    repeat (3) @(negedge clk);
    model_reset();
    for (int b = 0; b < 3; b++) begin
      committed[b] = 0;
      video_committed[b] = 0;
      expect_ptr[b] = 0;
      stamp_rows[b] = 0;
    end
    stamps.delete();
    for (int s = 0; s < 4; s++) last_crc[s] = -100;
    link_position = 0;
    local_open = 1'b0;
    rst_n = 1'b1;
    lb_clear = 1'b0;
    lb_open = 1'b1;
    cfg_valid = 1'b1;
    reader_run = 1'b1;
    ready_percent = 100;
    ready_after = -1;
    valid_cycles = 0;
    gap_percent = 0;
    check_local = 1'b1;
    check_latency = 1'b1;
    @(negedge clk);
  endtask

  task automatic drain();
    while (link.size() != 0) @(negedge clk);
    repeat (40) @(negedge clk);
  endtask

  task automatic check_lane_pairs(input string name);
    foreach (lane_pairs[i]) begin
      if (!lane_pairs[i]) fail($sformatf("%s: no local packet from lane %0d to lane %0d", name, i / 4, i % 4));
      lane_pairs[i] = 1'b0;
    end
  endtask

  task automatic check_phase(input string name, input int losses = 0, input bit drops = 1'b1);
    if (check_local && (expect_local.size() != 0 || local_open)) begin
      fail($sformatf("%s: %0d local packets not delivered", name, expect_local.size()));
    end
    for (int b = 0; b < 3; b++) begin
      for (int i = 0; i < expect_buffer[b].size(); i++) begin
        if (packet_store[expect_buffer[b][i]].ok) begin
          fail($sformatf("%s: good packet not committed in buffer %0d", name, b));
          break;
        end
      end
    end
    if (stat_crc_errors != 16'(model_crc_errors)) fail($sformatf("%s: CRC errors %0d, expected %0d", name, stat_crc_errors, model_crc_errors));
    if (stat_hdr_errors != 16'(model_hdr_errors)) fail($sformatf("%s: header errors %0d, expected %0d", name, stat_hdr_errors, model_hdr_errors));
    if (drops && stat_buf_drops != 16'(model_drops)) fail($sformatf("%s: buffer drops %0d, expected %0d", name, stat_buf_drops, model_drops));
    if (toggle_count != int'(stat_buf_drops)) fail($sformatf("%s: buf_drop_toggle turned over %0d times for %0d drops", name, toggle_count, stat_buf_drops));
    if (losses >= 0 && stat_lv_losses != 16'(losses)) fail($sformatf("%s: local losses %0d", name, stat_lv_losses));
    $display("%-8s local packets %0d, committed %0d, CRC errors %0d, header errors %0d, drops %0d, losses %0d, worst latency %0d",
             name, local_packets, buffer_packets, stat_crc_errors, stat_hdr_errors, stat_buf_drops,
             stat_lv_losses, worst_latency);
    local_packets = 0;
    buffer_packets = 0;
    worst_latency = 0;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    fork
      begin
        repeat (200000) @(posedge clk);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // every start and end lane, one word per cycle
    restart();
    put_traffic(400, 0, 0, 5);
    put_lane_pairs();
    drain();
    check_lane_pairs("basic");
    if (worst_latency != 5) fail($sformatf("basic: worst local latency %0d, design gives 5", worst_latency));
    check_phase("basic");

    // pauses of the link
    restart();
    gap_percent = 30;
    put_traffic(400, 0, 0, 5);
    put_lane_pairs();
    drain();
    check_lane_pairs("gaps");
    if (worst_latency != 5) fail($sformatf("gaps: worst local latency %0d, design gives 5", worst_latency));
    check_phase("gaps");

    // CRC errors, junk between packets, backpressure; short packets only, so
    // that the FIFO covers the lv_ready gaps
    restart();
    gap_percent = 20;
    ready_percent = 85;
    check_latency = 1'b0;
    put_traffic(400, 10, 8, 0);
    drain();
    check_phase("errors");

    // hunting from the middle of a packet: a false header in the payload is
    // tried once, then rejected where it would hide the next true header,
    // and accepted again as a true header once locked
    restart();
    begin
      logic [31:0] false_header;
      logic [31:0] payload[$];
      false_header = make_header(1'b0, 1'b0, 1'b1, 2'd2, 12'd6);
      for (int i = 0; i < 60; i++) payload.push_back($urandom());
      payload[5] = false_header;
      payload[55] = false_header;
      put_packet(1, 1'b0, 1'b0, 60, 1'b0, payload);
      while (link.size() != 0 && link[0] != payload[2]) void'(link.pop_front());
      put_packet(3, 1'b1, 1'b0, 10, 1'b0);
      put_packet(0, 1'b1, 1'b0, 12, 1'b0);
      put_packet(2, 1'b0, 1'b1, 6, 1'b0);
      put_packet(0, 1'b0, 1'b1, 5, 1'b0);
      put(garbage());
      put_packet(0, 1'b0, 1'b1, 7, 1'b0);
      put_packet(0, 1'b0, 1'b1, 7, 1'b1);
      put_packet(0, 1'b0, 1'b1, 9, 1'b0);
    end
    drain();
    check_phase("hunt");
    if (model_hdr_errors != 1 || model_crc_errors != 1) fail("hunt: model counts");

    // one header value that fails three times in a row, each time followed by
    // idle lanes, is never listed, so its next good packet locks
    restart();
    put_packet(0, 1'b1, 1'b0, 9, 1'b0);
    repeat (3) begin
      put_packet(0, 1'b0, 1'b0, 9, 1'b1);
      repeat (24) put(32'h0);
    end
    put_packet(0, 1'b0, 1'b0, 9, 1'b0);
    repeat (24) put(32'h0);
    put_packet(0, 1'b0, 1'b1, 6, 1'b0);
    repeat (24) put(32'h0);
    put_packet(0, 1'b0, 1'b0, 9, 1'b1);
    put_packet(0, 1'b0, 1'b0, 9, 1'b1);
    repeat (24) put(32'h0);
    put_packet(0, 1'b0, 1'b0, 9, 1'b0);
    drain();
    if (local_packets != 9) fail($sformatf("damaged: %0d local packets, expected 9", local_packets));
    check_phase("damaged");
    if (model_crc_errors != 2) fail("damaged: model counts");

    // a failed aligned packet stays off the list when the next lane starts a
    // packet as the sender may, and is listed when its own stream's header
    // follows it straight outside lane 0. The idle lanes before each packet
    // whose fate depends on the list cover the list's lag.
    restart();
    put_packet(1, 1'b1, 1'b0, 5, 1'b0);
    put_packet(0, 1'b1, 1'b0, 9, 1'b0);

    // lane 3 then lane 0, one stream
    while (link_position - last_crc[0] < 4 || link_position % 4 != 0) put(32'h0);
    put_packet(0, 1'b0, 1'b0, 10, 1'b1);
    put_packet(0, 1'b0, 1'b0, 10, 1'b1, .straight(1'b1));
    put_packet(0, 1'b0, 1'b0, 6, 1'b1, .straight(1'b1));
    repeat (24) put(32'h0);
    put_packet(0, 1'b0, 1'b0, 10, 1'b0);
    put_packet(0, 1'b0, 1'b0, 10, 1'b0);

    // another stream after a CRC lane in lane 1
    while (link_position - last_crc[0] < 4 || link_position % 4 != 0) put(32'h0);
    put_packet(0, 1'b0, 1'b0, 10, 1'b1);
    while (link_position - last_crc[0] < 4 || link_position % 4 != 3) put(32'h0);
    put_packet(0, 1'b0, 1'b0, 9, 1'b1);
    put_packet(1, 1'b0, 1'b0, 5, 1'b1);
    repeat (24) put(32'h0);
    put_packet(0, 1'b0, 1'b0, 9, 1'b0);

    // own stream after a CRC lane in lane 1, then a lock clears the list
    while (link_position - last_crc[0] < 4 || link_position % 4 != 0) put(32'h0);
    put_packet(0, 1'b0, 1'b0, 10, 1'b1);
    while (link_position - last_crc[0] < 4 || link_position % 4 != 3) put(32'h0);
    put_packet(0, 1'b0, 1'b0, 13, 1'b1);
    put_packet(0, 1'b0, 1'b1, 5, 1'b1, .straight(1'b1));
    repeat (24) put(32'h0);
    put_packet(0, 1'b0, 1'b0, 13, 1'b0);
    put_packet(0, 1'b0, 1'b0, 7, 1'b0);
    repeat (24) put(32'h0);
    put_packet(0, 1'b0, 1'b0, 13, 1'b0);
    drain();
    if (local_packets != 14) fail($sformatf("aligned: %0d local packets, expected 14", local_packets));
    check_phase("aligned");
    if (model_crc_errors != 3 || model_hdr_errors != 0) fail("aligned: model counts");

    // a damaged line found while hunting after a header error is not
    // aligned, but its CRC lane is neither of header form nor a repeat of the
    // lanes before it, so it stays off the list and the lines straight after
    // it in lane 0 keep their stream
    restart();
    begin
      logic [31:0] pixels[$];
      for (int i = 0; i < 42; i++) pixels.push_back(garbage());
      put_packet(0, 1'b1, 1'b0, 42, 1'b0, pixels);
      for (int line = 1; line < 8; line++) begin
        put_packet(0, 1'b0, 1'b0, 42, line == 3, pixels, .straight(1'b1));
        if (line == 2) link[link.size() - 44] ^= 32'h4;  // HCS mismatch
        // Inverting a bad CRC of header form gives neither a header nor the
        // true CRC.
        if (line == 3 && header_ok(link[link.size() - 1])) link[link.size() - 1] = ~link[link.size() - 1];
      end
    end

    // a packet found while hunting whose CRC lane has the form of a header
    // is listed even before another stream's header, and its value is passed
    // over until a good CRC clears the list
    put(garbage());
    put_packet(0, 1'b0, 1'b0, 10, 1'b1);
    link[link.size() - 1] = make_header(1'b0, 1'b0, 1'b1, 2'd3, 12'd5);
    put_packet(1, 1'b0, 1'b0, 5, 1'b1);
    repeat (24) put(32'h0);
    put_packet(0, 1'b0, 1'b0, 10, 1'b0);
    repeat (24) put(32'h0);
    put_packet(0, 1'b0, 1'b0, 9, 1'b0);
    repeat (24) put(32'h0);
    put_packet(0, 1'b0, 1'b0, 10, 1'b0);

    // after a failure while locked, an aligned packet with such a CRC lane
    // stays off the list
    put_packet(0, 1'b0, 1'b0, 11, 1'b1);
    put_packet(0, 1'b0, 1'b0, 12, 1'b1);
    link[link.size() - 1] = make_header(1'b0, 1'b0, 1'b1, 2'd3, 12'd5);
    put_packet(1, 1'b0, 1'b0, 5, 1'b1);
    repeat (24) put(32'h0);
    put_packet(0, 1'b0, 1'b0, 12, 1'b0);
    drain();
    if (local_packets != 13) fail($sformatf("hunted: %0d local packets, expected 13", local_packets));
    check_phase("hunted");
    if (model_crc_errors != 1 || model_hdr_errors != 2) fail("hunted: model counts");

    // lines of the flat colour 7e b4 11 behind a border of three other lanes,
    // back to back from lane 0. After the header error of line 1 the first
    // false header is found in lane 0, so its packet ends in lane 3 on a
    // picture lane that repeats the lane three before it, and the same false
    // header follows in lane 0. That packet must be listed at its first
    // failure, or the false packets run on over the line boundary. The design
    // tries the next false header once more within the list's lag, and the
    // line is long enough for that packet to end inside it. Line 2 ends on a
    // damaged CRC, which stays off the list, so line 3 is not lost.
    restart();
    begin
      logic [31:0] flat[3];
      logic [31:0] pixels[$];
      flat = '{32'h7eb4117e, 32'hb4117eb4, 32'h117eb411};
      if (!header_ok(flat[0]) || header_ok(flat[1]) || header_ok(flat[2]))
        fail("picture: flat colour lanes do not form exactly one header");
      for (int i = 0; i < 3; i++) pixels.push_back(garbage());
      for (int i = 3; i < 1438; i++) pixels.push_back(flat[i % 3]);
      put_packet(0, 1'b1, 1'b0, 1438, 1'b0, pixels);
      for (int line = 1; line < 6; line++) begin
        put_packet(0, 1'b0, 1'b0, 1438, line == 2, pixels, .straight(1'b1));
        if (line == 1) link[link.size() - 1440] ^= 32'h4;  // HCS mismatch
        if (line == 2 && header_ok(link[link.size() - 1])) link[link.size() - 1] = ~link[link.size() - 1];
      end
    end
    drain();
    if (local_packets != 5) fail($sformatf("picture: %0d local packets, expected 5", local_packets));
    check_phase("picture");
    if (model_crc_errors != 0 || model_hdr_errors != 1) fail("picture: model counts");

    // routing: nothing before the settings, then each stream at its own frame
    // start. While two streams are local, packets of both can follow each
    // other closer than the sender rule allows one stream, so two words may
    // wait in the FIFO and the latency bound is not checked.
    restart();
    check_latency = 1'b0;
    cfg_valid = 1'b0;
    put_packet(0, 1'b1, 1'b0, 8, 1'b0);
    put_packet(1, 1'b1, 1'b0, 8, 1'b0);
    drain();
    cfg_valid = 1'b1;
    put_packet(0, 1'b0, 1'b0, 8, 1'b0);
    put_traffic(100, 0, 0, 0);
    drain();
    cfg_local_stream = 2'd2;
    put_packet(0, 1'b1, 1'b1, 5, 1'b0);
    put_packet(0, 1'b0, 1'b0, 6, 1'b0);
    for (int k = 0; k < 60; k++) put_packet($urandom_range(3), k % 3 == 1, k % 2 == 0, $urandom_range(3, 16), 1'b0);
    drain();
    check_phase("routing");
    cfg_local_stream = 2'd0;

    // a packet that does not fit is dropped whole
    restart();
    reader_run = 1'b0;
    put_packet(1, 1'b1, 1'b0, 1000, 1'b0);
    put_packet(1, 1'b0, 1'b0, 1000, 1'b0);
    put_packet(1, 1'b0, 1'b0, 1000, 1'b0);
    put_packet(1, 1'b0, 1'b0, 20, 1'b0);
    drain();
    check_phase("fit");
    if (model_drops != 1) fail("fit: model drops");

    // two streams share buffer 0: a packet starts in the end word of a bad
    // one, fails as well, and the next good packet must land where the first
    // bad one started
    restart();
    cfg_buf_map = 8'b11_00_00_11;
    put_packet(1, 1'b1, 1'b0, 5, 1'b0);
    put_packet(2, 1'b1, 1'b0, 5, 1'b0);
    while (link_position - last_crc[1] < 4 || link_position % 4 != 0) put(32'h0);
    put_packet(1, 1'b0, 1'b0, 8, 1'b1);
    put_packet(2, 1'b0, 1'b0, 5, 1'b1);
    put_packet(1, 1'b0, 1'b0, 6, 1'b0);
    put_packet(2, 1'b0, 1'b0, 9, 1'b0);
    drain();
    check_phase("two streams in one buffer");
    cfg_buf_map = 8'h93;

    // order stamps: the first stored packet of a stream that moved to another
    // buffer carries the old buffer and its commit_end, a rewound one does not
    // count, and a buffer clear forgets where each stream was
    restart();
    begin
      int          rows_then[3];
      logic [16:0] expected[$];
      put_packet(1, 1'b1, 1'b0, 10, 1'b0);
      put_packet(2, 1'b1, 1'b0, 5, 1'b0);
      put_packet(1, 1'b0, 1'b0, 20, 1'b0);
      drain();
      rows_then = stamp_rows;
      cfg_buf_map = 8'h87;
      put_packet(1, 1'b1, 1'b0, 8, 1'b1);
      put_packet(1, 1'b0, 1'b0, 12, 1'b0);
      put_packet(1, 1'b0, 1'b0, 6, 1'b0);
      drain();
      // stream 1 into buffer 1 from buffer 0, which is buffer 1 + 2
      expected.push_back({2'd1, 13'(rows_then[0]), 1'b1, 1'b1});
      rows_then = stamp_rows;
      put_packet(2, 1'b1, 1'b0, 7, 1'b0);
      put_packet(2, 1'b0, 1'b0, 9, 1'b0);
      drain();
      // stream 2 into buffer 0 from buffer 1, which is buffer 0 + 1
      expected.push_back({2'd0, 13'(rows_then[1]), 1'b0, 1'b1});
      reset_in_traffic(1'b0);
      cfg_buf_map = 8'h93;
      put_packet(1, 1'b1, 1'b0, 4, 1'b0);
      put_packet(2, 1'b1, 1'b0, 4, 1'b0);
      drain();
      if (stamps.size() != expected.size()) fail($sformatf("order: %0d stamped headers, expected %0d", stamps.size(), expected.size()));
      foreach (expected[i]) begin
        if (i < stamps.size() && stamps[i] !== expected[i]) fail($sformatf("order: stamp %h, expected %h", stamps[i], expected[i]));
      end
    end
    check_phase("order");
    cfg_buf_map = 8'h93;

    // a full local FIFO loses words
    restart();
    ready_percent = 0;
    check_local = 1'b0;
    for (int k = 0; k < 10; k++) put_packet(0, k == 0, 1'b0, 20, 1'b0);
    drain();
    if (stat_lv_losses == 16'd0) fail("loss: no local words counted lost");
    check_phase("loss", -1);

    // FIFO full while lv_ready rises: one word a cycle arrives, one leaves
    restart();
    ready_after = 8;
    check_latency = 1'b0;
    put_packet(0, 1'b1, 1'b0, 102, 1'b0);
    drain();
    check_phase("full");

    // one word more than the lv register and eight entries hold
    restart();
    ready_after = 9;
    check_local = 1'b0;
    put_packet(0, 1'b1, 1'b0, 102, 1'b0);
    drain();
    check_phase("overfull", 1);

    // rx reset in mid-traffic, traffic again in the first cycle after it
    restart();
    gap_percent = 10;
    put_traffic(300, 0, 0, 5);
    repeat (1500) @(negedge clk);
    reset_in_traffic(1'b1);
    drain();
    check_phase("rxreset");

    // line buffers alone reset in mid-traffic, as for a tx reset
    restart();
    put_traffic(300, 0, 0, 5);
    repeat (1500) @(negedge clk);
    reset_in_traffic(1'b0);
    repeat (2000) @(negedge clk);
    reset_in_traffic(1'b0);
    drain();
    check_phase("lbreset", 0, 1'b0);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
