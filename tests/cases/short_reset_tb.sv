// Short, one-cycle and two-cycle resets of each domain at sixteen clock phases, judged at the ports.
module short_reset_tb;

  localparam int RX = 0;
  localparam int TX = 1;
  localparam int RING = 2;
  localparam string DOMAIN_NAME [3] = '{"rx", "tx", "ring"};

  // CLOCKS
  localparam real RX_PERIOD = 8.695;
  localparam real TX_PERIOD = 8.6937;      // 150 ppm fast, so rx and tx drift
  localparam real RING_PERIOD = 40.0;

  logic rx_clk = 0;
  logic tx_clk = 0;
  logic ring_clk = 0;
  logic rx_rst_n = 0;
  logic tx_rst_n = 0;
  logic ring_rst_n = 0;

  always #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;

  initial begin
    #1.3;
    forever #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
  end

  initial begin
    #2.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  longint rx_count = 0;
  longint tx_count = 0;
  realtime rx_edge_time = 0.0;
  realtime tx_edge_time = 0.0;
  realtime ring_edge_time = 0.0;

  always @(posedge rx_clk) begin
    rx_count++;
    rx_edge_time = $realtime;
  end

  always @(posedge tx_clk) begin
    tx_count++;
    tx_edge_time = $realtime;
  end

  always @(posedge ring_clk)
    ring_edge_time = $realtime;

  // DESIGN
  logic [127:0] fwd_data = '0;
  logic fwd_valid = 0;
  logic [127:0] ds_data;
  logic ds_valid;
  logic [127:0] lv_data;
  logic [3:0] lv_keep;
  logic lv_sop;
  logic lv_eop;
  logic lv_crc_err;
  logic lv_valid;
  logic lc_ready;
  logic bci_ready;
  logic [39:0] bco_data;
  logic bco_valid;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [7:0] scan_out;

  nipissing_rpt dut (
    .rx_clk(rx_clk), .rx_rst_n(rx_rst_n), .tx_clk(tx_clk), .tx_rst_n(tx_rst_n),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .fwd_data(fwd_data), .fwd_valid(fwd_valid),
    .bco_data(bco_data), .bco_valid(bco_valid), .bco_ready(1'b1),
    .lv_data(lv_data), .lv_keep(lv_keep), .lv_sop(lv_sop), .lv_eop(lv_eop), .lv_crc_err(lv_crc_err),
    .lv_valid(lv_valid), .lv_ready(1'b1),
    .lc_data(40'h0), .lc_valid(1'b0), .lc_ready(lc_ready),
    .ds_data(ds_data), .ds_valid(ds_valid),
    .bci_data(40'h0), .bci_valid(1'b0), .bci_ready(bci_ready),
    .ring_in_data(ring_in_data), .ring_in_valid(ring_in_valid), .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_in(8'h0), .scan_en(1'b0), .test_mode(1'b0), .scan_out(scan_out)
  );

  // SETTINGS IN USE
  // Stream 1 is local and streams 0, 2 and 3 go to buffers 0, 1 and 2. The
  // line-length control never acts with this window, so every line has
  // exactly H_TOTAL cycles.
  localparam int LOCAL = 1;
  localparam logic [7:0] BUF_MAP = 8'h9C;
  localparam int H_TOTAL = 200;
  localparam int SLOT_LEN = 44;
  localparam logic [31:0] LAT_WINDOW = {4'h0, 12'd4095, 4'h0, 12'd0};

  // BOUNDS
  // A release reaches the ring through the domain's own two-stage
  // synchronizer and then the ring's, within three ring_clk edges as for the
  // status clearing. The transfer that the ring then starts is loaded within
  // the 32 ring_clk cycles given to a settings write, and tx drives its first
  // line from the next cycle through its output register.
  localparam real WRITE_BOUND = 32.0 * RING_PERIOD;
  localparam real RX_BOUND = 2.0 * RX_PERIOD + 3.0 * RING_PERIOD + WRITE_BOUND;
  localparam real TX_BOUND = 2.0 * TX_PERIOD + 3.0 * RING_PERIOD + WRITE_BOUND + 2.0 * TX_PERIOD;
  // Both halves of the link are open 24 cycles after the later release.
  localparam int BCI_CYCLES = 2 + 24;
  // Judged this long after the release: the bound, a frame of the stream and a
  // line of slots.
  localparam real CASE_NS = 7000.0;

  // CASE STATE
  localparam int SETTINGS = 0;             // the domain has its settings again within the bound
  localparam int STATUS = 1;               // status of the domain reads zero, or the old capture until a new one
  localparam int PORTS = 2;                // every other port rule
  localparam string KIND_NAME [3] = '{"settings", "status", "ports"};

  int case_errors = 0;
  bit case_kinds [3];
  int failed_cases = 0;
  int total_cases = 0;
  int failed_count [3][4];
  int kind_count [3][4][3];
  int case_count [3][4];
  bit armed = 0;
  bit ring_phase = 0;                      // settings of the ring's reset values may be in use
  string case_name = "start";
  real case_length = 0.0;
  real case_released = 0.0;

  // The monitors run from the start, and judge once the settings are in use.
  function automatic void fail(input string message, input int kind = PORTS);
    if (!armed)
      return;
    case_errors++;
    case_kinds[kind] = 1;
    if (case_errors <= 3)
      $display("[%0t] ERROR %s: %s", $realtime, case_name, message);
  endfunction

  // LINK FORMAT
  function automatic logic [31:0] crc32_lane(input logic [31:0] crc, input logic [31:0] lane);
    logic [31:0] value;
    value = crc;
    for (int i = 31; i >= 0; i--)
      value = (value[31] ^ lane[i]) ? {value[30:0], 1'b0} ^ 32'h04C1_1DB7 : {value[30:0], 1'b0};
    return value;
  endfunction

  function automatic logic [7:0] crc8_bits(input logic [7:0] crc, input logic [23:0] bits, input int count);
    logic [7:0] value;
    value = crc;
    for (int i = count - 1; i >= 0; i--)
      value = (value[7] ^ bits[i]) ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    return value;
  endfunction

  function automatic logic [31:0] header(input bit sof, input int stream, input int length);
    logic [23:0] fields;
    fields = {7'b1011010, 1'b1, sof, 1'b0, 2'(stream), 12'(length)};
    return {crc8_bits(8'h00, fields, 24), fields};
  endfunction

  function automatic bit is_header(input logic [31:0] lane);
    return lane[23:17] == 7'b1011010 && lane[31:24] == crc8_bits(8'h00, lane[23:0], 24) && lane[11:0] >= 12'd3;
  endfunction

  // TRAFFIC
  // Every stream sends one packet of 30 payload lanes every 100 rx_clk cycles,
  // and a frame is two packets. A payload lane holds the packet's number in
  // its low half and its own index, so it never looks like a header.
  localparam int LEN = 30;
  localparam int LANES = LEN + 2;
  localparam int WORDS = LANES / 4;
  localparam int ROUND = 100;

  class packet;
    int id;
    int stream;
    bit sof;
    bit bad;
    real header_time = -1.0;
    logic [31:0] lanes [LANES];
  endclass

  packet packets [int];
  int sof_ids [4][$];
  logic [31:0] lane_q [$];
  int lane_id_q [$];
  int next_id = 1;
  int frame_count [4] = '{0, 0, 0, 0};
  bit bad_next = 0;
  real quiet_until = 0.0;                  // stream 3 pauses, so that its slots count underflows
  longint access_edge = -1;
  int access_id = -1;
  bit lv_seen [int];
  bit ds_seen [int];

  function automatic int push_packet(input int stream, input bit sof, input bit bad);
    packet item;
    logic [31:0] crc;
    item = new();
    item.id = next_id++;
    item.stream = stream;
    item.sof = sof;
    item.bad = bad;
    item.lanes[0] = header(sof, stream, LEN);
    crc = crc32_lane(32'hFFFF_FFFF, item.lanes[0]);
    for (int j = 1; j <= LEN; j++) begin
      item.lanes[j] = {8'hE7, 8'(j), 16'(item.id)};
      crc = crc32_lane(crc, item.lanes[j]);
    end
    item.lanes[LANES - 1] = bad ? ~crc : crc;
    packets[item.id] = item;
    if (sof)
      sof_ids[stream].push_back(item.id);
    for (int j = 0; j < LANES; j++) begin
      lane_q.push_back(item.lanes[j]);
      lane_id_q.push_back(j == 0 ? item.id : 0);
    end
    // one idle word keeps the sender's four-lane spacing rule
    for (int j = 0; j < 4; j++) begin
      lane_q.push_back(32'h0);
      lane_id_q.push_back(0);
    end
    return item.id;
  endfunction

  always @(negedge rx_clk) begin
    logic [127:0] word;
    int phase;
    if (access_edge == rx_count + 1) begin
      lane_q.delete();
      lane_id_q.delete();
      access_id = push_packet(LOCAL, 1, 0);
      access_edge = -1;
    end
    phase = int'(rx_count % ROUND);
    for (int s = 0; s < 4; s++)
      if (phase == s * ROUND / 4 && !(s == 3 && $realtime < quiet_until)) begin
        bit sof;
        bit bad;
        sof = frame_count[s] % 2 == 0;
        bad = s == 0 && !sof && bad_next;
        if (bad)
          bad_next = 0;
        void'(push_packet(s, sof, bad));
        frame_count[s]++;
      end
    for (int k = 0; k < 4; k++) begin
      if (lane_q.size() > 0) begin
        int id;
        word[32*k +: 32] = lane_q.pop_front();
        id = lane_id_q.pop_front();
        if (id > 0)
          packets[id].header_time = $realtime + RX_PERIOD / 2.0;
      end else begin
        word[32*k +: 32] = 32'h0;
      end
    end
    fwd_data <= word;
    fwd_valid <= 1'b1;
  end

  function automatic int first_sof_after(input int stream, input real from);
    foreach (sof_ids[stream][i]) begin
      int id;
      id = sof_ids[stream][i];
      if (packets[id].header_time >= from)
        return id;
    end
    return -1;
  endfunction

  // RESET STATE
  realtime rx_asserted = -1.0e9;
  int rx_after = 100;                      // rx_clk edges since rx_rst_n rose
  bit lv_first_wanted = 0;
  bit ds_running = 0;
  longint line_start = 0;
  bit grid_on = 0;

  // LOCAL VIDEO MONITOR
  bit lv_open = 0;
  logic [31:0] lv_lanes [$];
  bit lv_frame_open [4] = '{0, 0, 0, 0};

  function automatic void lv_packet_done(input bit crc_err);
    int id;
    int stream;
    packet item;
    stream = int'(lv_lanes[0][13:12]);
    id = int'(lv_lanes[1][15:0]);
    if (lv_lanes.size() != LANES || !packets.exists(id)) begin
      fail($sformatf("lv packet of %0d lanes, header %h, is no packet sent", lv_lanes.size(), lv_lanes[0]));
      return;
    end
    item = packets[id];
    for (int j = 0; j < LANES; j++)
      if (lv_lanes[j] !== item.lanes[j]) begin
        fail($sformatf("lv packet %0d differs in lane %0d", id, j));
        return;
      end
    if (crc_err !== item.bad)
      fail($sformatf("lv packet %0d has lv_crc_err %b", id, crc_err));
    if (stream != LOCAL && !(ring_phase && stream == 0))
      fail($sformatf("packet %0d of stream %0d on lv", id, stream));
    if (item.sof)
      lv_frame_open[stream] = 1;
    else if (!lv_frame_open[stream])
      fail($sformatf("packet %0d of stream %0d on lv without its start of frame", id, stream));
    lv_seen[id] = 1;
  endfunction

  always @(posedge rx_clk) begin
    if (rx_rst_n !== 1'b1)
      rx_after = 0;
    else if (rx_after < 100)
      rx_after++;
    if (rx_rst_n !== 1'b1 || rx_after <= 2) begin
      if (lv_valid !== 1'b0 || bco_valid !== 1'b0 || lc_ready !== 1'b0)
        fail($sformatf("lv_valid %b bco_valid %b lc_ready %b while rx is in reset", lv_valid, bco_valid, lc_ready));
    end else if (lv_valid === 1'b1) begin
      if (lv_first_wanted) begin
        lv_first_wanted = 0;
        if (!(lv_sop === 1'b1 && lv_data[15] && !lv_data[14]))
          fail($sformatf("first lv word after the rx reset is not a start of frame: sop %b lane 0 %h", lv_sop,
                         lv_data[31:0]));
      end
      if (lv_keep !== 4'hF)
        fail($sformatf("lv_keep %b", lv_keep));
      if (lv_sop === 1'b1) begin
        if (lv_open)
          fail("lv packet without lv_eop");
        lv_open = 1;
        lv_lanes.delete();
      end else if (!lv_open) begin
        fail("lv word outside a packet");
      end
      if (lv_open) begin
        for (int k = 0; k < 4; k++)
          lv_lanes.push_back(lv_data[32*k +: 32]);
        if (lv_eop === 1'b1) begin
          lv_open = 0;
          lv_packet_done(lv_crc_err);
        end
      end
    end
  end

  // DOWNSTREAM MONITOR
  bit ds_open = 0;
  logic [31:0] ds_lanes [$];
  int ds_need = 0;
  realtime ds_start = 0.0;

  function automatic void ds_packet_done();
    int id;
    int stream;
    packet item;
    logic [31:0] crc;
    bit idle_tail;
    stream = int'(ds_lanes[0][13:12]);
    id = int'(ds_lanes[1][15:0]);
    if (packets.exists(id) && ds_lanes.size() == LANES && packets[id].lanes[0] === ds_lanes[0]) begin
      bit equal;
      item = packets[id];
      equal = 1;
      for (int j = 0; j < LANES; j++)
        if (ds_lanes[j] !== item.lanes[j])
          equal = 0;
      if (equal) begin
        if (item.bad)
          fail($sformatf("packet %0d with a bad CRC sent on ds", id));
        if (stream == LOCAL && !ring_phase)
          fail($sformatf("packet %0d of the local stream on ds", id));
        ds_seen[id] = 1;
        return;
      end
    end
    // A packet cut off by an rx reset ends with idle payload and an inverted CRC.
    crc = 32'hFFFF_FFFF;
    idle_tail = 0;
    for (int j = 0; j < ds_lanes.size() - 1; j++) begin
      if (j > 0 && ds_lanes[j] == 32'h0)
        idle_tail = 1;
      else if (idle_tail)
        idle_tail = 0;
      crc = crc32_lane(crc, ds_lanes[j]);
    end
    if (ds_lanes[ds_lanes.size() - 1] === ~crc && rx_asserted >= ds_start - 60.0 * TX_PERIOD)
      return;
    fail($sformatf("ds packet, header %h lane 1 %h, is neither a packet sent nor one cut by an rx reset",
                   ds_lanes[0], ds_lanes[1]));
  endfunction

  function automatic void ds_word();
    if (!ds_open) begin
      int stream;
      longint position;
      if (ds_data == '0)
        return;
      if (!is_header(ds_data[31:0])) begin
        fail($sformatf("ds word %h is neither idle nor a packet start", ds_data));
        return;
      end
      stream = int'(ds_data[13:12]);
      position = (tx_count - line_start) % H_TOTAL;
      if (grid_on && (position < stream * SLOT_LEN || position + WORDS > (stream + 1) * SLOT_LEN))
        fail($sformatf("ds packet of stream %0d starts at cycle %0d of its line, outside its slot", stream, position));
      ds_open = 1;
      ds_lanes.delete();
      ds_need = int'(ds_data[11:0]) + 2;
      ds_start = $realtime;
    end
    for (int k = 0; k < 4; k++) begin
      if (ds_lanes.size() < ds_need)
        ds_lanes.push_back(ds_data[32*k +: 32]);
      else if (ds_data[32*k +: 32] != 32'h0)
        fail("ds lane after a CRC lane is not idle");
    end
    if (ds_lanes.size() == ds_need) begin
      ds_open = 0;
      ds_packet_done();
    end
  endfunction

  always @(posedge tx_clk) begin
    if (tx_rst_n !== 1'b1) begin
      if (ds_valid !== 1'b0 || bci_ready !== 1'b0)
        fail($sformatf("ds_valid %b bci_ready %b while tx is in reset", ds_valid, bci_ready));
    end else if (ds_valid === 1'b1) begin
      if (!ds_running) begin
        ds_running = 1;
        line_start = tx_count;
      end
      ds_word();
    end else if (ds_running) begin
      fail("ds_valid low while tx runs");
      ds_running = 0;
      ds_open = 0;
    end
  end

  // REGISTER RING
  logic [7:0] ring_out_bytes [$];
  logic [55:0] ring_frames [$];

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1 && ring_out_valid !== 1'b0)
      fail("ring_out_valid high while the ring node is in reset");
    if (ring_out_valid === 1'b1) begin
      ring_out_bytes.push_back(ring_out_data);
      if (ring_out_bytes.size() == 7) begin
        logic [55:0] frame;
        for (int i = 0; i < 7; i++)
          frame[8*(6-i) +: 8] = ring_out_bytes[i];
        ring_frames.push_back(frame);
        ring_out_bytes.delete();
      end
    end else begin
      ring_out_bytes.delete();
    end
  end

  // Drives a request frame from the next ring_clk falling edge, or from now,
  // and returns at the falling edge after its seventh byte was sampled.
  task automatic send_frame(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data,
                            input bit now, output real seventh);
    logic [7:0] bytes [7];
    bytes = '{8'h00, command, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    if (!now)
      @(negedge ring_clk);
    for (int i = 0; i < 7; i++) begin
      ring_in_valid = 1;
      ring_in_data = bytes[i];
      @(posedge ring_clk);
      seventh = $realtime;
      #(RING_PERIOD / 2.0);
    end
    ring_in_valid = 0;
    ring_in_data = 8'h00;
  endtask

  // The response leaves the node's output register at the edge after its
  // input register took the byte.
  task automatic expect_response(input logic [7:0] command, input logic [7:0] address, output logic [31:0] value,
                                 output bit found);
    repeat (2) @(posedge ring_clk);
    #1.0;
    found = 0;
    value = 32'h0;
    while (ring_frames.size() > 0) begin
      logic [55:0] frame;
      frame = ring_frames.pop_front();
      if (frame[55:48] == 8'h00 && frame[47:40] == command && frame[39:32] == address) begin
        found = 1;
        value = frame[31:0];
      end
    end
  endtask

  task automatic ring_write(input int address, input logic [31:0] data);
    real seventh;
    logic [31:0] value;
    bit found;
    send_frame(8'h01, 8'(address), data, 0, seventh);
    expect_response(8'h81, 8'(address), value, found);
    if (!found || value !== data)
      fail($sformatf("write of register %h: response %0s %h", address, found ? "value" : "missing", value));
  endtask

  task automatic ring_read(input int address, output logic [31:0] value);
    real seventh;
    bit found;
    send_frame(8'h02, 8'(address), 32'h0, 0, seventh);
    expect_response(8'h82, 8'(address), value, found);
    if (!found)
      fail($sformatf("no read response for register %h", address));
  endtask

  task automatic configure();
    ring_write(8'h01, LOCAL);
    ring_write(8'h02, BUF_MAP);
    ring_write(8'h03, H_TOTAL);
    for (int s = 0; s < 4; s++)
      ring_write(8'h04 + s, SLOT_LEN);
    ring_write(8'h08, LAT_WINDOW);
  endtask

  // CASES
  function automatic real own_period(input int domain);
    return domain == RX ? RX_PERIOD : domain == TX ? TX_PERIOD : RING_PERIOD;
  endfunction

  task automatic assert_reset(input int domain);
    case (domain)
      RX: begin
        rx_rst_n = 0;
        rx_asserted = $realtime;
        lv_open = 0;
        lv_first_wanted = 1;
        for (int s = 0; s < 4; s++)
          lv_frame_open[s] = 0;
      end
      TX: begin
        tx_rst_n = 0;
        ds_running = 0;
        ds_open = 0;
      end
      default: ring_rst_n = 0;
    endcase
  endtask

  task automatic release_reset(input int domain);
    case (domain)
      RX: rx_rst_n = 1;
      TX: tx_rst_n = 1;
      default: ring_rst_n = 1;
    endcase
  endtask

  // A reset that the ring surely sees, with time for the domain to settle.
  task automatic recover(input int domain);
    assert_reset(domain);
    #200.0;
    release_reset(domain);
    if (domain == RING) begin
      repeat (4) @(posedge ring_clk);
      ring_write(8'h08, LAT_WINDOW);
      ring_write(8'h01, LOCAL);
    end
    #5000.0;
  endtask

  // Port values that fall at once with the reset.
  function automatic void check_asserted(input int domain);
    case (domain)
      RX: if (lv_valid !== 1'b0 || bco_valid !== 1'b0 || lc_ready !== 1'b0)
        fail($sformatf("lv_valid %b bco_valid %b lc_ready %b just after rx_rst_n fell", lv_valid, bco_valid, lc_ready));
      TX: if (ds_valid !== 1'b0 || bci_ready !== 1'b0)
        fail($sformatf("ds_valid %b bci_ready %b just after tx_rst_n fell", ds_valid, bci_ready));
      default: if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high just after ring_rst_n fell");
    endcase
  endfunction

  // A read of the domain's status register starts in the first ring_clk
  // cycle after the domain's reset ends, and its value is taken four ring_clk
  // cycles later, before the first capture 64 cycles after the release. It
  // reads zero, or, after a reset shorter than a ring_clk period that the
  // ring's synchronizer may not have sampled, the last capture from before
  // the reset. That one must then give way to a new capture, the counts
  // since the release, which a second read 2 us after the release shows.
  localparam real STATUS_RENEWED_NS = 2000.0;

  task automatic status_read(input int address, input real length, input real released);
    logic [31:0] value;
    logic [31:0] later;
    real seventh;
    bit found;
    // Not at a ring_clk edge, to avoid a race with the node's input register.
    if (ring_edge_time + RING_PERIOD - $realtime < 1.0)
      #1.5;
    send_frame(8'h02, 8'(address), 32'h0, 1, seventh);
    expect_response(8'h82, 8'(address), value, found);
    if (!found) begin
      fail($sformatf("no response to the read of register %h after the reset", 8'(address)), STATUS);
    end else if (value !== 32'h0 && length >= RING_PERIOD) begin
      fail($sformatf("register %h reads %h in the first ring_clk cycle after the reset, expected zero", 8'(address),
                     value), STATUS);
    end else if (value !== 32'h0) begin
      while ($realtime < released + STATUS_RENEWED_NS)
        @(posedge ring_clk);
      #1.5;
      send_frame(8'h02, 8'(address), 32'h0, 1, seventh);
      expect_response(8'h82, 8'(address), later, found);
      if (!found)
        fail($sformatf("no response to the second read of register %h after the reset", 8'(address)), STATUS);
      else if (later === value)
        fail($sformatf("register %h still reads %h, the capture from before the reset, %.0f ns after the release",
                       8'(address), value, STATUS_RENEWED_NS), STATUS);
    end
  endtask

  // The first word after the rx reset ends carries a start of frame of the
  // local stream.
  task automatic rx_access();
    access_edge = rx_count + 3;
    fork
      begin
        repeat (4) @(posedge rx_clk);
        #0.1;
        if (lc_ready !== 1'b1)
          fail("lc_ready low four rx_clk cycles after the release");
      end
    join_none
    repeat (2) @(posedge rx_clk);
    #0.1;
    status_read(8'h10, case_length, case_released);
  endtask

  task automatic tx_access();
    fork
      begin
        repeat (BCI_CYCLES) @(posedge tx_clk);
        #0.1;
        if (bci_ready !== 1'b1)
          fail($sformatf("bci_ready low %0d tx_clk cycles after the release", BCI_CYCLES));
      end
      begin
        #(TX_BOUND);
        if (!ds_running)
          fail($sformatf("ds_valid still low %.0f ns after the release", TX_BOUND), SETTINGS);
      end
    join_none
    repeat (2) @(posedge tx_clk);
    #0.1;
    status_read(8'h12, case_length, case_released);
  endtask

  // A write frame starts in the first ring_clk cycle after the reset ends, at
  // the third edge after ring_rst_n rises.
  task automatic ring_access(output real seventh);
    logic [31:0] value;
    bit found;
    repeat (2) @(posedge ring_clk);
    send_frame(8'h01, 8'h08, LAT_WINDOW, 0, seventh);
    expect_response(8'h81, 8'h08, value, found);
    if (!found)
      fail("the write in the first ring_clk cycle after the reset got no response");
    else if (value !== LAT_WINDOW)
      fail($sformatf("the write in the first ring_clk cycle after the reset answers %h", value));
    ring_read(8'h01, value);
    if (value !== 32'h0)
      fail($sformatf("CTRL reads %h after the ring reset, expected its reset value 0", value));
    ring_read(8'h02, value);
    if (value !== 32'h93)
      fail($sformatf("BUF_MAP reads %h after the ring reset, expected its reset value 93", value));
  endtask

  // The first start of frame of each stream after the bound. With no transfer
  // in flight, the ring cannot have seen the release when the packet of the
  // first cycle after it is routed, so that packet is dropped.
  function automatic void check_delivered(input int domain, input real bound, input bit idle);
    for (int s = 0; s < 4; s++) begin
      int id;
      bit on_lv;
      bit on_ds;
      id = first_sof_after(s, bound);
      if (id < 0) begin
        fail($sformatf("bench: no start of frame of stream %0d after the bound", s));
        continue;
      end
      on_lv = lv_seen.exists(id);
      on_ds = ds_seen.exists(id);
      if (domain == RING) begin
        if (s == 0 && !on_lv)
          fail($sformatf("start of frame %0d of stream 0 not on lv: rx is without the reset settings", id), SETTINGS);
        if (s == 1 && on_lv)
          fail($sformatf("start of frame %0d of stream 1 still on lv: rx is without the reset settings", id), SETTINGS);
      end else if (s == LOCAL) begin
        if (!on_lv)
          fail($sformatf("start of frame %0d of the local stream not on lv: rx is without settings", id), SETTINGS);
      end else if (!on_ds) begin
        fail($sformatf("start of frame %0d of stream %0d not on ds", id, s), SETTINGS);
      end
    end
    if (domain == RX && idle && access_id > 0 && (lv_seen.exists(access_id) || ds_seen.exists(access_id)))
      fail("the packet in the first cycle after the reset was passed on");
  endfunction

  // flight: 0 at the phase given; with the settings request high, 1 before
  // the acknowledges, and 2 after them at the phase given
  task automatic run_case(input int domain, input int length_index, input int phase, input int flight);
    real length;
    real released;
    real bound;
    real seventh;
    string where;
    logic [31:0] value;
    int group;
    length = length_index == 0 ? 0.5 : length_index * own_period(domain);
    case_errors = 0;
    case_kinds = '{0, 0, 0};
    case_name = $sformatf("%s %.3f ns", DOMAIN_NAME[domain], length);

    // A status register that reads zero anyway would prove nothing.
    if (domain == RX) begin
      bad_next = 1;
      #2500.0;
      ring_read(8'h10, value);
      if (value[15:0] == 16'h0)
        fail("bench: no CRC error counted before the reset", STATUS);
    end else if (domain == TX) begin
      quiet_until = $realtime + 3.0 * H_TOTAL * TX_PERIOD;
      #(3.0 * H_TOTAL * TX_PERIOD + 1000.0);
      ring_read(8'h12, value);
      if (value[15:0] == 16'h0)
        fail("bench: no underflow slot counted before the reset", STATUS);
    end else begin
      #1000.0;
    end

    // Placing
    // A settings write raises the request at the third ring_clk edge after
    // its seventh byte, rx and tx acknowledge within three of their cycles,
    // and the ring lowers the request at the sixth edge.
    if (flight == 0 && domain == RING) begin
      @(posedge tx_clk);
      #(0.2 + phase * TX_PERIOD / 16.0);
      where = $sformatf("tx +%.3f ns, rx +%.3f ns", $realtime - tx_edge_time, $realtime - rx_edge_time);
    end else if (flight == 0) begin
      @(posedge ring_clk);
      #(2.0 + 2.5 * phase);
      where = $sformatf("ring +%.1f ns", $realtime - ring_edge_time);
    end else begin
      send_frame(8'h01, 8'h01, LOCAL, 0, seventh);
      repeat (flight + 2) @(posedge ring_clk);
      #(flight == 1 ? 3.0 : 2.5 + 5.0 * phase);
      where = flight == 1 ? "request up 3.0 ns, not acknowledged"
              : $sformatf("request up %.1f ns, acknowledged", 40.0 + 2.5 + 5.0 * phase);
    end
    case_name = {case_name, ", ", where};

    assert_reset(domain);
    #0.1;
    check_asserted(domain);
    #(length - 0.1);
    release_reset(domain);
    released = $realtime;
    case_length = length;
    case_released = released;

    case (domain)
      RX: begin
        bound = released + RX_BOUND;
        rx_access();
      end
      TX: begin
        bound = released + TX_BOUND;
        tx_access();
      end
      default: begin
        ring_phase = 1;
        grid_on = 0;
        ring_access(seventh);
        bound = seventh + WRITE_BOUND;
      end
    endcase
    while ($realtime < released + CASE_NS)
      @(posedge ring_clk);
    check_delivered(domain, bound, flight == 0);

    total_cases++;
    group = flight == 0 ? length_index : 3;
    case_count[domain][group]++;
    if (case_errors == 0) begin
      $display("case %-4s %6.3f ns  %-40s PASS", DOMAIN_NAME[domain], length, where);
    end else begin
      string kinds;
      kinds = "";
      for (int k = 0; k < 3; k++)
        if (case_kinds[k]) begin
          kinds = {kinds, kinds == "" ? "" : ", ", KIND_NAME[k]};
          kind_count[domain][group][k]++;
        end
      $display("case %-4s %6.3f ns  %-40s FAIL (%s)", DOMAIN_NAME[domain], length, where, kinds);
      failed_cases++;
      failed_count[domain][group]++;
      recover(domain);
    end
    if (domain == RING) begin
      ring_write(8'h01, LOCAL);
      #(WRITE_BOUND + 2.0 * ROUND * RX_PERIOD);
    end
  endtask

  // MAIN
  initial begin
    string only;
    bit run [3];
    only = "";
    void'($value$plusargs("domain=%s", only));
    for (int d = 0; d < 3; d++)
      run[d] = only == "" || only == DOMAIN_NAME[d];

    // reference values of the two CRC definitions
    begin
      logic [31:0] crc;
      logic [7:0] check;
      crc = crc32_lane(32'hFFFF_FFFF, 32'h3132_3334);
      crc = crc32_lane(crc, 32'h3536_3738);
      crc = crc32_lane(crc, 32'h3930_3132);
      check = crc8_bits(crc8_bits(crc8_bits(8'h00, "123", 24), "456", 24), "789", 24);
      if (crc !== 32'hB7E0_821A || check !== 8'hF4) begin
        $display("SHORT RESET FAIL: bench CRC functions give %h and %h", crc, check);
        $finish;
      end
    end

    fork
      begin
        #5.0e6;
        $display("SHORT RESET FAIL: watchdog");
        $finish;
      end
    join_none

    #500 ring_rst_n = 1;
    #20 tx_rst_n = 1;
    #10 rx_rst_n = 1;
    #1000;
    configure();
    #(WRITE_BOUND);
    // Each domain once more, long enough for the ring to see, so that every
    // stream opens at a start of frame and the lines start on the new settings.
    recover(TX);
    recover(RX);
    grid_on = 1;
    armed = 1;
    case_name = "warm-up";
    if (case_errors > 0) begin
      $display("SHORT RESET FAIL: %0d errors before the first case", case_errors);
      $finish;
    end

    for (int d = 0; d < 2; d++)
      if (run[d])
        for (int l = 0; l < 3; l++)
          for (int p = 0; p < 16; p++)
            run_case(d, l, p, 0);
    for (int d = 0; d < 3; d++)
      if (run[d])
        for (int l = 0; l < 3; l++) begin
          run_case(d, l, 0, 1);
          for (int p = 0; p < 16; p++)
            run_case(d, l, p, 2);
        end
    if (run[RING])
      for (int l = 0; l < 3; l++)
        for (int p = 0; p < 16; p++)
          run_case(RING, l, p, 0);

    for (int d = 0; d < 3; d++)
      for (int l = 0; l < 4; l++)
        if (case_count[d][l] > 0)
          $display("summary %-4s %-9s %2d of %2d failed: settings %2d, status %2d, ports %2d", DOMAIN_NAME[d],
                   l == 0 ? "0.5 ns" : l == 1 ? "1 period" : l == 2 ? "2 periods" : "in flight",
                   failed_count[d][l], case_count[d][l], kind_count[d][l][SETTINGS], kind_count[d][l][STATUS],
                   kind_count[d][l][PORTS]);
    if (failed_cases == 0)
      $display("SHORT RESET PASS: %0d cases", total_cases);
    else
      $display("SHORT RESET FAIL: %0d of %0d cases", failed_cases, total_cases);
    $finish;
  end

endmodule
