// Port-level cases of nipissing_rpt, one per run, chosen with +case=NAME.
`timescale 1ns/1fs
module nipissing_rpt_ports_tb;
  import rpt_tb_pkg::*;

  localparam int MERGE_DEPTH = 16;
  localparam real LOAD_NS = 32.0 * 40.0;   // a settings write is loaded by rx and tx within 32 ring_clk cycles
  real limit_ns = 3.0e6;

  // CLOCKS
  real rx_period = 8.695;
  real tx_period = 8.695;
  real ring_period = 40.0;

  logic rx_clk = 0;
  logic tx_clk = 0;
  logic ring_clk = 0;
  logic rx_rst_n = 0;
  logic tx_rst_n = 0;
  logic ring_rst_n = 0;

  initial forever #(rx_period / 2.0) rx_clk = ~rx_clk;

  bit tx_stopped = 0;                      // holds tx_clk low

  initial begin
    real ppm;
    string name;
    // +tx_ppm=N makes tx_clk N ppm slower than rx_clk; line_offset runs it
    // 345 ppm slower (8.698 ns)
    ppm = 0.0;
    if ($value$plusargs("case=%s", name) && name == "line_offset")
      ppm = 345.0;
    void'($value$plusargs("tx_ppm=%f", ppm));
    tx_period = rx_period * (1.0 + ppm * 1.0e-6);
    #1.3;
    forever begin
      #(tx_period / 2.0);
      if (tx_clk || !tx_stopped)
        tx_clk = ~tx_clk;
    end
  end

  initial begin
    #2.7;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  longint rx_count = 0;
  longint tx_count = 0;

  always @(posedge rx_clk) rx_count++;
  always @(posedge tx_clk) tx_count++;

  // DESIGN
  logic [127:0] fwd_data = '0;
  logic fwd_valid = 0;
  logic [39:0] bco_data;
  logic bco_valid;
  logic bco_ready = 1;
  logic [127:0] lv_data;
  logic [3:0] lv_keep;
  logic lv_sop;
  logic lv_eop;
  logic lv_crc_err;
  logic lv_valid;
  logic lv_ready = 1;
  logic [39:0] lc_data = '0;
  logic lc_valid = 0;
  logic lc_ready;
  logic [127:0] ds_data;
  logic ds_valid;
  logic [39:0] bci_data = '0;
  logic bci_valid = 0;
  logic bci_ready;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [7:0] scan_out;

  nipissing_rpt dut (
    .rx_clk(rx_clk), .rx_rst_n(rx_rst_n), .tx_clk(tx_clk), .tx_rst_n(tx_rst_n),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .fwd_data(fwd_data), .fwd_valid(fwd_valid),
    .bco_data(bco_data), .bco_valid(bco_valid), .bco_ready(bco_ready),
    .lv_data(lv_data), .lv_keep(lv_keep), .lv_sop(lv_sop), .lv_eop(lv_eop), .lv_crc_err(lv_crc_err),
    .lv_valid(lv_valid), .lv_ready(lv_ready),
    .lc_data(lc_data), .lc_valid(lc_valid), .lc_ready(lc_ready),
    .ds_data(ds_data), .ds_valid(ds_valid),
    .bci_data(bci_data), .bci_valid(bci_valid), .bci_ready(bci_ready),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid), .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_in(8'h00), .scan_en(1'b0), .test_mode(1'b0), .scan_out(scan_out)
  );

  // VERDICT
  string case_name = "";
  int errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 20)
      $display("[%.1f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void finish_case();
    if (errors == 0) begin
      $display("CASE %s PASS", case_name);
      $display("PORTS PASS");
      $display("BENCH PASS");
    end else begin
      $display("CASE %s FAIL: %s%s", case_name, first_error,
               errors > 1 ? $sformatf(" (and %0d more errors)", errors - 1) : "");
      $display("PORTS FAIL");
      $display("BENCH FAIL");
    end
  endfunction

  // PACKETS
  // Payload lane j of packet id is {E7, j mod 128, id}: never idle and never
  // a header, and the id names the packet wherever it shows up.
  class link_packet;
    int id;
    int seq;
    int stream;
    int length;
    bit sof;
    bit ctrl;
    bit bad;
    logic [31:0] lanes [$];
  endclass

  link_packet packets [int];
  int next_id = 1;
  bit verbose = 0;

  function automatic int make_packet(input int stream, input int length, input bit sof = 0, input bit ctrl = 0,
                                     input bit bad = 0);
    link_packet item;
    logic [31:0] crc;
    item = new();
    item.id = next_id++;
    item.seq = item.id;
    item.stream = stream;
    item.length = length;
    item.sof = sof;
    item.ctrl = ctrl;
    item.bad = bad;
    item.lanes.push_back(header(!ctrl, sof, ctrl, 2'(stream), 12'(length)));
    crc = crc32_lane(32'hFFFF_FFFF, item.lanes[0]);
    for (int j = 1; j <= length; j++) begin
      item.lanes.push_back({8'hE7, 1'b0, 7'(j), 16'(item.id)});
      crc = crc32_lane(crc, item.lanes[j]);
    end
    item.lanes.push_back(bad ? crc ^ 32'h0000_8000 : crc);
    packets[item.id] = item;
    return item.id;
  endfunction

  // LINK DRIVER
  // The driver keeps the sender's spacing rule for each stream by itself. It
  // starts a header in lane 0 straight after its stream's CRC lane only with
  // follow_in_lane0, so that the cases that predate it keep their lanes.
  localparam int ITEM_PACKET = 0;
  localparam int ITEM_ALIGN = 1;
  localparam int ITEM_UNTIL = 2;
  localparam int ITEM_IDLE = 3;
  localparam int ITEM_FILL = 4;
  localparam logic [31:0] FILL_LANE = 32'hE77F_FFFF;   // neither idle nor a header

  typedef struct {
    int kind;
    int id;
    int count;
    real due;
  } item_t;

  item_t link_q [$];
  bit link_on = 0;
  int current_id = -1;
  int current_pos = 0;
  int idle_left = 0;
  int fill_left = 0;
  longint lane_index = 0;
  longint last_crc_lane [4] = '{-100, -100, -100, -100};
  bit follow_in_lane0 = 0;
  int started_packets = 0;
  int lose_packet = 0;                     // +lose=N replaces the Nth packet on the link by idle lanes
  int lost_id = -1;

  function automatic void push_packet(input int id, input bit align = 0);
    item_t item;
    if (align)
      push_align();
    item = '{kind: ITEM_PACKET, id: id, count: 0, due: 0.0};
    link_q.push_back(item);
  endfunction

  function automatic void push_align();
    item_t item;
    item = '{kind: ITEM_ALIGN, id: 0, count: 0, due: 0.0};
    link_q.push_back(item);
  endfunction

  function automatic void push_until(input real due);
    item_t item;
    item = '{kind: ITEM_UNTIL, id: 0, count: 0, due: due};
    link_q.push_back(item);
  endfunction

  function automatic void push_idle(input int lanes);
    item_t item;
    item = '{kind: ITEM_IDLE, id: 0, count: lanes, due: 0.0};
    link_q.push_back(item);
  endfunction

  // Lanes that break the sender's rule when they follow a CRC lane
  function automatic void push_fill(input int lanes);
    item_t item;
    item = '{kind: ITEM_FILL, id: 0, count: lanes, due: 0.0};
    link_q.push_back(item);
  endfunction

  function automatic logic [31:0] next_lane(input int position);
    item_t head;
    forever begin
      if (idle_left > 0) begin
        idle_left--;
        return 32'h0;
      end
      if (fill_left > 0) begin
        fill_left--;
        return FILL_LANE;
      end
      if (current_id >= 0) begin
        link_packet item;
        logic [31:0] lane;
        item = packets[current_id];
        lane = item.lanes[current_pos];
        current_pos++;
        if (current_pos == item.lanes.size()) begin
          last_crc_lane[item.stream] = lane_index;
          current_id = -1;
        end
        return lane;
      end
      if (link_q.size() == 0)
        return 32'h0;
      head = link_q[0];
      case (head.kind)
        ITEM_ALIGN: begin
          if (position != 0)
            return 32'h0;
          void'(link_q.pop_front());
        end
        ITEM_UNTIL: begin
          if (position != 0 || $realtime + rx_period / 2.0 < head.due)
            return 32'h0;
          void'(link_q.pop_front());
        end
        ITEM_IDLE: begin
          idle_left = head.count;
          void'(link_q.pop_front());
        end
        ITEM_FILL: begin
          fill_left = head.count;
          void'(link_q.pop_front());
        end
        default: begin
          int stream;
          stream = packets[head.id].stream;
          if (last_crc_lane[stream] + 4 > lane_index && !(follow_in_lane0 && position == 0)) begin
            idle_left = int'(last_crc_lane[stream] + 4 - lane_index);
          end else begin
            void'(link_q.pop_front());
            started_packets++;
            if (started_packets == lose_packet) begin
              lost_id = head.id;
              idle_left = packets[head.id].lanes.size();
            end else begin
              current_id = head.id;
              current_pos = 0;
            end
          end
        end
      endcase
    end
  endfunction

  // LANE LOG
  // With lane_log_on, every lane on the link and the rx_clk edge at which it
  // enters the input register, for the latency check of the local output.
  bit lane_log_on = 0;
  logic [31:0] link_lane_value [$];
  longint link_lane_edge [$];

  // The tracker's placements, as positions in the lane log: with the two
  // lane values of a flat picture, a false packet's lanes are found on the
  // link only from where the tracker placed its header. The probe reads the
  // RTL's hierarchy, so it is built only with PORTS_PROBE (make port-checks).
  // Without it, as in sign-off's mutant builds of a flattened design, a false
  // packet is taken from the first run of lanes after the previous packet that
  // matches it in full or cut, which can lie earlier than the packet and
  // then overstates its latency.
`ifdef PORTS_PROBE
  longint log_base = -1;                  // captured_words at the first logged word
  longint tracker_words = 0;              // valid words into the tracker
  int placed_lane [$];

  bit log_start_pending = 0;
  longint captured_words = 0;             // valid words into the input register

  always @(posedge rx_clk) begin
    if (dut.u_rx.rst_n === 1'b1 && dut.u_rx.u_parser.fwd_valid === 1'b1) begin
      if (log_start_pending && log_base < 0)
        log_base = captured_words;
      captured_words++;
    end
    if (dut.u_rx.u_parser.u_tracker.in_valid === 1'b1) begin
      if (dut.u_rx.u_parser.u_tracker.found === 1'b1 && log_base >= 0 && tracker_words >= log_base)
        placed_lane.push_back(4 * int'(tracker_words - log_base) + int'(dut.u_rx.u_parser.u_tracker.first));
      tracker_words++;
    end
  end
`endif

  always @(negedge rx_clk) begin
    logic [127:0] word;
    if (link_on) begin
`ifdef PORTS_PROBE
      if (lane_log_on)
        log_start_pending = 1;
`endif
      for (int k = 0; k < 4; k++) begin
        word[32*k +: 32] = next_lane(k);
        lane_index++;
        if (lane_log_on) begin
          link_lane_value.push_back(word[32*k +: 32]);
          link_lane_edge.push_back(rx_count + 1);
        end
      end
      fwd_data <= word;
      fwd_valid <= 1'b1;
    end else begin
      fwd_data <= '0;
      fwd_valid <= 1'b0;
    end
  end

  function automatic bit link_busy();
    return link_q.size() > 0 || current_id >= 0 || idle_left > 0 || fill_left > 0;
  endfunction

  task automatic wait_link();
    while (link_busy())
      @(posedge rx_clk);
    repeat (2) @(posedge rx_clk);
  endtask

  // SETTINGS MODEL
  // The ring's registers after each write, and the time of its seventh byte.
  typedef struct {
    int h_total;
    int slot [4];
    int local_stream;
    int lat_lo;
    int lat_hi;
  } settings_t;

  logic [31:0] regs [0:15];
  real write_time [$];
  int write_address [$];
  logic [31:0] write_value [$];

  function automatic logic [31:0] reg_mask(input int address);
    case (address)
      1: return 32'h3;
      2: return 32'hFF;
      3, 4, 5, 6, 7: return 32'hFFF;
      8: return 32'h0FFF_0FFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void regs_reset();
    for (int i = 0; i < 16; i++)
      regs[i] = 32'h0;
    regs[2] = 32'h93;
    regs[3] = 32'd1500;
    for (int i = 4; i < 8; i++)
      regs[i] = 32'd370;
    regs[8] = {4'h0, 12'd1400, 4'h0, 12'd100};
  endfunction

  // Settings that tx holds at time t. A write of a tx setting whose load
  // window holds t makes the answer ambiguous. BUF_MAP is not one, because
  // tx picks buffers from the stored headers.
  function automatic settings_t settings_at(input real t, output bit ambiguous);
    logic [31:0] value [0:15];
    settings_t result;
    value[1] = 32'h0;
    value[2] = 32'h93;
    value[3] = 32'd1500;
    for (int i = 4; i < 8; i++)
      value[i] = 32'd370;
    value[8] = {4'h0, 12'd1400, 4'h0, 12'd100};
    ambiguous = 0;
    foreach (write_time[i]) begin
      if (write_time[i] + LOAD_NS <= t)
        value[write_address[i]] = write_value[i];
      else if (write_time[i] <= t && write_address[i] != 2)
        ambiguous = 1;
    end
    result.local_stream = int'(value[1][1:0]);
    result.h_total = int'(value[3][11:0]);
    for (int s = 0; s < 4; s++)
      result.slot[s] = int'(value[4 + s][11:0]);
    result.lat_lo = int'(value[8][11:0]);
    result.lat_hi = int'(value[8][27:16]);
    return result;
  endfunction

  // REGISTER RING
  logic [7:0] ring_bytes [$];
  logic [55:0] ring_frames [$];

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_bytes.push_back(ring_out_data);
      if (ring_bytes.size() == 7) begin
        logic [55:0] frame;
        for (int i = 0; i < 7; i++)
          frame[8*(6-i) +: 8] = ring_bytes[i];
        ring_frames.push_back(frame);
        ring_bytes.delete();
      end
    end else begin
      ring_bytes.delete();
    end
  end

  task automatic ring_send(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                           output real seventh, output logic [31:0] answer);
    logic [7:0] bytes [7];
    bit found;
    bytes = '{8'h00, command, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    ring_frames.delete();
    @(negedge ring_clk);
    for (int i = 0; i < 7; i++) begin
      ring_in_valid = 1;
      ring_in_data = bytes[i];
      @(posedge ring_clk);
      seventh = $realtime;
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = 8'h00;
    found = 0;
    answer = 32'h0;
    for (int wait_cycles = 0; wait_cycles < 12 && !found; wait_cycles++) begin
      @(negedge ring_clk);
      while (ring_frames.size() > 0) begin
        logic [55:0] frame;
        frame = ring_frames.pop_front();
        if (frame[55:48] == 8'h00 && frame[47:40] == (command | 8'h80) && frame[39:32] == address) begin
          found = 1;
          answer = frame[31:0];
        end
      end
    end
    if (!found)
      fail($sformatf("no ring response to command %h at address %h", command, address));
  endtask

  task automatic ring_write(input int address, input logic [31:0] data);
    real seventh;
    logic [31:0] answer;
    logic [31:0] masked;
    masked = data & reg_mask(address);
    ring_send(8'h01, 8'(address), data, seventh, answer);
    if (answer !== masked)
      fail($sformatf("write of register %h answers %h, expected %h", address, answer, masked));
    regs[address] = masked;
    write_time.push_back(seventh);
    write_address.push_back(address);
    write_value.push_back(masked);
  endtask

  task automatic ring_read(input int address, output logic [31:0] value);
    real seventh;
    ring_send(8'h02, 8'(address), 32'h0, seventh, value);
  endtask

  // LOCAL VIDEO MONITOR
  logic [31:0] lv_lanes [$];
  longint lv_lane_edge [$];                // edge that put each lane on lv_data
  bit lv_open = 0;
  bit lv_seen [int];
  int lv_last_seq = 0;

  // LOCAL LATENCY
  // With lane_log_on, each lv packet is found on the link as the first run of
  // its lanes after the previous one found, and every lane's latency is the
  // edge that put it on lv_data less the edge at which it entered the input
  // register. A lane must be on lv_data after edge n + 7 (interface notes,
  // Local video output), n + 8 in a packet started by a false header.
  // Packets whose header is in false_values are false packets, counted per
  // value in false_tries. A false packet that the next local packet follows
  // in the word of its CRC lane reaches lv without the four lanes before its
  // last word (specification, Local output), so such a packet is found as its
  // lanes up to that word and its last word four lanes after them.
  int link_match_pos = 0;
  int lv_tail_start = 0;                   // first lane of the packet's last lv word
  int false_cuts = 0;
  int latency_max = 0;
  int false_latency_max = 0;
  logic [31:0] false_values [$];
  int false_tries [logic [31:0]];

  function automatic int lv_latency(input bit false_packet);
    int start;
    int worst;
    int gap;
    start = -1;
    gap = 0;
    if (false_packet) begin
      // from the first placement after the previous packet whose lanes match,
      // in full or without the four lanes before the last word
`ifdef PORTS_PROBE
      foreach (placed_lane[i]) begin
        int p;
        p = placed_lane[i];
`else
      for (int p = link_match_pos; p < link_lane_value.size(); p++) begin
`endif
        if (start >= 0 || p < link_match_pos)
          continue;
        for (int cut = 0; cut <= 4 && start < 0; cut += 4) begin
          bit equal;
          equal = p + lv_lanes.size() + cut <= link_lane_value.size() && (cut == 0 || lv_tail_start > 0);
          for (int j = 0; j < lv_lanes.size() && equal; j++)
            if (link_lane_value[p + j + (j >= lv_tail_start ? cut : 0)] !== lv_lanes[j])
              equal = 0;
          if (equal && (cut == 0 ? int'(lv_lanes[0][11:0]) + 2 : int'(lv_lanes[0][11:0]) - 2) == lv_lanes.size()) begin
            start = p;
            gap = cut;
          end
        end
      end
      if (gap > 0)
        false_cuts++;
    end else begin
      for (int p = link_match_pos; p + lv_lanes.size() <= link_lane_value.size() && start < 0; p++) begin
        bit equal;
        equal = 1;
        for (int j = 0; j < lv_lanes.size() && equal; j++)
          if (link_lane_value[p + j] !== lv_lanes[j])
            equal = 0;
        if (equal)
          start = p;
      end
    end
    if (start < 0) begin
      fail($sformatf("lv packet with header %h (%0d lanes) is not on the link after the previous one", lv_lanes[0],
                     lv_lanes.size()));
      return -1;
    end
    link_match_pos = start + lv_lanes.size() + gap;
    worst = 0;
    foreach (lv_lanes[j]) begin
      int position;
      position = start + j + (j >= lv_tail_start ? gap : 0);
      if (int'(lv_lane_edge[j] - link_lane_edge[position]) > worst)
        worst = int'(lv_lane_edge[j] - link_lane_edge[position]);
    end
    if (verbose)
      $display("[%.1f ns] lv packet %h of %0d lanes from link lane %0d (lane %0d of its word), entered at edge %0d, worst latency %0d",
               $realtime, lv_lanes[0], lv_lanes.size(), start, start % 4, link_lane_edge[start], worst);
    if (false_packet ? worst > 8 : worst > 7) begin
      string kind;
      kind = false_packet ? "false" : "true";
      fail($sformatf("lv %s packet with header %h: a lane on lv_data after edge n + %0d", kind, lv_lanes[0], worst));
    end
    return worst;
  endfunction

  function automatic void lv_packet_done(input bit crc_err);
    int id;
    int latency;
    link_packet item;
    bit equal;
    if (lv_lanes[0] inside {false_values}) begin
      if (false_tries.exists(lv_lanes[0]))
        false_tries[lv_lanes[0]]++;
      else
        false_tries[lv_lanes[0]] = 1;
      if (crc_err !== 1'b1)
        fail($sformatf("false lv packet with header %h has lv_crc_err %b", lv_lanes[0], crc_err));
      if (lane_log_on) begin
        latency = lv_latency(1);
        if (latency > false_latency_max)
          false_latency_max = latency;
      end
      return;
    end
    id = lv_lanes.size() > 1 ? int'(lv_lanes[1][15:0]) : -1;
    if (!packets.exists(id)) begin
      fail($sformatf("lv packet with header %h was never sent", lv_lanes[0]));
      return;
    end
    item = packets[id];
    equal = lv_lanes.size() == item.lanes.size();
    for (int j = 0; j < lv_lanes.size() && equal; j++)
      if (lv_lanes[j] !== item.lanes[j])
        equal = 0;
    if (!equal) begin
      fail($sformatf("lv packet %0d (%0d lanes) differs from the packet sent (%0d lanes)", id, lv_lanes.size(),
                     item.lanes.size()));
      return;
    end
    if (crc_err !== item.bad)
      fail($sformatf("lv packet %0d has lv_crc_err %b, its CRC lane is %s", id, crc_err, item.bad ? "bad" : "good"));
    if (item.seq <= lv_last_seq)
      fail($sformatf("lv packet %0d arrived after packet %0d, which the link carried later", id, lv_last_seq));
    lv_last_seq = item.seq;
    lv_seen[id] = 1;
    if (lane_log_on) begin
      latency = lv_latency(0);
      if (latency > latency_max)
        latency_max = latency;
    end
  endfunction

  // Outputs are sampled in the middle of the cycle, so that they are the
  // values that the next rising edge takes.
  always @(negedge rx_clk) begin
    if (rx_rst_n === 1'b1 && lv_valid === 1'b1 && lv_ready) begin
      if (lv_sop === 1'b1) begin
        if (lv_open)
          fail("lv packet without lv_eop");
        lv_open = 1;
        lv_lanes.delete();
        lv_lane_edge.delete();
      end
      if (!lv_open) begin
        fail("lv word outside a packet");
      end else begin
        lv_tail_start = lv_lanes.size();
        for (int k = 0; k < 4; k++)
          if (lv_keep[k]) begin
            lv_lanes.push_back(lv_data[32*k +: 32]);
            lv_lane_edge.push_back(rx_count);
          end
        if (lv_eop === 1'b1) begin
          lv_open = 0;
          lv_packet_done(lv_crc_err);
        end
      end
    end
  end

  // LINE GRID
  // Line 0 starts with the first ds word after a tx reset. Each line takes the
  // settings that tx holds at its start. The line-length control may move a
  // line by one cycle only after a line in which a video packet left, and
  // each such line widens the tolerance of the grid by one cycle.
  bit grid_wanted = 1;
  bit grid_on = 0;
  int line_number = 0;
  longint line_start = 0;
  longint next_start = 0;
  settings_t line_settings;
  int line_offset [4];
  int line_length [4];
  bit line_sent [4];
  bit line_video = 0;
  int tolerance = 0;
  int model_underflows = 0;
  bit grid_ambiguous = 0;
  int ds_line [int];                       // line in which each ds packet started

  function automatic void open_line();
    bit ambiguous;
    int offset;
    line_settings = settings_at($realtime, ambiguous);
    if (ambiguous && !grid_ambiguous) begin
      grid_ambiguous = 1;
      fail($sformatf("bench timing: a settings write may land at the start of line %0d", line_number));
    end
    offset = 0;
    for (int s = 0; s < 4; s++) begin
      line_offset[s] = offset;
      line_length[s] = line_settings.slot[s];
      if (offset + line_length[s] > line_settings.h_total)
        line_length[s] = offset < line_settings.h_total ? line_settings.h_total - offset : 0;
      offset += line_settings.slot[s];
      line_sent[s] = 0;
    end
    line_video = 0;
    next_start = line_start + line_settings.h_total;
  endfunction

  function automatic void close_line();
    for (int s = 0; s < 4; s++)
      if (line_length[s] > 0 && s != line_settings.local_stream && !line_sent[s])
        model_underflows++;
    if (line_video && (line_settings.lat_lo > 0 || line_settings.lat_hi < 4095))
      tolerance++;
  endfunction

  function automatic void grid_start();
    grid_on = 1;
    line_number = 0;
    line_start = tx_count;
    tolerance = 0;
    open_line();
  endfunction

  function automatic void grid_step();
    if (grid_on && tx_count == next_start) begin
      close_line();
      line_number++;
      line_start = tx_count;
      open_line();
    end
  endfunction

  function automatic void grid_packet(input int id, input int stream, input int words, input bit video);
    int position;
    bit placed;
    position = int'(tx_count - line_start);
    placed = 0;
    for (int d = -tolerance; d <= tolerance && !placed; d++)
      if (line_length[stream] > 0 && position + d >= line_offset[stream]
          && position + d + words <= line_offset[stream] + line_length[stream])
        placed = 1;
    if (!placed)
      fail($sformatf("ds packet %0d of stream %0d (%0d words) starts at cycle %0d of line %0d, outside its slot %0d..%0d (H_TOTAL %0d)",
                     id, stream, words, position, line_number, line_offset[stream],
                     line_offset[stream] + line_length[stream] - 1, line_settings.h_total));
    line_sent[stream] = 1;
    ds_line[id] = line_number;
    if (video)
      line_video = 1;
  endfunction

  // DOWNSTREAM MONITOR
  bit ds_running = 0;
  real ds_first_time = 0.0;
  bit ds_open = 0;
  logic [31:0] ds_lanes [$];
  int ds_need = 0;
  longint ds_start = 0;
  bit ds_seen [int];
  int ds_last_seq [4] = '{0, 0, 0, 0};
  int ds_packets = 0;

  function automatic void ds_packet_done();
    int id;
    int stream;
    link_packet item;
    logic [31:0] crc;
    bit equal;
    stream = int'(ds_lanes[0][13:12]);
    crc = 32'hFFFF_FFFF;
    for (int j = 0; j < ds_lanes.size() - 1; j++)
      crc = crc32_lane(crc, ds_lanes[j]);
    if (ds_lanes[ds_lanes.size() - 1] !== crc)
      fail($sformatf("ds packet with header %h ends with CRC lane %h, expected %h", ds_lanes[0],
                     ds_lanes[ds_lanes.size() - 1], crc));
    id = int'(ds_lanes[1][15:0]);
    if (!packets.exists(id)) begin
      fail($sformatf("ds packet with header %h, lane 1 %h, was never sent", ds_lanes[0], ds_lanes[1]));
      return;
    end
    item = packets[id];
    equal = ds_lanes.size() == item.lanes.size();
    for (int j = 0; j < ds_lanes.size() && equal; j++)
      if (ds_lanes[j] !== item.lanes[j])
        equal = 0;
    if (!equal) begin
      fail($sformatf("ds packet %0d of stream %0d differs from the packet sent", id, stream));
      return;
    end
    if (item.bad)
      fail($sformatf("ds packet %0d left with the bad CRC that it arrived with", id));
    if (item.seq <= ds_last_seq[stream])
      fail($sformatf("ds packet %0d of stream %0d left after packet %0d of the same stream, which the link carried later",
                     id, stream, ds_last_seq[stream]));
    else
      ds_last_seq[stream] = item.seq;
    if (verbose)
      $display("[%.1f ns] ds packet %0d stream %0d sof %0d ctrl %0d at cycle %0d of line %0d", $realtime, id, stream,
               item.sof, item.ctrl, int'(ds_start - line_start), line_number);
    ds_seen[id] = 1;
    ds_packets++;
  endfunction

  always @(negedge tx_clk) begin
    if (tx_rst_n !== 1'b1) begin
      ds_running = 0;
      ds_open = 0;
      grid_on = 0;
    end else if (ds_valid === 1'b1) begin
      if (!ds_running) begin
        ds_running = 1;
        ds_first_time = $realtime;
        if (grid_wanted)
          grid_start();
      end else begin
        grid_step();
      end
      if (!ds_open && ds_data != '0) begin
        if (!is_header(ds_data[31:0])) begin
          fail($sformatf("ds word %h is neither idle nor a packet start", ds_data));
        end else begin
          ds_open = 1;
          ds_lanes.delete();
          ds_need = int'(ds_data[11:0]) + 2;
          ds_start = tx_count;
          if (grid_on)
            grid_packet(int'(ds_data[47:32]), int'(ds_data[13:12]), words_of(int'(ds_data[11:0])), !ds_data[14]);
        end
      end
      if (ds_open) begin
        for (int k = 0; k < 4; k++) begin
          if (ds_lanes.size() < ds_need)
            ds_lanes.push_back(ds_data[32*k +: 32]);
          else if (ds_data[32*k +: 32] != 32'h0)
            fail($sformatf("ds lane %0d after a CRC lane is not idle", k));
        end
        if (ds_lanes.size() == ds_need) begin
          ds_open = 0;
          ds_packet_done();
        end
      end
    end else if (ds_running) begin
      fail("ds_valid low while tx runs");
      ds_running = 0;
    end
  end

  // BACK-CHANNEL MONITOR
  logic [39:0] bco_taken [$];

  always @(negedge rx_clk)
    if (rx_rst_n === 1'b1 && bco_valid === 1'b1 && bco_ready)
      bco_taken.push_back(bco_data);

  // START
  // The ring leaves reset first and takes the case's settings while rx and tx
  // are still held, so line 0 already runs on them.
  task automatic start(input int address_count, input int addresses [16], input logic [31:0] values [16]);
    regs_reset();
    #100.0;
    ring_rst_n = 1;
    repeat (6) @(posedge ring_clk);
    for (int i = 0; i < address_count; i++)
      ring_write(addresses[i], values[i]);
    #(LOAD_NS);
    tx_rst_n = 1;
    #17.3;
    rx_rst_n = 1;
    link_on = 1;
    wait_ds();
  endtask

  task automatic wait_ds();
    for (int i = 0; i < 4000 && !ds_running; i++)
      @(posedge tx_clk);
    if (!ds_running)
      fail("ds_valid did not rise after the release of tx");
  endtask

  task automatic configure(input int local_stream, input logic [7:0] buf_map, input int h_total, input int slot,
                           input int lat_lo, input int lat_hi);
    int addresses [16];
    logic [31:0] values [16];
    addresses[0] = 1;
    values[0] = local_stream;
    addresses[1] = 2;
    values[1] = buf_map;
    addresses[2] = 3;
    values[2] = h_total;
    for (int s = 0; s < 4; s++) begin
      addresses[3 + s] = 4 + s;
      values[3 + s] = slot;
    end
    addresses[7] = 8;
    values[7] = {4'h0, 12'(lat_hi), 4'h0, 12'(lat_lo)};
    start(8, addresses, values);
  endtask

  task automatic start_default();
    int addresses [16];
    logic [31:0] values [16];
    start(0, addresses, values);
  endtask

  // Time of cycle `position` of line `line` on the grid anchored at the first ds word.
  function automatic real line_time(input int line, input int position, input int h_total);
    return ds_first_time + (line * h_total + position) * tx_period;
  endfunction

  task automatic wait_until(input real t);
    while ($realtime < t)
      @(posedge rx_clk);
  endtask

  // Pseudo-random numbers of a fixed sequence
  logic [31:0] prng = 32'h2545_F491;

  function automatic int pick(input int low, input int high);
    prng ^= prng << 13;
    prng ^= prng >> 17;
    prng ^= prng << 5;
    return low + int'(prng % (high - low + 1));
  endfunction

  function automatic int missing_on_ds(input int ids [$], output int first);
    int count;
    count = 0;
    first = -1;
    foreach (ids[i])
      if (!ds_seen.exists(ids[i])) begin
        if (first < 0)
          first = ids[i];
        count++;
      end
    return count;
  endfunction

  // Waits until every packet named has left on ds, or the limit has passed.
  task automatic drain_ds(input int ids [$], input int limit_cycles);
    int first;
    for (int i = 0; i < limit_cycles && missing_on_ds(ids, first) > 0; i++)
      @(posedge tx_clk);
    repeat (200) @(posedge tx_clk);
  endtask

  task automatic read_drops(output int drops);
    logic [31:0] value;
    ring_read(8'h11, value);
    drops = int'(value[15:0]);
  endtask

  // LINE-LENGTH WINDOW
  // Default settings. Every 1500 rx_clk cycles the upstream sends one
  // 1920-pixel line of each stream, each from lane 0 at the start of its own
  // 370-word slot, with SOF on every eighth line. Its line period starts
  // `phase` rx_clk cycles after ds_valid first rises (+phase). Each stream may
  // lose `settle_loss` lines in the first `settle` line periods and none after.
  //
  // line_window: both clocks at one rate, phase 100, so the first wait is
  // about 1025 cycles, and the specification's settling bound for such a wait
  // is 110 lost lines within 220 line periods.
  //
  // line_offset: tx_clk 345 ppm slower than rx_clk (8.698 ns against 8.695
  // ns), which raises the wait by 0.52 cycles a line period, and phase 1454,
  // so the first wait is about 1171 cycles. The specification's settling
  // time for an offset of e cycles a line is (W0 - 915) / (1 - e) line
  // periods, about 530 here, in which every second line is lost; the case
  // allows 280 lost lines within 560 line periods.
  task automatic case_line_window(input int phase, input int periods, input int settle, input int settle_loss);
    int ids [4][$];
    real first;
    grid_wanted = 0;
    void'($value$plusargs("settle_lines=%d", settle));
    void'($value$plusargs("settle_loss=%d", settle_loss));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("periods=%d", periods));
    start_default();
    first = ds_first_time + phase * rx_period;
    for (int line = 0; line < periods; line++)
      for (int s = 0; s < 4; s++) begin
        int id;
        id = make_packet(s, 1440, line % 8 == 0);
        ids[s].push_back(id);
        push_until(first + (line * 1500 + s * 370) * rx_period);
        push_packet(id, 1);
      end
    wait_link();
    repeat (3 * 1500) @(posedge tx_clk);

    for (int s = 1; s < 4; s++) begin
      int lost_before;
      int lost_after;
      int first_lost;
      lost_before = 0;
      lost_after = 0;
      first_lost = -1;
      for (int line = 0; line < periods; line++)
        if (!ds_seen.exists(ids[s][line])) begin
          if (line < settle) begin
            lost_before++;
          end else begin
            lost_after++;
            if (first_lost < 0)
              first_lost = line;
          end
        end
      $display("stream %0d: %0d of %0d lines lost in the first %0d line periods, %0d of %0d after them", s,
               lost_before, settle, settle, lost_after, periods - settle);
      if (lost_after > 0)
        fail($sformatf("stream %0d lost %0d of its %0d lines after line period %0d, the first in period %0d", s,
                       lost_after, periods - settle, settle, first_lost));
      if (lost_before > settle_loss)
        fail($sformatf("stream %0d lost %0d lines while the control settled, more than %0d", s, lost_before,
                       settle_loss));
    end
  endtask

  // SHARED BUFFER
  // Streams 1 and 2 share buffer 1. Eight LEN 9 packets alternate between
  // them, the first of each with SOF, into the empty buffer with fwd_valid
  // high throughout. unaligned: back to back from lane 0 of one word, which
  // breaks the rule for a shared buffer; aligned: each from lane 0 of a word.
  task automatic case_shared_buffer(input bit aligned);
    int ids [$];
    int drops_before;
    int drops_after;
    int left;
    int first;
    configure(0, 8'h97, 420, 100, 100, 1400);
    read_drops(drops_before);
    wait_until(line_time(3, 0, 420));
    push_align();
    for (int n = 0; n < 8; n++) begin
      int id;
      id = make_packet(1 + n % 2, 9, n < 2);
      ids.push_back(id);
      push_packet(id, aligned);
    end
    wait_link();
    drain_ds(ids, 20 * 420);
    read_drops(drops_after);
    left = 8 - missing_on_ds(ids, first);
    $display("%0d of 8 packets left on ds, RX_DROPS grew by %0d", left, drops_after - drops_before);
    if (aligned) begin
      if (left != 8)
        fail($sformatf("%0d of 8 packets left on ds, packet %0d never did", left, first));
      if (drops_after != drops_before)
        fail($sformatf("RX_DROPS grew by %0d", drops_after - drops_before));
    end else if (left + drops_after - drops_before != 8) begin
      fail($sformatf("%0d of 8 packets left on ds and RX_DROPS grew by %0d: %0d packets neither left nor counted",
                     left, drops_after - drops_before, 8 - left - (drops_after - drops_before)));
    end
  endtask

  // ROUTING CHANGE INTO A SHARED BUFFER
  // Streams 1 and 2 in buffers 0 and 1, then stream 2 moves into buffer 0 at
  // its next SOF while both streams keep sending back to back, each packet
  // from lane 0 of a word.
  task automatic case_route_share();
    int ids [$];
    int drops_before;
    int drops_after;
    int missing;
    int first;
    configure(0, 8'h93, 420, 100, 100, 1400);
    read_drops(drops_before);
    wait_until(line_time(2, 0, 420));
    for (int n = 0; n < 24; n++) begin
      int id;
      id = make_packet(1 + n % 2, pick(6, 14), n < 2);
      ids.push_back(id);
      push_packet(id, 1);
    end
    wait_link();
    ring_write(8'h02, 8'h83);
    #(LOAD_NS);
    for (int n = 0; n < 24; n++) begin
      int id;
      id = make_packet(n % 2 == 0 ? 2 : 1, pick(6, 14), n == 0);
      ids.push_back(id);
      push_packet(id, 1);
    end
    wait_link();
    drain_ds(ids, 40 * 420);
    read_drops(drops_after);
    missing = missing_on_ds(ids, first);
    $display("%0d of %0d packets left on ds, RX_DROPS grew by %0d", ids.size() - missing, ids.size(),
             drops_after - drops_before);
    if (missing > 0)
      fail($sformatf("%0d of %0d packets never left on ds, the first packet %0d", missing, ids.size(), first));
    if (drops_after != drops_before)
      fail($sformatf("RX_DROPS grew by %0d", drops_after - drops_before));
  endtask

  // ORDER AFTER A ROUTING CHANGE
  // Backlogs of stream 1 in buffer 0 and stream 2 in buffer 1, then the two
  // swap buffers. Buffer 0 then holds stream 2's SOF packet ahead of a stream
  // 1 packet of the old frame, and buffer 1 holds stream 1's new frame behind
  // stream 2's backlog.
  task automatic case_route_order();
    int ids [$];
    int drops_before;
    int drops_after;
    int missing;
    int first;
    int count;
    configure(0, 8'h93, 116, 24, 0, 4095);
    read_drops(drops_before);
    wait_until(line_time(3, 0, 116));
    count = 28;
    for (int n = 0; n < 2 * count + 2; n++) begin
      int id;
      id = make_packet(1 + n % 2, pick(8, 14), n < 2);
      ids.push_back(id);
      push_packet(id, n == 0);
    end
    for (int n = 0; n < 8; n++) begin
      int id;
      id = make_packet(2, pick(8, 14));
      ids.push_back(id);
      push_packet(id);
    end
    wait_link();
    ring_write(8'h02, 8'h87);
    #(LOAD_NS);

    // buffer 0 is shared from here on, so each packet starts in lane 0
    begin
      int id;
      id = make_packet(2, 10, 1);
      ids.push_back(id);
      push_packet(id, 1);
      id = make_packet(1, 11);
      ids.push_back(id);
      push_packet(id, 1);
      id = make_packet(1, 12, 1);
      ids.push_back(id);
      push_packet(id, 1);
      for (int n = 0; n < 6; n++) begin
        id = make_packet(n % 2 == 0 ? 2 : 1, pick(8, 14));
        ids.push_back(id);
        push_packet(id, 1);
      end
    end
    wait_link();
    drain_ds(ids, 60 * 116);
    read_drops(drops_after);
    missing = missing_on_ds(ids, first);
    $display("%0d of %0d packets left on ds, RX_DROPS grew by %0d", ids.size() - missing, ids.size(),
             drops_after - drops_before);
    if (missing > 0)
      fail($sformatf("%0d of %0d packets never left on ds, the first packet %0d", missing, ids.size(), first));
    if (drops_after != drops_before)
      fail($sformatf("RX_DROPS grew by %0d", drops_after - drops_before));
  endtask

  // ORDER BEHIND ANOTHER STREAM
  // Streams 2 and 3 share buffer 2, H_TOTAL 200 and slots of 48 words. A lead
  // of stream 3 packets (16 rows each) leaves first. Then stream 3 moves to
  // buffer 0, and buffer 2 takes three stream 2 packets of 38 rows, one a
  // line, and the last old packet of stream 3 behind them. The new frame of
  // stream 3 in buffer 0 must wait for that packet, while stream 3's slots
  // find a stream 2 packet at the head of buffer 2.
  task automatic order_round(input int lead, inout int ids [$], input logic [7:0] shared = 8'hAF,
                             input logic [7:0] moved = 8'h2F);
    int id;
    ring_write(8'h02, shared);
    #(LOAD_NS);
    for (int n = 0; n < lead; n++) begin
      id = make_packet(3, 60, n == 0);
      ids.push_back(id);
      push_packet(id, 1);
    end
    id = make_packet(2, 60, 1);
    ids.push_back(id);
    push_packet(id, 1);
    wait_link();
    drain_ds(ids, 20 * 200);
    ring_write(8'h02, moved);
    #(LOAD_NS);
    for (int n = 0; n < 3; n++) begin
      id = make_packet(2, 150);
      ids.push_back(id);
      push_packet(id, 1);
    end
    for (int n = 0; n < 4; n++) begin
      id = make_packet(3, 60, n == 1);
      ids.push_back(id);
      push_packet(id, 1);
    end
    wait_link();
    drain_ds(ids, 20 * 200);
  endtask

  task automatic expect_all_left(input string part, input int ids [$], input int drops_before);
    int drops_after;
    int missing;
    int first;
    read_drops(drops_after);
    missing = missing_on_ds(ids, first);
    $display("%s: %0d of %0d packets left on ds, RX_DROPS grew by %0d", part, ids.size() - missing, ids.size(),
             drops_after - drops_before);
    if (missing > 0)
      fail($sformatf("%s: %0d of %0d packets never left on ds, the first packet %0d", part, missing, ids.size(),
                     first));
    if (drops_after != drops_before)
      fail($sformatf("%s: RX_DROPS grew by %0d", part, drops_after - drops_before));
  endtask

  // Ten lead packets put the commit end of buffer 2 in the stamp at 306 rows.
  task automatic case_route_order_far();
    int ids [$];
    int drops;
    configure(0, 8'hAF, 200, 48, 0, 4095);
    read_drops(drops);
    order_round(10, ids);
    expect_all_left("commit end past 256 rows", ids, drops);
  endtask

  // The same move from buffer 1 (BUF_MAP 0x5F, then 0x1F) with two lead
  // packets, so the stamp holds buffer 1's commit end at 178 rows, with bit 7
  // set.
  task automatic case_route_order_buffer1();
    int ids [$];
    int drops;
    configure(0, 8'h5F, 200, 48, 0, 4095);
    read_drops(drops);
    order_round(2, ids, 8'h5F, 8'h1F);
    expect_all_left("from buffer 1 at 178 rows", ids, drops);
  endtask

  // The same move with two lead packets before and after an rx reset, so the
  // buffers close after packets have passed through buffers 0 and 2.
  task automatic case_route_order_reset();
    int ids [$];
    int drops;
    configure(0, 8'hAF, 200, 48, 0, 4095);
    read_drops(drops);
    order_round(2, ids);
    expect_all_left("before the rx reset", ids, drops);
    @(posedge rx_clk);
    rx_rst_n = 0;
    repeat (20) @(posedge rx_clk);
    rx_rst_n = 1;
    #(2.0 * LOAD_NS);
    ids.delete();
    read_drops(drops);
    order_round(2, ids);
    expect_all_left("after the rx reset", ids, drops);
  endtask

  // The rx reset comes while buffer 0 holds stream 1 packets that were
  // counted before buffer 2 passed 512 rows, and the move after it must wait
  // again. With slots of 8 words for stream 1 in buffer 0 and 100 for stream
  // 3 in buffer 2, buffer 0 sends one packet a line and buffer 2 one of 98
  // rows. The reset asserts in the idle end of a line, so that no packet is cut.
  task automatic case_route_order_sweep();
    int addresses [16];
    logic [31:0] values [16];
    int slots [4] = '{8, 8, 48, 100};
    int waiting [$];
    int passed [$];
    int ids [$];
    int drops;
    int missing;
    int first;
    addresses[0] = 1;
    values[0] = 0;
    addresses[1] = 2;
    values[1] = 8'h93;
    addresses[2] = 3;
    values[2] = 200;
    for (int s = 0; s < 4; s++) begin
      addresses[3 + s] = 4 + s;
      values[3 + s] = slots[s];
    end
    addresses[7] = 8;
    values[7] = {4'h0, 12'd4095, 4'h0, 12'd0};
    start(8, addresses, values);

    push_until(line_time(2, 20, 200));
    for (int n = 0; n < 20; n++) begin
      int id;
      id = make_packet(1, 26, n == 0);
      waiting.push_back(id);
      push_packet(id);
    end
    for (int line = 2; line < 10; line++) begin
      int id;
      id = make_packet(3, 390, line == 2);
      passed.push_back(id);
      if (line > 2)
        push_until(line_time(line, 20, 200));
      push_packet(id, 1);
    end
    wait_until(line_time(12, 175, 200));

    // sweep done, buffer 0 still backed up
    missing = missing_on_ds(passed, first);
    if (missing > 0)
      fail($sformatf("bench: %0d of 8 stream 3 packets had not left before the rx reset, the first packet %0d", missing,
                     first));
    missing = missing_on_ds(waiting, first);
    $display("%0d of %0d stream 1 packets still waiting at the rx reset", missing, waiting.size());
    if (missing < 4)
      fail($sformatf("bench: only %0d stream 1 packets still waiting at the rx reset", missing));

    rx_rst_n = 0;
    repeat (20) @(posedge rx_clk);
    rx_rst_n = 1;
    #(2.0 * LOAD_NS);
    read_drops(drops);
    order_round(2, ids);
    expect_all_left("after the rx reset", ids, drops);
  endtask

  // NO WAIT IN THE OWN BUFFER
  // Stream 2 stays in buffer 0 and stream 3 in buffer 2, H_TOTAL 200 and
  // slots of 48 words. Eight stream 3 packets of 38 rows give buffer 2 a
  // backlog that leaves one a line. One stream 2 packet a line is sent at the
  // line start, 96 cycles ahead of slot 2 and one rx_clk cycle later on every
  // other line, and each must leave in the slot of its own line.
  task automatic case_own_buffer();
    int ids [$];
    int lines [int];
    int drops;
    configure(0, 8'h8F, 200, 48, 0, 4095);
    read_drops(drops);
    push_until(line_time(2, 0, 200));
    for (int n = 0; n < 8; n++) begin
      int id;
      id = make_packet(3, 150, n == 0);
      ids.push_back(id);
      push_packet(id, 1);
    end
    for (int line = 4; line < 12; line++) begin
      int id;
      id = make_packet(2, 60, line == 4);
      ids.push_back(id);
      lines[id] = line;
      push_until(line_time(line, 0, 200) + (line % 2) * rx_period);
      push_packet(id, 1);
    end
    wait_link();
    drain_ds(ids, 20 * 200);
    expect_all_left("own buffer", ids, drops);
    foreach (lines[id])
      if (!ds_line.exists(id) || ds_line[id] != lines[id])
        fail($sformatf("stream 2 packet %0d, committed before slot 2 of line %0d, left in line %0d", id, lines[id],
                       ds_line.exists(id) ? ds_line[id] : -1));
  endtask

  // REJECT LIST
  // The link carries the local stream only. Per frame: a SOF line, three good
  // lines, `damaged_lines` lines with a damaged CRC lane, ten good lines, and
  // eight idle words. reject_list (two damaged lines) and reject_damaged
  // (three) send stream 2 with LEN 52 and eight idle words after every line.
  task automatic case_reject_list(input int damaged_lines, input int local_stream = 2, input int length = 52,
                                  input int line_gap = 32);
    int last_line;
    int good_after [$];
    int good_all [$];
    int damaged [$];
    string place [int];
    int delivered_after;
    int delivered;
    int first_lost;
    void'($value$plusargs("line_len=%d", length));
    configure(local_stream, 8'hFF, 1500, 370, 100, 1400);
    repeat (200) @(posedge rx_clk);

    last_line = 13 + damaged_lines;
    push_align();
    for (int frame = 0; frame < 4; frame++)
      for (int line = 0; line <= last_line; line++) begin
        int id;
        bit bad;
        bad = line >= 4 && line < 4 + damaged_lines;
        id = make_packet(local_stream, length, line == 0, 0, bad);
        place[id] = $sformatf("line %0d of frame %0d", line, frame);
        if (bad)
          damaged.push_back(id);
        else
          good_all.push_back(id);
        if (line >= 4 + damaged_lines)
          good_after.push_back(id);
        push_packet(id);
        push_idle(line == last_line ? 32 : line_gap);
      end
    wait_link();
    repeat (100) @(posedge rx_clk);

    delivered = 0;
    first_lost = -1;
    foreach (good_all[i]) begin
      delivered += lv_seen.exists(good_all[i]);
      if (first_lost < 0 && !lv_seen.exists(good_all[i]))
        first_lost = good_all[i];
    end
    delivered_after = 0;
    foreach (good_after[i])
      delivered_after += lv_seen.exists(good_after[i]);
    $display("good lines on lv: %0d of %0d, of them %0d of %0d after the damaged lines", delivered, good_all.size(),
             delivered_after, good_after.size());
    if (delivered != good_all.size())
      fail($sformatf("%0d of %0d good lines reached lv, %0d of the %0d after the damaged lines, the first lost %s",
                     delivered, good_all.size(), delivered_after, good_after.size(), place[first_lost]));
    if (ds_packets > 0)
      fail($sformatf("%0d packets left on ds with every buffer set to none", ds_packets));
  endtask

  // BACK-TO-BACK LINES
  // The reject list's frames on stream 0 with LEN 42, every line in lane 0
  // straight after the CRC lane of the line before, as a sender with a
  // backlog sends them. Only each frame's first damaged line counts a CRC
  // error, because the others are placed while hunting.
  task automatic case_reject_back_to_back(input int damaged_lines);
    follow_in_lane0 = 1;
    case_reject_list(damaged_lines, 0, 42, 0);
    expect_rx_status("back to back", 4);
  endtask

  // REJECT LIST RULES
  // Local stream 2 only, every buffer set to none. Each packet starts in lane
  // 0 after eight idle words, and a header value is set by its LEN (and SOF).
  // A packet with a bad CRC followed straight by fill lanes ends at a broken
  // boundary, one followed by idle lanes at a kept one.
  int rule_stream = 2;

  function automatic int rule_packet(input int length, input bit bad, input bit sof = 0,
                                     input bit broken = 0);
    int id;
    id = make_packet(rule_stream, length, sof, 0, bad);
    push_idle(32);
    push_align();
    push_packet(id);
    if (broken)
      push_fill(8);
    return id;
  endfunction

  task automatic expect_lv(input string part, input int id, input bit wanted, input string reason);
    string kind;
    string verb;
    kind = packets[id].sof ? "SOF, " : "";
    verb = wanted ? "did not reach" : "reached";
    if (lv_seen.exists(id) != wanted)
      fail($sformatf("%s: packet %0d (%sLEN %0d) %s lv %s", part, id, kind, packets[id].length, verb, reason));
  endtask

  task automatic expect_rx_status(input string part, input int crc_errors);
    logic [31:0] value;
    repeat (300) @(posedge rx_clk);
    ring_read(8'h10, value);
    $display("%s: RX_STATUS %0d CRC errors, %0d header errors", part, value[15:0], value[31:16]);
    if (value[15:0] != 16'(crc_errors) || value[31:16] != 16'h0)
      fail($sformatf("%s: RX_STATUS counts %0d CRC errors and %0d header errors, expected %0d and 0", part,
                     value[15:0], value[31:16], crc_errors));
  endtask

  task automatic case_reject_rules();
    int id;
    int copy;
    int cleared;
    int tried [$];
    configure(rule_stream, 8'hFF, 1500, 370, 100, 1400);
    repeat (200) @(posedge rx_clk);

    // after a lock: LEN 5 and 9 listed, a lock, then LEN 13 listed, so the
    // cleared LEN 5 entry is third in the list. LEN 5 then fails again at a
    // broken boundary and must be listed afresh.
    void'(rule_packet(8, 0, 1));
    void'(rule_packet(8, 1));
    tried.push_back(rule_packet(5, 1, 0, 1));
    tried.push_back(rule_packet(9, 1, 0, 1));
    id = rule_packet(8, 0);
    void'(rule_packet(8, 1));
    tried.push_back(rule_packet(13, 1, 0, 1));
    tried.push_back(rule_packet(5, 1, 0, 1));
    copy = rule_packet(5, 0);
    cleared = rule_packet(9, 0);
    wait_link();
    repeat (50) @(posedge rx_clk);
    foreach (tried[i])
      expect_lv("after a lock", tried[i], 1, "with its value not listed since the lock");
    expect_lv("after a lock", id, 1, "so the lock was not taken");
    expect_lv("after a lock", copy, 0, "after its value, cleared by the lock, failed again at a broken boundary");
    expect_lv("after a lock", cleared, 1, "with its value listed only before the lock");

    // CRC lane 3: LEN 7 fails with idle lanes after it, LEN 6 fails with its
    // CRC lane in lane 3 and fill in the next lane 0, which lists it, and LEN
    // 7 then fails again with idle lanes after it, which lists nothing
    tried.delete();
    void'(rule_packet(8, 1));
    tried.push_back(rule_packet(7, 1));
    tried.push_back(rule_packet(6, 1, 0, 1));
    copy = rule_packet(6, 0);
    tried.push_back(rule_packet(7, 1));
    id = rule_packet(7, 0);
    wait_link();
    repeat (50) @(posedge rx_clk);
    foreach (tried[i])
      expect_lv("CRC lane 3", tried[i], 1, "with its value not yet listed");
    expect_lv("CRC lane 3", copy, 0, "after the same value failed at a broken boundary from CRC lane 3");
    expect_lv("CRC lane 3", id, 1, "after its value failed twice, each time followed by idle lanes");
    id = rule_packet(10, 0);
    wait_link();
    repeat (50) @(posedge rx_clk);
    expect_lv("CRC lane 3", id, 1, "with its value never listed");

    // rx reset: a SOF value fails before an rx reset, and after the reset it
    // fails once more ahead of its good copy, both times followed by idle
    // lanes
    void'(rule_packet(8, 1));
    void'(rule_packet(11, 1, 1));
    wait_link();
    expect_rx_status("before the rx reset", 4);
    @(posedge rx_clk);
    rx_rst_n = 0;
    repeat (20) @(posedge rx_clk);
    rx_rst_n = 1;
    #(2.0 * LOAD_NS);
    void'(rule_packet(11, 1, 1));
    copy = rule_packet(11, 0, 1);
    wait_link();
    repeat (50) @(posedge rx_clk);
    expect_lv("rx reset", copy, 1, "after one failure of its value since the rx reset");
    expect_rx_status("after the rx reset", 0);
    if (ds_packets > 0)
      fail($sformatf("%0d packets left on ds with every buffer set to none", ds_packets));
  endtask

  // CRC LANE IN LANE 0
  // Hunted failures whose CRC lane is lane 0, so that only lane 1 is the lane
  // after it: LEN 7 with idle in lanes 1 and 2 and fill in lane 3, then LEN
  // 11 with fill in lane 1 and idle in lanes 2 and 3. Each is followed by a
  // good copy of its value.
  function automatic int lane0_packet(input int length, input bit fill_next);
    int id;
    id = make_packet(rule_stream, length, 0, 0, 1);
    push_idle(32);
    push_align();
    push_packet(id);
    if (fill_next) begin
      push_fill(1);
      push_idle(2);
    end else begin
      push_idle(2);
      push_fill(1);
    end
    return id;
  endfunction

  task automatic case_reject_lane0();
    int kept;
    int listed;
    int id;
    configure(rule_stream, 8'hFF, 1500, 370, 100, 1400);
    repeat (200) @(posedge rx_clk);
    void'(rule_packet(8, 0, 1));
    void'(rule_packet(8, 1));
    void'(lane0_packet(7, 0));
    kept = rule_packet(7, 0);
    void'(rule_packet(8, 1));
    void'(lane0_packet(11, 1));
    listed = rule_packet(11, 0);
    id = rule_packet(9, 0);
    wait_link();
    repeat (50) @(posedge rx_clk);
    expect_lv("CRC lane 0", kept, 1, "after its value failed with an idle lane after the CRC lane");
    expect_lv("CRC lane 0", listed, 0, "after its value failed with fill after the CRC lane");
    expect_lv("CRC lane 0", id, 1, "with its value never listed");
  endtask

  // ALTERNATING FALSE HEADERS
  // Local stream 3, streams 0 and 1 to buffers 0 and 1, stream 2 to none,
  // fwd_valid high throughout. After every stream has opened, a stream-0
  // packet that lost three payload lanes on the link fails its CRC while
  // locked and ends inside the next packet, a stream-1 video packet of 64
  // payload lanes that alternate between two valid stream-3 headers, LEN 7
  // and LEN 3 (a flat picture). Its lanes start false packets of the local
  // stream while the tracker hunts. Ordinary packets of all four streams
  // follow, a stream-3 packet first. A false value fails once and is listed,
  // since a header follows it, and can be tried again only by packets that
  // start within the 19 lanes after that CRC lane, before the list takes
  // effect (specification, Parser). Lanes of a false packet must be on
  // lv_data after edge n + 8, and every lane of a true local packet after
  // edge n + 7 (interface notes, Local video output). +lost=N moves the
  // false packets against the word (3 by default), +picture=N sets the
  // picture's payload lanes (64). reject_alternate_short runs a picture of 28
  // lanes with one lane lost, where the last false packet ends in the word of
  // the first true local header after the picture.
  task automatic case_reject_alternate(input int lost_default = 3, input int picture_default = 64);
    logic [31:0] value_a;
    logic [31:0] value_b;
    int cut;
    int lost;
    int picture;
    int picture_lanes;
    int after [$];
    int delivered;
    int tries;
    configure(3, 8'hF4, 1500, 370, 100, 800);
    repeat (200) @(posedge rx_clk);
    value_a = header(1, 0, 0, 2'd3, 12'd7);
    value_b = header(1, 0, 0, 2'd3, 12'd3);
    $display("false header values %h (LEN 7) and %h (LEN 3)", value_a, value_b);
    false_values = '{value_a, value_b};
    lane_log_on = 1;
    for (int s = 0; s < 4; s++)
      push_packet(make_packet(s, 20, 1));
    for (int n = 0; n < 8; n++)
      push_packet(make_packet(n % 4, 10 + n));
    lost = lost_default;
    void'($value$plusargs("lost=%d", lost));
    cut = make_packet(0, 24);
    for (int j = 0; j < lost; j++)
      packets[cut].lanes.delete(1);
    packets[cut].bad = 1;
    picture_lanes = picture_default;
    void'($value$plusargs("picture=%d", picture_lanes));
    picture = make_packet(1, picture_lanes);
    begin
      logic [31:0] crc;
      crc = crc32_lane(32'hFFFF_FFFF, packets[picture].lanes[0]);
      for (int j = 1; j <= picture_lanes; j++) begin
        packets[picture].lanes[j] = j % 2 == 1 ? value_a : value_b;
        crc = crc32_lane(crc, packets[picture].lanes[j]);
      end
      packets[picture].lanes[picture_lanes + 1] = crc;
    end
    push_packet(cut);
    push_packet(picture);
    for (int n = 0; n < 24; n++) begin
      int id;
      id = make_packet((n + 3) % 4, 6 + (7 * n) % 30);
      if (n % 4 == 0)
        after.push_back(id);
      push_packet(id);
    end
    wait_link();
    repeat (100) @(posedge rx_clk);
    delivered = 0;
    foreach (after[i])
      delivered += lv_seen.exists(after[i]);
    tries = 0;
    foreach (false_tries[v]) begin
      $display("false header %h tried %0d times", v, false_tries[v]);
      tries += false_tries[v];
      if (false_tries[v] > 1 + (19 + int'(v[11:0]) + 1) / (int'(v[11:0]) + 2))
        fail($sformatf("false header %h (LEN %0d) was tried %0d times, more than once and once for each packet that can start within 19 lanes after its first failure",
                       v, v[11:0], false_tries[v]));
    end
    $display("%0d false packets on lv (%0d of them cut), their lanes after edge n + %0d at most; %0d of %0d true local packets after the picture on lv, lanes after edge n + %0d at most",
             tries, false_cuts, false_latency_max, delivered, after.size(), latency_max);
    if (delivered != after.size())
      fail($sformatf("%0d of the %0d local packets after the picture reached lv", delivered, after.size()));
  endtask

  // RX RESET OF THE LIST AND THE SUSPECT
  // Local stream 2 only, every buffer set to none. Before an rx reset LEN 9
  // is listed at a broken boundary and SOF LEN 11 becomes the suspect at a
  // kept one. After the reset both values are tried again while hunting.
  task automatic case_reject_reset();
    int blocked;
    int opened;
    int relisted;
    int copy;
    int tried [$];
    configure(rule_stream, 8'hFF, 1500, 370, 100, 1400);
    repeat (200) @(posedge rx_clk);

    // before the reset
    void'(rule_packet(8, 0, 1));
    void'(rule_packet(8, 1));
    tried.push_back(rule_packet(9, 1, 0, 1));
    blocked = rule_packet(9, 0);
    tried.push_back(rule_packet(11, 1, 1));
    wait_link();
    repeat (50) @(posedge rx_clk);
    foreach (tried[i])
      expect_lv("before the rx reset", tried[i], 1, "with its value not yet listed");
    expect_lv("before the rx reset", blocked, 0, "after its value failed at a broken boundary");
    expect_rx_status("before the rx reset", 1);

    @(posedge rx_clk);
    rx_rst_n = 0;
    repeat (20) @(posedge rx_clk);
    rx_rst_n = 1;
    #(2.0 * LOAD_NS);

    // after the reset: the SOF value goes first, because the stream opens on
    // lv only at its SOF. LEN 9 then fails at a broken boundary, which lists
    // it and keeps the suspect, ahead of the good SOF copy.
    opened = rule_packet(11, 1, 1);
    relisted = rule_packet(9, 1, 0, 1);
    copy = rule_packet(11, 0, 1);
    wait_link();
    repeat (50) @(posedge rx_clk);
    expect_lv("after the rx reset", opened, 1, "as the first SOF after the rx reset");
    expect_lv("after the rx reset", relisted, 1, "with its value listed only before the rx reset");
    expect_lv("after the rx reset", copy, 1, "after one failure of its value since the rx reset");
    expect_rx_status("after the rx reset", 0);
    if (ds_packets > 0)
      fail($sformatf("%0d packets left on ds with every buffer set to none", ds_packets));
  endtask

  // SETTINGS AT THE LINE START
  // Short control packets of streams 1 to 3 every 100 rx_clk cycles keep
  // every slot busy and leave the line length alone. Part one writes the
  // slot lengths and H_TOTAL in the middle of a line, part two moves the
  // local stream in the middle of a line in which slot 3 is empty.
  bit background_on = 0;
  bit background_stream [4] = '{0, 1, 1, 1};

  task automatic background();
    while (background_on) begin
      for (int s = 1; s < 4; s++)
        if (background_stream[s])
          push_packet(make_packet(s, 6, 0, 1));
      push_idle(400 - 3 * 8);
      while (link_q.size() > 4 && background_on)
        @(posedge rx_clk);
    end
  endtask

  // Video SOF packets that open streams 1 to 3, timed to wait between
  // LAT_LO and LAT_HI for their slots, so that no line changes length.
  task automatic open_streams(input real when);
    push_until(when);
    for (int s = 1; s < 4; s++)
      push_packet(make_packet(s, 6, 1));
  endtask

  task automatic check_lines(input string part);
    logic [31:0] value;
    ring_read(8'h13, value);
    if (value !== 32'h0)
      fail($sformatf("%s: TX_LINES reads %h, so a line changed length and the grid is lost", part, value));
  endtask

  task automatic case_settings_at_line();
    logic [31:0] earlier;
    logic [31:0] later;
    int model_before;
    int model_after;
    grid_wanted = 1;

    // part one: default settings, then SLOT_LEN0..3 60 and H_TOTAL 300 mid-line
    start_default();
    open_streams(line_time(1, 0, 1500));
    background_on = 1;
    fork
      background();
    join_none
    wait_until(line_time(5, 400, 1500));
    for (int s = 0; s < 4; s++)
      ring_write(8'h04 + s, 60);
    ring_write(8'h03, 300);
    wait_until(line_time(6, 0, 1500) + 10 * 300 * tx_period);
    check_lines("slot lengths");
    $display("slot lengths: %0d lines checked, %0d ds packets", line_number, ds_packets);

    // part two: a tx reset restarts the grid on H_TOTAL 1500, SLOT_LEN0 0,
    // SLOT_LEN1..3 370, and CTRL.LOCAL_STREAM then goes from 0 to 3 mid-line.
    // A slot of length 0 never counts, so only slot 3 can add to the count
    // once stream 3 stops, and only while stream 3 is not the local stream.
    background_on = 0;
    wait_link();
    tx_rst_n = 0;
    ring_write(8'h03, 1500);
    ring_write(8'h04, 0);
    for (int s = 1; s < 4; s++)
      ring_write(8'h04 + s, 370);
    #(LOAD_NS);
    tx_rst_n = 1;
    wait_ds();
    open_streams(line_time(0, 1100, 1500));
    background_on = 1;
    fork
      background();
    join_none
    wait_until(line_time(4, 700, 1500));
    ring_read(8'h12, earlier);
    model_before = model_underflows;
    wait_until(line_time(5, 0, 1500));
    background_stream[3] = 0;
    wait_until(line_time(7, 300, 1500));
    ring_write(8'h01, 3);
    wait_until(line_time(10, 700, 1500));
    ring_read(8'h12, later);
    model_after = model_underflows;
    check_lines("local stream");
    background_on = 0;
    $display("underflow slots: TX_STATUS grew by %0d from line 4 to line 10, whole-line settings give %0d",
             later[15:0] - earlier[15:0], model_after - model_before);
    if (model_after == model_before)
      fail("bench: no underflow slot expected between the two reads");
    if (later[15:0] - earlier[15:0] != 16'(model_after - model_before))
      fail($sformatf("TX_STATUS counted %0d underflow slots between lines 4 and 10, whole-line settings give %0d",
                     later[15:0] - earlier[15:0], model_after - model_before));
  endtask

  // SETTINGS WHILE TX_CLK STOPS
  // tx_clk stops for about 4 us while SLOT_LEN0..3 go to 60 and H_TOTAL to
  // 300. tx acknowledges none of these transfers until its clock runs again,
  // and must run 300-cycle lines from the end of the 1500-cycle line then in
  // progress. With no traffic every line counts one underflow slot for each
  // of streams 1 to 3.
  task automatic case_settings_tx_stopped();
    logic [31:0] earlier;
    logic [31:0] later;
    int lines;
    int counted;
    grid_wanted = 0;
    start_default();
    repeat (100) @(posedge tx_clk);
    tx_stopped = 1;
    for (int s = 0; s < 4; s++)
      ring_write(8'h04 + s, 60);
    ring_write(8'h03, 300);
    #(LOAD_NS);
    tx_stopped = 0;
    #(LOAD_NS);
    repeat (1500) @(posedge tx_clk);
    ring_read(8'h12, earlier);
    lines = 10;
    repeat (lines * 300) @(posedge tx_clk);
    ring_read(8'h12, later);
    counted = int'(later[15:0] - earlier[15:0]);
    $display("TX_STATUS counted %0d underflow slots in %0d cycles of tx_clk", counted, lines * 300);
    if (counted < 3 * (lines - 1) || counted > 3 * (lines + 1))
      fail($sformatf("TX_STATUS counted %0d underflow slots in %0d lines of 300 cycles, %0d expected", counted, lines,
                     3 * lines));
  endtask

  // MERGE QUEUE READY
  // bco_ready low with a back-channel word in the output stage, then 15 local
  // words back to back, eleven cycles without lc_valid, then five more.
  task automatic case_merge_ready();
    logic [39:0] sent [$];
    logic [39:0] upstream;
    int taken;
    int offered;
    int idle;
    int low_edge;
    int low_queued;
    bit low_offered;
    bco_ready = 0;
    start_default();
    repeat (50) @(posedge rx_clk);

    upstream = {2'b10, 6'h15, 32'hB000_0001};
    do @(negedge tx_clk); while (bci_ready !== 1'b1);
    bci_valid = 1;
    bci_data = upstream;
    @(negedge tx_clk);
    bci_valid = 0;
    for (int i = 0; i < 40 && bco_valid !== 1'b1; i++)
      @(negedge rx_clk);
    if (bco_valid !== 1'b1 || bco_data !== upstream)
      fail("the back-channel word did not reach the bco output stage");

    // lc_ready is checked at every edge until MERGE_DEPTH words are queued
    taken = 0;
    offered = 0;
    idle = 0;
    low_edge = -1;
    @(negedge rx_clk);
    for (int edge_count = 0; edge_count < 80; edge_count++) begin
      if (lc_valid && lc_ready === 1'b1) begin
        sent.push_back(lc_data);
        taken++;
      end
      if (taken < MERGE_DEPTH && lc_ready !== 1'b1 && low_edge < 0) begin
        low_edge = edge_count;
        low_queued = taken;
        low_offered = lc_valid;
      end
      // drive the word for the next edge
      @(posedge rx_clk);
      #(rx_period / 4.0);
      if (!lc_valid || sent.size() == offered) begin
        if (offered == 15 && idle < 11) begin
          lc_valid = 0;
          idle++;
        end else if (offered < 20) begin
          lc_valid = 1;
          lc_data = {2'b01, 6'h2A, 32'hA000_0000 + 32'(offered)};
          offered++;
        end else begin
          lc_valid = 0;
        end
      end
      @(negedge rx_clk);
    end
    lc_valid = 0;
    $display("%0d local words taken with bco_ready low", taken);
    if (low_edge >= 0)
      fail({$sformatf("lc_ready low at an edge with %0d local words queued (MERGE_DEPTH %0d), ", low_queued,
                      MERGE_DEPTH), low_offered ? "and the word offered there waited" : "while lc_valid was low"});
    if (taken < MERGE_DEPTH)
      fail($sformatf("only %0d local words taken with bco_ready low, %0d expected", taken, MERGE_DEPTH));

    // everything leaves in order once bco_ready rises
    bco_ready = 1;
    repeat (60) @(posedge rx_clk);
    if (bco_taken.size() == 0 || bco_taken[0] !== upstream)
      fail("the back-channel word did not leave bco first");
    else
      void'(bco_taken.pop_front());
    for (int i = 0; i < sent.size(); i++)
      if (i >= bco_taken.size() || bco_taken[i] !== sent[i]) begin
        fail($sformatf("local word %0d (%h) did not leave bco in order, bco gave %h", i, sent[i],
                     i < bco_taken.size() ? bco_taken[i] : 40'h0));
        break;
      end
  endtask

  // WAIT COUNT
  // Stream 1 to buffer 0, H_TOTAL 200, slots of 24 words, LAT_LO 150,
  // LAT_HI 3000. Bursts of 17 to 22 LEN 14 video packets end 20 cycles before
  // slot 1, and start after slot 1 of the line before, so the first leave
  // after about 90 cycles and the last two after 250 or more.
  task automatic case_wait_count();
    logic [31:0] value;
    int bursts;
    int ids [$];
    int missing;
    int first;
    int smallest;
    bursts = 12;
    smallest = 17;
    void'($value$plusargs("bursts=%d", bursts));
    void'($value$plusargs("burst_size=%d", smallest));
    configure(0, 8'h93, 200, 24, 150, 3000);
    for (int burst = 0; burst < bursts; burst++) begin
      int size;
      int line;
      size = smallest + burst % 6;
      line = 3 + 8 * burst;
      push_until(line_time(line, 24, 200) - (5 * size + 20) * rx_period);
      for (int n = 0; n < size; n++) begin
        int id;
        id = make_packet(1, 14, burst == 0 && n == 0);
        ids.push_back(id);
        push_packet(id);
      end
    end
    wait_link();
    repeat (8 * 200) @(posedge tx_clk);
    ring_read(8'h13, value);
    missing = missing_on_ds(ids, first);
    $display("%0d bursts, %0d of %0d packets left on ds, TX_LINES lengthened %0d shortened %0d", bursts,
             ids.size() - missing, ids.size(), value[15:0], value[31:16]);
    if (value !== 32'h0)
      fail($sformatf("TX_LINES counts %0d lengthened and %0d shortened lines after %0d bursts, none expected",
                     value[15:0], value[31:16], bursts));
    if (missing > 0)
      fail($sformatf("%0d of %0d packets never left on ds, the first packet %0d", missing, ids.size(), first));
  endtask

  // WAITS KEPT AFTER A DROP
  // Stream 3 to buffer 2, H_TOTAL 1500, slots of 370 words, a window of 0 to
  // 2 cycles, so that every measured wait shortens a line and none
  // lengthens one. Isolated LEN 40 video packets are sent 400 cycles ahead of
  // slot 3, four line periods apart, and each must shorten one line. Then a
  // LEN 2100 packet, which no buffer can hold, is dropped in the same line
  // period as the next packet's wait, which must shorten two lines
  // (specification, Line length). Four more isolated packets after that
  // single drop must again shorten one line each. The line grid is off: it
  // allows a move only after a line in which a video packet left, and the
  // kept wait moves the line after that too.
  task automatic expect_shortened(input string part, input int shortened, inout logic [31:0] previous);
    logic [31:0] value;
    repeat (3 * 1500) @(posedge tx_clk);
    ring_read(8'h13, value);
    $display("%s: TX_LINES lengthened %0d, shortened %0d", part, value[15:0] - previous[15:0],
             value[31:16] - previous[31:16]);
    if (value[15:0] != previous[15:0] || value[31:16] - previous[31:16] != 16'(shortened))
      fail($sformatf("%s: TX_LINES moved by %0d lengthened and %0d shortened lines, expected 0 and %0d", part,
                     value[15:0] - previous[15:0], value[31:16] - previous[31:16], shortened));
    previous = value;
  endtask

  task automatic case_line_drop_hold();
    logic [31:0] lines;
    logic [31:0] value;
    int line;
    int drops;
    grid_wanted = 0;
    configure(0, 8'h93, 1500, 370, 0, 2);
    lines = '0;
    line = 2;
    push_until(line_time(line, 1110 - 400, 1500));
    push_packet(make_packet(3, 40, 1));
    wait_link();
    expect_shortened("stream open", 1, lines);
    line += 6;
    for (int n = 0; n < 4; n++) begin
      push_until(line_time(line + 4 * n, 1110 - 400, 1500));
      push_packet(make_packet(3, 40));
    end
    wait_link();
    expect_shortened("before the drop", 4, lines);
    line += 20;
    push_until(line_time(line, 1110 - 400 - 540, 1500));
    push_packet(make_packet(3, 2100));
    push_packet(make_packet(3, 40));
    wait_link();
    expect_shortened("the wait after the drop", 2, lines);
    read_drops(drops);
    if (drops != 1)
      fail($sformatf("RX_DROPS counts %0d buffer drops, expected 1", drops));
    line += 8;
    for (int n = 0; n < 4; n++) begin
      push_until(line_time(line + 4 * n, 1110 - 400, 1500));
      push_packet(make_packet(3, 40));
    end
    wait_link();
    expect_shortened("after the drop", 4, lines);
  endtask

  // HUNTED LOCK IN CRC LANE 3
  // Local stream 2, every buffer set to none. After a bad CRC, a good LEN 6
  // packet placed while hunting ends in lane 3 and a stream-1 packet with a
  // bad CRC follows in lane 0 of the next word, which counts a CRC error and
  // lists nothing, since the tracker is locked. A later packet with the LEN 6
  // packet's value must reach lv, with no header error.
  task automatic case_reject_lane3_lock();
    int locked;
    int copy;
    configure(rule_stream, 8'hFF, 1500, 370, 100, 1400);
    repeat (200) @(posedge rx_clk);
    void'(rule_packet(8, 0, 1));
    void'(rule_packet(8, 1));
    locked = make_packet(rule_stream, 6);
    push_idle(32);
    push_align();
    push_packet(locked);
    push_packet(make_packet(1, 9, 0, 0, 1));
    copy = rule_packet(6, 0);
    wait_link();
    repeat (50) @(posedge rx_clk);
    expect_lv("lock in lane 3", locked, 1, "as the packet that locks the tracker");
    expect_lv("lock in lane 3", copy, 1, "after a packet of its value locked the tracker");
    expect_rx_status("lock in lane 3", 2);
  endtask

  // HUNTED LOCK IN CRC LANE 3 AFTER FILL
  // As above, but a word of fill lanes lies between the failed packet and the
  // LEN 6 packet, so the tracker finds it by passing over them and it is not
  // aligned. The stream-1 header in the next lane 0 is then not exempt as an
  // aligned packet's successor, and only the lock keeps the LEN 6 value out of
  // the list.
  task automatic case_reject_lane3_scan();
    int locked;
    int copy;
    configure(rule_stream, 8'hFF, 1500, 370, 100, 1400);
    repeat (200) @(posedge rx_clk);
    void'(rule_packet(8, 0, 1));
    void'(rule_packet(8, 1));

    // fill, then LEN 6 in lanes 0 to 3 of two words
    locked = make_packet(rule_stream, 6);
    push_idle(32);
    push_align();
    push_fill(4);
    push_packet(locked);
    push_packet(make_packet(1, 9, 0, 0, 1));

    copy = rule_packet(6, 0);
    wait_link();
    repeat (50) @(posedge rx_clk);
    expect_lv("scan to lane 3", locked, 1, "as the packet that locks the tracker");
    expect_lv("scan to lane 3", copy, 1, "after a packet of its value locked the tracker");
    expect_rx_status("scan to lane 3", 2);
  endtask

  // TWO STREAMS BACK TO BACK
  // Local stream 2 with LEN 33 throughout, so one header value as in a
  // stream of lines, and stream 1 with LEN 20 to 30. Every buffer is set to
  // none, and each packet starts straight after the other stream's CRC lane.
  // Four times, after good pairs, a stream-1 packet fails while locked and
  // the stream-2 packet after it fails while hunting, with its CRC lane in
  // lane 0, 1, 2 and 3 in turn. That packet is aligned and followed by
  // another stream's header, so its value stays out of the list. The next
  // stream-1 packet locks the tracker, and the stream-2 packet straight after
  // it, within three words of that CRC lane, must reach lv with no header
  // error.
  function automatic int straight_packet(input int stream, input int length, input int crc_lane, input bit sof,
                                         input bit bad, inout int position);
    int id;
    while (crc_lane >= 0 && (position + length + 1) % 4 != crc_lane)
      length++;
    id = make_packet(stream, length, sof, 0, bad);
    push_packet(id);
    position = (position + length + 2) % 4;
    return id;
  endfunction

  task automatic case_reject_two_streams();
    int local_length;
    int position;
    int pair;
    int id;
    int good [$];
    int after_lock [$];
    string place [int];
    int delivered;
    int delivered_after;
    int first_lost;
    local_length = 33;
    configure(2, 8'hFF, 1500, 370, 100, 1400);
    repeat (200) @(posedge rx_clk);

    // start of frame of both streams
    position = 0;
    push_align();
    void'(straight_packet(1, 20, -1, 1, 0, position));
    id = straight_packet(2, local_length, -1, 1, 0, position);
    good.push_back(id);
    place[id] = "the SOF packet";

    pair = 0;
    for (int round = 0; round < 5; round++) begin
      for (int n = 0; n < 4; n++) begin
        void'(straight_packet(1, 20 + (7 * pair) % 11, -1, 0, 0, position));
        id = straight_packet(2, local_length, -1, 0, 0, position);
        good.push_back(id);
        place[id] = $sformatf("good pair %0d", pair);
        pair++;
      end
      if (round == 4)
        break;

      // damaged pair, then the pair that locks
      // The stream-1 CRC lane is picked so that the damaged stream-2 packet
      // after it ends in lane `round`.
      void'(straight_packet(1, 22, (round + 4 - (local_length + 2) % 4) % 4, 0, 1, position));
      void'(straight_packet(2, local_length, -1, 0, 1, position));
      void'(straight_packet(1, 22, 3 - round, 0, 0, position));
      id = straight_packet(2, local_length, -1, 0, 0, position);
      good.push_back(id);
      after_lock.push_back(id);
      place[id] = $sformatf("the packet after damaged pair %0d", round);
    end
    wait_link();
    repeat (100) @(posedge rx_clk);

    delivered = 0;
    first_lost = -1;
    foreach (good[i]) begin
      delivered += lv_seen.exists(good[i]);
      if (first_lost < 0 && !lv_seen.exists(good[i]))
        first_lost = good[i];
    end
    delivered_after = 0;
    foreach (after_lock[i])
      delivered_after += lv_seen.exists(after_lock[i]);
    $display("good stream-2 packets on lv: %0d of %0d, of them %0d of %0d after a damaged pair", delivered, good.size(),
             delivered_after, after_lock.size());
    if (delivered != good.size())
      fail($sformatf("%0d of %0d good stream-2 packets reached lv, %0d of the %0d after a damaged pair, the first lost %s",
                     delivered, good.size(), delivered_after, after_lock.size(), place[first_lost]));
    expect_rx_status("two streams", 4);
    if (ds_packets > 0)
      fail($sformatf("%0d packets left on ds with every buffer set to none", ds_packets));
  endtask

  // DAMAGED LINE FOUND WHILE HUNTING
  // Local stream 0 only, every buffer set to none, lines back to back from
  // lane 0, each with its CRC lane in lane 3. Per frame: a SOF line, three
  // good lines, line 4 with a damaged header lane, `damaged_lines` lines with
  // a damaged CRC lane, good lines up to line 15, and eight idle words. The
  // header error makes the tracker hunt, and it finds line 5 by passing over
  // line 4, so line 5 is not aligned. Its CRC lane neither is a header nor
  // repeats a lane before it, and the next line starts in lane 0 after it,
  // where the sender may start one, so the good lines of its value that
  // follow must not be lost. Each frame counts one header error and no CRC
  // error, since the damaged CRC lanes are met while hunting.
  // reject_scan_damaged runs every LEN from 42 to 74 with LEN + 2 a multiple
  // of four (+line_len=N runs one), and reject_scan_damaged2 two damaged CRC
  // lanes in a row with LEN 62.
  function automatic void damage_header(input int id);
    logic [31:0] lane;
    lane = packets[id].lanes[0];
    lane[8] = ~lane[8];
    packets[id].lanes[0] = lane;
    packets[id].bad = 1;
  endfunction

  // A damaged CRC lane that has the form of a header, or repeats one of the
  // three lanes before it, is listed whatever follows it (specification,
  // Parser), so another bit is flipped when bit 15 would give such a lane.
  function automatic bit listed_form(input int id, input logic [31:0] lane);
    int last;
    last = packets[id].lanes.size() - 1;
    if (is_header(lane))
      return 1;
    for (int back = 1; back <= 3; back++)
      if (lane == packets[id].lanes[last - back])
        return 1;
    return 0;
  endfunction

  function automatic void damage_crc(input int id);
    int last;
    int flipped;
    logic [31:0] lane;
    last = packets[id].lanes.size() - 1;
    flipped = 15;
    lane = packets[id].lanes[last] ^ (32'h1 << flipped);
    while (listed_form(id, lane)) begin
      flipped--;
      lane = packets[id].lanes[last] ^ (32'h1 << flipped);
    end
    if (flipped != 15)
      $display("packet %0d: CRC lane damaged in bit %0d, because bit 15 gives a header or a repeated lane", id,
               flipped);
    packets[id].lanes[last] = lane;
    packets[id].bad = 1;
  endfunction

  task automatic expect_rx_errors(input string part, input int crc_errors, input int header_errors,
                                  inout logic [31:0] previous);
    logic [31:0] value;
    int crc_count;
    int header_count;
    repeat (300) @(posedge rx_clk);
    ring_read(8'h10, value);
    crc_count = int'(value[15:0] - previous[15:0]);
    header_count = int'(value[31:16] - previous[31:16]);
    $display("%s: RX_STATUS %h, up by %0d CRC errors and %0d header errors", part, value, crc_count, header_count);
    if (crc_count != crc_errors || header_count != header_errors)
      fail($sformatf("%s: RX_STATUS rose by %0d CRC errors and %0d header errors, expected %0d and %0d", part,
                     crc_count, header_count, crc_errors, header_errors));
    previous = value;
  endtask

  task automatic expect_delivered(input string part, input int good [$], input int damaged [$], string place [int]);
    int delivered;
    int first_lost;
    delivered = 0;
    first_lost = -1;
    foreach (good[i]) begin
      delivered += lv_seen.exists(good[i]);
      if (first_lost < 0 && !lv_seen.exists(good[i]))
        first_lost = good[i];
    end
    $display("%s: good lines on lv: %0d of %0d", part, delivered, good.size());
    if (delivered != good.size())
      fail($sformatf("%s: %0d of %0d good lines reached lv, the first lost %s", part, delivered, good.size(),
                     place[first_lost]));
    foreach (damaged[i])
      if (!lv_seen.exists(damaged[i])) begin
        fail($sformatf("%s: %s with a damaged CRC lane did not reach lv", part, place[damaged[i]]));
        break;
      end
  endtask

  task automatic case_reject_scan(input int damaged_lines, input int lengths [$]);
    int length;
    logic [31:0] status;
    configure(0, 8'hFF, 1500, 370, 100, 1400);
    repeat (200) @(posedge rx_clk);
    follow_in_lane0 = 1;
    if ($value$plusargs("line_len=%d", length))
      lengths = '{length};
    status = '0;

    foreach (lengths[n]) begin
      int good [$];
      int damaged [$];
      string place [int];
      string part;
      length = lengths[n];
      part = $sformatf("LEN %0d", length);
      push_align();
      for (int frame = 0; frame < 4; frame++) begin
        for (int line = 0; line < 16; line++) begin
          int id;
          id = make_packet(0, length, line == 0);
          place[id] = $sformatf("line %0d of frame %0d", line, frame);
          if (line == 4) begin
            damage_header(id);
          end else if (line > 4 && line <= 4 + damaged_lines) begin
            damage_crc(id);
            damaged.push_back(id);
          end else begin
            good.push_back(id);
          end
          push_packet(id);
        end
        push_idle(32);
      end
      wait_link();
      repeat (100) @(posedge rx_clk);
      expect_delivered(part, good, damaged, place);
      expect_rx_errors(part, 0, 4, status);
    end
    if (ds_packets > 0)
      fail($sformatf("%0d packets left on ds with every buffer set to none", ds_packets));
  endtask

  // DAMAGED LINE FOUND WHILE HUNTING, TWO STREAMS
  // Local stream 1 with LEN 70 lines and stream-0 control packets of LEN 26
  // alternate back to back, a local line first, every packet from lane 0
  // with its CRC lane in lane 3. A frame holds 16 of each and ends with eight
  // idle words. In each frame the stream-0 packet after local line 3 has a
  // damaged header lane, and local line 4, which the tracker finds by passing
  // over that packet, a damaged CRC lane. Every good local line must reach
  // lv, with one header error and no CRC error a frame.
  task automatic case_reject_scan_streams();
    int good [$];
    int damaged [$];
    string place [int];
    logic [31:0] status;
    configure(1, 8'hFF, 1500, 370, 100, 1400);
    repeat (200) @(posedge rx_clk);

    push_align();
    for (int frame = 0; frame < 4; frame++) begin
      for (int line = 0; line < 16; line++) begin
        int id;
        int control;
        id = make_packet(1, 70, line == 0);
        place[id] = $sformatf("local line %0d of frame %0d", line, frame);
        if (line == 4) begin
          damage_crc(id);
          damaged.push_back(id);
        end else begin
          good.push_back(id);
        end
        push_packet(id);
        control = make_packet(0, 26, 0, 1);
        if (line == 3)
          damage_header(control);
        push_packet(control);
      end
      push_idle(32);
    end
    wait_link();
    repeat (100) @(posedge rx_clk);

    status = '0;
    expect_delivered("two streams", good, damaged, place);
    expect_rx_errors("two streams", 0, 4, status);
    if (ds_packets > 0)
      fail($sformatf("%0d packets left on ds with every buffer set to none", ds_packets));
  endtask

  // FLAT PICTURE WITH ITS FALSE HEADER IN LANE 0
  // Local stream 1 only, every buffer set to none, every line from lane 0.
  // Frame f: a SOF line and two LEN 42 lines, f + 1 picture lines of LEN 1440,
  // six LEN 42 lines back to back, and eight idle words. Payload lanes 1 to 3
  // of a picture line keep their id pattern and the rest carry the flat
  // colour 7e b4 11, whose lanes 7eb4117e b4117eb4 117eb411 start with a
  // stream-1 header of LEN 382. The last picture line has a damaged header
  // lane, so the tracker hunts from the next lane and finds the false header
  // in payload lane 4, which is lane 0 of a word. Each false packet is 96
  // words and ends in lane 3 on a lane equal to the one three before it, with
  // the same false header next in lane 0, where the sender may start a
  // packet. The value must be listed at its first bad CRC, so the two false
  // packets that the list's lag allows end at payload lane 771. If it were
  // kept, four would run from that line over its CRC lane and hide the first
  // three lines after it. Every good line must reach lv, each frame counts
  // one header error and no CRC error, and false lanes must meet the latency
  // limit of a false packet.
  function automatic int flat_line(input int length);
    int id;
    logic [31:0] flat [3];
    logic [31:0] crc;
    flat = '{32'h7EB4_117E, 32'hB411_7EB4, 32'h117E_B411};
    id = make_packet(1, length);
    crc = crc32_lane(32'hFFFF_FFFF, packets[id].lanes[0]);
    for (int j = 1; j <= length; j++) begin
      if (j > 3)
        packets[id].lanes[j] = flat[(j - 4) % 3];
      crc = crc32_lane(crc, packets[id].lanes[j]);
    end
    packets[id].lanes[length + 1] = crc;
    return id;
  endfunction

  task automatic case_reject_flat_lane0();
    logic [31:0] value;
    logic [31:0] status;
    int limit;
    configure(1, 8'hFF, 1500, 370, 100, 1400);
    repeat (200) @(posedge rx_clk);
    follow_in_lane0 = 1;
    value = 32'h7EB4_117E;
    if (!is_header(value) || is_header(32'hB411_7EB4) || is_header(32'h117E_B411) || value[13:12] != 2'd1)
      fail("the flat colour's lanes do not form exactly one stream-1 header");
    false_values = '{value};
    false_tries[value] = 0;
    limit = 1 + (19 + int'(value[11:0]) + 1) / (int'(value[11:0]) + 2);
    lane_log_on = 1;
    status = '0;

    for (int frame = 0; frame < 4; frame++) begin
      int good [$];
      string place [int];
      int tries;
      string part;
      part = $sformatf("frame %0d", frame);
      tries = false_tries[value];
      for (int line = 0; line < 3; line++) begin
        int id;
        id = make_packet(1, 42, line == 0);
        place[id] = $sformatf("line %0d of frame %0d", line, frame);
        good.push_back(id);
        push_packet(id, 1);
      end
      for (int line = 0; line <= frame; line++) begin
        int id;
        id = flat_line(1440);
        place[id] = $sformatf("picture line %0d of frame %0d", line, frame);
        if (line == frame)
          damage_header(id);
        else
          good.push_back(id);
        push_packet(id, 1);
      end
      for (int line = 0; line < 6; line++) begin
        int id;
        id = make_packet(1, 42);
        place[id] = $sformatf("line %0d after the picture of frame %0d", line, frame);
        good.push_back(id);
        push_packet(id, line == 0);
      end
      push_idle(32);
      wait_link();
      repeat (100) @(posedge rx_clk);
      expect_delivered(part, good, '{}, place);

      tries = false_tries[value] - tries;
      $display("%s: false header %h tried %0d times", part, value, tries);
      if (tries == 0)
        fail($sformatf("%s: the false header was never tried, so the case does not reach its rule", part));
      if (tries > limit)
        fail($sformatf("%s: false header %h was tried %0d times, more than the %0d that its first failure allows",
                       part, value, tries, limit));
      expect_rx_errors(part, 0, 1, status);
    end

    $display("false packets on lv: %0d, their lanes after edge n + %0d at most; true lanes after edge n + %0d at most",
             false_tries[value], false_latency_max, latency_max);
    if (ds_packets > 0)
      fail($sformatf("%0d packets left on ds with every buffer set to none", ds_packets));
  endtask

  // VIDEO COUNT PAST 256
  // Stream 1 to buffer 0, H_TOTAL 32, slots of 8 words, one LEN 6 video
  // packet a line, sent 24 cycles ahead of slot 1. The window [0, 4095]
  // leaves every line alone until more than 256 packets have left, and then
  // LAT_LO 4000 must lengthen the lines that follow.
  task automatic case_video_count_long();
    logic [31:0] value;
    int quiet_lines;
    int moved_lines;
    int ids [$];
    int missing;
    int first;
    quiet_lines = 280;
    moved_lines = 16;
    grid_wanted = 0;
    configure(0, 8'h93, 32, 8, 0, 4095);
    for (int line = 0; line < quiet_lines + moved_lines; line++) begin
      int id;
      id = make_packet(1, 6, line == 0);
      ids.push_back(id);
      push_until(line_time(line + 2, 8, 32) - 24 * rx_period);
      push_packet(id);
    end
    wait_until(line_time(quiet_lines + 2, 0, 32));
    ring_read(8'h13, value);
    $display("after %0d packets: TX_LINES lengthened %0d shortened %0d", ds_packets, value[15:0], value[31:16]);
    if (ds_packets <= 256)
      fail($sformatf("bench: only %0d packets left on ds before the window moved", ds_packets));
    if (value !== 32'h0)
      fail($sformatf("TX_LINES counts %0d lengthened and %0d shortened lines with the window at 0 to 4095",
                     value[15:0], value[31:16]));
    ring_write(8'h08, {4'h0, 12'd4095, 4'h0, 12'd4000});
    wait_link();
    repeat (4 * 32) @(posedge tx_clk);
    ring_read(8'h13, value);
    missing = missing_on_ds(ids, first);
    $display("after %0d packets: TX_LINES lengthened %0d shortened %0d", ds_packets, value[15:0], value[31:16]);
    if (value[15:0] < 16'(moved_lines / 2) || value[31:16] != 16'h0)
      fail({$sformatf("TX_LINES counts %0d lengthened and %0d shortened lines after LAT_LO went to 4000 ", value[15:0],
                      value[31:16]),
            $sformatf("with %0d packets sent, at least %0d lengthened expected", ds_packets, moved_lines / 2)});
    if (missing > 0)
      fail($sformatf("%0d of %0d packets never left on ds, the first packet %0d", missing, ids.size(), first));
  endtask

  // VIDEO COUNT OF BUFFER 1
  // As above with stream 2 alone, so buffer 1 measures every wait. The window
  // moves to LAT_LO 4000 after 40 packets.
  task automatic case_video_count_buffer1();
    logic [31:0] value;
    int quiet_lines;
    int moved_lines;
    int ids [$];
    int missing;
    int first;
    quiet_lines = 40;
    moved_lines = 16;
    grid_wanted = 0;
    configure(0, 8'h93, 32, 8, 0, 4095);
    for (int line = 0; line < quiet_lines + moved_lines; line++) begin
      int id;
      id = make_packet(2, 6, line == 0);
      ids.push_back(id);
      push_until(line_time(line + 2, 16, 32) - 24 * rx_period);
      push_packet(id);
    end
    wait_until(line_time(quiet_lines + 2, 0, 32));
    ring_read(8'h13, value);
    if (ds_packets <= 32)
      fail($sformatf("bench: only %0d packets left on ds before the window moved", ds_packets));
    if (value !== 32'h0)
      fail($sformatf("TX_LINES counts %0d lengthened and %0d shortened lines with the window at 0 to 4095",
                     value[15:0], value[31:16]));
    ring_write(8'h08, {4'h0, 12'd4095, 4'h0, 12'd4000});
    wait_link();
    repeat (4 * 32) @(posedge tx_clk);
    ring_read(8'h13, value);
    missing = missing_on_ds(ids, first);
    $display("after %0d packets: TX_LINES lengthened %0d shortened %0d", ds_packets, value[15:0], value[31:16]);
    if (value[15:0] < 16'(moved_lines / 2) || value[31:16] != 16'h0)
      fail({$sformatf("TX_LINES counts %0d lengthened and %0d shortened lines after LAT_LO went to 4000 ", value[15:0],
                      value[31:16]),
            $sformatf("with %0d packets sent, at least %0d lengthened expected", ds_packets, moved_lines / 2)});
    if (missing > 0)
      fail($sformatf("%0d of %0d packets never left on ds, the first packet %0d", missing, ids.size(), first));
  endtask

  // MAIN
  initial begin
    build_tables();
    void'($value$plusargs("lose=%d", lose_packet));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("CASE none FAIL: no +case=NAME");
      $display("PORTS FAIL");
      $display("BENCH FAIL");
      $finish;
    end
    if (case_name == "line_window" || case_name == "line_offset")
      limit_ns = 1.2e7;
    if (case_name == "line_offset")
      limit_ns = 1.0e7 + 700 * 1500 * 8.695;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    fork
      begin
        #(limit_ns);
        fail("watchdog: the case did not finish");
        finish_case();
        $finish;
      end
    join_none
    case (case_name)
      "line_window": case_line_window(100, 320, 260, 130);
      "line_offset": case_line_window(1454, 700, 560, 280);
      "shared_buffer_limit": case_shared_buffer(0);
      "shared_buffer": case_shared_buffer(1);
      "route_share": case_route_share();
      "route_order": case_route_order();
      "route_order_far": case_route_order_far();
      "route_order_buffer1": case_route_order_buffer1();
      "route_order_reset": case_route_order_reset();
      "route_order_sweep": case_route_order_sweep();
      "own_buffer": case_own_buffer();
      "reject_list": case_reject_list(2);
      "reject_damaged": case_reject_list(3);
      "reject_back_to_back": case_reject_back_to_back(2);
      "reject_back_to_back3": case_reject_back_to_back(3);
      "reject_alternate": case_reject_alternate();
      "reject_alternate_short": case_reject_alternate(1, 28);
      "reject_lane3_lock": case_reject_lane3_lock();
      "reject_lane3_scan": case_reject_lane3_scan();
      "reject_two_streams": case_reject_two_streams();
      "reject_scan_damaged": case_reject_scan(1, '{42, 46, 50, 54, 58, 62, 66, 70, 74});
      "reject_scan_damaged2": case_reject_scan(2, '{62});
      "reject_scan_streams": case_reject_scan_streams();
      "reject_flat_lane0": case_reject_flat_lane0();
      "line_drop_hold": case_line_drop_hold();
      "reject_rules": case_reject_rules();
      "reject_lane0": case_reject_lane0();
      "reject_reset": case_reject_reset();
      "settings_at_line": case_settings_at_line();
      "settings_tx_stopped": case_settings_tx_stopped();
      "merge_ready": case_merge_ready();
      "wait_count": case_wait_count();
      "video_count_long": case_video_count_long();
      "video_count_buffer1": case_video_count_buffer1();
      default: fail($sformatf("unknown case %s", case_name));
    endcase
    if (lost_id >= 0)
      $display("packet %0d was left off the link (+lose)", lost_id);
    finish_case();
    $finish;
  end

endmodule
