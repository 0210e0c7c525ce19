diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -11,6 +11,7 @@
   "rtl/rpt_clock_gate.sv",
   "rtl/rpt_crc_check.sv",
   "rtl/rpt_crc_gen.sv",
+  "rtl/rpt_frame_signature.sv",
   "rtl/rpt_lane_decode.sv",
   "rtl/rpt_lb_reader.sv",
   "rtl/rpt_lb_writer.sv",
diff -ruN a/model/rpt_model.py b/model/rpt_model.py
--- a/model/rpt_model.py
+++ b/model/rpt_model.py
@@ -651,6 +651,145 @@
     return groups
 
 
+# FRAME SIGNATURE
+
+REGISTERS.update({
+    0x20: ("FS_CTRL", 0x0, 0x33),
+    0x21: ("FS_LOCAL_STATUS", 0, 0),
+    0x22: ("FS_FORWARD_STATUS", 0, 0),
+    0x23: ("FS_LOCAL_SIGNATURE", 0, 0),
+    0x24: ("FS_FORWARD_SIGNATURE", 0, 0),
+})
+
+
+class FrameSignature:
+    """Frozen-frame detection of the final revision: channel 0 local, channel 1 forwarded."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.follow = [None, None]
+        self.crc = [CRC32_INIT, CRC32_INIT]
+        self.reliable = [True, True]
+        self.reference = [None, None]
+        self.repeat = [0, 0]
+        self.count = [0, 0]
+        self.signature = [0, 0]
+        self.covered = [False, False]
+        self.compared = [[], []]
+        self.settings(0, 0)
+
+    def settings(self, local_stream, fs_ctrl):
+        self.local_stream = local_stream & 3
+        self.enable = [fs_ctrl & 1, (fs_ctrl >> 1) & 1]
+        self.forward_stream = (fs_ctrl >> 4) & 3
+
+    def selected(self, channel):
+        if not self.enable[channel]:
+            return None
+        if channel == 0:
+            return self.local_stream
+        return None if self.forward_stream == self.local_stream else self.forward_stream
+
+    def error(self):
+        self.reliable = [False, False]
+
+    def header(self, lane, clash=(False, False)):
+        """A packet starts; clash marks a channel that had payload of a followed packet earlier in the word."""
+        fields = header_fields(lane)
+        stream = fields["stream"]
+        video = not fields["ctrl"]
+        for channel in (0, 1):
+            broken = video and clash[channel] and self.follow[channel] == stream
+            if broken:
+                self.reliable[channel] = False
+            if video and fields["sof"]:
+                chosen = self.selected(channel) == stream
+                if self.follow[channel] == stream:
+                    self._end(channel)
+                    if not chosen:
+                        self.follow[channel] = None
+                elif chosen:
+                    self.reference[channel] = None
+                if chosen:
+                    self.follow[channel] = stream
+                    self.crc[channel] = CRC32_INIT
+                    self.reliable[channel] = not broken
+            self.covered[channel] = video and self.follow[channel] == stream
+
+    def payload(self, value):
+        for channel in (0, 1):
+            if self.covered[channel]:
+                self.crc[channel] = crc32_bits(value, 32, self.crc[channel])
+
+    def packet_end(self):
+        self.covered = [False, False]
+
+    def _end(self, channel):
+        if not self.reliable[channel]:
+            self.reference[channel] = None
+            return
+        signature = self.crc[channel]
+        if self.reference[channel] is not None:
+            repeat = int(signature == self.reference[channel])
+            self.repeat[channel] = repeat
+            self.count[channel] = min(self.count[channel] + repeat, 0xFFFF)
+            self.compared[channel].append((signature, repeat))
+        self.reference[channel] = signature
+        self.signature[channel] = signature
+
+    def status(self, channel):
+        """FS_LOCAL_STATUS or FS_FORWARD_STATUS."""
+        return self.repeat[channel] << 16 | self.count[channel]
+
+
+def run_signature(items, signature=None):
+    """Feed link words through the parser into the frame signature.
+
+    items: lists of four lanes (one fwd word), None (fwd_valid low),
+    ("settings", local_stream, fs_ctrl) or ("reset",).
+    """
+    parser = Parser()
+    signature = signature or FrameSignature()
+    for item in items:
+        if item is None:
+            continue
+        if item[0] == "settings":
+            signature.settings(item[1], item[2])
+            continue
+        if item[0] == "reset":
+            parser.reset()
+            signature.reset()
+            continue
+        seen = [False, False]
+        for value in item:
+            in_packet = parser.current is not None
+            header_errors = parser.header_errors
+            done = parser.lane(value)
+            if parser.header_errors != header_errors:
+                signature.error()
+            if not in_packet and parser.current is not None:
+                signature.header(value, seen)
+            elif in_packet and done is None:
+                signature.payload(value)
+                seen = [s or c for s, c in zip(seen, signature.covered)]
+            if done is not None:
+                signature.packet_end()
+                if not done[1]:
+                    signature.error()
+    return signature
+
+
+def link_words(packets, gap=0):
+    """Packets back to back, each followed by gap idle lanes, as fwd words."""
+    lanes = []
+    for packet in packets:
+        lanes += packet + [0] * gap
+    lanes += [0] * (-len(lanes) % 4)
+    return [lanes[i:i + 4] for i in range(0, len(lanes), 4)]
+
+
 # SELF-TEST
 
 
@@ -869,6 +1008,41 @@
         node.step(valid, byte)
     checks.expect("cut frame does nothing", node.read(0x03), 1500)
 
+    # frame signature
+    text_lanes = [0x31323334, 0x35363738, 0x39303132]
+    frame = [make_packet(1, 3, sof=1, payload=list(text_lanes)), make_packet(1, 4, sof=1, rng=rng)]
+    result = run_signature([("settings", 0, 0x12)] + link_words(frame, gap=1))
+    checks.expect("signature of 123456789012", result.signature[1], 0xB7E0821A)
+    whole = [make_packet(1, 6, sof=1, payload=text_lanes * 2)] + frame[1:]
+    split = [make_packet(1, 3, sof=1, payload=list(text_lanes)), make_packet(1, 3, payload=list(text_lanes))]
+    if inject:
+        split[1] = make_packet(1, 3, sof=1, payload=list(text_lanes))
+    whole = run_signature([("settings", 0, 0x12)] + link_words(whole, gap=2))
+    split = run_signature([("settings", 0, 0x12)] + link_words(split + frame[1:], gap=3))
+    checks.expect("signature carries over packets", split.signature[1], whole.signature[1])
+
+    still = [0x01020304 + i for i in range(8)]
+    frames = []
+    for index in range(5):
+        pixels = still if index < 3 or (inject and index == 3) else [v ^ index for v in still]
+        frames.append(make_packet(0, 8, sof=1, payload=list(pixels)))
+        frames.append(make_packet(2, 6, sof=1, rng=rng))
+        frames.append(make_packet(0, 5, ctrl=1, rng=rng))
+    frames.append(make_packet(0, 8, sof=1, payload=list(still)))
+    result = run_signature([("settings", 0, 0x01)] + link_words(frames, gap=1))
+    checks.expect("local repeats", [r for _, r in result.compared[0]], [1, 1, 0, 0])
+    checks.expect("local repeat count", result.status(0), 2)
+    checks.expect("forwarded channel off", result.compared[1], [])
+
+    damaged = [list(p) for p in frames]
+    damaged[4][-1] ^= 1
+    result = run_signature([("settings", 0, 0x01)] + link_words(damaged, gap=1))
+    checks.expect("bad CRC on another stream", [r for _, r in result.compared[0]], [0, 0])
+
+    result = run_signature([("settings", 2, 0x23)] + link_words(frames, gap=1))
+    checks.expect("forwarded stream equal to local", result.compared[1], [])
+    checks.expect("local channel on stream 2", len(result.compared[0]), 3)
+
     print(f"self-test: {checks.failed} failed")
     return checks.failed == 0
 
diff -ruN a/rtl/nipissing_rpt.sv b/rtl/nipissing_rpt.sv
--- a/rtl/nipissing_rpt.sv
+++ b/rtl/nipissing_rpt.sv
@@ -54,7 +54,7 @@
   output logic [7:0]   scan_out
 );
 
-  localparam logic [9:0] RX_SETTINGS_RESET = {8'h93, 2'd0};
+  localparam logic [13:0] RX_SETTINGS_RESET = {4'd0, 8'h93, 2'd0};
   localparam logic [93:0] TX_SETTINGS_RESET = {12'd800, 12'd100, {4{12'd370}}, 12'd1500, 8'h93, 2'd0};
 
   // resets
@@ -79,11 +79,11 @@
   logic [29:0]  buf_rdptr_gray;
 
   // settings and status
-  logic [93:0]  cfg_hold;
+  logic [97:0]  cfg_hold;
   logic         cfg_req;
   logic         cfg_ack_rx;
   logic         cfg_ack_tx;
-  logic [9:0]   rx_settings;
+  logic [13:0]  rx_settings;
   logic [93:0]  tx_settings;
   logic         rx_cfg_valid;
   logic         tx_cfg_valid;
@@ -96,13 +96,18 @@
   logic [15:0]  stat_lines_long;
   logic [15:0]  stat_lines_short;
   logic [15:0]  stat_bci_drops;
-  logic [63:0]  stat_hold_rx;
+  logic [161:0] stat_hold_rx;
   logic [79:0]  stat_hold_tx;
   logic         stat_toggle_rx;
   logic         stat_toggle_tx;
   logic         stat_ack_rx;
   logic         stat_ack_tx;
 
+  // frame signature status
+  logic [1:0]   stat_repeat;
+  logic [31:0]  stat_repeats;
+  logic [63:0]  stat_signatures;
+
   // Chains are stitched after synthesis.
   assign scan_out = 8'd0;
 
@@ -160,10 +165,15 @@
     .cfg_local_stream (rx_settings[1:0]),
     .cfg_buf_map      (rx_settings[9:2]),
     .cfg_valid        (rx_cfg_valid),
+    .cfg_fs_enable    (rx_settings[11:10]),
+    .cfg_fs_stream    (rx_settings[13:12]),
     .stat_crc_errors  (stat_crc_errors),
     .stat_hdr_errors  (stat_hdr_errors),
     .stat_buf_drops   (stat_buf_drops),
     .stat_lv_losses   (stat_lv_losses),
+    .stat_repeat      (stat_repeat),
+    .stat_repeats     (stat_repeats),
+    .stat_signatures  (stat_signatures),
     .buf_wr_en        (buf_wr_en),
     .buf_wr_addr      (buf_wr_addr),
     .buf_wr_data      (buf_wr_data),
@@ -399,12 +409,12 @@
   );
 
   // SETTINGS INTO RX AND TX
-  rpt_cfg_sink #(.WIDTH(10), .RESET_VALUE(RX_SETTINGS_RESET)) u_rx_cfg (
+  rpt_cfg_sink #(.WIDTH(14), .RESET_VALUE(RX_SETTINGS_RESET)) u_rx_cfg (
     .clk       (rx_clk),
     .rst_n     (rx_rst_sync_n),
     .scan_en   (scan_en),
     .cfg_req   (cfg_req),
-    .cfg_hold  (cfg_hold[9:0]),
+    .cfg_hold  ({cfg_hold[97:94], cfg_hold[9:0]}),
     .cfg_ack   (cfg_ack_rx),
     .settings  (rx_settings),
     .cfg_valid (rx_cfg_valid)
@@ -415,18 +425,19 @@
     .rst_n     (tx_rst_sync_n),
     .scan_en   (scan_en),
     .cfg_req   (cfg_req),
-    .cfg_hold  (cfg_hold),
+    .cfg_hold  (cfg_hold[93:0]),
     .cfg_ack   (cfg_ack_tx),
     .settings  (tx_settings),
     .cfg_valid (tx_cfg_valid)
   );
 
   // STATUS FROM RX AND TX
-  rpt_status_source u_rx_status (
+  rpt_status_source #(.WIDTH(162)) u_rx_status (
     .clk         (rx_clk),
     .rst_n       (rx_rst_sync_n),
     .scan_en     (scan_en),
-    .status      ({stat_lv_losses, stat_buf_drops, stat_hdr_errors, stat_crc_errors}),
+    .status      ({stat_signatures, stat_repeat, stat_repeats,
+                   stat_lv_losses, stat_buf_drops, stat_hdr_errors, stat_crc_errors}),
     .stat_hold   (stat_hold_rx),
     .stat_toggle (stat_toggle_rx),
     .stat_ack    (stat_ack_rx)
diff -ruN a/rtl/rpt_crc_gen.sv b/rtl/rpt_crc_gen.sv
--- a/rtl/rpt_crc_gen.sv
+++ b/rtl/rpt_crc_gen.sv
@@ -61,23 +61,46 @@
   // CRC STEP
   // A packet whose CRC lane sits in lane c is fed 4 - c zero lanes ahead of its
   // header, and starts from a state that these lanes turn into the initial value.
+  // The step is linear in the word and the state, so it is the sum of the
+  // word's part and the state's part. At a packet's first word the state's
+  // part is one of four constants, so the start select comes after the
+  // state's matrix, one XOR ahead of the output, and not ahead of the whole
+  // tree (125 MHz grade: the select and seven XOR levels behind it).
+  function automatic logic [31:0] state_part(input logic [31:0] value);
+    logic [31:0] result;
+    for (int o = 0; o < 32; o++) begin
+      result[o] = ^({128'd0, value} & WORD_MATRIX[160*o +: 160]);
+    end
+    return result;
+  endfunction
+
+  localparam logic [127:0] START_PART = {
+    state_part(START_STATE[96 +: 32]),
+    state_part(START_STATE[64 +: 32]),
+    state_part(START_STATE[32 +: 32]),
+    state_part(START_STATE[0 +: 32])
+  };
+
   logic [31:0]  state;
   logic [31:0]  state_in;
   logic [1:0]   shift;
-  logic [159:0] step_in;
+  logic [31:0]  word_step;
+  logic [31:0]  state_step;
   logic [31:0]  step;
   logic [31:0]  crc;
 
   assign shift = 2'd0 - in_crc_lane;
   assign state_in = in_first ? START_STATE[32*shift +: 32] : state;
-  assign step_in = {in_crc_word, state_in};
 
   always_comb begin
     for (int o = 0; o < 32; o++) begin
-      step[o] = ^(step_in & WORD_MATRIX[160*o +: 160]);
+      word_step[o] = ^({in_crc_word, 32'd0} & WORD_MATRIX[160*o +: 160]);
     end
   end
 
+  assign state_step = in_first ? START_PART[32*shift +: 32] : state_part(state);
+  assign step = word_step ^ state_step;
+
   // With the CRC lane in lane 0 the last data lane was in the word before.
   assign crc = ((in_crc_lane == 2'd0) ? state_in : step) ^ {32{in_invert}};
 
diff -ruN a/rtl/rpt_frame_signature.sv b/rtl/rpt_frame_signature.sv
--- a/rtl/rpt_frame_signature.sv
+++ b/rtl/rpt_frame_signature.sv
@@ -0,0 +1,359 @@
+// Frame signatures of the local and one forwarded stream, for frozen-frame detection.
+module rpt_frame_signature (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         scan_en,
+
+  input  logic [1:0]   cfg_local_stream,
+  input  logic [1:0]   cfg_enable,        // bit 0 local, bit 1 forwarded
+  input  logic [1:0]   cfg_forward_stream,
+
+  // header leaving the tracker
+  input  logic         tracked_valid,
+  input  logic         header_valid,
+  input  logic [15:0]  header_fields,
+
+  // marked word from the parser
+  input  logic         word_valid,
+  input  logic [127:0] word_data,
+  input  logic         a_open,
+  input  logic         a_end,
+  input  logic [1:0]   crc_lane,
+  input  logic         b_start,
+  input  logic [1:0]   b_lane,
+  input  logic         crc_ok,
+  input  logic         header_error,      // for the marked word, one cycle later
+
+  // channel 0 local, channel 1 forwarded
+  output logic [1:0]   repeat_flag,
+  output logic [31:0]  repeat_count,
+  output logic [63:0]  signature
+);
+
+  localparam logic [31:0] INIT = rpt_pkg::CRC32_INIT;
+
+  // CONSTANT MATRICES
+  function automatic logic [31:0] zero_lanes(input logic [31:0] state, input int lanes);
+    logic [31:0] next;
+    next = state;
+    for (int n = 0; n < lanes; n++) begin
+      next = rpt_pkg::crc32_lane(next, 32'h0);
+    end
+    return next;
+  endfunction
+
+  // Bit 32*o+b is set when input bit b at lane position p reaches output bit o.
+  function automatic logic [1023:0] position_matrix(input int position);
+    logic [1023:0] matrix;
+    logic [31:0]   column;
+    matrix = '0;
+    for (int b = 0; b < 32; b++) begin
+      column = zero_lanes(32'h1 << b, 4 - position);
+      for (int o = 0; o < 32; o++) begin
+        matrix[32*o + b] = column[o];
+      end
+    end
+    return matrix;
+  endfunction
+
+  localparam logic [4095:0] WIDE_MATRIX = {position_matrix(3), position_matrix(2), position_matrix(1),
+                                           position_matrix(0)};
+  localparam logic [1023:0] LANE_MATRIX = position_matrix(3);
+
+  // CHANNEL SELECTION AT HEADERS
+  logic [1:0] stream;
+  logic       video;
+  logic       frame_start;
+  logic [3:0] target;                 // selected stream of each channel, channel 0 low
+  logic [1:0] allowed;
+  logic [3:0] follow;                 // stream that each channel signs
+  logic [1:0] open;                   // channel signs a frame
+  logic [1:0] open_covered;           // packet open after the tracked word is signed
+  logic [1:0] same;
+  logic [1:0] chosen;
+  logic [1:0] close;
+  logic [1:0] open_next;
+  logic [3:0] follow_next;
+  logic [1:0] covered;
+  logic [1:0] clash;
+
+  assign stream = header_fields[13:12];
+  assign video = ~header_fields[14];
+  assign frame_start = header_fields[15] & video;
+  assign target = {cfg_forward_stream, cfg_local_stream};
+
+  // Both channels on one stream would need two updates of one word.
+  assign allowed = {cfg_forward_stream != cfg_local_stream, 1'b1};
+
+  always_comb begin
+    for (int c = 0; c < 2; c++) begin
+      same[c] = open[c] & (follow[2*c +: 2] == stream);
+      chosen[c] = frame_start & cfg_enable[c] & allowed[c] & (target[2*c +: 2] == stream);
+      close[c] = frame_start & same[c];
+      clash[c] = video & same[c];
+      open_next[c] = chosen[c] | (open[c] & ~close[c]);
+      follow_next[2*c +: 2] = chosen[c] ? stream : follow[2*c +: 2];
+      covered[c] = video & open_next[c] & (follow_next[2*c +: 2] == stream);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      open <= '0;
+      follow <= '0;
+      open_covered <= '0;
+    end else if (header_valid) begin
+      open <= open_next;
+      follow <= follow_next;
+      open_covered <= covered;
+    end
+  end
+
+  // marks of the tracked word, for the marked word
+  logic [1:0] mark_a_covered;
+  logic [1:0] mark_b_covered;
+  logic [1:0] mark_start;
+  logic [1:0] mark_close;
+  logic [1:0] mark_clash;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mark_a_covered <= '0;
+      mark_b_covered <= '0;
+      mark_start <= '0;
+      mark_close <= '0;
+      mark_clash <= '0;
+    end else if (tracked_valid) begin
+      mark_a_covered <= open_covered;
+      mark_b_covered <= header_valid ? covered : 2'b00;
+      mark_start <= header_valid ? chosen : 2'b00;
+      mark_close <= header_valid ? close : 2'b00;
+      mark_clash <= header_valid ? clash : 2'b00;
+    end
+  end
+
+  // COVERED LANES
+  // The open packet covers a prefix of the word, the starting one a suffix.
+  // Both have lanes only when one ends in lane 0 and the other starts in lane 3.
+  logic [2:0]   a_count;
+  logic [2:0]   b_count;
+  logic         a_lanes;
+  logic         b_lanes;
+  logic [1:0]   has_a;
+  logic [1:0]   has_b;
+  logic         a_any;
+  logic         b_any;
+  logic [2:0]   wide_count;
+  logic [1:0]   rotation;
+  logic [127:0] wide_data;
+  logic [3:0]   wide_inject;          // lane position of the first covered lane
+  logic         wide_channel;
+  logic         wide_init;
+  logic         single_channel;
+  logic         single_init;
+  logic [3:0]   next_select;          // per channel: 0 hold, 1 wide, 2 single, 3 initial value
+
+  assign a_count = a_end ? {1'b0, crc_lane} : 3'd4;
+  assign b_count = 3'd3 - {1'b0, b_lane};
+  assign a_lanes = word_valid & a_open & (a_count != 3'd0);
+  assign b_lanes = word_valid & b_start & (b_count != 3'd0);
+  assign has_a = {2{a_lanes}} & mark_a_covered;
+  assign has_b = {2{b_lanes}} & mark_b_covered;
+  assign a_any = |has_a;
+  assign b_any = |has_b;
+
+  assign wide_count = a_any ? a_count : b_count;
+  assign rotation = a_any ? a_count[1:0] : 2'd0;
+  assign wide_channel = a_any ? has_a[1] : has_b[1];
+  assign wide_init = ~a_any & mark_start[has_b[1]];
+  assign single_channel = has_b[1];
+  assign single_init = mark_start[has_b[1]];
+
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      logic [1:0] source;
+      source = 2'(p) + rotation;
+      wide_data[32*p +: 32] = 3'(p) >= 3'd4 - wide_count ? word_data[32*source +: 32] : 32'h0;
+      wide_inject[p] = 3'(p) == 3'd4 - wide_count;
+    end
+  end
+
+  always_comb begin
+    for (int c = 0; c < 2; c++) begin
+      if (word_valid && mark_start[c]) begin
+        if (!has_b[c]) begin
+          next_select[2*c +: 2] = 2'd3;
+        end else begin
+          next_select[2*c +: 2] = a_any ? 2'd2 : 2'd1;
+        end
+      end else if (has_b[c] && a_any) begin
+        next_select[2*c +: 2] = 2'd2;
+      end else if (has_a[c] || has_b[c]) begin
+        next_select[2*c +: 2] = 2'd1;
+      end else begin
+        next_select[2*c +: 2] = 2'd0;
+      end
+    end
+  end
+
+  // UPDATE STAGE REGISTERS
+  logic [127:0] update_data;
+  logic [3:0]   update_inject;
+  logic         update_wide_channel;
+  logic         update_wide_init;
+  logic [31:0]  update_lane;
+  logic         update_single_channel;
+  logic         update_single_init;
+  logic [3:0]   update_select;
+  logic [1:0]   update_start;
+  logic [1:0]   update_close;
+  logic [1:0]   update_broken;      // spacing rule broken in a followed stream
+  logic         update_bad_crc;
+  logic         data_clk;
+
+  rpt_clock_gate u_data_gate (
+    .clk     (clk),
+    .enable  (a_any | b_any),
+    .scan_en (scan_en),
+    .gclk    (data_clk)
+  );
+
+  always_ff @(posedge data_clk) begin
+    update_data <= wide_data;
+    update_inject <= wide_inject;
+    update_wide_channel <= wide_channel;
+    update_wide_init <= wide_init;
+    update_lane <= word_data[127:96];
+    update_single_channel <= single_channel;
+    update_single_init <= single_init;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      update_select <= '0;
+      update_start <= '0;
+      update_close <= '0;
+      update_broken <= '0;
+      update_bad_crc <= 1'b0;
+    end else begin
+      update_select <= next_select;
+      update_start <= {2{word_valid}} & mark_start;
+      update_close <= {2{word_valid}} & mark_close;
+      update_broken <= has_a & mark_clash;
+      update_bad_crc <= word_valid & a_end & ~crc_ok;
+    end
+  end
+
+  // CRC UPDATE
+  logic [63:0]  state;                // running CRC of each channel, channel 0 low
+  logic [31:0]  wide_base;
+  logic [127:0] wide_in;
+  logic [31:0]  wide_out;
+  logic [31:0]  single_in;
+  logic [31:0]  single_out;
+
+  assign wide_base = update_wide_init ? INIT : state[32*update_wide_channel +: 32];
+  assign single_in = (update_single_init ? INIT : state[32*update_single_channel +: 32]) ^ update_lane;
+
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      wide_in[32*p +: 32] = update_data[32*p +: 32] ^ (update_inject[p] ? wide_base : 32'h0);
+    end
+
+    wide_out = '0;
+    for (int p = 0; p < 4; p++) begin
+      for (int o = 0; o < 32; o++) begin
+        wide_out[o] = wide_out[o] ^ (^(wide_in[32*p +: 32] & WIDE_MATRIX[1024*p + 32*o +: 32]));
+      end
+    end
+
+    for (int o = 0; o < 32; o++) begin
+      single_out[o] = ^(single_in & LANE_MATRIX[32*o +: 32]);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      state <= {2{INIT}};
+    end else begin
+      for (int c = 0; c < 2; c++) begin
+        case (update_select[2*c +: 2])
+          2'd1: state[32*c +: 32] <= wide_out;
+          2'd2: state[32*c +: 32] <= single_out;
+          2'd3: state[32*c +: 32] <= INIT;
+          default: ;
+        endcase
+      end
+    end
+  end
+
+  // COMPARISON AT THE END OF A FRAME
+  // Errors in a word always come before its header, so they belong to the frame that ends there.
+  logic       link_error;
+  logic [1:0] reliable;
+  logic [1:0] has_reference;
+  logic [1:0] ended_ok;
+  logic [1:0] compared;
+  logic [1:0] equal;
+
+  assign link_error = update_bad_crc | header_error;
+
+  always_comb begin
+    for (int c = 0; c < 2; c++) begin
+      ended_ok[c] = reliable[c] & ~link_error & ~update_broken[c];
+      compared[c] = update_close[c] & ended_ok[c] & has_reference[c];
+      equal[c] = state[32*c +: 32] == signature[32*c +: 32];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reliable <= '0;
+      has_reference <= '0;
+      repeat_flag <= '0;
+      repeat_count <= '0;
+    end else begin
+      for (int c = 0; c < 2; c++) begin
+        if (update_start[c]) begin
+          reliable[c] <= ~update_broken[c];
+        end else begin
+          reliable[c] <= ended_ok[c];
+        end
+
+        if (update_close[c]) begin
+          has_reference[c] <= ended_ok[c];
+        end else if (update_start[c]) begin
+          has_reference[c] <= 1'b0;
+        end
+
+        if (compared[c]) begin
+          repeat_flag[c] <= equal[c];
+          if (equal[c] && repeat_count[16*c +: 16] != 16'hFFFF) begin
+            repeat_count[16*c +: 16] <= repeat_count[16*c +: 16] + 16'd1;
+          end
+        end
+      end
+    end
+  end
+
+  // The reference of each channel is also its signature register.
+  for (genvar c = 0; c < 2; c++) begin : g_reference
+    logic reference_clk;
+
+    rpt_clock_gate u_reference_gate (
+      .clk     (clk),
+      .enable  ((update_close[c] & ended_ok[c]) | ~rst_n),
+      .scan_en (scan_en),
+      .gclk    (reference_clk)
+    );
+
+    always_ff @(posedge reference_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        signature[32*c +: 32] <= '0;
+      end else begin
+        signature[32*c +: 32] <= state[32*c +: 32];
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/rpt_lb_writer.sv b/rtl/rpt_lb_writer.sv
--- a/rtl/rpt_lb_writer.sv
+++ b/rtl/rpt_lb_writer.sv
@@ -177,9 +177,14 @@
       .gclk    (entry_clk)
     );
 
+    // The entry loads only through its gate, and while the gate is open
+    // first_here is stage_write == i. The select is that register, not the
+    // row count behind it (125 MHz grade: the worst path after the first
+    // placement at 8.0 ns ran from word_valid through the fit check and the
+    // row count into these selects, 128 a stage).
     always_ff @(posedge entry_clk) begin
-      addr <= first_here ? base_ptr[8:0] : base_ptr[8:0] + 9'd1;
-      data <= first_here ? first_data : second_data;
+      addr <= (stage_write == 1'(i)) ? base_ptr[8:0] : base_ptr[8:0] + 9'd1;
+      data <= (stage_write == 1'(i)) ? first_data : second_data;
     end
 
     assign stage_addr[i] = addr;
diff -ruN a/rtl/rpt_ring_node.sv b/rtl/rpt_ring_node.sv
--- a/rtl/rpt_ring_node.sv
+++ b/rtl/rpt_ring_node.sv
@@ -9,7 +9,7 @@
   output logic [7:0]  ring_out_data,
   output logic        ring_out_valid,
 
-  output logic [93:0] cfg_hold,
+  output logic [97:0] cfg_hold,
   output logic        cfg_req,
   input  logic        cfg_ack_rx,
   input  logic        cfg_ack_tx,
@@ -18,7 +18,7 @@
   input  logic        rx_loaded,
   input  logic        tx_loaded,
 
-  input  logic [63:0] stat_hold_rx,
+  input  logic [161:0] stat_hold_rx,
   input  logic        stat_toggle_rx,
   output logic        stat_ack_rx,
   input  logic [79:0] stat_hold_tx,
@@ -53,6 +53,9 @@
   logic [7:0]  out_byte;
 
   logic [8:1]  setting_clk;
+  logic        fs_clk;
+  logic [1:0]  fs_enable;        // frame signature setting
+  logic [1:0]  fs_forward_stream;
   logic [1:0]  local_stream;
   logic [7:0]  buf_map;
   logic [11:0] h_total;
@@ -61,12 +64,12 @@
   logic [11:0] lat_hi;
   logic        rx_alive_seen;
   logic        tx_alive_seen;
-  logic [63:0] status_rx;
+  logic [161:0] status_rx;
   logic [79:0] status_tx;
 
   // REGISTER MAP
-  // Addresses 0x01 to 0x08 hold the settings, and only their field bits can be written.
-  assign writable = address >= 8'h01 && address <= 8'h08;
+  // Addresses 0x01 to 0x08 and 0x20 hold the settings, and only their field bits can be written.
+  assign writable = (address >= 8'h01 && address <= 8'h08) || address == 8'h20;
 
   always_comb begin
     case (address)
@@ -79,6 +82,11 @@
       8'h06: read_value = {20'd0, slot_len[2]};
       8'h07: read_value = {20'd0, slot_len[3]};
       8'h08: read_value = {4'd0, lat_hi, 4'd0, lat_lo};
+      8'h20: read_value = {26'd0, fs_forward_stream, 2'd0, fs_enable};
+      8'h21: read_value = {15'd0, status_rx[96], status_rx[79:64]};
+      8'h22: read_value = {15'd0, status_rx[97], status_rx[95:80]};
+      8'h23: read_value = status_rx[129:98];
+      8'h24: read_value = status_rx[161:130];
       8'h10: read_value = status_rx[31:0];
       8'h11: read_value = status_rx[63:32];
       8'h12: read_value = status_tx[31:0];
@@ -94,6 +102,7 @@
       8'h02: write_mask = 32'h0000_00FF;
       8'h03, 8'h04, 8'h05, 8'h06, 8'h07: write_mask = 32'h0000_0FFF;
       8'h08: write_mask = 32'h0FFF_0FFF;
+      8'h20: write_mask = 32'h0000_0033;
       default: write_mask = 32'd0;
     endcase
   end
@@ -283,12 +292,30 @@
     end
   end
 
+  rpt_clock_gate u_fs_gate (
+    .clk     (clk),
+    .enable  ((commit && address == 8'h20) || !rst_n),
+    .scan_en (scan_en),
+    .gclk    (fs_clk)
+  );
+
+  always_ff @(posedge fs_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fs_enable <= 2'd0;
+      fs_forward_stream <= 2'd0;
+    end else begin
+      fs_enable <= commit_lower[1:0];
+      fs_forward_stream <= commit_lower[5:4];
+    end
+  end
+
   // SETTINGS TRANSFER
-  rpt_cfg_source #(.WIDTH(94)) u_cfg_source (
+  rpt_cfg_source #(.WIDTH(98)) u_cfg_source (
     .clk              (clk),
     .rst_n            (rst_n),
     .scan_en          (scan_en),
-    .settings         ({lat_hi, lat_lo, slot_len[3], slot_len[2], slot_len[1], slot_len[0],
+    .settings         ({fs_forward_stream, fs_enable,
+                        lat_hi, lat_lo, slot_len[3], slot_len[2], slot_len[1], slot_len[0],
                         h_total, buf_map, local_stream}),
     .settings_written (commit),
     .rx_alive         (rx_alive),
@@ -304,7 +331,7 @@
   );
 
   // STATUS SNAPSHOTS
-  rpt_status_sink u_status_rx (
+  rpt_status_sink #(.WIDTH(162)) u_status_rx (
     .clk          (clk),
     .rst_n        (rst_n),
     .scan_en      (scan_en),
diff -ruN a/rtl/rpt_rx_datapath.sv b/rtl/rpt_rx_datapath.sv
--- a/rtl/rpt_rx_datapath.sv
+++ b/rtl/rpt_rx_datapath.sv
@@ -20,11 +20,16 @@
   input  logic [1:0]   cfg_local_stream,
   input  logic [7:0]   cfg_buf_map,
   input  logic         cfg_valid,
+  input  logic [1:0]   cfg_fs_enable,
+  input  logic [1:0]   cfg_fs_stream,
 
   output logic [15:0]  stat_crc_errors,
   output logic [15:0]  stat_hdr_errors,
   output logic [15:0]  stat_buf_drops,
   output logic [15:0]  stat_lv_losses,
+  output logic [1:0]   stat_repeat,
+  output logic [31:0]  stat_repeats,
+  output logic [63:0]  stat_signatures,
 
   output logic [2:0]   buf_wr_en,
   output logic [26:0]  buf_wr_addr,
@@ -148,6 +153,31 @@
     .lost         (lv_lost)
   );
 
+  // FRAME SIGNATURE
+  rpt_frame_signature u_signature (
+    .clk                (clk),
+    .rst_n              (rst_n),
+    .scan_en            (scan_en),
+    .cfg_local_stream   (cfg_local_stream),
+    .cfg_enable         (cfg_fs_enable),
+    .cfg_forward_stream (cfg_fs_stream),
+    .tracked_valid      (tracked_valid),
+    .header_valid       (header_valid),
+    .header_fields      (header_fields),
+    .word_valid         (word_valid),
+    .word_data          (word_data),
+    .a_open             (a_open),
+    .a_end              (a_end),
+    .crc_lane           (crc_lane),
+    .b_start            (b_start),
+    .b_lane             (b_lane),
+    .crc_ok             (crc_ok),
+    .header_error       (header_error),
+    .repeat_flag        (stat_repeat),
+    .repeat_count       (stat_repeats),
+    .signature          (stat_signatures)
+  );
+
   // LINE-BUFFER WRITERS
   // a_buffer keeps the last packet's buffer after its CRC lane.
   logic [2:0] buf_drop;
diff -ruN a/tests/unit/rx/rpt_frame_signature_tb.sv b/tests/unit/rx/rpt_frame_signature_tb.sv
--- a/tests/unit/rx/rpt_frame_signature_tb.sv
+++ b/tests/unit/rx/rpt_frame_signature_tb.sv
@@ -0,0 +1,482 @@
+// Unit testbench of the frame signature behind the parser, against a lane-level model of its rules.
+`timescale 1ns/1ps
+
+module rpt_frame_signature_tb;
+  import rpt_pkg::*;
+
+  // DUT
+  logic         clk = 1'b0;
+  logic         rst_n = 1'b0;
+  logic         scan_en = 1'b0;
+  logic [127:0] fwd_data = '0;
+  logic         fwd_valid = 1'b0;
+  logic [1:0]   cfg_local_stream = 2'd0;
+  logic [1:0]   cfg_enable = 2'd0;
+  logic [1:0]   cfg_forward_stream = 2'd0;
+
+  logic         header_valid;
+  logic [15:0]  header_fields;
+  logic         tracked_valid;
+  logic         word_valid;
+  logic [127:0] word_data;
+  logic         a_open;
+  logic         a_end;
+  logic [1:0]   crc_lane;
+  logic         b_start;
+  logic [1:0]   b_lane;
+  logic         b_video;
+  logic         crc_ok;
+  logic         hunting;
+  logic         crc_error;
+  logic         header_error;
+  logic [1:0]   repeat_flag;
+  logic [31:0]  repeat_count;
+  logic [63:0]  signature;
+
+  rpt_parser u_parser (.*);
+
+  rpt_frame_signature dut (
+    .clk                (clk),
+    .rst_n              (rst_n),
+    .scan_en            (scan_en),
+    .cfg_local_stream   (cfg_local_stream),
+    .cfg_enable         (cfg_enable),
+    .cfg_forward_stream (cfg_forward_stream),
+    .tracked_valid      (tracked_valid),
+    .header_valid       (header_valid),
+    .header_fields      (header_fields),
+    .word_valid         (word_valid),
+    .word_data          (word_data),
+    .a_open             (a_open),
+    .a_end              (a_end),
+    .crc_lane           (crc_lane),
+    .b_start            (b_start),
+    .b_lane             (b_lane),
+    .crc_ok             (crc_ok),
+    .header_error       (header_error),
+    .repeat_flag        (repeat_flag),
+    .repeat_count       (repeat_count),
+    .signature          (signature)
+  );
+
+  always #5 clk = ~clk;
+
+  int cycle = 0;
+  int errors = 0;
+
+  always @(posedge clk) cycle <= cycle + 1;
+
+  task automatic fail(input string what);
+    errors++;
+    if (errors <= 20)
+      $display("BENCH ERROR at cycle %0d: %s", cycle, what);
+  endtask
+
+  // REFERENCE MODEL
+  // The model reads the parser's marked words lane by lane, one cycle after
+  // the unit takes them, when the word's header error is known.
+  bit          model_follow_valid[2];
+  logic [1:0]  model_follow[2];
+  logic [31:0] model_crc[2];
+  bit          model_reliable[2];
+  bit          model_has_reference[2];
+  logic [31:0] model_reference[2];
+  bit          model_repeat[2];
+  int          model_count[2];
+  bit          model_covered[2];
+  logic [5:0]  cfg_at_header[$];
+
+  // figures that show what the run reached
+  int compared_frames;
+  int repeated_frames;
+  int unreliable_frames;
+  int abandoned_frames;
+  int shared_words;
+  int broken_words;
+  int header_errors;
+
+  task automatic model_reset();
+    for (int c = 0; c < 2; c++) begin
+      model_follow_valid[c] = 1'b0;
+      model_follow[c] = 2'd0;
+      model_crc[c] = CRC32_INIT;
+      model_reliable[c] = 1'b0;
+      model_has_reference[c] = 1'b0;
+      model_reference[c] = '0;
+      model_repeat[c] = 1'b0;
+      model_count[c] = 0;
+      model_covered[c] = 1'b0;
+    end
+    cfg_at_header.delete();
+  endtask
+
+  function automatic bit selects(input int c, input logic [5:0] cfg, input logic [1:0] stream);
+    logic [1:0] local_stream;
+    logic [1:0] enable;
+    logic [1:0] forward_stream;
+    {forward_stream, enable, local_stream} = cfg;
+    if (!enable[c])
+      return 1'b0;
+    if (c == 0)
+      return stream == local_stream;
+    return forward_stream != local_stream && stream == forward_stream;
+  endfunction
+
+  task automatic model_end(input int c);
+    if (!model_reliable[c]) begin
+      model_has_reference[c] = 1'b0;
+      unreliable_frames++;
+      return;
+    end
+    if (model_has_reference[c]) begin
+      model_repeat[c] = model_crc[c] == model_reference[c];
+      compared_frames++;
+      if (model_repeat[c]) begin
+        repeated_frames++;
+        if (model_count[c] < 16'hFFFF)
+          model_count[c]++;
+      end
+    end
+    model_has_reference[c] = 1'b1;
+    model_reference[c] = model_crc[c];
+  endtask
+
+  task automatic model_header(input logic [31:0] lane, input bit [1:0] seen);
+    logic [1:0] stream;
+    bit video;
+    bit sof;
+    logic [5:0] cfg;
+    stream = lane[13:12];
+    video = !lane[14];
+    sof = lane[15];
+    cfg = cfg_at_header.pop_front();
+    for (int c = 0; c < 2; c++) begin
+      bit same;
+      bit broken;
+      bit chosen;
+      same = model_follow_valid[c] && model_follow[c] == stream;
+      broken = video && seen[c] && same;
+      if (broken) begin
+        model_reliable[c] = 1'b0;
+        broken_words++;
+      end
+      if (video && sof) begin
+        chosen = selects(c, cfg, stream);
+        if (same) begin
+          model_end(c);
+          if (!chosen)
+            model_follow_valid[c] = 1'b0;
+        end else if (chosen) begin
+          if (model_follow_valid[c])
+            abandoned_frames++;
+          model_has_reference[c] = 1'b0;
+        end
+        if (chosen) begin
+          model_follow_valid[c] = 1'b1;
+          model_follow[c] = stream;
+          model_crc[c] = CRC32_INIT;
+          model_reliable[c] = !broken;
+        end
+      end
+      model_covered[c] = video && model_follow_valid[c] && model_follow[c] == stream;
+    end
+  endtask
+
+  task automatic model_payload(input logic [31:0] lane);
+    for (int c = 0; c < 2; c++) begin
+      if (model_covered[c])
+        model_crc[c] = crc32_lane(model_crc[c], lane);
+    end
+  endtask
+
+  task automatic model_error();
+    model_reliable[0] = 1'b0;
+    model_reliable[1] = 1'b0;
+  endtask
+
+  // marked word waiting for its header error
+  bit           held_valid;
+  logic [127:0] held_data;
+  logic         held_a_open;
+  logic         held_a_end;
+  logic [1:0]   held_crc_lane;
+  logic         held_b_start;
+  logic [1:0]   held_b_lane;
+  logic         held_crc_ok;
+
+  task automatic model_word(input logic error_now);
+    bit [1:0] seen;
+    bit [1:0] lanes_of;
+    seen = 2'b00;
+    lanes_of = 2'b00;
+    if (held_a_open) begin
+      for (int i = 0; i < 4; i++) begin
+        if (held_a_end && 2'(i) == held_crc_lane) begin
+          model_covered = '{1'b0, 1'b0};
+          if (!held_crc_ok)
+            model_error();
+          break;
+        end
+        model_payload(held_data[32*i +: 32]);
+        for (int c = 0; c < 2; c++) begin
+          seen[c] = seen[c] | model_covered[c];
+          lanes_of[c] = lanes_of[c] | model_covered[c];
+        end
+      end
+    end
+    if (error_now) begin
+      model_error();
+      header_errors++;
+    end
+    if (held_b_start) begin
+      model_header(held_data[32*held_b_lane +: 32], seen);
+      for (int i = int'(held_b_lane) + 1; i < 4; i++) begin
+        model_payload(held_data[32*i +: 32]);
+        for (int c = 0; c < 2; c++)
+          lanes_of[c] = lanes_of[c] | model_covered[c];
+      end
+    end
+    if (lanes_of[0] && lanes_of[1])
+      shared_words++;
+  endtask
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      model_reset();
+      held_valid = 1'b0;
+    end else begin
+      if (held_valid)
+        model_word(header_error);
+      held_valid = word_valid;
+      held_data = word_data;
+      held_a_open = a_open;
+      held_a_end = a_end;
+      held_crc_lane = crc_lane;
+      held_b_start = b_start;
+      held_b_lane = b_lane;
+      held_crc_ok = crc_ok;
+      if (header_valid)
+        cfg_at_header.push_back({cfg_forward_stream, cfg_enable, cfg_local_stream});
+    end
+  end
+
+  // The unit's outputs change at the same edge as the model.
+  always @(negedge clk) begin
+    if (rst_n) begin
+      for (int c = 0; c < 2; c++) begin
+        if (repeat_flag[c] !== model_repeat[c])
+          fail($sformatf("channel %0d repeat flag %b, expected %b", c, repeat_flag[c], model_repeat[c]));
+        if (repeat_count[16*c +: 16] !== 16'(model_count[c]))
+          fail($sformatf("channel %0d repeat count %0d, expected %0d", c, repeat_count[16*c +: 16], model_count[c]));
+        if (signature[32*c +: 32] !== model_reference[c])
+          fail($sformatf("channel %0d signature %h, expected %h", c, signature[32*c +: 32], model_reference[c]));
+      end
+    end
+  end
+
+  // LINK GENERATOR
+  logic [31:0] link[$];
+  int          gap_permille = 50;
+  int          junk_permille = 0;
+
+  // Icarus cannot take the size of an automatic queue, so the payload of the
+  // next packet is kept in a static one.
+  logic [31:0] payload[$];
+
+  task automatic push_packet(input logic [1:0] stream, input bit sof, input bit ctrl, input bit damage);
+    logic [31:0] header;
+    logic [31:0] crc;
+    header = make_header(1'b1, sof, ctrl, stream, 12'(payload.size()));
+    crc = crc32_lane(CRC32_INIT, header);
+    foreach (payload[i])
+      crc = crc32_lane(crc, payload[i]);
+    // A damaged header check makes the parser count a header error and hunt.
+    if ($urandom_range(999) < junk_permille)
+      header[24] = ~header[24];
+    link.push_back(header);
+    foreach (payload[i])
+      link.push_back(payload[i]);
+    link.push_back(damage ? crc ^ 32'h0000_0100 : crc);
+  endtask
+
+  task automatic push_idle(input int lanes);
+    repeat (lanes)
+      link.push_back(32'h0);
+  endtask
+
+  function automatic logic [31:0] pixel_lane();
+    logic [31:0] value;
+    value = $urandom();
+    if (value[23:17] == HDR_MARKER)
+      value[17] = ~value[17];
+    if (value == 32'h0)
+      value = 32'h1;
+    return value;
+  endfunction
+
+  // Each word waits for the driver when the link queue is short.
+  task automatic send_link(input int keep);
+    while (link.size() > keep) begin
+      @(posedge clk);
+      #1;
+      if ($urandom_range(999) < gap_permille) begin
+        fwd_valid = 1'b0;
+        fwd_data = {$urandom(), $urandom(), $urandom(), $urandom()};
+      end else begin
+        fwd_valid = 1'b1;
+        for (int i = 0; i < 4; i++)
+          fwd_data[32*i +: 32] = link.size() > 0 ? link.pop_front() : 32'h0;
+      end
+    end
+  endtask
+
+  // STREAMS
+  // Every stream sends frames of a few short lines. A frame repeats the one
+  // before it, or changes one line, or is new.
+  logic [31:0] frame_lanes[4][4][32];
+  int          frame_length[4][4];
+  int          line_count[4];
+  int          next_line[4];
+  int          damage_permille = 10;
+  int          break_permille = 5;
+
+  task automatic new_frame(input int stream);
+    int choice;
+    choice = $urandom_range(99);
+    if (line_count[stream] == 0 || choice < 30) begin
+      line_count[stream] = $urandom_range(2, 4);
+      for (int l = 0; l < line_count[stream]; l++) begin
+        frame_length[stream][l] = $urandom_range(3, 30);
+        for (int i = 0; i < frame_length[stream][l]; i++)
+          frame_lanes[stream][l][i] = pixel_lane();
+      end
+    end else if (choice < 55) begin
+      int l;
+      l = $urandom_range(line_count[stream] - 1);
+      frame_lanes[stream][l][$urandom_range(frame_length[stream][l] - 1)] = pixel_lane();
+    end
+    next_line[stream] = 0;
+  endtask
+
+  task automatic push_next(input int stream);
+    bit damage;
+    payload.delete();
+    if ($urandom_range(99) < 10) begin
+      repeat ($urandom_range(3, 6))
+        payload.push_back(pixel_lane());
+      push_packet(2'(stream), 1'b0, 1'b1, 1'b0);
+    end else begin
+      if (next_line[stream] == line_count[stream])
+        new_frame(stream);
+      damage = $urandom_range(999) < damage_permille;
+      for (int i = 0; i < frame_length[stream][next_line[stream]]; i++)
+        payload.push_back(frame_lanes[stream][next_line[stream]][i]);
+      push_packet(2'(stream), next_line[stream] == 0, 1'b0, damage);
+      next_line[stream]++;
+    end
+  endtask
+
+  // Packets of random streams with short gaps, so that packets of the two
+  // followed streams often share a word. A gap of zero between two packets of
+  // one stream breaks the spacing rule on purpose.
+  task automatic traffic(input int packets);
+    int last_stream;
+    last_stream = -1;
+    repeat (packets) begin
+      int stream;
+      int gap;
+      stream = $urandom_range(3);
+      gap = $urandom_range(99) < 60 ? 0 : $urandom_range(1, 3);
+      if (stream == last_stream && $urandom_range(999) >= break_permille * 10)
+        gap = 4;
+      push_idle(gap);
+      push_next(stream);
+      last_stream = stream;
+      send_link(8);
+    end
+  endtask
+
+  task automatic random_settings();
+    cfg_local_stream = 2'($urandom_range(3));
+    cfg_enable = 2'($urandom_range(3));
+    cfg_forward_stream = 2'($urandom_range(3));
+    if ($urandom_range(99) < 70)
+      cfg_enable = 2'b11;
+  endtask
+
+  task automatic rx_reset();
+    @(posedge clk);
+    #1;
+    rst_n = 1'b0;
+    fwd_valid = 1'b0;
+    link.delete();
+    repeat (3) @(posedge clk);
+    #1;
+    rst_n = 1'b1;
+  endtask
+
+  // DIRECTED: CHECK VALUE
+  task automatic check_value();
+    cfg_local_stream = 2'd0;
+    cfg_enable = 2'b10;
+    cfg_forward_stream = 2'd1;
+    repeat (4) @(posedge clk);
+    payload = '{32'h3132_3334, 32'h3536_3738, 32'h3930_3132};
+    push_packet(2'd1, 1'b1, 1'b0, 1'b0);
+    push_idle(5);
+    payload.delete();
+    repeat (5)
+      payload.push_back(pixel_lane());
+    push_packet(2'd1, 1'b1, 1'b0, 1'b0);
+    push_idle(8);
+    send_link(0);
+    repeat (6) @(posedge clk);
+    if (signature[63:32] !== 32'hB7E0_821A)
+      fail($sformatf("check value %h, expected b7e0821a", signature[63:32]));
+  endtask
+
+  // MAIN
+  initial begin
+    model_reset();
+    repeat (4) @(posedge clk);
+    #1;
+    rst_n = 1'b1;
+    repeat (4) @(posedge clk);
+
+    check_value();
+
+    for (int round = 0; round < 40; round++) begin
+      if (round % 4 == 0)
+        random_settings();
+      damage_permille = round < 20 ? 0 : 20;
+      junk_permille = round < 20 ? 0 : 10;
+      gap_permille = round % 3 == 0 ? 0 : 60;
+      traffic(150);
+      if (round == 25)
+        rx_reset();
+    end
+    push_idle(16);
+    send_link(0);
+    repeat (10) @(posedge clk);
+
+    $display("frames compared %0d, repeats %0d, unreliable %0d, abandoned %0d, shared words %0d, broken words %0d, header errors %0d",
+             compared_frames, repeated_frames, unreliable_frames, abandoned_frames, shared_words, broken_words,
+             header_errors);
+    if (repeated_frames < 20 || compared_frames - repeated_frames < 20)
+      fail("too few compared frames of either kind");
+    if (unreliable_frames == 0 || abandoned_frames == 0 || shared_words == 0 || broken_words == 0 || header_errors == 0)
+      fail("a case was never reached");
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL: %0d errors", errors);
+    $finish;
+  end
+
+  initial begin
+    #20ms;
+    $display("BENCH FAIL: watchdog");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tests/unit/rx/rpt_rx_datapath_tb.sv b/tests/unit/rx/rpt_rx_datapath_tb.sv
--- a/tests/unit/rx/rpt_rx_datapath_tb.sv
+++ b/tests/unit/rx/rpt_rx_datapath_tb.sv
@@ -22,10 +22,15 @@
   logic [1:0]   cfg_local_stream = 2'd0;
   logic [7:0]   cfg_buf_map = 8'h93;
   logic         cfg_valid = 1'b0;
+  logic [1:0]   cfg_fs_enable = 2'd0;
+  logic [1:0]   cfg_fs_stream = 2'd0;
   logic [15:0]  stat_crc_errors;
   logic [15:0]  stat_hdr_errors;
   logic [15:0]  stat_buf_drops;
   logic [15:0]  stat_lv_losses;
+  logic [1:0]   stat_repeat;
+  logic [31:0]  stat_repeats;
+  logic [63:0]  stat_signatures;
   logic [2:0]   buf_wr_en;
   logic [26:0]  buf_wr_addr;
   logic [383:0] buf_wr_data;
diff -ruN a/tests/unit/rx/rpt_rx_xcheck_tb.sv b/tests/unit/rx/rpt_rx_xcheck_tb.sv
--- a/tests/unit/rx/rpt_rx_xcheck_tb.sv
+++ b/tests/unit/rx/rpt_rx_xcheck_tb.sv
@@ -21,10 +21,15 @@
   logic [1:0]   cfg_local_stream = 2'd0;
   logic [7:0]   cfg_buf_map = 8'h93;
   logic         cfg_valid = 1'b0;
+  logic [1:0]   cfg_fs_enable = 2'b11;
+  logic [1:0]   cfg_fs_stream = 2'd1;
   logic [15:0]  stat_crc_errors;
   logic [15:0]  stat_hdr_errors;
   logic [15:0]  stat_buf_drops;
   logic [15:0]  stat_lv_losses;
+  logic [1:0]   stat_repeat;
+  logic [31:0]  stat_repeats;
+  logic [63:0]  stat_signatures;
   logic [2:0]   buf_wr_en;
   logic [26:0]  buf_wr_addr;
   logic [383:0] buf_wr_data;
@@ -64,7 +69,8 @@
     if (rst_n) begin
       // Icarus takes $isunknown in an if as true, so the reduction is used
       if (^{lv_valid, lv_keep, lv_sop, lv_eop, lv_crc_err, buf_wr_en, buf_commit_gray,
-            buf_video_gray, buf_drop_toggle, stat_crc_errors, stat_hdr_errors, stat_buf_drops, stat_lv_losses} === 1'bx) begin
+            buf_video_gray, buf_drop_toggle, stat_crc_errors, stat_hdr_errors, stat_buf_drops, stat_lv_losses,
+            stat_repeat, stat_repeats, stat_signatures} === 1'bx) begin
         errors++;
         $display("BENCH ERROR at cycle %0d: unknown control output", cycle);
       end
@@ -84,7 +90,7 @@
 
   initial begin
     fwd_data = 'x;
-    for (int k = 0; k < 40; k++) put_packet(k % 4, k < 4, 3 + (k * 7) % 23);
+    for (int k = 0; k < 40; k++) put_packet(k % 4, k % 16 < 4, 3 + (k * 7) % 23);
     repeat (3) @(negedge clk);
     rst_n = 1'b1;
     lb_clear = 1'b0;
@@ -109,6 +115,10 @@
       errors++;
       $display("BENCH ERROR: %0d local packets, expected 10", eops);
     end
+    if (stat_signatures[31:0] == 32'd0 || stat_signatures[63:32] == 32'd0) begin
+      errors++;
+      $display("BENCH ERROR: no frame signature on channel %0s", stat_signatures[31:0] == 32'd0 ? "0" : "1");
+    end
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL with %0d errors", errors);
     $finish;
