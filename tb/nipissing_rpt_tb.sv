// Self-checking top-level testbench of nipissing_rpt.
module nipissing_rpt_tb;
  import rpt_tb_pkg::*;

  localparam int MERGE_DEPTH = 16;
  localparam int LOCAL = 4;
  localparam int NONE = -1;
  localparam int CLOSED = -2;
  localparam real SETTLE_NS = 2500.0;      // settings reach rx and tx well inside this
  localparam real NEVER = 1.0e15;

  // CLOCKS
  real rx_period = 8.695;
  real tx_period = 8.6937;                 // 150 ppm fast, so the two domains drift
  real ring_period = 40.0;

  logic rx_clk = 0;
  logic tx_clk = 0;
  logic ring_clk = 0;
  logic rx_rst_n = 1;
  logic tx_rst_n = 1;
  logic ring_rst_n = 1;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      rx_period = value;
    forever #(rx_period / 2.0) rx_clk = ~rx_clk;
  end

  initial begin
    #1.3;
    forever #(tx_period / 2.0) tx_clk = ~tx_clk;
  end

  initial begin
    #2.7;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN
  logic [127:0] fwd_data = '0;
  logic fwd_valid = 0;
  logic [39:0] bco_data;
  logic bco_valid;
  logic bco_ready = 0;
  logic [127:0] lv_data;
  logic [3:0] lv_keep;
  logic lv_sop;
  logic lv_eop;
  logic lv_crc_err;
  logic lv_valid;
  logic lv_ready = 0;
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
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .fwd_data(fwd_data),
    .fwd_valid(fwd_valid),
    .bco_data(bco_data),
    .bco_valid(bco_valid),
    .bco_ready(bco_ready),
    .lv_data(lv_data),
    .lv_keep(lv_keep),
    .lv_sop(lv_sop),
    .lv_eop(lv_eop),
    .lv_crc_err(lv_crc_err),
    .lv_valid(lv_valid),
    .lv_ready(lv_ready),
    .lc_data(lc_data),
    .lc_valid(lc_valid),
    .lc_ready(lc_ready),
    .ds_data(ds_data),
    .ds_valid(ds_valid),
    .bci_data(bci_data),
    .bci_valid(bci_valid),
    .bci_ready(bci_ready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_in(8'h00),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_out(scan_out)
  );

  // CLOCK DOMAIN CHECKS
  always @(posedge rx_clk) domain_rx_edge = $realtime;
  always @(posedge tx_clk) domain_tx_edge = $realtime;
  always @(negedge rx_rst_n) domain_rx_reset = $realtime;
  always @(negedge tx_rst_n) domain_tx_reset = $realtime;

  rpt_domain_check #(.LABEL("bci_ready"), .TX(1)) bci_ready_domain (.watched(bci_ready));
  rpt_domain_check #(.LABEL("ds_valid"), .TX(1)) ds_valid_domain (.watched(ds_valid));
  rpt_domain_check #(.LABEL("lc_ready")) lc_ready_domain (.watched(lc_ready));
  rpt_domain_check #(.LABEL("lv_valid")) lv_valid_domain (.watched(lv_valid));
  rpt_domain_check #(.LABEL("bco_valid")) bco_valid_domain (.watched(bco_valid));

  // ERRORS
  int errors = 0;
  string test_name = "workload";

  function automatic void error(input string message);
    errors++;
    if (errors <= 40)
      $display("[%0t] ERROR %s", $realtime, message);
  endfunction

  // SETTINGS MODEL
  logic [31:0] regs [0:255];
  int settings_writes = 0;

  function automatic logic [31:0] reg_reset(input int address);
    case (address)
      8'h00: return 32'h4E52_5054;
      8'h02: return 32'h93;
      8'h03: return 32'd1500;
      8'h04, 8'h05, 8'h06, 8'h07: return 32'd370;
      8'h08: return {4'h0, 12'd800, 4'h0, 12'd100};
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(input int address);
    case (address)
      8'h01: return 32'h3;
      8'h02: return 32'hFF;
      8'h03, 8'h04, 8'h05, 8'h06, 8'h07: return 32'hFFF;
      8'h08: return 32'h0FFF_0FFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit reg_known(input int address);
    return !(address >= 8'h10 && address <= 8'h14);
  endfunction

  function automatic void regs_reset();
    for (int i = 0; i < 256; i++)
      regs[i] = reg_reset(i);
  endfunction

  // rx settings as the stream filter uses them
  bit rx_cfg_valid = 0;
  int rx_local = 0;
  logic [7:0] rx_map = 8'h93;
  real rx_cfg_due = NEVER;
  real no_sof_until = 0.0;

  // tx settings as the re-framer uses them
  int tx_h = 1500;
  int tx_slot [4] = '{370, 370, 370, 370};
  real slot_resume = 0.0;
  bit slot_pending = 0;

  function automatic void settings_sent(input real when, input bit rx_part, input bit tx_part);
    if (rx_part) begin
      rx_cfg_due = when + SETTLE_NS;
      if (no_sof_until < when + SETTLE_NS)
        no_sof_until = when + SETTLE_NS;
    end
    if (tx_part) begin
      slot_resume = when + SETTLE_NS + 1.2 * 1600.0 * tx_period;
      slot_pending = 1;
    end
  endfunction

  // LINK GENERATOR
  localparam int ITEM_PACKET = 0;
  localparam int ITEM_IDLE = 1;
  localparam int ITEM_ALIGN = 2;
  localparam int ITEM_UNTIL = 3;
  localparam int PAY_RANDOM = 0;
  localparam int PAY_FLAT = 1;
  localparam int FAULT_NONE = 0;
  localparam int FAULT_PAYLOAD = 1;
  localparam int FAULT_CRC = 2;
  localparam int FAULT_HCS = 3;
  localparam int FAULT_LEN = 4;
  localparam int EXPECT_NORMAL = 0;
  localparam int EXPECT_DROP = 1;
  localparam int EXPECT_SKIP = 2;

  // Flat colour 7e b4 11: the first of its three packed lanes is a valid
  // header (video, stream 1, LEN 382), the other two are not.
  localparam logic [31:0] FLAT [3] = '{32'h7eb4117e, 32'hb4117eb4, 32'h117eb411};

  typedef struct {
    int kind;
    int stream;
    int length;
    bit ctrl;
    bit sof;
    bit sol;
    int payload;
    int fault;
    int fault_arg;
    int expect_kind;
    int count;
    real due;
  } item_t;

  item_t gen_q [$];
  bit gen_busy = 0;
  item_t gen_item;
  int gen_pos = 0;
  int gen_id = 0;
  int next_id = 1;
  logic [31:0] gen_crc;
  int gen_idle = 0;
  longint lane_count = 0;
  longint last_crc_lane [4] = '{-100, -100, -100, -100};
  bit sof_owed [4] = '{0, 0, 0, 0};
  logic [31:0] prng = 32'h1234_5678;
  int pkt_expect [int];
  int gap_permille = 0;
  int gap_cycles = 0;
  bit idle_valid = 1;

  function automatic logic [31:0] random_word();
    prng ^= prng << 13;
    prng ^= prng >> 17;
    prng ^= prng << 5;
    return prng;
  endfunction

  function automatic void push_packet(input int stream, input int length, input bit sof = 0,
                                      input bit ctrl = 0, input int payload = PAY_RANDOM,
                                      input int fault = FAULT_NONE, input int fault_arg = 0,
                                      input int expect_kind = EXPECT_NORMAL);
    item_t item;
    item.kind = ITEM_PACKET;
    item.stream = stream;
    item.length = length;
    item.ctrl = ctrl;
    item.sof = sof;
    item.sol = !ctrl;
    item.payload = payload;
    item.fault = fault;
    item.fault_arg = fault_arg;
    item.expect_kind = expect_kind;
    item.count = 0;
    item.due = 0.0;
    gen_q.push_back(item);
  endfunction

  function automatic void push_idle(input int lanes);
    item_t item;
    item = '{default: 0};
    item.kind = ITEM_IDLE;
    item.count = lanes;
    gen_q.push_back(item);
  endfunction

  function automatic void push_align();
    item_t item;
    item = '{default: 0};
    item.kind = ITEM_ALIGN;
    gen_q.push_back(item);
  endfunction

  function automatic void push_until(input real due);
    item_t item;
    item = '{default: 0};
    item.kind = ITEM_UNTIL;
    item.due = due;
    gen_q.push_back(item);
  endfunction

  function automatic void next_lane(input int position, output logic [31:0] lane, output int id, output int index);
    item_t head;
    lane = 0;
    id = -1;
    index = -1;
    forever begin
      if (gen_idle > 0) begin
        gen_idle--;
        lane_count++;
        return;
      end
      if (gen_busy) begin
        emit_lane(lane, id, index);
        lane_count++;
        return;
      end
      if (gen_q.size() == 0) begin
        lane_count++;
        return;
      end
      head = gen_q[0];
      case (head.kind)
        ITEM_IDLE: begin
          gen_idle = head.count;
          void'(gen_q.pop_front());
        end
        ITEM_ALIGN: begin
          if (position != 0) begin
            lane_count++;
            return;
          end
          void'(gen_q.pop_front());
        end
        ITEM_UNTIL: begin
          if (position != 0 || $realtime < head.due) begin
            lane_count++;
            return;
          end
          void'(gen_q.pop_front());
        end
        default: begin
          if (last_crc_lane[head.stream] + 4 > lane_count) begin
            gen_idle = int'(last_crc_lane[head.stream] + 4 - lane_count);
          end else begin
            gen_item = gen_q.pop_front();
            gen_busy = 1;
            gen_pos = 0;
            gen_id = next_id++;
            pkt_expect[gen_id] = gen_item.expect_kind;
          end
        end
      endcase
    end
  endfunction

  function automatic void emit_lane(output logic [31:0] lane, output int id, output int index);
    logic [31:0] truth;
    bit sof;
    int stream;
    stream = gen_item.stream;
    id = gen_id;
    index = gen_pos;
    if (gen_pos == 0) begin
      sof = (gen_item.sof || sof_owed[stream]) && !gen_item.ctrl;
      if (sof && $realtime + 3.0 * rx_period < no_sof_until) begin
        sof_owed[stream] = 1;
        sof = 0;
      end else if (sof) begin
        sof_owed[stream] = 0;
      end
      truth = header(gen_item.sol, sof, gen_item.ctrl, 2'(stream), 12'(gen_item.length));
      lane = truth;
      if (gen_item.fault == FAULT_HCS)
        lane = truth ^ (32'h1 << (gen_item.fault_arg % 12));
      if (gen_item.fault == FAULT_LEN)
        lane = header(gen_item.sol, sof, gen_item.ctrl, 2'(stream), 12'(gen_item.length + gen_item.fault_arg));
      gen_crc = crc32_lane(32'hFFFF_FFFF, truth);
    end else if (gen_pos <= gen_item.length) begin
      if (gen_item.payload == PAY_FLAT)
        truth = FLAT[(gen_pos - 1) % 3];
      else
        truth = clean_lane(random_word());
      gen_crc = crc32_lane(gen_crc, truth);
      lane = truth;
      if (gen_item.fault == FAULT_PAYLOAD && gen_pos == gen_item.fault_arg)
        lane = truth ^ 32'h0000_0100;
    end else begin
      lane = gen_crc;
      if (gen_item.fault == FAULT_CRC)
        lane = gen_crc ^ 32'h8000_0000;
      last_crc_lane[stream] = lane_count;
      gen_busy = 0;
    end
    gen_pos++;
  endfunction

  // FORWARD LINK DRIVER
  int drive_id [4];
  int drive_index [4];

  always @(negedge rx_clk) begin
    logic [31:0] lane;
    bit gap;
    gap = 0;
    if (gap_cycles > 0) begin
      gap_cycles--;
      gap = 1;
    end else if (gap_permille > 0 && $urandom_range(999) < gap_permille) begin
      gap = 1;
    end
    if (gap) begin
      fwd_valid <= 0;
      fwd_data <= {random_word(), random_word(), random_word(), random_word()};
      for (int k = 0; k < 4; k++) begin
        drive_id[k] = -1;
        drive_index[k] = -1;
      end
    end else begin
      logic [127:0] word;
      bit any;
      any = gen_busy || gen_idle > 0 || gen_q.size() > 0;
      for (int k = 0; k < 4; k++) begin
        next_lane(k, lane, drive_id[k], drive_index[k]);
        word[32*k +: 32] = lane;
      end
      fwd_valid <= any || idle_valid;
      fwd_data <= word;
    end
  end

  // RX MODEL
  link_parser parser;
  int route_dest [4] = '{NONE, NONE, NONE, NONE};
  int open_dest = CLOSED;
  int open_id = -1;
  bit open_optional = 0;
  logic [31:0] open_lanes [$];
  int rx_after_release = 100;
  longint rx_edge = 0;
  int expected_drops = 0;
  int cut_writes = 0;                      // tx resets, each may cut a buffer write that then counts as a drop
  int expected_skips = 0;
  real ds_optional_until = 0.0;

  typedef struct {
    logic [127:0] data;
    logic [3:0] keep;
    bit sop;
    bit eop;
    bit crc_err;
    longint first_edge;
  } lv_word_t;

  lv_word_t lv_q [$];
  logic [31:0] hold_lane [$];
  longint hold_edge [$];
  bit hold_sop = 0;

  class ds_expect;
    int id;
    int stream;
    int buffer;
    logic [31:0] lanes [$];
    bit required;
    real commit_time;
  endclass

  ds_expect ds_q [$];                      // committed packets, in commit order
  bit ds_sent [int];                       // generator ids of the packets that left whole on ds
  real header_time [int];                  // when each generated header entered the input register
  bit ds_in_order = 0;                     // order of each stream across buffers
  bit verbose = 0;

  // figures
  bit window_on = 0;
  longint rx_rows_window = 0;
  longint lv_words_window = 0;
  longint ds_words_window = 0;
  longint ds_packet_words_window = 0;
  real window_start = 0.0;
  real window_stop = 0.0;

  function automatic void local_emit(input bit eop, input bit crc_err);
    lv_word_t word;
    word.data = '0;
    word.keep = '0;
    word.first_edge = hold_edge[0];
    for (int i = 0; i < hold_lane.size(); i++) begin
      word.data[32*i +: 32] = hold_lane[i];
      word.keep[i] = 1;
      if (hold_edge[i] < word.first_edge)
        word.first_edge = hold_edge[i];
    end
    word.sop = hold_sop;
    word.eop = eop;
    word.crc_err = crc_err;
    hold_sop = 0;
    hold_lane.delete();
    hold_edge.delete();
    lv_q.push_back(word);
  endfunction

  function automatic void local_lane(input logic [31:0] lane, input bit first, input bit last, input bit good);
    if (first)
      hold_sop = 1;
    hold_lane.push_back(lane);
    hold_edge.push_back(rx_edge);
    if (last)
      local_emit(1, !good);
    else if (hold_lane.size() == 4)
      local_emit(0, 0);
  endfunction

  function automatic int route(input logic [31:0] head);
    int stream;
    int buffer;
    stream = int'(head[13:12]);
    if (rx_cfg_valid && head[15] && !head[14]) begin
      if (stream == rx_local) begin
        route_dest[stream] = LOCAL;
      end else begin
        buffer = int'(rx_map[2*stream +: 2]);
        route_dest[stream] = buffer == 3 ? NONE : buffer;
      end
    end
    return route_dest[stream];
  endfunction

  function automatic void commit_packet();
    ds_expect entry;
    int kind;
    kind = open_id >= 0 && pkt_expect.exists(open_id) ? pkt_expect[open_id] : EXPECT_NORMAL;
    if (kind == EXPECT_DROP) begin
      expected_drops++;
      if (verbose)
        $display("[%0t] drop id %0d", $realtime, open_id);
      return;
    end
    if (kind == EXPECT_SKIP) begin
      expected_skips++;
      return;
    end
    entry = new();
    entry.id = open_id;
    entry.stream = int'(open_lanes[0][13:12]);
    entry.buffer = open_dest;
    entry.lanes = open_lanes;
    entry.required = !open_optional;
    entry.commit_time = $realtime;
    ds_q.push_back(entry);
    if (verbose)
      $display("[%0t] commit id %0d stream %0d buffer %0d lanes %0d%s", $realtime, open_id, entry.stream,
               open_dest, open_lanes.size() + 1, entry.required ? "" : " optional");
  endfunction

  // Rows are counted as they fill, the last partial row at the CRC lane.
  function automatic void count_row(input bit last);
    if (window_on && open_dest >= 0 && open_dest < 3 && (last ? open_lanes.size() % 4 != 0 : open_lanes.size() % 4 == 0))
      rx_rows_window++;
  endfunction

  function automatic void model_word();
    int event_kind;
    logic [31:0] lane;
    if (!fwd_valid) begin
      if (hold_lane.size() > 0)
        local_emit(0, 0);
      return;
    end
    for (int k = 0; k < 4; k++) begin
      lane = fwd_data[32*k +: 32];
      event_kind = parser.lane(lane);
      case (event_kind)
        1: begin
          open_dest = route(lane);
          open_id = drive_index[k] == 0 ? drive_id[k] : -1;
          if (open_id >= 0)
            header_time[open_id] = $realtime;
          open_optional = $realtime < ds_optional_until;
          open_lanes.delete();
          open_lanes.push_back(lane);
          count_row(0);
          if (open_dest == LOCAL)
            local_lane(lane, 1, 0, 1);
        end
        2: begin
          if (open_dest == LOCAL)
            local_lane(lane, 0, 0, 1);
          else if (open_dest >= 0) begin
            open_lanes.push_back(lane);
            count_row(0);
          end
        end
        3, 4: begin
          count_row(1);
          if (open_dest == LOCAL)
            local_lane(lane, 0, 1, event_kind == 3);
          else if (open_dest >= 0 && event_kind == 3)
            commit_packet();
          open_dest = CLOSED;
        end
        default: ;
      endcase
    end
    parser.word_done();
  endfunction

  // LOCAL VIDEO MONITOR
  bit lv_loss_allowed = 0;
  int lv_lost = 0;
  bit latency_on = 0;
  int latency_max = 0;
  int lv_packets = 0;
  int lv_crc_flags = 0;
  longint lv_sop_edge = 0;
  int lv_packet_words = 0;
  bit lv_continuous_check = 0;

  function automatic bit lv_match(input lv_word_t word);
    if (lv_keep !== word.keep || lv_sop !== word.sop || lv_eop !== word.eop)
      return 0;
    if (lv_eop && lv_crc_err !== word.crc_err)
      return 0;
    for (int i = 0; i < 4; i++)
      if (word.keep[i] && lv_data[32*i +: 32] !== word.data[32*i +: 32])
        return 0;
    return 1;
  endfunction

  function automatic void lv_check();
    int latency;
    int found;
    if (!(lv_keep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
      error($sformatf("lv_keep %b is not contiguous from lane 0", lv_keep));
    if (lv_q.size() == 0) begin
      error($sformatf("unexpected lv word %h keep %b sop %b eop %b", lv_data, lv_keep, lv_sop, lv_eop));
      return;
    end
    found = -1;
    if (lv_match(lv_q[0]))
      found = 0;
    else if (lv_loss_allowed)
      for (int i = 1; i < lv_q.size() && i < 400; i++)
        if (lv_match(lv_q[i])) begin
          found = i;
          break;
        end
    if (found < 0) begin
      error($sformatf("lv word %h keep %b sop %b eop %b err %b, expected %h keep %b sop %b eop %b err %b",
                      lv_data, lv_keep, lv_sop, lv_eop, lv_crc_err, lv_q[0].data, lv_q[0].keep,
                      lv_q[0].sop, lv_q[0].eop, lv_q[0].crc_err));
      void'(lv_q.pop_front());
      return;
    end
    lv_lost += found;
    for (int i = 0; i < found; i++)
      void'(lv_q.pop_front());
    latency = int'(rx_edge - 1 - lv_q[0].first_edge);
    if (latency_on) begin
      if (latency > latency_max)
        latency_max = latency;
      if (latency > 7)
        error($sformatf("lv latency %0d cycles above seven", latency));
    end
    if (lv_sop) begin
      lv_packets++;
      lv_sop_edge = rx_edge;
      lv_packet_words = 0;
    end
    lv_packet_words++;
    if (lv_eop && lv_continuous_check && rx_edge - lv_sop_edge + 1 != lv_packet_words)
      error($sformatf("local packet of %0d words took %0d cycles on lv with lv_ready high", lv_packet_words,
                      rx_edge - lv_sop_edge + 1));
    if (lv_eop && lv_crc_err)
      lv_crc_flags++;
    if (window_on)
      lv_words_window++;
    void'(lv_q.pop_front());
  endfunction

  // BACK-CHANNEL MODEL
  typedef struct {
    logic [39:0] data;
    real accepted;
    bit required;
  } bc_word_t;

  bc_word_t bci_q [$];
  bc_word_t lc_q [$];
  int bco_last_source = -1;
  real bco_last_time = 0.0;
  int bco_words = 0;
  int bco_alternations_checked = 0;
  int lc_sequence = 0;
  int bci_sequence = 0;
  int lc_permille = 0;
  int bci_permille = 0;
  int lc_accepted = 0;
  int bci_accepted = 0;
  bit lc_taken = 0;
  bit bci_taken = 0;
  int lv_ready_permille = 1000;
  int bco_ready_permille = 1000;
  int bci_delivered [int];                 // bco deliveries of each back-channel sequence number

  function automatic void bco_check();
    int source;
    int found;
    source = bco_data[39:38] == 2'b10 ? 0 : bco_data[39:38] == 2'b01 ? 1 : -1;
    if (source < 0) begin
      error($sformatf("bco word %h from no source", bco_data));
      return;
    end
    found = -1;
    if (source == 0) begin
      foreach (bci_q[i]) begin
        if (bci_q[i].data == bco_data) begin
          found = i;
          break;
        end
        if (bci_q[i].required)
          break;
      end
    end else begin
      foreach (lc_q[i]) begin
        if (lc_q[i].data == bco_data) begin
          found = i;
          break;
        end
        if (lc_q[i].required)
          break;
      end
    end
    if (found < 0) begin
      error($sformatf("bco word %h out of order, lost before or never accepted", bco_data));
      return;
    end
    if (source == 0)
      bci_delivered[int'(bco_data[31:0])]++;
    if (source == bco_last_source) begin
      if (source == 0 && lc_q.size() > 0 && lc_q[0].required && lc_q[0].accepted + 6.0 * rx_period <= bco_last_time)
        error("bco took the back-channel FIFO twice while a local control word waited");
      if (source == 1 && bci_q.size() > 0 && bci_q[0].required && bci_q[0].accepted + 14.0 * rx_period <= bco_last_time)
        error("bco took the merge queue twice while a back-channel word waited");
    end else if (bco_last_source >= 0) begin
      bco_alternations_checked++;
    end
    for (int i = 0; i <= found; i++)
      if (source == 0)
        void'(bci_q.pop_front());
      else
        void'(lc_q.pop_front());
    bco_last_source = source;
    bco_last_time = $realtime;
    bco_words++;
  endfunction

  // RX PORT RULES AND MONITORS
  bit rx_seen_reset = 0;
  real rx_release_time = 0.0;
  longint tx_edge = 0;
  longint rx_release_tx_edge = 0;          // tx edges counted when the rx synchronizer let go
  longint rx_sync_edge = 0;                // rx edge at which the rx synchronizer let go
  bit lc_rise_wanted = 0;
  int lc_rise_edge = 0;                    // rx edge after the rise of rx_rst_n that first saw lc_ready high
  bit probe_lane_wanted = 0;
  logic [31:0] probe_lane;
  int probe_lane_edge;
  int probe_lane_index;

  always @(posedge rx_clk) begin
    rx_edge++;
    if (!rx_rst_n)
      rx_after_release = 0;
    else if (rx_after_release < 100)
      rx_after_release++;

    if (rx_rst_n && rx_after_release == 2) begin
      rx_release_tx_edge = tx_edge;
      rx_sync_edge = rx_edge;
    end
    if (rx_rst_n && lc_rise_wanted && lc_ready === 1'b1) begin
      lc_rise_wanted = 0;
      lc_rise_edge = rx_after_release;
    end
    if (rx_rst_n && probe_lane_wanted && rx_after_release == probe_lane_edge) begin
      probe_lane_wanted = 0;
      if (fwd_data[32*probe_lane_index +: 32] !== probe_lane)
        error($sformatf("bench timing: probe header %h is not in lane %0d of the word at rx edge %0d after the release",
                        probe_lane, probe_lane_index, probe_lane_edge));
    end

    if (rx_seen_reset && (!rx_rst_n || rx_after_release <= 2)) begin
      if (lv_valid !== 1'b0)
        error("lv_valid high while rx is in reset");
      if (bco_valid !== 1'b0)
        error("bco_valid high while rx is in reset");
      if (lc_ready !== 1'b0)
        error("lc_ready high while the merger is in reset");
    end

    if (rx_seen_reset && rx_after_release >= 3) begin
      if (lv_valid === 1'b1 && lv_ready)
        lv_check();
      if (bco_valid === 1'b1 && bco_ready)
        bco_check();
    end

    lc_taken = lc_valid && lc_ready === 1'b1 && rx_rst_n;
    if (lc_taken) begin
      bc_word_t word;
      word.data = lc_data;
      word.accepted = $realtime;
      word.required = 1;
      lc_q.push_back(word);
      lc_accepted++;
    end

    if (rx_cfg_due <= $realtime) begin
      rx_cfg_due = NEVER;
      rx_cfg_valid = 1;
      rx_local = int'(regs[1][1:0]);
      rx_map = regs[2][7:0];
    end

    if (rx_rst_n && rx_after_release >= 3)
      model_word();
  end

  // RX DRIVERS
  always @(negedge rx_clk) begin
    if (!lc_valid || lc_taken) begin
      if (lc_permille > 0 && $urandom_range(999) < lc_permille) begin
        lc_valid <= 1;
        lc_data <= {2'b01, 6'($urandom_range(63)), 32'(lc_sequence)};
        lc_sequence++;
      end else begin
        lc_valid <= 0;
      end
    end
    lc_taken = 0;
    lv_ready <= $urandom_range(999) < lv_ready_permille;
    bco_ready <= $urandom_range(999) < bco_ready_permille;
  end

  // DOWNSTREAM MONITOR
  bit tx_seen_reset = 0;
  bit ds_open = 0;
  logic [31:0] ds_lanes [$];
  int ds_need = 0;
  longint ds_start_edge = 0;
  real ds_start_time = 0.0;
  int ds_packets = 0;
  longint ds_valid_cycles = 0;
  int ds_truncated = 0;
  real rx_reset_time = -1.0e9;
  bit ds_continuous = 0;
  int ds_gaps = 0;
  bit slot_valid = 0;
  longint slot_low = 0;
  longint slot_high = 0;
  int slot_checked = 0;
  bit probe_wanted = 0;
  int probe_stream = 1;
  real probe_time = 0.0;

  function automatic void slot_check(input int stream, input int words);
    longint low;
    longint high;
    longint offset;
    bit placed;
    if (slot_pending && $realtime >= slot_resume) begin
      slot_pending = 0;
      tx_h = int'(regs[3][11:0]);
      for (int s = 0; s < 4; s++)
        tx_slot[s] = int'(regs[4 + s][11:0]);
      slot_valid = 0;
    end
    if (slot_pending)
      return;
    offset = 0;
    for (int s = 0; s < stream; s++)
      offset += tx_slot[s];
    low = ds_start_edge + words - offset - tx_slot[stream];
    high = ds_start_edge - offset;
    if (low > high) begin
      error($sformatf("ds packet of stream %0d takes %0d words, longer than its slot of %0d", stream, words,
                      tx_slot[stream]));
      return;
    end
    if (!slot_valid) begin
      slot_valid = 1;
      slot_low = low;
      slot_high = high;
      return;
    end
    placed = 0;
    for (int d = 0; d < 100000; d++) begin
      longint candidate_low;
      longint candidate_high;
      candidate_low = slot_low + d * (tx_h - 1);
      candidate_high = slot_high + d * (tx_h + 1);
      if (candidate_low > high)
        break;
      if (candidate_low <= high && low <= candidate_high) begin
        slot_low = candidate_low > low ? candidate_low : low;
        slot_high = candidate_high < high ? candidate_high : high;
        placed = 1;
        break;
      end
    end
    slot_checked++;
    if (!placed) begin
      error($sformatf("ds packet of stream %0d at tx cycle %0d lies outside its slot (line start %0d..%0d, H %0d)",
                      stream, ds_start_edge, slot_low, slot_high, tx_h));
      slot_valid = 0;
    end
  endfunction

  function automatic bit ds_equal(input ds_expect entry);
    logic [31:0] crc;
    if (ds_lanes.size() != entry.lanes.size() + 1)
      return 0;
    crc = 32'hFFFF_FFFF;
    foreach (entry.lanes[i]) begin
      if (ds_lanes[i] !== entry.lanes[i])
        return 0;
      crc = crc32_lane(crc, entry.lanes[i]);
    end
    return ds_lanes[ds_lanes.size() - 1] === crc;
  endfunction

  // A reader cut off by an rx reset sends idle payload up to LEN and an inverted CRC.
  function automatic bit ds_truncation(input ds_expect entry);
    logic [31:0] crc;
    bit zeros;
    if (ds_lanes.size() != entry.lanes.size() + 1 || ds_lanes[0] !== entry.lanes[0])
      return 0;
    if (!(rx_reset_time >= ds_start_time - 40.0 * tx_period && rx_reset_time <= $realtime))
      return 0;
    zeros = 0;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < entry.lanes.size(); i++) begin
      if (i > 0 && ds_lanes[i] == 0)
        zeros = 1;
      if (i > 0 && (zeros ? ds_lanes[i] !== 0 : ds_lanes[i] !== entry.lanes[i]))
        return 0;
      crc = crc32_lane(crc, ds_lanes[i]);
    end
    return ds_lanes[ds_lanes.size() - 1] === ~crc;
  endfunction

  function automatic void ds_difference(input ds_expect entry);
    int shown;
    shown = 0;
    $display("  next of buffer %0d: id %0d, %0d lanes", entry.buffer, entry.id, entry.lanes.size() + 1);
    for (int i = 0; i < entry.lanes.size() && i < ds_lanes.size() && shown < 4; i++)
      if (ds_lanes[i] !== entry.lanes[i]) begin
        $display("  lane %0d: sent %h, expected %h", i, ds_lanes[i], entry.lanes[i]);
        shown++;
      end
  endfunction

  // The packets of one stream leave each buffer in order; the slot picks
  // among buffers, so the order across buffers is not checked.
  function automatic void ds_packet_done();
    int stream;
    int words;
    int found;
    int found_buffer;
    int best_skipped;
    int skipped [3];
    bit decided [3];
    bit truncated;
    stream = int'(ds_lanes[0][13:12]);
    words = (ds_lanes.size() + 3) / 4;
    ds_packets++;
    if (probe_wanted && stream == probe_stream) begin
      probe_wanted = 0;
      probe_time = ds_start_time;
    end
    slot_check(stream, words);
    found = -1;
    found_buffer = -1;
    best_skipped = 1 << 30;
    truncated = 0;
    for (int b = 0; b < 3; b++) begin
      skipped[b] = 0;
      decided[b] = 0;
    end
    for (int i = 0; i < ds_q.size(); i++) begin
      int b;
      bit equal;
      bit cut;
      if (ds_q[i].stream != stream || decided[ds_q[i].buffer])
        continue;
      b = ds_q[i].buffer;
      equal = ds_equal(ds_q[i]);
      cut = !equal && ds_truncation(ds_q[i]);
      if (equal || cut) begin
        decided[b] = 1;
        if (skipped[b] < best_skipped) begin
          found = i;
          found_buffer = b;
          best_skipped = skipped[b];
          truncated = cut;
        end
      end else begin
        skipped[b] += ds_q[i].required;
      end
    end
    if (found < 0) begin
      int shown;
      error($sformatf("unexpected ds packet of stream %0d, header %h, %0d lanes at tx cycle %0d", stream,
                      ds_lanes[0], ds_lanes.size(), ds_start_edge));
      shown = 0;
      foreach (ds_q[i])
        if (ds_q[i].stream == stream && shown < 3) begin
          ds_difference(ds_q[i]);
          shown++;
        end
      return;
    end
    if (verbose)
      $display("[%0t] ds id %0d stream %0d buffer %0d lanes %0d at tx cycle %0d%s", $realtime, ds_q[found].id,
               stream, found_buffer, ds_lanes.size(), ds_start_edge, truncated ? " truncated" : "");
    if (truncated)
      ds_truncated++;
    else
      ds_sent[ds_q[found].id] = 1;
    if (waits_on && !ds_lanes[0][14]) begin
      wait_edge.push_back(ds_start_edge);
      wait_buffer.push_back(found_buffer);
      wait_delta.push_back((ds_start_time - ds_q[found].commit_time) / tx_period);
    end
    if (ds_in_order)
      for (int i = 0; i < found; i++)
        if (ds_q[i].stream == stream && ds_q[i].required) begin
          error($sformatf("ds packet id %0d of stream %0d left before id %0d of buffer %0d, committed earlier",
                          ds_q[found].id, stream, ds_q[i].id, ds_q[i].buffer));
          break;
        end
    for (int i = found; i >= 0; i--) begin
      if (ds_q[i].stream == stream && ds_q[i].buffer == found_buffer) begin
        if (i < found && ds_q[i].required)
          error($sformatf("ds packet id %0d of stream %0d (header %h, %0d lanes) lost, a later one was sent",
                          ds_q[i].id, stream, ds_q[i].lanes[0], ds_q[i].lanes.size() + 1));
        ds_q.delete(i);
      end
    end
  endfunction

  // EXACT SLOT GRID
  // While no video is forwarded every line has exactly H_TOTAL cycles, and the
  // first line after a tx reset starts with the first ds word. Each packet
  // must then start inside its own slot and end before the slot's cut end,
  // and every empty slot other than the local stream's is an underflow.
  bit grid_on = 0;
  bit first_wanted = 0;
  longint first_edge = 0;
  real first_edge_time = 0.0;
  int grid_h = 1500;
  int grid_offset [4];
  int grid_end [4];
  int grid_local = 0;
  longint grid_sent_line [4];
  int grid_packets = 0;
  real empty_start [$];
  real empty_end [$];

  function automatic void grid_setup();
    int offset;
    grid_h = int'(regs[3][11:0]);
    grid_local = int'(regs[1][1:0]);
    offset = 0;
    for (int s = 0; s < 4; s++) begin
      grid_offset[s] = offset;
      offset += int'(regs[4 + s][11:0]);
      grid_end[s] = offset < grid_h ? offset : grid_h;
      grid_sent_line[s] = -1;
    end
    empty_start.delete();
    empty_end.delete();
    grid_packets = 0;
  endfunction

  function automatic void grid_packet(input int stream, input int words);
    longint relative;
    longint line;
    int position;
    int slot;
    relative = tx_edge - first_edge;
    line = relative / grid_h;
    position = int'(relative % grid_h);
    slot = -1;
    for (int s = 0; s < 4; s++)
      if (grid_offset[s] <= position && position < grid_end[s])
        slot = s;
    grid_packets++;
    if (slot != stream) begin
      error($sformatf("ds packet of stream %0d starts at cycle %0d of line %0d, outside its slot %0d..%0d", stream,
                      position, line, grid_offset[stream], grid_end[stream] - 1));
      return;
    end
    if (position + words > grid_end[slot])
      error($sformatf("ds packet of stream %0d (%0d words) starts at cycle %0d of line %0d and runs past its slot end %0d",
                      stream, words, position, line, grid_end[slot]));
    grid_sent_line[slot] = line;
  endfunction

  function automatic void grid_step();
    longint relative;
    longint line;
    int position;
    relative = tx_edge - first_edge;
    line = relative / grid_h;
    position = int'(relative % grid_h);
    for (int s = 0; s < 4; s++)
      if (grid_end[s] > grid_offset[s] && position == grid_end[s] - 1 && s != grid_local
          && grid_sent_line[s] != line) begin
        empty_start.push_back($realtime - (grid_end[s] - 1 - grid_offset[s]) * tx_period);
        empty_end.push_back($realtime);
      end
  endfunction

  // VIDEO WAITS
  // The wait runs from the commit's arrival at tx to the packet's start. The
  // bench knows when the CRC lane entered rx and when the header left on ds,
  // and allows 40 tx_clk cycles of crossing and pipeline in between.
  bit waits_on = 0;
  longint wait_edge [$];
  int wait_buffer [$];
  real wait_delta [$];
  localparam int WAIT_SLACK = 40;

  function automatic void ds_word();
    logic [31:0] lane;
    if (!ds_open) begin
      if (ds_data == '0)
        return;
      lane = ds_data[31:0];
      if (!is_header(lane)) begin
        error($sformatf("ds word %h is neither idle nor a packet start", ds_data));
        return;
      end
      if (grid_on && !first_wanted)
        grid_packet(int'(lane[13:12]), words_of(int'(lane[11:0])));
      ds_open = 1;
      ds_lanes.delete();
      ds_need = int'(lane[11:0]) + 2;
      ds_start_edge = tx_edge;
      ds_start_time = $realtime;
    end
    if (window_on)
      ds_packet_words_window++;
    for (int k = 0; k < 4; k++) begin
      lane = ds_data[32*k +: 32];
      if (ds_lanes.size() < ds_need)
        ds_lanes.push_back(lane);
      else if (lane != 0)
        error($sformatf("ds lane %0d after the CRC lane is not idle: %h", k, lane));
    end
    if (ds_lanes.size() == ds_need) begin
      ds_open = 0;
      ds_packet_done();
    end
  endfunction

  // BACK-CHANNEL INPUT ACROSS AN RX RESET
  // bci_ready is a tx register. It may still be high at the first five tx_clk
  // edges after rx_rst_n asserts, and the words taken there are dropped.
  int tx_after_rx_fall = 100;
  int bci_fall_edge = 0;                   // first of those edges that saw bci_ready low
  bit bci_open_wanted = 0;
  longint bci_open_edge = 0;
  int bci_open_seq = 0;                    // first word taken after the FIFO reopened
  int bci_last_seq = -1;
  int bci_dropped_takes = 0;
  int tx_after_release = 100;
  longint tx_sync_edge = 0;                // tx edge at which the tx synchronizer let go

  always @(negedge rx_rst_n) begin
    tx_after_rx_fall = 0;
    bci_fall_edge = 0;
  end

  always @(posedge tx_clk) begin
    tx_edge++;
    if (!tx_rst_n)
      tx_after_release = 0;
    else if (tx_after_release < 100)
      tx_after_release++;
    if (tx_rst_n && tx_after_release == 2)
      tx_sync_edge = tx_edge;
    if (tx_seen_reset && !tx_rst_n) begin
      if (ds_valid !== 1'b0)
        error("ds_valid high while tx is in reset");
      if (bci_ready !== 1'b0)
        error("bci_ready high while tx is in reset");
    end
    if (tx_after_rx_fall < 100)
      tx_after_rx_fall++;
    if (rx_seen_reset && (!rx_rst_n || $realtime < rx_release_time + 2.0 * rx_period) && tx_after_rx_fall > 5
        && bci_ready !== 1'b0)
      error($sformatf("bci_ready high at tx_clk edge %0d after rx_rst_n asserted", tx_after_rx_fall));
    if (tx_after_rx_fall <= 6 && bci_fall_edge == 0 && bci_ready !== 1'b1)
      bci_fall_edge = tx_after_rx_fall;
    if (bci_open_wanted && bci_ready === 1'b1) begin
      bci_open_wanted = 0;
      bci_open_edge = tx_edge;
      bci_open_seq = int'(bci_data[31:0]);
    end
    if (tx_seen_reset && tx_rst_n) begin
      if (first_wanted && ds_valid === 1'b1) begin
        first_wanted = 0;
        first_edge = tx_edge;
        first_edge_time = $realtime;
      end
      if (ds_valid === 1'b1) begin
        ds_valid_cycles++;
        if (window_on)
          ds_words_window++;
        ds_word();
      end else begin
        if (ds_open)
          error("ds_valid low inside a packet");
        if (ds_continuous)
          ds_gaps++;
      end
    end
    if (grid_on && !first_wanted && tx_rst_n)
      grid_step();
    bci_taken = bci_valid && bci_ready === 1'b1 && tx_rst_n;
    if (bci_taken) begin
      bc_word_t word;
      word.data = bci_data;
      word.accepted = $realtime;
      word.required = rx_rst_n === 1'b1 && tx_after_rx_fall > 5;
      bci_q.push_back(word);
      bci_accepted++;
      bci_last_seq = int'(bci_data[31:0]);
      if (!word.required)
        bci_dropped_takes++;
    end
  end

  always @(negedge tx_clk) begin
    if (!bci_valid || bci_taken) begin
      if (bci_permille > 0 && $urandom_range(999) < bci_permille) begin
        bci_valid <= 1;
        bci_data <= {2'b10, 6'($urandom_range(63)), 32'(bci_sequence)};
        bci_sequence++;
      end else begin
        bci_valid <= 0;
      end
    end
    bci_taken = 0;
  end

  // REGISTER RING
  typedef struct {
    logic [7:0] bytes [7];
    int count;
    int gap;
  } ring_frame_t;

  ring_frame_t ring_q [$];
  bit ring_sending = 0;
  ring_frame_t ring_current;
  int ring_index = 0;
  int ring_gap = 0;
  int ring_done = 0;
  bit ring_seen_reset = 0;
  int ring_after_release = 100;
  bit ring_ignore = 0;
  logic [7:0] ring_frame_in [7];
  int ring_position = 0;
  bit ring_expect_valid = 0;
  logic [7:0] ring_expect_byte = 0;
  bit ring_expect_known = 0;
  bit ring_hist_valid [3] = '{0, 0, 0};
  logic [7:0] ring_hist_byte [3] = '{0, 0, 0};
  bit ring_hist_known [3] = '{0, 0, 0};
  int ring_fresh = 0;
  int ring_delay = 2;                      // input register and output register of the node
  logic [7:0] ring_out_bytes [$];
  logic [7:0] ring_last_out [7];
  int ring_out_frames = 0;
  bit ring_log_on = 0;
  logic [31:0] ring_log_data [$];         // read responses, with their arrival times
  real ring_log_time [$];

  always @(negedge ring_clk) begin
    if (!ring_sending && ring_gap == 0 && ring_q.size() > 0) begin
      ring_current = ring_q.pop_front();
      ring_sending = 1;
      ring_index = 0;
      if (ring_current.bytes[0] == 0 && ring_current.bytes[1] == 8'h01 && ring_current.bytes[2] <= 8'h02
          && no_sof_until < $realtime + 20.0 * ring_period + SETTLE_NS)
        no_sof_until = $realtime + 20.0 * ring_period + SETTLE_NS;
    end
    if (ring_sending) begin
      ring_in_valid <= 1;
      ring_in_data <= ring_current.bytes[ring_index];
      ring_index++;
      if (ring_index == ring_current.count) begin
        ring_sending = 0;
        ring_gap = ring_current.gap;
        ring_done++;
      end
    end else begin
      ring_in_valid <= 0;
      ring_in_data <= 8'($urandom_range(255));
      if (ring_gap > 0)
        ring_gap--;
    end
  end

  function automatic void ring_model_byte(input logic [7:0] data);
    logic [7:0] hop;
    logic [7:0] command;
    logic [7:0] address;
    int shift;
    logic [7:0] current;
    logic [7:0] mask;
    if (ring_position == 7)
      ring_position = 0;
    ring_frame_in[ring_position] = data;
    hop = ring_frame_in[0];
    command = ring_frame_in[1];
    address = ring_frame_in[2];
    ring_expect_known = 1;
    if (ring_position == 0) begin
      ring_expect_byte = data == 0 ? 8'h00 : data - 1;
    end else if (hop != 0 || command[7] || !(command inside {8'h01, 8'h02})) begin
      ring_expect_byte = data;
    end else if (ring_position == 1) begin
      ring_expect_byte = command | 8'h80;
    end else if (ring_position == 2) begin
      ring_expect_byte = data;
    end else begin
      shift = 8 * (6 - ring_position);
      current = regs[address][shift +: 8];
      mask = reg_mask(address) >> shift;
      if (command == 8'h01)
        current = (current & ~mask) | (data & mask);
      ring_expect_byte = current;
      ring_expect_known = reg_known(address);
      if (ring_position == 6 && command == 8'h01 && reg_mask(address) != 0) begin
        logic [31:0] value;
        value = {ring_frame_in[3], ring_frame_in[4], ring_frame_in[5], ring_frame_in[6]};
        regs[address] = (regs[address] & ~reg_mask(address)) | (value & reg_mask(address));
        settings_writes++;
        settings_sent($realtime, address <= 8'h02, address >= 8'h03);
      end
    end
    ring_position++;
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_after_release = 0;
    else if (ring_after_release < 100)
      ring_after_release++;
    if (ring_seen_reset && !ring_rst_n && ring_out_valid !== 1'b0)
      error("ring_out_valid high while the ring node is in reset");

    if (ring_seen_reset && ring_rst_n && !ring_ignore && ring_fresh >= 2) begin
      bit match [3];
      for (int delay = 1; delay <= 2; delay++)
        match[delay] = ring_out_valid === ring_hist_valid[delay]
                       && (!ring_hist_valid[delay] || !ring_hist_known[delay] || ring_out_data === ring_hist_byte[delay]);
      if (!match[ring_delay]) begin
        error($sformatf("ring_out valid %b data %h, expected valid %b data %h", ring_out_valid, ring_out_data,
                        ring_hist_valid[ring_delay], ring_hist_byte[ring_delay]));
      end
    end
    if (ring_out_valid === 1'b1) begin
      ring_out_bytes.push_back(ring_out_data);
      if (ring_out_bytes.size() == 7) begin
        for (int i = 0; i < 7; i++)
          ring_last_out[i] = ring_out_bytes[i];
        if (ring_log_on && ring_last_out[1] == 8'h82) begin
          ring_log_data.push_back({ring_last_out[3], ring_last_out[4], ring_last_out[5], ring_last_out[6]});
          ring_log_time.push_back($realtime);
        end
        ring_out_frames++;
        ring_out_bytes.delete();
      end
    end else begin
      ring_out_bytes.delete();
    end

    ring_hist_valid[2] = ring_hist_valid[1];
    ring_hist_byte[2] = ring_hist_byte[1];
    ring_hist_known[2] = ring_hist_known[1];
    if (!ring_rst_n || ring_after_release < 3) begin
      ring_ignore = 1;
      ring_position = 0;
      ring_expect_valid = 0;
      ring_fresh = 0;
    end else if (ring_ignore) begin
      if (!ring_in_valid) begin
        ring_ignore = 0;
        ring_expect_valid = 0;
        ring_position = 0;
      end
    end else begin
      ring_expect_valid = ring_in_valid;
      if (ring_in_valid)
        ring_model_byte(ring_in_data);
      else
        ring_position = 0;
      if (ring_fresh < 2)
        ring_fresh++;
    end
    ring_hist_valid[1] = ring_expect_valid;
    ring_hist_byte[1] = ring_expect_byte;
    ring_hist_known[1] = ring_expect_known;
  end

  task automatic ring_send(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                           input logic [31:0] data, input int count = 7, input int gap = 2,
                           input bit wait_done = 1);
    ring_frame_t frame;
    int target;
    frame.bytes[0] = hop;
    frame.bytes[1] = command;
    frame.bytes[2] = address;
    frame.bytes[3] = data[31:24];
    frame.bytes[4] = data[23:16];
    frame.bytes[5] = data[15:8];
    frame.bytes[6] = data[7:0];
    frame.count = count;
    frame.gap = gap;
    target = ring_done + ring_q.size() + (ring_sending ? 1 : 0) + 1;
    ring_q.push_back(frame);
    if (wait_done) begin
      while (ring_done < target)
        @(posedge ring_clk);
      repeat (5) @(posedge ring_clk);
    end
  endtask

  task automatic ring_write(input int address, input logic [31:0] data);
    ring_send(8'h00, 8'h01, 8'(address), data);
    if (ring_last_out[1] != 8'h81 || ring_last_out[2] != 8'(address))
      error($sformatf("no write response for register %h", address));
  endtask

  task automatic ring_read(input int address, output logic [31:0] data);
    ring_send(8'h00, 8'h02, 8'(address), 32'h0);
    if (ring_last_out[1] != 8'h82 || ring_last_out[2] != 8'(address))
      error($sformatf("no read response for register %h", address));
    data = {ring_last_out[3], ring_last_out[4], ring_last_out[5], ring_last_out[6]};
    if (reg_known(address) && data !== regs[address])
      error($sformatf("register %h reads %h, expected %h", address, data, regs[address]));
  endtask

  // RESETS
  task automatic rx_reset(input int cycles);
    @(posedge rx_clk);
    #(rx_period * 0.37);
    rx_reset_assert();
    repeat (cycles) @(posedge rx_clk);
    #(rx_period * 0.61);
    rx_reset_release();
  endtask

  task automatic rx_reset_assert();
    rx_rst_n = 0;
    rx_seen_reset = 1;
    rx_reset_time = $realtime;
    rx_cfg_valid = 0;
    rx_cfg_due = NEVER;
    for (int s = 0; s < 4; s++)
      route_dest[s] = NONE;
    foreach (ds_q[i])
      ds_q[i].required = 0;
    ds_optional_until = NEVER;
    parser.reset();
    parser.crc_errors = 0;
    parser.header_errors = 0;
    open_dest = CLOSED;
    hold_lane.delete();
    hold_edge.delete();
    hold_sop = 0;
    lv_q.delete();
    bci_q.delete();
    lc_q.delete();
    bco_last_source = -1;
    expected_drops = 0;
    cut_writes = 0;
    lv_lost = 0;
    lc_rise_wanted = 1;
  endtask

  task automatic rx_reset_release();
    rx_rst_n = 1;
    rx_release_time = $realtime;
    rx_cfg_due = $realtime + SETTLE_NS;
    no_sof_until = $realtime + SETTLE_NS;
    ds_optional_until = $realtime + 60.0 * rx_period;
  endtask

  task automatic tx_reset(input int cycles);
    @(posedge tx_clk);
    #(tx_period * 0.41);
    tx_reset_assert();
    cut_writes++;
    repeat (cycles) @(posedge tx_clk);
    #(tx_period * 0.55);
    tx_reset_release();
  endtask

  task automatic tx_reset_assert();
    tx_rst_n = 0;
    tx_seen_reset = 1;
    foreach (ds_q[i])
      ds_q[i].required = 0;
    ds_optional_until = NEVER;
    open_optional = 1;
    ds_open = 0;
    foreach (bci_q[i])
      bci_q[i].required = 0;
    expected_skips = 0;
    slot_valid = 0;
    slot_pending = 1;
    slot_resume = NEVER;
    first_wanted = 1;
  endtask

  task automatic tx_reset_release();
    tx_rst_n = 1;
    ds_optional_until = $realtime + 60.0 * rx_period;
    slot_resume = $realtime + SETTLE_NS + 1.2 * 1600.0 * tx_period;
  endtask

  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 0;
    ring_seen_reset = 1;
    regs_reset();
    no_sof_until = NEVER;
    repeat (cycles) @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1;
    no_sof_until = 0.0;
    settings_sent($realtime, 1, 1);
  endtask

  task automatic start_all();
    regs_reset();
    #5.0;
    rx_rst_n = 0;
    tx_rst_n = 0;
    ring_rst_n = 0;
    rx_cfg_valid = 0;
    // From a random start, a flop whose reset net already read low clears
    // only at its next clock edge, so the port rules are judged after three.
    repeat (3) @(posedge ring_clk);
    rx_seen_reset = 1;
    tx_seen_reset = 1;
    ring_seen_reset = 1;
    repeat (9) @(posedge ring_clk);
    #3.3 ring_rst_n = 1;
    #17.9 tx_rst_n = 1;
    #11.1 rx_rst_n = 1;
    rx_release_time = $realtime;
    settings_sent($realtime, 1, 1);
    repeat (8) @(posedge ring_clk);
  endtask

  // TEST TASKS
  task automatic wait_rx(input int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  task automatic wait_generator();
    while (gen_q.size() > 0 || gen_busy || gen_idle > 0)
      @(posedge rx_clk);
  endtask

  function automatic int ds_required_left();
    int count;
    count = 0;
    foreach (ds_q[i])
      count += ds_q[i].required;
    return count;
  endfunction

  function automatic int bc_required_left();
    int count;
    count = 0;
    foreach (bci_q[i])
      count += bci_q[i].required;
    foreach (lc_q[i])
      count += lc_q[i].required;
    return count;
  endfunction

  task automatic drain(input int limit_cycles = 12000);
    int waited;
    wait_generator();
    waited = 0;
    while ((ds_required_left() > 0 || lv_q.size() > 0 || hold_lane.size() > 0 || bc_required_left() > 0)
           && waited < limit_cycles) begin
      @(posedge rx_clk);
      waited++;
    end
  endtask

  task automatic check_left();
    foreach (ds_q[i])
      if (ds_q[i].required) begin
        error($sformatf("ds packet of stream %0d (id %0d, header %h) never sent", ds_q[i].stream, ds_q[i].id,
                        ds_q[i].lanes[0]));
        break;
      end
    if (lv_q.size() > 0)
      error($sformatf("%0d expected lv words never delivered", lv_q.size()));
    if (bc_required_left() > 0)
      error($sformatf("%0d accepted back-channel words never left on bco", bc_required_left()));
  endtask

  task automatic configure(input int local_stream, input logic [7:0] buf_map, input int h_total,
                           input int slot0, input int slot1, input int slot2, input int slot3,
                           input int lat_lo, input int lat_hi);
    logic [31:0] value;
    ring_write(8'h01, local_stream);
    ring_write(8'h02, buf_map);
    ring_write(8'h03, h_total);
    ring_write(8'h04, slot0);
    ring_write(8'h05, slot1);
    ring_write(8'h06, slot2);
    ring_write(8'h07, slot3);
    ring_write(8'h08, {4'h0, 12'(lat_hi), 4'h0, 12'(lat_lo)});
    for (int address = 0; address <= 8; address++)
      ring_read(address, value);
  endtask

  logic [31:0] status [4];

  task automatic read_status();
    wait_rx(400);
    for (int i = 0; i < 4; i++)
      ring_read(8'h10 + i, status[i]);
    $display("status: crc errors %0d, header errors %0d, buffer drops %0d, lv losses %0d",
             status[0][15:0], status[0][31:16], status[1][15:0], status[1][31:16]);
    $display("status: underflow slots %0d, skipped %0d, lengthened %0d, shortened %0d",
             status[2][15:0], status[2][31:16], status[3][15:0], status[3][31:16]);
  endtask

  task automatic check_rx_status();
    if (status[0][15:0] != 16'(parser.crc_errors))
      error($sformatf("RX_STATUS counts %0d CRC errors, expected %0d", status[0][15:0], parser.crc_errors));
    if (status[0][31:16] != 16'(parser.header_errors))
      error($sformatf("RX_STATUS counts %0d header errors, expected %0d", status[0][31:16], parser.header_errors));
    if (status[1][15:0] < 16'(expected_drops) || status[1][15:0] > 16'(expected_drops + cut_writes))
      error($sformatf("RX_DROPS counts %0d buffer drops, expected %0d to %0d", status[1][15:0], expected_drops,
                      expected_drops + cut_writes));
    if (status[1][31:16] != 16'(lv_lost))
      error($sformatf("RX_DROPS counts %0d local losses, bench saw %0d", status[1][31:16], lv_lost));
  endtask

  // Mixed traffic: every stream, varied lengths, start of frame every few packets.
  int frame_count [4] = '{0, 0, 0, 0};
  bit mixed_sof = 1;

  task automatic push_mixed(input int packets, input int max_length, input int idle_max,
                            input int streams = 4'b1111);
    int stream;
    int length;
    stream = 0;
    for (int n = 0; n < packets; n++) begin
      do stream = (stream + 1) % 4; while (!streams[stream]);
      length = 3 + $urandom_range(max_length - 3);
      if ($urandom_range(9) == 0)
        push_packet(stream, 3 + $urandom_range(12), 0, 1);
      else
        push_packet(stream, length, mixed_sof && frame_count[stream] % (3 + stream) == 0);
      frame_count[stream]++;
      if (idle_max > 0)
        push_idle($urandom_range(idle_max));
    end
  endtask

  task automatic wait_settled();
    while ($realtime < no_sof_until)
      @(posedge rx_clk);
  endtask

  // New start-of-frame packets in a given order, so that a stream leaves a
  // buffer before another stream joins it.
  task automatic reopen(input int first, input int second, input int third, input int fourth);
    int order [4];
    order = '{first, second, third, fourth};
    wait_generator();
    wait_settled();
    for (int s = 0; s < 4; s++)
      sof_owed[s] = 0;
    for (int i = 0; i < 4; i++) begin
      push_packet(order[i], 40 + 8 * i, 1);
      for (int s = 0; s < 4; s++)
        if (s != order[i])
          push_packet(s, 20 + s);
      push_idle(600);
    end
  endtask

  // Every stream opens with a start of frame.
  task automatic open_streams(input int length);
    wait_settled();
    for (int s = 0; s < 4; s++)
      push_packet(s, length, 1);
  endtask

  // ALIGNED FULL-LINE TRAFFIC
  // The re-framer's line phase is found from a probe packet exactly as long as
  // slot 1, which can only leave at the slot start. Line groups are then sent
  // so that each line commits about 250 cycles before its slot.
  real group_time;
  int group_slot0;

  task automatic align_groups(input int h_total, input int slot0, input int slot_words);
    real line_ns;
    real slot1;
    real start;
    wait_settled();
    probe_stream = 1;
    probe_wanted = 1;
    push_packet(1, slot_words * 4 - 2, 1);
    for (int s = 0; s < 4; s++)
      if (s != 1)
        push_packet(s, 20, 1);
    wait_generator();
    while (probe_wanted)
      @(posedge tx_clk);
    line_ns = h_total * tx_period;
    slot1 = probe_time;
    if (verbose)
      $display("[%0t] probe left at slot 1", probe_time);
    start = slot1 - (730.0 + 250.0) * rx_period;
    while (start < $realtime + 200.0 * rx_period)
      start += line_ns;
    push_until(start);
    group_time = start;
  endtask

  // One group: local line, three forwarded lines, then control packets.
  task automatic push_group(input int index, input bit sof, input int missing = 4'b0000,
                            input int extra = 0);
    for (int s = 0; s < 4; s++) begin
      if (missing[s])
        push_idle(1442);
      else if (extra == 1 && s == 2 && index % 2 == 0) begin
        push_packet(2, 6, 0, 1);
        push_packet(2, 6, 0, 1);
        push_packet(2, 1440, sof);
      end else
        push_packet(s, 1440, sof);
    end
    push_packet(0, 3, 0, 1);
    if (index % 2 == 1)
      push_packet(1 + (index / 2) % 3, 6, 0, 1);
  endtask

  // TESTS
  task automatic test_workload();
    lc_permille = 300;
    bci_permille = 300;
    lv_continuous_check = 1;
    configure(0, 8'h93, 1444, 326, 370, 370, 370, 40, 800);
    wait_rx(300);
    align_groups(1444, 326, 370);
    for (int g = 0; g < 10; g++)
      push_group(g, g % 4 == 0);
    while (gen_q.size() > 0 && gen_q[0].kind == ITEM_UNTIL)
      @(posedge rx_clk);
    wait_rx(2 * 1444);
    window_start = $realtime;
    if (verbose)
      $display("[%0t] window opens", $realtime);
    window_on = 1;
    ds_continuous = 1;
    wait_rx(6 * 1444);
    window_on = 0;
    ds_continuous = 0;
    window_stop = $realtime;
    drain();
    read_status();
    check_rx_status();
    if (ds_gaps > 0)
      error($sformatf("ds_valid low in %0d tx cycles of the workload", ds_gaps));
    // rx_gbps is 128 bits times the words that left on lv plus the rows written
    // toward the line buffers (counted as they fill), over the window. tx_gbps
    // is 128 bits times the ds words with ds_valid high, packet or idle fill,
    // over the same window. tx_packet_gbps counts only words that carry packet
    // lanes; the local stream's slot is idle, so it stays near three quarters.
    $display("window %.0f ns: %0d lv words, %0d buffer rows, %0d ds words", window_stop - window_start,
             lv_words_window, rx_rows_window, ds_words_window);
    $display("FIGURE rx_gbps %.3f", 128.0 * (lv_words_window + rx_rows_window) / (window_stop - window_start));
    $display("FIGURE tx_gbps %.3f", 128.0 * ds_words_window / (window_stop - window_start));
    $display("FIGURE tx_packet_gbps %.3f", 128.0 * ds_packet_words_window / (window_stop - window_start));
  endtask

  task automatic test_buffers();
    logic [31:0] lines_before;
    logic [31:0] lines_after;
    lc_permille = 100;
    bci_permille = 100;
    configure(0, 8'h93, 1444, 330, 371, 371, 371, 40, 800);
    wait_rx(300);
    open_streams(8);

    // packets of one stream at minimum spacing, every start and end lane
    for (int first = 0; first < 4; first++)
      for (int stream = 0; stream < 3; stream++) begin
        push_align();
        push_idle(first);
        for (int length = 3; length < 11; length++)
          push_packet(stream, length + 4 * stream);
      end
    for (int length = 3; length < 19; length++)
      push_packet(2, length);
    for (int length = 3; length < 19; length++) begin
      push_packet(3, length);
      push_packet(1, 22 - length);
    end
    wait_generator();
    drain(6000);

    // full lines at the line rate
    align_groups(1444, 330, 371);
    for (int g = 0; g < 3; g++)
      push_group(g, g == 0, 4'b0000, 1);
    // one forwarded stream absent
    for (int g = 3; g < 6; g++)
      push_group(g, 0, 4'b1000, 1);
    // a packet longer than its slot is skipped
    push_packet(0, 1440);
    push_packet(1, 1440);
    push_packet(2, 1500, 0, 0, PAY_RANDOM, FAULT_NONE, 0, EXPECT_SKIP);
    push_packet(3, 1440);
    push_packet(0, 3, 0, 1);
    // a second line at minimum spacing finds the buffer full
    push_packet(1, 1440);
    push_packet(1, 1440, 0, 0, PAY_RANDOM, FAULT_NONE, 0, EXPECT_DROP);
    push_packet(2, 1440);
    push_packet(3, 1440);
    push_packet(0, 3, 0, 1);
    for (int g = 8; g < 11; g++)
      push_group(g, 0, 4'b0000, 1);
    // every forwarded stream absent: line length holds
    for (int g = 11; g < 17; g++)
      push_group(g, 0, 4'b1110);
    while (gen_q.size() > 10)
      @(posedge rx_clk);
    read_status();
    lines_before = status[3];
    wait_generator();
    read_status();
    lines_after = status[3];
    if (lines_after != lines_before)
      error($sformatf("TX_LINES moved from %h to %h while no buffer measured a wait", lines_before, lines_after));
    drain();
    read_status();
    check_rx_status();
    if (status[2][31:16] != 16'(expected_skips))
      error($sformatf("TX_STATUS counts %0d skipped packets, expected %0d", status[2][31:16], expected_skips));
  endtask

  // Underflows counted so far: every empty slot that ended 2 us before the
  // request must be in, none that started after the response.
  task automatic check_underflows();
    real request;
    logic [31:0] value;
    int low;
    int high;
    request = $realtime;
    ring_send(8'h00, 8'h02, 8'h12, 32'h0);
    value = {ring_last_out[3], ring_last_out[4], ring_last_out[5], ring_last_out[6]};
    low = 0;
    high = 0;
    foreach (empty_end[i]) begin
      if (empty_end[i] <= request - 2000.0)
        low++;
      if (empty_start[i] <= $realtime)
        high++;
    end
    $display("underflow slots: TX_STATUS %0d, empty slots seen %0d..%0d", value[15:0], low, high);
    if (value[15:0] < low || value[15:0] > high)
      error($sformatf("TX_STATUS counts %0d underflow slots, the bench saw %0d to %0d empty slots (local excluded)",
                      value[15:0], low, high));
  endtask

  // Expected line-length decisions from the waits of the video packets sent
  // since the last call. Packets within 750 cycles of a line's first packet
  // belong to that line; the lowest buffer's last packet decides the next line.
  int long_min;
  int long_max;
  int short_min;
  int short_max;

  task automatic predict_lines(input int lat_lo, input int lat_hi);
    int first;
    long_min = 0;
    long_max = 0;
    short_min = 0;
    short_max = 0;
    first = 0;
    while (first < wait_edge.size()) begin
      int last;
      int chosen;
      real high;
      real low;
      last = first;
      while (last + 1 < wait_edge.size() && wait_edge[last + 1] - wait_edge[first] < 750)
        last++;
      chosen = first;
      for (int i = first; i <= last; i++)
        if (wait_buffer[i] < wait_buffer[chosen] || wait_buffer[i] == wait_buffer[chosen])
          chosen = i;
      high = wait_delta[chosen] > 4095.0 ? 4095.0 : wait_delta[chosen];
      low = wait_delta[chosen] - WAIT_SLACK > 4095.0 ? 4095.0 : wait_delta[chosen] - WAIT_SLACK;
      if (verbose)
        $display("line at tx cycle %0d: buffer %0d decides, wait %.0f..%.0f", wait_edge[first],
                 wait_buffer[chosen], low, high);
      if (low < lat_lo)
        long_max++;
      if (high < lat_lo)
        long_min++;
      if (high > lat_hi)
        short_max++;
      if (low > lat_hi)
        short_min++;
      first = last + 1;
    end
    wait_edge.delete();
    wait_buffer.delete();
    wait_delta.delete();
  endtask

  task automatic check_lines(input string name, inout logic [31:0] previous, input int lat_lo, input int lat_hi);
    logic [31:0] current;
    int longer;
    int shorter;
    wait_generator();
    drain(20000);
    repeat (3 * 1500) @(posedge tx_clk);
    predict_lines(lat_lo, lat_hi);
    ring_read(8'h13, current);
    longer = int'(current[15:0]) - int'(previous[15:0]);
    shorter = int'(current[31:16]) - int'(previous[31:16]);
    $display("%s: %0d lines lengthened (expected %0d..%0d), %0d shortened (expected %0d..%0d)", name, longer,
             long_min, long_max, shorter, short_min, short_max);
    if (longer < long_min || longer > long_max || shorter < short_min || shorter > short_max)
      error($sformatf("%s: TX_LINES moved by %0d lengthened and %0d shortened lines, expected %0d..%0d and %0d..%0d",
                      name, longer, shorter, long_min, long_max, short_min, short_max));
    previous = current;
  endtask

  task automatic test_line_length();
    logic [31:0] lines;
    lc_permille = 50;
    bci_permille = 50;

    // slots that add up to more than the line: slot 3 is cut to 210 words
    configure(0, 8'h93, 1200, 330, 330, 330, 330, 100, 1400);
    wait_rx(300);
    open_streams(10);
    wait_generator();
    drain(6000);
    grid_on = 1;
    tx_reset(25);
    wait (first_wanted == 0);
    grid_setup();
    $display("first ds word after the tx reset at tx cycle %0d", first_edge);

    // control packets only, so no wait is measured; one packet per stream is
    // exactly as long as its slot and can only start at the slot start
    mixed_sof = 0;
    wait_rx(200);
    push_packet(1, 4 * 330 - 2, 0, 1);
    push_packet(2, 4 * 330 - 2, 0, 1);
    push_packet(3, 4 * 210 - 2, 0, 1);
    wait_generator();
    drain(8000);
    for (int n = 0; n < 30; n++) begin
      int stream;
      stream = 1 + $urandom_range(2);
      push_packet(stream, 3 + $urandom_range(400), 0, 1);
      if (n % 6 == 0)
        push_packet(3, 3 + $urandom_range(n == 12 ? 10 : 400), 0, 1);
      push_idle(400 + $urandom_range(1200));
    end
    push_packet(0, 30);
    wait_generator();
    drain(8000);
    check_underflows();
    repeat (2 * 1200) @(posedge tx_clk);
    check_underflows();

    // a packet that fits its slot but not the cut slot waits
    push_packet(3, 4 * 250 - 2, 0, 1);
    push_packet(3, 20, 0, 1);
    wait_generator();
    repeat (4 * 1200) @(posedge tx_clk);
    if (grid_packets == 0)
      error("no packet checked against the slot grid");
    $display("slot grid: %0d packets placed", grid_packets);
    grid_on = 0;

    // Two video packets, each committed early in its own free slot, start
    // after their header fetch, well below LAT_LO. Every line is exactly 1200
    // up to the first of them.
    ring_write(8'h08, {4'h0, 12'd1400, 4'h0, 12'd24});
    repeat (2 * 1200) @(posedge tx_clk);
    ring_read(8'h13, lines);
    begin
      logic [31:0] after;
      real due;
      due = first_edge_time + 340.0 * tx_period;
      for (int n = 0; n < 2; n++) begin
        while (due < $realtime + 100.0 * rx_period)
          due += 1200.0 * tx_period;
        push_until(due);
        push_packet(1, 38, n == 0);
        wait_generator();
        due += tx_period;
      end
      repeat (3 * 1200) @(posedge tx_clk);
      ring_read(8'h13, after);
      $display("short waits in their own slot: %0d lines lengthened, %0d shortened",
               int'(after[15:0]) - int'(lines[15:0]), int'(after[31:16]) - int'(lines[31:16]));
      if (after[15:0] != lines[15:0] + 16'd2 || after[31:16] != lines[31:16])
        error($sformatf("TX_LINES moved from %h to %h after two waits below LAT_LO, expected two lengthened lines",
                        lines, after));
    end

    // line-length control, one video packet per slot
    ring_write(8'h03, 1500);
    ring_write(8'h04, 100);
    ring_write(8'h05, 200);
    ring_write(8'h06, 200);
    ring_write(8'h07, 260);
    ring_write(8'h08, {4'h0, 12'd1400, 4'h0, 12'd500});
    drain(8000);
    repeat (3 * 1500) @(posedge tx_clk);
    ring_read(8'h13, lines);
    waits_on = 1;
    wait_edge.delete();
    wait_buffer.delete();
    wait_delta.delete();

    // at most two video packets queued in a buffer at a time
    for (int step = 0; step < 8; step++) begin
      int stream;
      stream = step < 3 ? 1 + step : step < 6 ? 2 : 1 + step % 2;
      push_packet(stream, 6, 0, 1);
      push_packet(stream, 402);
      if (step >= 6)
        push_packet(step == 6 ? 3 : 1, 402);
      push_packet(1 + step % 3, 30, 0, 1);
      push_packet(stream, 402);
      check_lines($sformatf("line length, step %0d", step), lines, 500, 1400);
    end
    waits_on = 0;

    // every wait below LAT_LO, then every wait above LAT_HI
    ring_write(8'h08, {4'h0, 12'd4000, 4'h0, 12'd4000});
    repeat (3 * 1500) @(posedge tx_clk);
    ring_read(8'h13, lines);
    waits_on = 1;
    for (int n = 0; n < 3; n++) begin
      push_packet(1 + n, 402);
      push_idle(1500 * 4);
    end
    check_lines("line length, short waits", lines, 4000, 4000);
    ring_write(8'h08, {4'h0, 12'd20, 4'h0, 12'd0});
    repeat (3 * 1500) @(posedge tx_clk);
    ring_read(8'h13, lines);
    for (int n = 0; n < 3; n++) begin
      push_packet(1 + n, 402);
      push_packet(1 + n, 402);
      check_lines("line length, long waits", lines, 0, 20);
    end

    // four video packets queued in one buffer, one per line: the last waits
    // more than 4095 cycles and is over any LAT_HI
    ring_write(8'h08, {4'h0, 12'd4000, 4'h0, 12'd0});
    repeat (3 * 1500) @(posedge tx_clk);
    ring_read(8'h13, lines);
    for (int n = 0; n < 4; n++)
      push_packet(2, 500);
    check_lines("line length, waits over 4095", lines, 0, 4000);
    waits_on = 0;

    // a packet is judged against its own stream's slot, not another's
    ring_write(8'h07, 50);
    repeat (2 * 1500) @(posedge tx_clk);
    for (int stream = 1; stream < 3; stream++)
      push_packet(stream, 4 * 150 - 2);
    drain(8000);
    mixed_sof = 1;
    read_status();
    check_rx_status();
  endtask

  task automatic test_latency();
    latency_on = 1;
    configure(0, 8'h93, 1500, 370, 370, 370, 370, 100, 1400);
    wait_rx(300);
    open_streams(10);
    for (int pass = 0; pass < 2; pass++) begin
      gap_permille = pass == 0 ? 0 : 250;
      for (int first = 0; first < 4; first++)
        for (int length = 3; length < 11; length++) begin
          push_align();
          push_idle(first);
          push_packet(0, length);
          push_packet(1 + length % 3, 5);
        end
      wait_generator();
      wait_rx(50);
    end
    gap_permille = 0;
    push_packet(0, 1440);
    push_packet(2, 9);
    push_packet(0, 1441);
    push_packet(0, 1442);
    wait_generator();
    for (int n = 0; n < 40; n++) begin
      push_packet(0, 3 + $urandom_range(40));
      gap_cycles = $urandom_range(2);
      wait_rx($urandom_range(12));
    end
    drain();
    read_status();
    check_rx_status();
    $display("FIGURE lv_latency_cycles %0d", latency_max);
  endtask

  task automatic test_crc_errors();
    lc_permille = 100;
    bci_permille = 100;
    configure(0, 8'h93, 1500, 370, 370, 370, 370, 100, 1400);
    wait_rx(300);
    open_streams(12);
    push_mixed(12, 200, 150);
    push_packet(0, 40, 0, 0, PAY_RANDOM, FAULT_PAYLOAD, 7);
    push_packet(1, 40, 0, 0, PAY_RANDOM, FAULT_PAYLOAD, 3);
    push_packet(2, 33, 0, 0, PAY_RANDOM, FAULT_CRC);
    push_packet(3, 33);
    push_packet(0, 21, 0, 0, PAY_RANDOM, FAULT_CRC);
    push_packet(1, 50);
    push_mixed(8, 200, 150);
    push_packet(1, 30);
    push_packet(2, 30, 0, 0, PAY_RANDOM, FAULT_HCS, 4);
    push_packet(3, 30);
    push_packet(0, 25, 0, 0, PAY_RANDOM, FAULT_HCS, 9);
    push_packet(1, 30);
    push_packet(3, 30, 0, 0, PAY_RANDOM, FAULT_LEN, 9);
    push_packet(0, 30);
    push_packet(1, 30);
    push_packet(2, 30, 0, 0, PAY_RANDOM, FAULT_LEN, -7);
    push_packet(3, 31);
    // A one-row packet is rewound and the next one takes its row. The row
    // must hold the second packet when it is read.
    push_packet(2, 3, 0, 1, PAY_RANDOM, FAULT_CRC);
    push_packet(2, 3);
    push_idle(400);
    push_mixed(8, 200, 150);
    push_packet(0, 200, 0, 0, PAY_FLAT);
    push_packet(1, 200, 0, 0, PAY_FLAT);
    push_mixed(8, 200, 150);
    drain();
    read_status();
    check_rx_status();
    if (parser.crc_errors < 4 || parser.header_errors < 2)
      error("the error cases did not reach the parser as planned");
    if (lv_crc_flags < 2)
      error($sformatf("only %0d local packets flagged lv_crc_err", lv_crc_flags));

    push_hunting();
    drain();
    read_status();
    check_rx_status();
    status_cadence();
    drain();
    read_status();
    check_rx_status();

    // rx reset inside a flat-colour line: the parser hunts through pixel lanes
    push_mixed(4, 200, 2);
    push_packet(1, 1440, 0, 0, PAY_FLAT);
    push_mixed(16, 300, 2);
    while (!(gen_busy && gen_item.payload == PAY_FLAT && gen_pos > 300))
      @(posedge rx_clk);
    rx_reset(6);
    wait_rx(200);
    for (int s = 0; s < 4; s++)
      push_packet(s, 30 + s, 1);
    push_mixed(12, 200, 2);
    drain();
    if (parser.packets_good < 10)
      error("the parser did not regain the packet boundary after the flat-colour reset");
    read_status();
    check_rx_status();
  endtask

  // HUNTING WITH OPEN STREAMS
  // A damaged header right after a CRC lane sends the tracker hunting.
  task automatic push_header_error(input int good_stream, input int bad_stream, input int payload = PAY_RANDOM);
    push_idle(16);
    push_packet(good_stream, 12);
    push_packet(bad_stream, payload == PAY_FLAT ? 1440 : 16, 0, 0, payload, FAULT_HCS, 5);
  endtask

  task automatic push_hunting();
    int errors_before;
    int good_before;
    errors_before = parser.header_errors;
    good_before = parser.packets_good;

    // flat colour: the pixel lanes form a header of stream 1 whose packet fails
    push_header_error(2, 3, PAY_FLAT);
    for (int n = 0; n < 12; n++)
      push_packet(n % 4, 20 + 3 * n);
    wait_generator();
    drain(3000);

    // the list fills, the oldest entry leaves, a value in the list is passed over
    push_header_error(1, 2);
    push_idle(16);
    push_packet(1, 6, 0, 0, PAY_RANDOM, FAULT_CRC);
    push_idle(16);
    push_packet(2, 8, 0, 0, PAY_RANDOM, FAULT_CRC);
    push_idle(16);
    push_packet(3, 10, 0, 0, PAY_RANDOM, FAULT_CRC);
    push_idle(4);
    push_packet(3, 10, 0, 0, PAY_RANDOM, FAULT_CRC);
    push_idle(16);
    push_packet(3, 10);
    push_idle(16);
    push_packet(1, 12, 0, 0, PAY_RANDOM, FAULT_CRC);
    push_idle(16);
    push_packet(2, 14, 0, 0, PAY_RANDOM, FAULT_CRC);
    push_idle(16);
    push_packet(2, 8);
    push_idle(16);
    push_packet(1, 6);
    push_idle(16);
    for (int n = 0; n < 8; n++)
      push_packet(n % 4, 10 + n);

    // the list is empty again after the lock
    for (int n = 0; n < 4; n++) begin
      push_header_error(1 + n % 2, 3 - n % 2);
      push_idle(16);
      push_packet(1 + (n + 2) % 3, 8 + 2 * ((n + 2) % 4));
      push_idle(16);
      push_packet(0, 10);
    end

    // edge of the verdict window: a repeat in the third word after the CRC
    // lane is still tried, one in the fourth word is passed over
    for (int late = 0; late < 2; late++) begin
      push_header_error(2, 3);
      push_idle(24);
      push_align();
      push_packet(1, late ? 14 : 10, 0, 0, PAY_RANDOM, FAULT_CRC);
      push_idle(late ? 12 : 8);
      push_packet(1, late ? 14 : 10);
      push_idle(16);
      push_packet(2, 18);
      push_idle(16);
      push_packet(0, 10);
    end

    // three values listed, then a lock empties the list: a value rejected
    // again is listed afresh, so its good copy later is passed over
    push_header_error(1, 2);
    for (int n = 0; n < 3; n++) begin
      push_idle(16);
      push_packet(1 + n, 7 + 2 * n, 0, 1, PAY_RANDOM, FAULT_CRC);
    end
    push_idle(16);
    push_packet(0, 10);
    push_header_error(2, 3);
    push_idle(16);
    push_packet(1, 7, 0, 1, PAY_RANDOM, FAULT_CRC);
    push_idle(16);
    push_packet(1, 7, 0, 1);
    push_idle(16);
    push_packet(0, 10);
    wait_generator();
    drain(3000);
    if (parser.header_errors - errors_before != 10)
      error($sformatf("%0d header errors planned in the hunting cases, the model saw %0d", 10,
                      parser.header_errors - errors_before));
    $display("hunting cases: %0d good packets", parser.packets_good - good_before);
  endtask

  // RX status is captured every 64 rx_clk cycles, so back-to-back reads of a
  // counter that moves all the time see at most one new value per 64 cycles.
  task automatic status_cadence();
    int changes;
    int allowed;
    real span;
    for (int n = 0; n < 150; n++) begin
      push_packet(1, 3, 0, 0, PAY_RANDOM, FAULT_CRC);
      push_packet(2, 3);
      push_idle(24);
    end
    wait_rx(300);
    ring_log_data.delete();
    ring_log_time.delete();
    ring_log_on = 1;
    span = $realtime;
    for (int n = 0; n < 40; n++)
      ring_send(8'h00, 8'h02, 8'h10, 32'h0, 7, 0, n == 39);
    ring_log_on = 0;
    span = ring_log_time[ring_log_time.size() - 1] - span;
    changes = 0;
    for (int i = 1; i < ring_log_data.size(); i++)
      if (ring_log_data[i] != ring_log_data[i - 1])
        changes++;
    allowed = int'(span / (64.0 * rx_period)) + 2;
    $display("status cadence: %0d reads, %0d changes in %.0f ns (at most %0d), %0d CRC errors counted",
             ring_log_data.size(), changes, span, allowed,
             ring_log_data[ring_log_data.size() - 1][15:0] - ring_log_data[0][15:0]);
    if (ring_log_data.size() != 40)
      error($sformatf("%0d of 40 status reads answered", ring_log_data.size()));
    else if (ring_log_data[39][15:0] - ring_log_data[0][15:0] < 40)
      error("the CRC error count hardly moved during the status reads");
    if (changes > allowed)
      error($sformatf("RX_STATUS took %0d new values in %.0f ns, captures are 64 rx_clk cycles apart", changes,
                      span));
    wait_generator();
  endtask

  task automatic test_backpressure();
    lc_permille = 900;
    bci_permille = 900;
    configure(0, 8'h93, 1500, 370, 370, 370, 370, 100, 1400);
    wait_rx(300);
    open_streams(10);

    // ready held high: a local line leaves at one word per cycle
    lv_continuous_check = 1;
    push_packet(0, 1440);
    push_packet(1, 200);
    push_packet(0, 1441);
    wait_generator();
    drain(3000);
    lv_continuous_check = 0;
    if (bco_words < 100)
      error("too few back-channel words moved");

    // ready toggling: nothing lost or reordered
    lv_ready_permille = 600;
    bco_ready_permille = 500;
    lc_permille = 150;
    bci_permille = 150;
    for (int n = 0; n < 40; n++) begin
      push_packet(0, 3 + $urandom_range(10));
      push_packet(1 + n % 3, 3 + $urandom_range(100));
      push_idle(16);
    end
    wait_generator();
    drain(4000);
    read_status();
    check_rx_status();

    // ready held low: the local FIFO overflows and counts its losses
    lv_loss_allowed = 1;
    lv_ready_permille = 0;
    push_packet(0, 400);
    push_packet(2, 100);
    wait_generator();
    wait_rx(20);
    lv_ready_permille = 1000;
    wait_rx(20);
    push_packet(0, 20);
    bco_ready_permille = 1000;
    drain(3000);
    lv_loss_allowed = 0;
    if (lv_lost < 40)
      error($sformatf("only %0d local words lost while lv_ready was held low", lv_lost));
    if (lv_lost > 101 - 8)
      error($sformatf("%0d local words lost, more than the FIFO depth allows", lv_lost));
    read_status();
    check_rx_status();
  endtask

  task automatic test_merge_full();
    int accepted;
    int cycles;
    int full_cycles;
    configure(0, 8'h93, 1500, 370, 370, 370, 370, 100, 1400);
    wait_rx(100);
    open_streams(10);
    push_mixed(20, 100, 2);

    // bco stalled: fill the merge queue and the back-channel FIFO
    bco_ready_permille = 0;
    wait_rx(5);
    lc_permille = 1000;
    bci_permille = 1000;
    accepted = lc_accepted;
    cycles = 0;
    while (cycles < 200) begin
      @(posedge rx_clk);
      cycles++;
    end
    if (lc_ready !== 1'b0)
      error("lc_ready still high with the merge queue full");
    if (lc_accepted - accepted < MERGE_DEPTH)
      error($sformatf("merge queue took only %0d words before lc_ready fell", lc_accepted - accepted));
    if (bci_accepted < 8)
      error($sformatf("back-channel FIFO took only %0d words before bci_ready fell", bci_accepted));
    $display("merge queue took %0d words, back-channel FIFO %0d", lc_accepted - accepted, bci_accepted);

    // both sources wait: strict alternation at one word per cycle
    bco_ready_permille = 1000;
    wait_rx(40);
    full_cycles = 0;
    for (int n = 0; n < 200; n++) begin
      @(posedge rx_clk);
      if (bco_valid !== 1'b1)
        full_cycles++;
    end
    if (full_cycles > 0)
      error($sformatf("bco_valid low in %0d cycles with both sources waiting and bco_ready high", full_cycles));
    if (bco_alternations_checked < 150)
      error("too few alternations seen");

    // bursts on lc with bci traffic
    lc_permille = 0;
    bci_permille = 200;
    bco_ready_permille = 700;
    for (int burst = 0; burst < 6; burst++) begin
      wait_rx(60);
      lc_permille = 1000;
      wait_rx(20 + burst * 4);
      lc_permille = 0;
    end
    lc_permille = 0;
    bci_permille = 0;
    drain(2000);
  endtask

  task automatic test_routing_change();
    lc_permille = 50;
    bci_permille = 50;
    configure(0, 8'h93, 1500, 370, 370, 370, 370, 100, 1400);
    wait_rx(300);
    open_streams(10);
    push_mixed(40, 300, 250);
    while (gen_q.size() > 20)
      @(posedge rx_clk);

    // local stream 0 to 1, stream 0 into the buffer that stream 1 leaves
    mixed_sof = 0;
    ring_write(8'h01, 1);
    ring_write(8'h02, 8'b10_01_11_00);
    reopen(1, 0, 2, 3);
    push_mixed(60, 300, 250);
    while (gen_q.size() > 20)
      @(posedge rx_clk);

    // local stream 3, stream 1 to no buffer, stream 2 into the buffer of stream 3
    ring_write(8'h02, 8'b11_10_11_00);
    ring_write(8'h01, 3);
    reopen(3, 2, 1, 0);
    push_mixed(60, 300, 250);
    drain();

    // stream 1 from buffer 2 down to buffer 0 while buffer 2 still holds its
    // packets: they leave first, then the new frame; stream 3 joins buffer 2
    // behind them
    ring_write(8'h01, 0);
    ring_write(8'h02, 8'b11_01_10_11);
    reopen(0, 3, 2, 1);
    drain();
    ds_in_order = 1;
    for (int round = 0; round < 2; round++) begin
      ring_write(8'h02, round == 0 ? 8'b10_01_00_11 : 8'b11_01_10_11);
      wait_settled();
      for (int n = 0; n < 3; n++)
        push_packet(1, 398);
      push_packet(1, 398, 1);
      push_packet(3, 40, 1);
      for (int n = 0; n < 3; n++) begin
        push_packet(1, 200 + 50 * n);
        push_packet(3, 100 + 30 * n);
        push_packet(2, 60);
      end
      drain();
    end

    // stream 1 up from buffer 0 to buffer 2, with a start of frame waiting in
    // each when its slot begins: the one in buffer 0 leaves first
    ring_write(8'h02, 8'b10_01_00_11);
    wait_settled();
    push_packet(1, 1400, 1);
    push_packet(1, 100, 1);
    wait_generator();
    ring_write(8'h02, 8'b11_01_10_11);
    wait_settled();
    push_packet(1, 100, 1);
    drain();
    mixed_sof = 1;
    read_status();
    check_rx_status();
  endtask

  task automatic test_ring();
    logic [31:0] value;
    // register map
    for (int address = 0; address < 8'h40; address++)
      ring_read(address, value);
    for (int address = 1; address <= 8; address++) begin
      ring_write(address, 32'hFFFF_FFFF);
      ring_read(address, value);
    end
    ring_write(8'h00, 32'h1234_5678);
    ring_write(8'h10, 32'hFFFF_FFFF);
    ring_write(8'h09, 32'hFFFF_FFFF);
    ring_write(8'h2A, 32'hFFFF_FFFF);
    for (int address = 0; address < 8'h30; address++)
      ring_read(address, value);

    // upper address bits: unused, never an alias of a register below 0x40
    for (int high = 1; high < 4; high++) begin
      for (int address = 0; address <= 8; address++)
        ring_write(64 * high + address, 32'hFFFF_FFFF);
      ring_write(64 * high + 8'h10, 32'hFFFF_FFFF);
      ring_write(64 * high + 8'h22, 32'hFFFF_FFFF);
    end
    for (int address = 0; address < 256; address++)
      ring_read(address, value);
    configure(0, 8'h93, 1500, 370, 370, 370, 370, 100, 1400);

    // requests for later nodes, responses of earlier nodes
    for (int hop = 1; hop < 6; hop++)
      ring_send(8'(hop), 8'h01, 8'h03, 32'h0000_0111 * hop);
    ring_send(8'h00, 8'h81, 8'h03, 32'hDEAD_BEEF);
    ring_send(8'h00, 8'h82, 8'h01, 32'h0000_0002);
    ring_send(8'h03, 8'h02, 8'h00, 32'h0);
    ring_send(8'h00, 8'h02, 8'h03, 32'h0, 7, 0, 0);
    ring_send(8'h00, 8'h02, 8'h00, 32'h0, 7, 0, 0);
    ring_send(8'h02, 8'h81, 8'h05, 32'h0, 7, 2);
    ring_read(8'h03, value);

    // frames cut short do nothing
    for (int count = 1; count < 7; count++)
      ring_send(8'h00, 8'h01, 8'h03, 32'h0000_0123, count, 3);
    ring_read(8'h03, value);

    // writes during a settings transfer: the last one wins in rx and tx
    lc_permille = 50;
    bci_permille = 50;
    open_streams(10);
    push_mixed(20, 200, 200);
    wait_generator();
    mixed_sof = 0;
    ring_send(8'h00, 8'h01, 8'h01, 32'h1, 7, 0, 0);
    ring_send(8'h00, 8'h01, 8'h01, 32'h2, 7, 0, 0);
    ring_send(8'h00, 8'h01, 8'h05, 32'd200, 7, 0, 0);
    ring_send(8'h00, 8'h01, 8'h02, 8'b10_11_00_01, 7, 0, 0);
    ring_send(8'h00, 8'h01, 8'h06, 32'd380, 7, 0, 0);
    ring_send(8'h00, 8'h01, 8'h05, 32'd300, 7, 0, 1);
    reopen(2, 0, 1, 3);
    push_mixed(60, 250, 200);
    mixed_sof = 1;
    drain();
    for (int address = 0; address <= 8; address++)
      ring_read(address, value);
    read_status();
    check_rx_status();
  endtask

  // Reset runs: non-default settings, one reset after an even and one after
  // an odd number of settings writes, each in mid-traffic.
  task automatic reset_setup(input int round);
    if (round == 0)
      configure(2, 8'b10_11_00_01, 1400, 300, 350, 150, 390, 100, 1300);
    else
      ring_write(8'h08, {4'h0, 12'd1350, 4'h0, 12'd90});
    open_streams(40);
  endtask

  task automatic push_long_traffic(input int packets);
    for (int n = 0; n < packets; n++) begin
      push_packet(n % 4, 300 + $urandom_range(500), n % 8 == 7);
      push_idle(1000 + $urandom_range(600));
      if (n % 5 == 0)
        push_packet((n + 1) % 4, 3 + $urandom_range(10), 0, 1);
    end
  endtask

  // A reset falls inside a long forwarded packet, while ds is busy if it can be.
  // The idle after it keeps the stream's next packet from finding a full buffer.
  task automatic wait_mid_packet();
    push_packet(0, 1001);
    push_idle(6000);
    push_long_traffic(4);
    while (!(gen_busy && gen_item.length == 1001 && gen_pos > 100 && (ds_open || gen_pos > 700)))
      @(posedge rx_clk);
  endtask

  task automatic after_reset(input int packets_before);
    wait_rx(320);
    for (int s = 0; s < 4; s++)
      push_packet(s, 50 + s, 1);
    push_long_traffic(8);
    wait_generator();
    drain();
    if (lv_packets == packets_before)
      error("no local packet after the reset");
    read_status();
    check_rx_status();
  endtask

  // STATUS ACROSS A DOMAIN RESET
  // rx and tx capture their status 64 cycles after their reset synchronizer
  // lets go and every 64 cycles after that. Each capture toggles a flag that
  // is low after reset, so the reset is placed by counting from the release.
  task automatic wait_capture(input bit tx_side, input int parity, input int offset);
    longint target;
    target = (tx_side ? tx_sync_edge : rx_sync_edge) + 64 * (parity ? 1 : 2) + offset;
    while (target < (tx_side ? tx_edge : rx_edge) + 4)
      target += 128;
    if (tx_side) begin
      do begin
        @(posedge tx_clk);
        #(0.41 * tx_period);
      end while (tx_edge < target);
    end else begin
      do begin
        @(posedge rx_clk);
        #(0.37 * rx_period);
      end while (rx_edge < target);
    end
  endtask

  // The node takes a read's value whole at the ring_clk edge after its fourth
  // byte. The reset is released in the ring_clk cycle just before that edge.
  task automatic read_at_release(input bit tx_side, input int address, output logic [31:0] data,
                                 output real released);
    real taken;
    int target;
    target = ring_done + 1;
    ring_send(8'h00, 8'h02, 8'(address), 32'h0, 7, 2, 0);
    wait (ring_sending);
    taken = $realtime + 4.5 * ring_period;
    if (tx_side) begin
      while ($realtime + tx_period < taken - 1.55 * tx_period)
        @(posedge tx_clk);
      @(posedge tx_clk);
      #(0.45 * tx_period);
      tx_reset_release();
    end else begin
      while ($realtime + rx_period < taken - 1.55 * rx_period)
        @(posedge rx_clk);
      @(posedge rx_clk);
      #(0.45 * rx_period);
      rx_reset_release();
    end
    released = $realtime;
    if (released >= taken || taken - released > ring_period)
      error($sformatf("bench timing: release %.1f ns before the read of register %h", taken - released, 8'(address)));
    while (ring_done < target)
      @(posedge ring_clk);
    repeat (5) @(posedge ring_clk);
    if (ring_last_out[1] != 8'h82 || ring_last_out[2] != 8'(address))
      error($sformatf("no read response for register %h", address));
    data = {ring_last_out[3], ring_last_out[4], ring_last_out[5], ring_last_out[6]};
  endtask

  function automatic logic [31:0] rx_status_expected();
    return {16'(parser.header_errors), 16'(parser.crc_errors)};
  endfunction

  // A read after the release may also return a capture taken since then. The
  // rx counters are modelled, and no tx counter can move in the bench's read
  // window because the first slot of a line is longer than it.
  function automatic void check_cleared(input int address, input logic [31:0] value, input bit released,
                                        input string when);
    bit fresh;
    fresh = 0;
    if (released && address == 8'h10)
      fresh = value == rx_status_expected();
    if (released && address == 8'h11)
      fresh = value[31:16] == 16'(lv_lost) && value[15:0] >= 16'(expected_drops)
              && value[15:0] <= 16'(expected_drops + cut_writes);
    if (value != 0 && !fresh)
      error($sformatf("register %h reads %h %s, expected zero", 8'(address), value, when));
  endfunction

  // Each error packet follows a good one, so that it is counted while locked.
  task automatic push_status_errors(input int count);
    push_idle(8);
    for (int n = 0; n < count; n++) begin
      push_packet(n % 4, 12);
      push_packet((n + 2) % 4, 10, 0, 0, PAY_RANDOM, FAULT_CRC);
    end
    push_packet(1, 12);
    wait_generator();
    wait_rx(100);
  endtask

  task automatic check_rx_counted(output logic [31:0] value);
    ring_read(8'h10, value);
    if (value == 0 || value !== rx_status_expected())
      error($sformatf("RX_STATUS reads %h, expected %h with CRC errors", value, rx_status_expected()));
  endtask

  // Four rx resets, two with the capture flag high and two with it low, the
  // second pair just after a capture that the ring may not have copied yet.
  task automatic status_rx_resets();
    int parity [4] = '{1, 0, 1, 0};
    int offset [4] = '{32, 32, 2, 2};
    logic [31:0] previous;
    logic [31:0] tx_before;
    logic [31:0] value;
    logic [31:0] reset_value [2];
    logic [31:0] release_value [2];
    int first;
    real released;
    for (int round = 0; round < 4; round++) begin
      push_status_errors(1 + round);
      check_rx_counted(previous);
      ring_read(8'h12, tx_before);
      first = round % 2 ? 8'h11 : 8'h10;

      // in the reset
      wait_capture(0, parity[round], offset[round]);
      rx_reset_assert();
      ring_read(first, reset_value[0]);
      ring_read(first ^ 1, reset_value[1]);
      check_cleared(first, reset_value[0], 0, "in the rx reset");
      check_cleared(first ^ 1, reset_value[1], 0, "in the rx reset");
      ring_read(8'h12, value);
      if (value[15:0] < tx_before[15:0] || value[31:16] < tx_before[31:16] || tx_before != 0 && value == 0)
        error($sformatf("TX_STATUS reads %h in the rx reset, %h before it", value, tx_before));

      // at the release
      read_at_release(0, first, release_value[0], released);
      ring_read(first ^ 1, release_value[1]);
      check_cleared(first, release_value[0], 1, "in the first ring_clk cycle after the rx reset");
      check_cleared(first ^ 1, release_value[1], 1, "after the rx reset");
      $display("rx reset %0d cycles after a capture with the flag at %0d: RX_STATUS %h, register %h reads %h in the reset and %h at the release",
               offset[round], parity[round], previous, 8'(first), reset_value[0], release_value[0]);
    end
  endtask

  // Four tx resets as above. The tx counters move again within a line of
  // each release, through the underflow of an empty slot.
  task automatic status_tx_resets();
    int parity [4] = '{1, 0, 1, 0};
    int offset [4] = '{32, 32, 2, 2};
    logic [31:0] rx_before;
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] reset_value [3];
    logic [31:0] release_value [3];
    int first;
    int tries;
    real released;
    push_status_errors(3);
    check_rx_counted(rx_before);
    for (int round = 0; round < 4; round++) begin
      // tx counts again
      tries = 0;
      do begin
        ring_read(8'h12, previous);
        tries++;
      end while (previous == 0 && tries < 40);
      if (previous == 0)
        error("TX_STATUS still zero before the tx reset");
      first = 8'h12 + round % 3;

      // in the reset
      wait_capture(1, parity[round], offset[round]);
      tx_reset_assert();
      cut_writes++;
      for (int i = 0; i < 3; i++) begin
        ring_read(8'h12 + (first - 8'h12 + i) % 3, reset_value[i]);
        check_cleared(8'h12 + (first - 8'h12 + i) % 3, reset_value[i], 0, "in the tx reset");
      end
      ring_read(8'h10, value);
      if (value !== rx_before)
        error($sformatf("RX_STATUS reads %h in the tx reset, %h before it", value, rx_before));

      // at the release
      read_at_release(1, first, release_value[0], released);
      for (int i = 1; i < 3; i++)
        ring_read(8'h12 + (first - 8'h12 + i) % 3, release_value[i]);
      if ($realtime - 6.0 * ring_period > released + regs[4][11:0] * tx_period)
        error("bench timing: the tx status reads after the release ran past the first slot");
      for (int i = 0; i < 3; i++)
        check_cleared(8'h12 + (first - 8'h12 + i) % 3, release_value[i], 1,
                      i == 0 ? "in the first ring_clk cycle after the tx reset" : "after the tx reset");
      ring_read(8'h10, value);
      if (value !== rx_before)
        error($sformatf("RX_STATUS reads %h after the tx reset, %h before it", value, rx_before));
      $display("tx reset %0d cycles after a capture with the flag at %0d: TX_STATUS %h, register %h reads %h in the reset and %h at the release",
               offset[round], parity[round], previous, 8'(first), reset_value[0], release_value[0]);
    end
  endtask

  task automatic test_reset_rx();
    int packets;
    lc_permille = 500;
    bci_permille = 700;
    for (int round = 0; round < 2; round++) begin
      reset_setup(round);
      push_long_traffic(6);
      wait_mid_packet();
      $display("rx reset after %0d settings writes", settings_writes);
      packets = lv_packets;
      rx_reset(20);
      wait_generator();
      after_reset(packets);
    end
    status_rx_resets();
  endtask

  task automatic test_reset_tx();
    int packets;
    lc_permille = 500;
    bci_permille = 700;
    for (int round = 0; round < 2; round++) begin
      reset_setup(round);
      push_long_traffic(6);
      wait_mid_packet();
      while (!ds_open)
        @(posedge tx_clk);
      repeat (30) @(posedge tx_clk);
      $display("tx reset after %0d settings writes", settings_writes);
      packets = ds_packets;
      tx_reset(25);
      wait_generator();
      after_reset(lv_packets);
      if (ds_packets == packets)
        error("no ds packet after the tx reset");
    end
    status_tx_resets();
  endtask

  task automatic test_reset_ring();
    logic [31:0] value;
    lc_permille = 300;
    bci_permille = 300;
    for (int round = 0; round < 2; round++) begin
      reset_setup(round);
      push_long_traffic(6);
      wait_mid_packet();
      $display("ring reset after %0d settings writes", settings_writes);
      ring_send(8'h00, 8'h02, 8'h00, 32'h0, 7, 0, 0);
      repeat (3) @(posedge ring_clk);
      ring_reset(4);
      // an access in the first cycle after the reset ends is not taken
      ring_send(8'h00, 8'h01, 8'h01, 32'h1, 7, 4);
      ring_read(8'h01, value);
      wait_generator();
      after_reset(lv_packets);
      for (int address = 0; address <= 8; address++)
        ring_read(address, value);
      if (round == 0)
        configure(2, 8'b10_11_00_01, 1400, 300, 350, 150, 390, 100, 1300);
    end
  endtask

  // RESETS ACROSS THE CLOCK DOMAINS
  localparam int PROBE_NONE = 0;
  localparam int PROBE_FIRST = 1;          // a packet starts in the first word after the rx reset
  localparam int PROBE_LAST = 2;           // a header in the last word that falls in the rx reset
  localparam int PROBE_RING = 3;           // a settings write lands as rx leaves reset
  localparam int TRAIN = 72;

  int tx_drops_seen = 0;

  task automatic read_tx_drops(output int value);
    logic [31:0] data;
    ring_read(8'h14, data);
    if (data[31:16] !== 16'h0)
      error($sformatf("TX_DROPS reads %h, bits 31:16 are not zero", data));
    value = int'(data[15:0]);
  endtask

  // The ring frame is queued now. Returns the time at which the node samples
  // its seventh byte.
  task automatic ring_write_timed(input int address, input logic [31:0] data, output real seventh);
    ring_send(8'h00, 8'h01, 8'(address), data, 7, 2, 0);
    wait (ring_sending);
    seventh = $realtime + 6.5 * ring_period;
  endtask

  // rx reset with bci_valid and bci_ready high, phase in tx_clk periods after
  // a tx_clk edge. The words taken on bci since the FIFO last opened either
  // leave on bco or are counted in TX_DROPS, less at most the one word lost
  // in the bco output register.
  task automatic cross_rx_reset(input real phase, input real pulse, input int probe);
    int tries;
    int dropped_before;
    int window_first;
    int window_last;
    int delivered;
    int drops;
    int added;
    int taken_after;
    int waited;
    int opened;
    int packets;
    real seventh;

    tries = 0;
    do begin
      @(posedge tx_clk);
      #(phase * tx_period);
      tries++;
    end while (!(bci_valid === 1'b1 && bci_ready === 1'b1) && tries < 500);
    if (tries == 500) begin
      error("bci_ready never high before the rx reset");
      return;
    end
    window_first = bci_open_seq;
    dropped_before = bci_dropped_takes;
    rx_reset_assert();
    #(pulse);
    if (probe == PROBE_RING) begin
      ring_write_timed(8'h01, (regs[1] + 1) % 4, seventh);
      while ($realtime + rx_period < seventh - 1.55 * rx_period)
        @(posedge rx_clk);
    end
    @(posedge rx_clk);
    #(0.45 * rx_period);
    rx_reset_release();

    // The release is 0.45 of a period after an rx_clk edge, so the word at
    // the third edge, the first one taken, is driven 2.05 periods from now.
    if (probe == PROBE_FIRST) begin
      probe_lane = header(0, 0, 1, 2'd1, 12'd3);
      probe_lane_index = 0;
      probe_lane_edge = 3;
      probe_lane_wanted = 1;
      push_until($realtime + 1.8 * rx_period);
      push_packet(1, 3, 0, 1);
      push_packet(2, 3, 0, 1, PAY_RANDOM, FAULT_CRC);
    end
    if (probe == PROBE_LAST) begin
      probe_lane = header(0, 0, 1, 2'd3, 12'd3);
      probe_lane_index = 3;
      probe_lane_edge = 2;
      probe_lane_wanted = 1;
      push_until($realtime + 0.8 * rx_period);
      push_idle(3);
      push_packet(3, 3, 0, 1);
      push_packet(1, 3, 0, 1, PAY_RANDOM, FAULT_CRC);
      push_idle(8);
      push_packet(2, 3, 0, 1);
      push_packet(3, 3, 0, 1, PAY_RANDOM, FAULT_CRC);
    end

    // the FIFO closes, then reopens after the handshake
    while (tx_after_rx_fall < 6)
      @(posedge tx_clk);
    window_last = bci_last_seq;
    taken_after = bci_dropped_takes - dropped_before;
    bci_open_wanted = 1;
    waited = 0;
    while (bci_open_wanted && waited < 400) begin
      @(posedge tx_clk);
      waited++;
    end
    if (bci_open_wanted) begin
      bci_open_wanted = 0;
      error("bci_ready did not rise after the rx reset");
      return;
    end
    opened = int'(bci_open_edge - rx_release_tx_edge);
    if (opened < 8 || opened > 26)
      error($sformatf("bci_ready first high at tx_clk edge %0d after the rx reset synchronizer let go, expected 8 to 26",
                      opened));
    if (lc_rise_wanted || lc_rise_edge > 5)
      error($sformatf("lc_ready rose %0d rx_clk edges after rx_rst_n rose, more than four cycles",
                      lc_rise_wanted ? rx_after_release : lc_rise_edge - 1));

    // count of dropped words, after the next tx status capture
    wait_rx(260);
    read_tx_drops(drops);
    added = drops - tx_drops_seen;
    tx_drops_seen = drops;
    delivered = 0;
    for (int seq = window_first; seq <= window_last; seq++)
      if (bci_delivered.exists(seq))
        delivered++;
    $display("rx reset %.2f tx_clk after an edge, tx period %.4f: bci_ready low from edge %0d, %0d words taken after rx_rst_n fell, %0d since the FIFO opened, %0d left on bco, TX_DROPS +%0d, bci_ready back %0d tx edges after release, lc_ready %0d rx edges",
             phase, tx_period, bci_fall_edge, taken_after, window_last - window_first + 1, delivered, added, opened,
             lc_rise_edge - 1);
    if (delivered + added > window_last - window_first + 1 || delivered + added < window_last - window_first)
      error($sformatf("%0d words taken on bci since the FIFO opened, but %0d left on bco and TX_DROPS grew by %0d",
                      window_last - window_first + 1, delivered, added));
    if (taken_after > 5)
      error($sformatf("%0d words taken on bci after rx_rst_n fell, at most five expected", taken_after));
    if (added < taken_after)
      error($sformatf("TX_DROPS grew by %0d, but %0d words were taken after rx_rst_n fell", added, taken_after));
    if (added > 8)
      error($sformatf("TX_DROPS grew by %0d, more than the FIFO holds", added));

    case (probe)
      PROBE_FIRST, PROBE_LAST: begin
        wait_generator();
        read_status();
        check_rx_status();
      end
      PROBE_RING: begin
        packets = lv_packets;
        open_streams(16);
        push_mixed(8, 60, 20);
        wait_generator();
        wait_rx(800);
        if (lv_packets - packets < 3)
          error($sformatf("only %0d local packets after the settings write at the rx release", lv_packets - packets));
      end
      default: ;
    endcase
  endtask

  task automatic test_cross_rx();
    real phases [8] = '{0.03, 0.16, 0.29, 0.42, 0.55, 0.68, 0.81, 0.94};
    real pulses [4] = '{0.5, 12.0, 60.0, 300.0};
    real nominal;
    int probe;
    nominal = tx_period;
    bci_permille = 0;
    lc_permille = 0;
    drain(3000);
    read_tx_drops(tx_drops_seen);
    bci_open_seq = bci_sequence;
    bci_permille = 1000;
    for (int sweep = 0; sweep < 2; sweep++) begin
      // tx_clk 150 ppm fast, then 1% slow
      tx_period = sweep == 0 ? nominal : 1.01 * rx_period;
      lc_permille = sweep == 0 ? 0 : 1000;
      for (int i = 0; i < 8; i++) begin
        probe = PROBE_NONE;
        if (sweep == 0 && i == 2 || sweep == 1 && i == 3)
          probe = PROBE_FIRST;
        if (sweep == 0 && i == 5)
          probe = PROBE_LAST;
        if (sweep == 1 && i == 6)
          probe = PROBE_RING;
        cross_rx_reset(phases[i], pulses[(i + sweep) % 4], probe);
      end
    end
    tx_period = nominal;
    bci_permille = 0;
    lc_permille = 0;
    drain();
    read_status();
    check_rx_status();
  endtask

  // tx reset while a forwarded packet leaves on ds and another is written
  // into a buffer. A train of one-row packets, each starting a frame, runs
  // across the release: each is either dropped and counted or sent, and once
  // rx has reopened every later one is sent. Round 1 also lands a settings
  // write on the release.
  task automatic cross_tx_reset(input int round);
    logic [31:0] value;
    int drops_before;
    int train_first;
    int cut_lanes;
    int delivered;
    int first_sent;
    int opened;
    int waited;
    int tx_drops;
    bit bco_held;
    longint sync_edge;
    real phase;
    real seventh;
    real released;
    real first_stored;
    real last_dropped;

    first_stored = 0.0;
    last_dropped = 0.0;
    ring_read(8'h11, value);
    drops_before = int'(value[15:0]);
    // Without local words in round 1, bco holds a back-channel word at the reset.
    bci_permille = 1000;
    lc_permille = round == 0 ? 500 : 0;

    push_packet(1, 1198);
    wait_generator();
    while (!(ds_open && ds_lanes.size() > 0 && ds_lanes[0][13:12] == 2'd1 && ds_lanes[0][11:0] == 12'd1198))
      @(posedge tx_clk);
    push_packet(2, 240, 0, 0, PAY_RANDOM, FAULT_NONE, 0, EXPECT_DROP);
    push_idle(2);
    for (int n = 0; n < TRAIN; n++)
      push_packet(1 + n % 3, 3, 1);
    while (!(gen_busy && gen_item.stream == 2 && gen_item.length == 240 && gen_pos > 160))
      @(posedge rx_clk);
    train_first = gen_id + 1;
    if (!ds_open)
      error("bench timing: the forwarded packet left ds before the tx reset");

    phase = round == 0 ? 0.3 : 0.8;
    @(posedge tx_clk);
    #(phase * tx_period);
    cut_lanes = ds_lanes.size();
    tx_reset_assert();
    // A tx reset empties the buffers, so nothing committed before it may leave.
    ds_q.delete();
    // The word in the bco output register is still delivered.
    bco_held = 0;
    if (bco_valid === 1'b1 && bco_data[39:38] == 2'b10)
      foreach (bci_q[i])
        if (bci_q[i].data == bco_data) begin
          bci_q[i].required = 1;
          bco_held = 1;
        end
    grid_on = round == 0;
    #0.1;
    if (ds_valid !== 1'b0)
      error("ds_valid still high just after tx_rst_n asserted");
    if (bci_ready !== 1'b0)
      error("bci_ready still high just after tx_rst_n asserted");

    if (round == 1) begin
      ring_write_timed(8'h03, 32'd1420, seventh);
      while ($realtime + tx_period < seventh - 1.55 * tx_period)
        @(posedge tx_clk);
    end else begin
      repeat (40) @(posedge tx_clk);
    end
    @(posedge tx_clk);
    #(0.45 * tx_period);
    tx_reset_release();
    released = $realtime;
    sync_edge = tx_edge + 2;
    // rx opens within 24 of its cycles of the synchronizer's release; eight
    // more cover the parser ahead of the writer.
    ds_optional_until = $realtime + 1.55 * tx_period + 32.0 * rx_period;
    bci_open_wanted = 1;

    waited = 0;
    while (bci_open_wanted && waited < 400) begin
      @(posedge tx_clk);
      waited++;
    end
    if (bci_open_wanted) begin
      bci_open_wanted = 0;
      error("bci_ready did not rise after the tx reset");
    end
    opened = int'(bci_open_edge - sync_edge);
    if (opened < 8 || opened > 26)
      error($sformatf("bci_ready first high at tx_clk edge %0d after the tx reset synchronizer let go, expected 8 to 26",
                      opened));

    while (first_wanted && $realtime < released + SETTLE_NS)
      @(posedge tx_clk);
    if (first_wanted)
      error("ds_valid still low 2.5 us after the tx reset");
    else if (round == 0)
      grid_setup();

    wait_generator();
    if (round == 1) begin
      while ($realtime < slot_resume)
        @(posedge rx_clk);
      for (int line = 0; line < 3; line++) begin
        for (int s = 1; s < 4; s++)
          push_packet(s, 20 + 4 * line, 0, 1);
        push_idle(4 * 1420);
      end
      wait_generator();
    end
    bci_permille = 0;
    lc_permille = 0;
    drain();
    grid_on = 0;

    delivered = 0;
    first_sent = -1;
    for (int n = 0; n < TRAIN; n++) begin
      if (ds_sent.exists(train_first + n)) begin
        delivered++;
        if (first_sent < 0)
          first_sent = n;
      end else if (first_sent >= 0) begin
        error($sformatf("train packet %0d dropped after packet %0d was stored", n, first_sent));
      end
    end
    if (ds_sent.exists(train_first - 1))
      error("the packet cut by the tx reset in rx left on ds");
    expected_drops += TRAIN - delivered;
    if (first_sent > 0) begin
      first_stored = (header_time[train_first + first_sent] - released - 1.55 * tx_period) / rx_period;
      last_dropped = (header_time[train_first + first_sent - 1] - released - 1.55 * tx_period) / rx_period;
      if (last_dropped > 32.0)
        error($sformatf("a train packet %.1f rx_clk cycles after the tx reset synchronizer let go was dropped",
                        last_dropped));
    end

    wait_rx(260);
    ring_read(8'h11, value);
    read_tx_drops(tx_drops);
    $display("tx reset %.2f tx_clk after an edge: ds cut after %0d lanes, bco word from bci %0d, bci_ready back %0d tx edges after release, first ds word %.0f ns after release",
             phase, cut_lanes, bco_held, opened, first_edge_time - released);
    $display("  train %0d of %0d sent, last dropped header %.1f and first stored %.1f rx_clk cycles after the release, RX_DROPS +%0d",
             delivered, TRAIN, last_dropped, first_stored, int'(value[15:0]) - drops_before);
    if (int'(value[15:0]) - drops_before != 1 + TRAIN - delivered)
      error($sformatf("RX_DROPS grew by %0d, expected %0d: the packet being written and %0d dropped train packets",
                      int'(value[15:0]) - drops_before, 1 + TRAIN - delivered, TRAIN - delivered));
    if (delivered == 0)
      error("no train packet stored after the tx reset");
    if (tx_drops != 0)
      error($sformatf("TX_DROPS reads %0d after a tx reset", tx_drops));
  endtask

  // Exact rx reopening edge after a tx reset. tx leaves reset at its second
  // edge after the release, sees the acknowledge at the fourth, raises clear
  // at the fifth and lowers down at the sixth. rx sees down fall at its second
  // edge after that, lowers clear at the third and opens eight edges later,
  // so it is first open at the twelfth. tx runs at twice the rx rate here, so
  // that a word taken on bci once tx reopens is through the FIFO crossing a
  // cycle ahead, and bco must load it at that edge and no sooner.
  task automatic rx_reopen_edge();
    real nominal;
    real phase;
    real released;
    real lowered;
    real taken;
    nominal = tx_period;
    bci_permille = 0;
    lc_permille = 0;
    drain(3000);
    while (bci_valid === 1'b1 || lc_valid === 1'b1 || bco_valid === 1'b1)
      @(posedge rx_clk);
    tx_period = 0.5 * rx_period;
    repeat (4) @(posedge tx_clk);

    // reset with bci offered throughout
    @(posedge tx_clk);
    #(0.41 * tx_period);
    tx_reset_assert();
    bci_permille = 1000;
    repeat (40) @(posedge tx_clk);

    // release so that down falls at least a fifth of a period from an rx_clk edge
    do begin
      @(posedge tx_clk);
      phase = ($realtime + 6.0 * tx_period - domain_rx_edge) / rx_period;
      phase = phase - $floor(phase);
    end while (phase < 0.2 || phase > 0.8);
    #(0.45 * tx_period);
    tx_reset_release();
    released = $realtime;
    repeat (6) @(posedge tx_clk);
    lowered = $realtime;

    // bco idle through the eleventh rx_clk edge, loaded at the twelfth
    for (int count = 1; count <= 12; count++) begin
      @(posedge rx_clk);
      if (count == 11) begin
        taken = NEVER;
        foreach (bci_q[i])
          if (bci_q[i].accepted > released && bci_q[i].accepted < taken)
            taken = bci_q[i].accepted;
        $display("rx reopening after a tx reset: first bci word taken %.2f rx_clk cycles after tx lowered down",
                 (taken - lowered) / rx_period);
        if (taken + 4.0 * rx_period > $realtime)
          error("bench timing: no back-channel word through the FIFO by the eleventh rx_clk edge after the tx reset");
      end
      #(0.5 * rx_period);
      if (count < 12 && bco_valid !== 1'b0) begin
        error($sformatf("bco_valid high after rx_clk edge %0d after tx lowered down, rx opens at edge 12", count));
        break;
      end
      if (count == 12 && bco_valid !== 1'b1)
        error("bco_valid low after rx_clk edge 12 after tx lowered down, with a back-channel word waiting");
    end

    bci_permille = 0;
    drain(3000);
    tx_period = nominal;
    repeat (4) @(posedge tx_clk);
  endtask

  task automatic test_cross_tx();
    bci_permille = 0;
    lc_permille = 0;
    configure(0, 8'h93, 1500, 370, 370, 370, 370, 0, 4095);
    wait_rx(300);
    open_streams(10);
    wait_generator();
    drain(6000);
    for (int round = 0; round < 2; round++)
      cross_tx_reset(round);
    rx_reopen_edge();
    if (grid_packets == 0)
      error("no packet checked against the slot grid after the tx reset");
    read_status();
    check_rx_status();
  endtask

  // MAIN
  initial begin
    real limit;
    build_tables();
    parser = new();
    regs_reset();
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    limit = test_name == "line_length" ? 1.6e6 : 1.0e6;

    // reference values of the two CRC definitions
    begin
      logic [31:0] crc32;
      logic [7:0] crc8;
      string text;
      text = "123456789";
      crc32 = 32'hFFFF_FFFF;
      crc8 = 8'h00;
      for (int i = 0; i < 9; i++) begin
        crc32 = crc32_byte(crc32, text[i]);
        crc8 = crc8_byte(crc8, text[i]);
      end
      if (crc32 !== 32'h0376_E6E7 || crc8 !== 8'hF4)
        error($sformatf("bench CRC functions wrong: %h %h", crc32, crc8));
      if (!is_header(FLAT[0]) || is_header(FLAT[1]) || is_header(FLAT[2]))
        error("flat colour lanes do not form exactly one header");
    end

    fork
      begin
        #(limit);
        error($sformatf("watchdog: test %s did not finish", test_name));
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    join_none

    start_all();
    domain_armed = 1;
    lv_ready_permille = 1000;
    bco_ready_permille = 1000;
    $display("test %s", test_name);
    case (test_name)
      "workload": begin
        latency_on = 1;
        test_workload();
      end
      "reset_rx": begin
        test_reset_rx();
        test_cross_rx();
      end
      "reset_tx": begin
        test_reset_tx();
        test_cross_tx();
      end
      "reset_cross": begin
        test_cross_rx();
        test_cross_tx();
      end
      "reset_ring": test_reset_ring();
      "crc_errors": test_crc_errors();
      "backpressure": test_backpressure();
      "merge_full": test_merge_full();
      "routing_change": test_routing_change();
      "latency": test_latency();
      "buffers": test_buffers();
      "ring": test_ring();
      "line_length": test_line_length();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    lc_permille = 0;
    bci_permille = 0;
    drain();
    check_left();
    if (domain_errors > 0)
      error($sformatf("%0d changes away from their own clock edges", domain_errors));
    $display("lv packets %0d (crc flagged %0d), ds packets %0d (truncated %0d) in %0d valid cycles, slot checks %0d, bco words %0d",
             lv_packets, lv_crc_flags, ds_packets, ds_truncated, ds_valid_cycles, slot_checked, bco_words);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

// Flags a change of a watched signal at a time that is neither an edge of its
// own domain's clock nor the assertion of its own domain's reset.
module rpt_domain_check #(
  parameter string LABEL = "",
  parameter bit TX = 1'b0,
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] watched
);
  import rpt_tb_pkg::*;

  logic [WIDTH-1:0] fault = '0;
  logic [WIDTH-1:0] seen;

  assign seen = watched ^ fault;

  realtime edge_time;
  realtime reset_time;

  always @(seen) begin
    edge_time = TX ? domain_tx_edge : domain_rx_edge;
    reset_time = TX ? domain_tx_reset : domain_rx_reset;
    if (domain_armed && $realtime != edge_time && $realtime != reset_time) begin
      domain_errors++;
      if (domain_errors <= 20)
        $display("[%0t] ERROR %m: %s changed %.3f ns after a %s edge", $realtime, LABEL, $realtime - edge_time,
                 TX ? "tx_clk" : "rx_clk");
    end
  end

  // BAD INPUT
  // +domain_fault=LABEL flips the watched value between clock edges once.
  initial begin
    string target;
    if ($value$plusargs("domain_fault=%s", target) && target == LABEL) begin
      wait (domain_armed);
      #2000.3;
      fault[0] = 1'b1;
      #3.1;
      fault[0] = 1'b0;
    end
  end

endmodule
