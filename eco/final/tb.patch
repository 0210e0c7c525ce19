diff -ruN a/tb/nipissing_rpt_tb.sv b/tb/nipissing_rpt_tb.sv
--- a/tb/nipissing_rpt_tb.sv
+++ b/tb/nipissing_rpt_tb.sv
@@ -127,6 +127,7 @@
   // SETTINGS MODEL
   logic [31:0] regs [0:255];
   int settings_writes = 0;
+  bit fs_used = 0;                         // a frame signature channel has been enabled
 
   function automatic logic [31:0] reg_reset(input int address);
     case (address)
@@ -145,12 +146,13 @@
       8'h02: return 32'hFF;
       8'h03, 8'h04, 8'h05, 8'h06, 8'h07: return 32'hFFF;
       8'h08: return 32'h0FFF_0FFF;
+      8'h20: return 32'h33;
       default: return 32'h0;
     endcase
   endfunction
 
   function automatic bit reg_known(input int address);
-    return !(address >= 8'h10 && address <= 8'h14);
+    return !(address >= 8'h10 && address <= 8'h14) && !(fs_used && address >= 8'h21 && address <= 8'h24);
   endfunction
 
   function automatic void regs_reset();
@@ -162,6 +164,7 @@
   bit rx_cfg_valid = 0;
   int rx_local = 0;
   logic [7:0] rx_map = 8'h93;
+  logic [7:0] rx_fs_ctrl = 8'h00;
   real rx_cfg_due = NEVER;
   real no_sof_until = 0.0;
 
@@ -190,6 +193,8 @@
   localparam int ITEM_UNTIL = 3;
   localparam int PAY_RANDOM = 0;
   localparam int PAY_FLAT = 1;
+  localparam int PAY_PICTURE = 2;
+  localparam int PAY_TEXT = 3;
   localparam int FAULT_NONE = 0;
   localparam int FAULT_PAYLOAD = 1;
   localparam int FAULT_CRC = 2;
@@ -203,6 +208,9 @@
   // header (video, stream 1, LEN 382), the other two are not.
   localparam logic [31:0] FLAT [3] = '{32'h7eb4117e, 32'hb4117eb4, 32'h117eb411};
 
+  // ASCII "123456789012", whose frame signature is 0xB7E0821A
+  localparam logic [31:0] TEXT [3] = '{32'h3132_3334, 32'h3536_3738, 32'h3930_3132};
+
   typedef struct {
     int kind;
     int stream;
@@ -216,6 +224,9 @@
     int expect_kind;
     int count;
     real due;
+    int seed;
+    int changed;
+    bit keep_sof;
   } item_t;
 
   item_t gen_q [$];
@@ -245,7 +256,8 @@
   function automatic void push_packet(input int stream, input int length, input bit sof = 0,
                                       input bit ctrl = 0, input int payload = PAY_RANDOM,
                                       input int fault = FAULT_NONE, input int fault_arg = 0,
-                                      input int expect_kind = EXPECT_NORMAL);
+                                      input int expect_kind = EXPECT_NORMAL, input int seed = 0,
+                                      input int changed = 0, input bit keep_sof = 0);
     item_t item;
     item.kind = ITEM_PACKET;
     item.stream = stream;
@@ -259,9 +271,24 @@
     item.expect_kind = expect_kind;
     item.count = 0;
     item.due = 0.0;
+    item.seed = seed;
+    item.changed = changed;
+    item.keep_sof = keep_sof;
     gen_q.push_back(item);
   endfunction
 
+  // Picture payload: a fixed function of seed and position, one lane changed on request.
+  function automatic logic [31:0] picture_lane(input int seed, input int position, input bit changed);
+    logic [31:0] value;
+    value = (32'(seed) * 32'h9E37_79B9) ^ (32'(position) * 32'h85EB_CA6B);
+    value ^= value >> 15;
+    value = value * 32'h2C1B_3C6D;
+    value ^= value >> 12;
+    if (changed)
+      value ^= 32'h0000_0100;
+    return clean_lane(value);
+  endfunction
+
   function automatic void push_idle(input int lanes);
     item_t item;
     item = '{default: 0};
@@ -349,7 +376,7 @@
     index = gen_pos;
     if (gen_pos == 0) begin
       sof = (gen_item.sof || sof_owed[stream]) && !gen_item.ctrl;
-      if (sof && $realtime + 3.0 * rx_period < no_sof_until) begin
+      if (sof && !gen_item.keep_sof && $realtime + 3.0 * rx_period < no_sof_until) begin
         sof_owed[stream] = 1;
         sof = 0;
       end else if (sof) begin
@@ -365,6 +392,10 @@
     end else if (gen_pos <= gen_item.length) begin
       if (gen_item.payload == PAY_FLAT)
         truth = FLAT[(gen_pos - 1) % 3];
+      else if (gen_item.payload == PAY_PICTURE)
+        truth = picture_lane(gen_item.seed, gen_pos, gen_pos == gen_item.changed);
+      else if (gen_item.payload == PAY_TEXT)
+        truth = TEXT[(gen_pos - 1) % 3];
       else
         truth = clean_lane(random_word());
       gen_crc = crc32_lane(gen_crc, truth);
@@ -540,6 +571,116 @@
                open_dest, open_lanes.size() + 1, entry.required ? "" : " optional");
   endfunction
 
+  // FRAME SIGNATURE MODEL
+  // Channel 0 follows the local stream, channel 1 the forwarded stream. A
+  // channel that follows no stream holds STOPPED.
+  localparam int LOCAL_CHANNEL = 0;
+  localparam int FORWARD_CHANNEL = 1;
+  localparam int STOPPED = -1;
+
+  int fs_stream [2] = '{STOPPED, STOPPED};
+  logic [31:0] fs_crc [2];
+  bit fs_reliable [2] = '{0, 0};
+  bit fs_has_reference [2] = '{0, 0};
+  logic [31:0] fs_reference [2];
+  bit fs_covered [2] = '{0, 0};            // the open packet is a video packet of the followed stream
+  bit fs_repeat [2] = '{0, 0};
+  int fs_count [2] = '{0, 0};
+  logic [31:0] fs_signature [2] = '{32'h0, 32'h0};
+  real fs_changed = 0.0;                   // last start-of-frame header or rx reset
+  bit fs_error_in_word = 0;
+  int fs_shared_words = 0;                 // words with a bad CRC lane and a local start of frame
+  bit fs_word_channels [2] = '{0, 0};      // channels with payload in the current word
+  int fs_both_words = 0;                   // words with payload of both channels
+  logic [31:0] first_word_lane = 0;        // lane 0 of the first word taken after an rx reset
+
+  function automatic int fs_select(input int channel);
+    int stream;
+    if (!rx_cfg_valid)
+      return STOPPED;
+    if (channel == LOCAL_CHANNEL)
+      return rx_fs_ctrl[0] ? rx_local : STOPPED;
+    stream = int'(rx_fs_ctrl[5:4]);
+    return rx_fs_ctrl[1] && stream != rx_local ? stream : STOPPED;
+  endfunction
+
+  function automatic void fs_end(input int channel);
+    if (!fs_reliable[channel]) begin
+      fs_has_reference[channel] = 0;
+      return;
+    end
+    if (fs_has_reference[channel]) begin
+      fs_repeat[channel] = fs_crc[channel] == fs_reference[channel];
+      if (fs_repeat[channel] && fs_count[channel] < 16'hFFFF)
+        fs_count[channel]++;
+    end
+    fs_reference[channel] = fs_crc[channel];
+    fs_signature[channel] = fs_crc[channel];
+    fs_has_reference[channel] = 1;
+  endfunction
+
+  function automatic void fs_start(input int channel, input int stream, input bit keep_reference);
+    fs_stream[channel] = stream;
+    fs_crc[channel] = 32'hFFFF_FFFF;
+    fs_reliable[channel] = 1;
+    if (!keep_reference)
+      fs_has_reference[channel] = 0;
+  endfunction
+
+  function automatic void fs_header(input logic [31:0] head);
+    int stream;
+    int selected;
+    stream = int'(head[13:12]);
+    if (!head[14] && head[15]) begin
+      for (int c = 0; c < 2; c++) begin
+        selected = fs_select(c);
+        if (fs_stream[c] == stream) begin
+          fs_end(c);
+          if (selected == stream)
+            fs_start(c, stream, 1);
+          else
+            fs_stream[c] = STOPPED;
+        end else if (selected == stream) begin
+          fs_start(c, stream, 0);
+        end
+      end
+      fs_changed = $realtime;
+      if (stream == rx_local && fs_error_in_word)
+        fs_shared_words++;
+    end
+    for (int c = 0; c < 2; c++)
+      fs_covered[c] = !head[14] && fs_stream[c] == stream;
+  endfunction
+
+  function automatic void fs_payload(input logic [31:0] lane);
+    for (int c = 0; c < 2; c++)
+      if (fs_covered[c]) begin
+        fs_crc[c] = crc32_lane(fs_crc[c], lane);
+        fs_word_channels[c] = 1;
+      end
+  endfunction
+
+  // A bad CRC or a header error anywhere on the link spoils every open frame.
+  function automatic void fs_error();
+    fs_error_in_word = 1;
+    for (int c = 0; c < 2; c++)
+      fs_reliable[c] = 0;
+  endfunction
+
+  function automatic void fs_reset();
+    for (int c = 0; c < 2; c++) begin
+      fs_stream[c] = STOPPED;
+      fs_reliable[c] = 0;
+      fs_has_reference[c] = 0;
+      fs_covered[c] = 0;
+      fs_repeat[c] = 0;
+      fs_count[c] = 0;
+      fs_signature[c] = 0;
+    end
+    rx_fs_ctrl = 0;
+    fs_changed = $realtime;
+  endfunction
+
   // Rows are counted as they fill, the last partial row at the CRC lane.
   function automatic void count_row(input bit last);
     if (window_on && open_dest >= 0 && open_dest < 3 && (last ? open_lanes.size() % 4 != 0 : open_lanes.size() % 4 == 0))
@@ -548,17 +689,26 @@
 
   function automatic void model_word();
     int event_kind;
+    int header_errors;
     logic [31:0] lane;
+    if (rx_after_release == 3)
+      first_word_lane = fwd_valid ? fwd_data[31:0] : 32'h0;
     if (!fwd_valid) begin
       if (hold_lane.size() > 0)
         local_emit(0, 0);
       return;
     end
+    fs_error_in_word = 0;
+    fs_word_channels = '{0, 0};
     for (int k = 0; k < 4; k++) begin
       lane = fwd_data[32*k +: 32];
+      header_errors = parser.header_errors;
       event_kind = parser.lane(lane);
+      if (parser.header_errors != header_errors)
+        fs_error();
       case (event_kind)
         1: begin
+          fs_header(lane);
           open_dest = route(lane);
           open_id = drive_index[k] == 0 ? drive_id[k] : -1;
           if (open_id >= 0)
@@ -571,6 +721,7 @@
             local_lane(lane, 1, 0, 1);
         end
         2: begin
+          fs_payload(lane);
           if (open_dest == LOCAL)
             local_lane(lane, 0, 0, 1);
           else if (open_dest >= 0) begin
@@ -579,6 +730,9 @@
           end
         end
         3, 4: begin
+          fs_covered = '{0, 0};
+          if (event_kind == 4)
+            fs_error();
           count_row(1);
           if (open_dest == LOCAL)
             local_lane(lane, 0, 1, event_kind == 3);
@@ -589,6 +743,8 @@
         default: ;
       endcase
     end
+    if (fs_word_channels[0] && fs_word_channels[1])
+      fs_both_words++;
     parser.word_done();
   endfunction
 
@@ -808,6 +964,7 @@
       rx_cfg_valid = 1;
       rx_local = int'(regs[1][1:0]);
       rx_map = regs[2][7:0];
+      rx_fs_ctrl = regs[8'h20][7:0];
     end
 
     if (rx_rst_n && rx_after_release >= 3)
@@ -1282,7 +1439,8 @@
       ring_current = ring_q.pop_front();
       ring_sending = 1;
       ring_index = 0;
-      if (ring_current.bytes[0] == 0 && ring_current.bytes[1] == 8'h01 && ring_current.bytes[2] <= 8'h02
+      if (ring_current.bytes[0] == 0 && ring_current.bytes[1] == 8'h01
+          && (ring_current.bytes[2] <= 8'h02 || ring_current.bytes[2] == 8'h20)
           && no_sof_until < $realtime + 20.0 * ring_period + SETTLE_NS)
         no_sof_until = $realtime + 20.0 * ring_period + SETTLE_NS;
     end
@@ -1337,8 +1495,10 @@
         logic [31:0] value;
         value = {ring_frame_in[3], ring_frame_in[4], ring_frame_in[5], ring_frame_in[6]};
         regs[address] = (regs[address] & ~reg_mask(address)) | (value & reg_mask(address));
+        if (address == 8'h20 && regs[address][1:0] != 0)
+          fs_used = 1;
         settings_writes++;
-        settings_sent($realtime, address <= 8'h02, address >= 8'h03);
+        settings_sent($realtime, address <= 8'h02 || address == 8'h20, address >= 8'h03 && address <= 8'h08);
       end
     end
     ring_position++;
@@ -1460,6 +1620,7 @@
     rx_reset_time = $realtime;
     rx_cfg_valid = 0;
     rx_cfg_due = NEVER;
+    fs_reset();
     for (int s = 0; s < 4; s++)
       route_dest[s] = NONE;
     foreach (ds_q[i])
@@ -3299,6 +3460,501 @@
     check_rx_status();
   endtask
 
+  // FRAME SIGNATURE RUNS
+  // Each packet of a picture's frame has its own seed. The text picture is
+  // one packet of the three TEXT lanes.
+  localparam int PICTURE_TEXT = 0;
+  localparam int PICTURE_A = 1;
+  localparam int PICTURE_B = 2;
+  localparam int PICTURE_C = 3;
+  localparam int FRAME_LENGTH [3] = '{19, 28, 11};
+  localparam logic [31:0] TEXT_SIGNATURE = 32'hB7E0_821A;
+
+  int frame_stream [$];
+  int frame_picture [$];
+  int frame_changed [$];
+  logic [31:0] fs_read [4];
+  bit fs_expected_repeat [2] = '{0, 0};
+  int fs_expected_count [2] = '{0, 0};
+  logic [31:0] fs_expected_signature [2] = '{32'h0, 32'h0};
+  bit fs_reads_done = 0;
+
+  function automatic logic [31:0] picture_signature(input int picture, input int changed = 0);
+    logic [31:0] crc;
+    if (picture == PICTURE_TEXT)
+      return TEXT_SIGNATURE;
+    crc = 32'hFFFF_FFFF;
+    for (int part = 0; part < 3; part++)
+      for (int position = 1; position <= FRAME_LENGTH[part]; position++)
+        crc = crc32_lane(crc, picture_lane(4 * picture + part, position, part == 1 && position == changed));
+    return crc;
+  endfunction
+
+  function automatic void frame_add(input int stream, input int picture, input int changed = 0);
+    frame_stream.push_back(stream);
+    frame_picture.push_back(picture);
+    frame_changed.push_back(changed);
+  endfunction
+
+  // Part 0 is the start-of-frame packet; the changed lane is in part 1.
+  function automatic void push_frame_part(input int stream, input int picture, input int part, input int changed = 0);
+    if (picture == PICTURE_TEXT) begin
+      if (part == 0)
+        push_packet(stream, 3, 1, 0, PAY_TEXT);
+    end else begin
+      push_packet(stream, FRAME_LENGTH[part], part == 0, 0, PAY_PICTURE, FAULT_NONE, 0, EXPECT_NORMAL,
+                  4 * picture + part, part == 1 ? changed : 0);
+    end
+  endfunction
+
+  // One frame of each listed stream, part by part in the listed order, with a
+  // control packet after each start of frame and short packets of the other
+  // streams between the parts. Part 1 starts on a word boundary, so the last
+  // payload lane of the first stream's part 1 (LEN 28) and the first payload
+  // lane of the second stream's share a word, in lanes 0 and 3.
+  function automatic void push_frames();
+    bit listed [4];
+    for (int s = 0; s < 4; s++)
+      listed[s] = 0;
+    foreach (frame_stream[i])
+      listed[frame_stream[i]] = 1;
+    for (int part = 0; part < 3; part++) begin
+      if (part == 1)
+        push_align();
+      foreach (frame_stream[i])
+        push_frame_part(frame_stream[i], frame_picture[i], part, frame_changed[i]);
+      for (int s = 0; s < 4; s++)
+        if (!listed[s])
+          push_packet(s, 6 + $urandom_range(20));
+      if (part == 0)
+        foreach (frame_stream[i])
+          push_packet(frame_stream[i], 4, 0, 1);
+    end
+    frame_stream.delete();
+    frame_picture.delete();
+    frame_changed.delete();
+  endfunction
+
+  function automatic void expect_kept(input int channel, input int picture, input int changed = 0);
+    fs_expected_signature[channel] = picture_signature(picture, changed);
+  endfunction
+
+  function automatic void expect_compared(input int channel, input bit repeat_flag, input int picture,
+                                          input int changed = 0);
+    fs_expected_repeat[channel] = repeat_flag;
+    if (repeat_flag && fs_expected_count[channel] < 16'hFFFF)
+      fs_expected_count[channel]++;
+    expect_kept(channel, picture, changed);
+  endfunction
+
+  function automatic void expect_model();
+    for (int c = 0; c < 2; c++) begin
+      fs_expected_repeat[c] = fs_repeat[c];
+      fs_expected_count[c] = fs_count[c];
+      fs_expected_signature[c] = fs_signature[c];
+    end
+  endfunction
+
+  // The status is read 2 us after the last start of frame, and checked against
+  // the model and, unless told otherwise, against the run's own expectation.
+  task automatic fs_check(input string label, input bit explicit = 1);
+    logic [31:0] model_value;
+    logic [31:0] expected;
+    while ($realtime < fs_changed + 2000.0)
+      @(posedge rx_clk);
+    for (int i = 0; i < 4; i++) begin
+      ring_read(8'h21 + i, fs_read[i]);
+      if (i < 2) begin
+        model_value = {15'h0, fs_repeat[i], 16'(fs_count[i])};
+        expected = {15'h0, fs_expected_repeat[i], 16'(fs_expected_count[i])};
+      end else begin
+        model_value = fs_signature[i - 2];
+        expected = fs_expected_signature[i - 2];
+      end
+      if (fs_read[i] !== model_value)
+        error($sformatf("%s: register %h reads %h, the model has %h", label, 8'h21 + i, fs_read[i], model_value));
+      if (explicit && fs_read[i] !== expected)
+        error($sformatf("%s: register %h reads %h, expected %h", label, 8'h21 + i, fs_read[i], expected));
+    end
+    if (verbose)
+      $display("[%0t] %s: local %h %h, forwarded %h %h", $realtime, label, fs_read[0], fs_read[2], fs_read[1],
+               fs_read[3]);
+  endtask
+
+  task automatic fs_step(input string label, input bit explicit = 1);
+    push_frames();
+    wait_generator();
+    fs_check(label, explicit);
+  endtask
+
+  task automatic fs_enable(input logic [31:0] value);
+    ring_write(8'h20, value);
+    wait_settled();
+  endtask
+
+  task automatic fs_setup();
+    logic [31:0] value;
+    lc_permille = 50;
+    bci_permille = 50;
+    configure(0, 8'h93, 1500, 370, 370, 370, 370, 100, 1400);
+    for (int address = 8'h20; address < 8'h30; address++)
+      ring_read(address, value);
+    ring_write(8'h20, 32'hFFFF_FFFF);
+    ring_read(8'h20, value);
+    ring_write(8'h20, 32'h0);
+    wait_rx(300);
+    open_streams(10);
+    wait_generator();
+    fs_enable(32'h13);
+    fs_check("channels enabled, no frame yet");
+  endtask
+
+  // Both channels end with a frame of picture A (local) or B (forwarded,
+  // stream 1) open and the same picture as reference, wherever they began.
+  task automatic fs_lead_in();
+    for (int n = 0; n < 2; n++) begin
+      frame_add(0, PICTURE_A);
+      frame_add(1, PICTURE_B);
+      fs_step("lead-in", 0);
+    end
+    expect_model();
+  endtask
+
+  task automatic run_result(input string name, input int errors_before);
+    if (errors == errors_before)
+      $display("signature run %s: PASS", name);
+    else
+      $display("signature run %s: FAIL, %0d errors", name, errors - errors_before);
+  endtask
+
+  task automatic run_still();
+    for (int frame = 1; frame <= 6; frame++) begin
+      frame_add(0, PICTURE_A);
+      frame_add(1, PICTURE_TEXT);
+      if (frame == 2) begin
+        expect_kept(LOCAL_CHANNEL, PICTURE_A);
+        expect_kept(FORWARD_CHANNEL, PICTURE_TEXT);
+      end else if (frame > 2) begin
+        expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+        expect_compared(FORWARD_CHANNEL, 1, PICTURE_TEXT);
+      end
+      fs_step($sformatf("still picture, start of frame %0d", frame));
+    end
+    if (fs_read[1][15:0] != 4 || fs_read[0][15:0] != 4)
+      error($sformatf("still picture: repeat counts %0d and %0d after six starts of frame, expected 4",
+                      fs_read[0][15:0], fs_read[1][15:0]));
+  endtask
+
+  task automatic run_pixel();
+    int started [6] = '{0, 9, 9, 0, 0, 0};   // changed lane in part 1 of each forwarded frame started
+    bit flagged [6] = '{1, 1, 0, 1, 0, 1};   // forwarded frame ended at each step
+    int both;
+    fs_lead_in();
+    both = fs_both_words;
+    for (int step = 0; step < 6; step++) begin
+      frame_add(0, PICTURE_A);
+      frame_add(1, PICTURE_B, started[step]);
+      expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+      expect_compared(FORWARD_CHANNEL, flagged[step], PICTURE_B, step == 0 ? 0 : started[step - 1]);
+      fs_step($sformatf("changed pixel, step %0d", step));
+    end
+    if (fs_both_words < both + 6)
+      error($sformatf("only %0d words carried payload of both followed streams", fs_both_words - both));
+  endtask
+
+  task automatic run_select();
+    fs_lead_in();
+
+    // stream 1 sends C, then B: the reference is C when the selection moves
+    frame_add(1, PICTURE_C);
+    frame_add(0, PICTURE_A);
+    expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+    expect_compared(FORWARD_CHANNEL, 1, PICTURE_B);
+    fs_step("selection, stream 1 sends C");
+    frame_add(1, PICTURE_B);
+    frame_add(0, PICTURE_A);
+    expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+    expect_compared(FORWARD_CHANNEL, 0, PICTURE_C);
+    fs_step("selection, stream 1 sends B");
+
+    // to stream 2, whose start of frame comes before stream 1's
+    fs_enable(32'h23);
+    frame_add(2, PICTURE_C);
+    frame_add(1, PICTURE_C);
+    frame_add(0, PICTURE_A);
+    expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+    fs_step("selection of stream 2, first start of frame");
+    frame_add(2, PICTURE_C);
+    frame_add(1, PICTURE_C);
+    frame_add(0, PICTURE_A);
+    expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+    expect_kept(FORWARD_CHANNEL, PICTURE_C);
+    fs_step("selection of stream 2, first frame ended");
+    frame_add(2, PICTURE_C);
+    frame_add(0, PICTURE_A);
+    expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+    expect_compared(FORWARD_CHANNEL, 1, PICTURE_C);
+    fs_step("selection of stream 2, second frame ended");
+
+    // to stream 3, whose start of frame comes after stream 2's
+    fs_enable(32'h33);
+    frame_add(2, PICTURE_C);
+    frame_add(3, PICTURE_B);
+    frame_add(0, PICTURE_A);
+    expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+    expect_compared(FORWARD_CHANNEL, 1, PICTURE_C);
+    fs_step("selection of stream 3, stream 2 ends its frame");
+    frame_add(3, PICTURE_B);
+    frame_add(2, PICTURE_C);
+    frame_add(0, PICTURE_A);
+    expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+    expect_kept(FORWARD_CHANNEL, PICTURE_B);
+    fs_step("selection of stream 3, first frame ended");
+    frame_add(3, PICTURE_B);
+    frame_add(0, PICTURE_A);
+    expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+    expect_compared(FORWARD_CHANNEL, 1, PICTURE_B);
+    fs_step("selection of stream 3, second frame ended");
+
+    // the forwarded stream named as the local one selects nothing
+    fs_enable(32'h03);
+    frame_add(3, PICTURE_B);
+    frame_add(0, PICTURE_A);
+    expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+    expect_compared(FORWARD_CHANNEL, 1, PICTURE_B);
+    fs_step("forwarded stream equal to the local one, channel stops");
+    frame_add(3, PICTURE_B);
+    frame_add(1, PICTURE_B);
+    frame_add(0, PICTURE_A);
+    expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+    fs_step("forwarded channel stopped");
+
+    // back to stream 1
+    fs_enable(32'h13);
+    frame_add(1, PICTURE_B);
+    frame_add(0, PICTURE_A);
+    expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+    fs_step("selection of stream 1, first start of frame");
+    frame_add(1, PICTURE_B);
+    frame_add(0, PICTURE_A);
+    expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+    expect_kept(FORWARD_CHANNEL, PICTURE_B);
+    fs_step("selection of stream 1, first frame ended");
+    frame_add(1, PICTURE_B);
+    frame_add(0, PICTURE_A);
+    expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+    expect_compared(FORWARD_CHANNEL, 1, PICTURE_B);
+    fs_step("selection of stream 1, second frame ended");
+  endtask
+
+  // A spoiled frame is neither compared nor kept, and the one after it has no
+  // reference. Causes: 0 a bad CRC on another stream, 1 a bad CRC lane ahead of
+  // the local start-of-frame header in its word, 2 a header error, 3 a bad CRC
+  // on the forwarded stream itself. Cause 1 spoils the frames open at that
+  // header, the others come after the headers and spoil the frames they start.
+  task automatic run_crc();
+    int shared;
+    fs_lead_in();
+    for (int cause = 0; cause < 4; cause++) begin
+      frame_add(0, PICTURE_A);
+      frame_add(1, cause == 0 ? PICTURE_C : PICTURE_B);
+      if (cause != 1) begin
+        expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+        expect_compared(FORWARD_CHANNEL, 1, PICTURE_B);
+      end
+      shared = fs_shared_words;
+      if (cause == 1) begin
+        push_align();
+        push_packet(2, 8, 0, 0, PAY_RANDOM, FAULT_CRC);
+      end
+      push_frames();
+      if (cause == 0)
+        push_packet(3, 12, 0, 0, PAY_RANDOM, FAULT_CRC);
+      if (cause == 2)
+        push_packet(3, 16, 0, 0, PAY_RANDOM, FAULT_HCS, 5);
+      if (cause == 3)
+        push_packet(1, 10, 0, 0, PAY_RANDOM, FAULT_PAYLOAD, 3);
+      wait_generator();
+      fs_check($sformatf("spoiled frames, cause %0d, start of frame", cause));
+      if (cause == 1 && fs_shared_words != shared + 1)
+        error("the bad CRC lane and the local start of frame did not share a word");
+
+      frame_add(0, PICTURE_A);
+      frame_add(1, PICTURE_B);
+      if (cause == 1) begin
+        expect_kept(LOCAL_CHANNEL, PICTURE_A);
+        expect_kept(FORWARD_CHANNEL, PICTURE_B);
+      end
+      fs_step($sformatf("spoiled frames, cause %0d, next start of frame", cause));
+
+      frame_add(0, PICTURE_A);
+      frame_add(1, PICTURE_B);
+      if (cause == 1) begin
+        expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+        expect_compared(FORWARD_CHANNEL, 1, PICTURE_B);
+      end else begin
+        expect_kept(LOCAL_CHANNEL, PICTURE_A);
+        expect_kept(FORWARD_CHANNEL, PICTURE_B);
+      end
+      fs_step($sformatf("spoiled frames, cause %0d, frame without reference ended", cause));
+
+      frame_add(0, PICTURE_A);
+      frame_add(1, PICTURE_B);
+      expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+      expect_compared(FORWARD_CHANNEL, 1, PICTURE_B);
+      fs_step($sformatf("spoiled frames, cause %0d, compared again", cause));
+    end
+  endtask
+
+  task automatic ring_reads_at(input real start);
+    if (start > $realtime)
+      #(start - $realtime);
+    ring_log_data.delete();
+    ring_log_time.delete();
+    ring_log_on = 1;
+    for (int address = 8'h21; address <= 8'h25; address++)
+      ring_send(8'h00, 8'h02, address == 8'h25 ? 8'h20 : 8'(address), 32'h0, 7, 0, address == 8'h25);
+    ring_log_on = 0;
+    fs_reads_done = 1;
+  endtask
+
+  // An rx reset inside the middle packet of a local frame. The status reads
+  // and a local start of frame meet the first cycle after the reset ends.
+  task automatic run_reset();
+    logic [31:0] earlier [4];
+    real asserted;
+    int waiting;
+    fs_lead_in();
+    frame_add(0, PICTURE_A);
+    frame_add(1, PICTURE_B);
+    expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+    expect_compared(FORWARD_CHANNEL, 1, PICTURE_B);
+    fs_step("before the reset");
+
+    push_frame_part(0, PICTURE_A, 0);
+    push_frame_part(1, PICTURE_B, 0);
+    expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+    expect_compared(FORWARD_CHANNEL, 1, PICTURE_B);
+    wait_generator();
+    fs_check("frames open before the reset");
+    earlier = fs_read;
+
+    // A forwarded control packet marks a slot of stream 1. The rest of the
+    // forwarded frame is committed after that slot and still waits in its
+    // buffer when the reset comes.
+    probe_stream = 1;
+    probe_wanted = 1;
+    push_packet(1, 4, 0, 1);
+    while (probe_wanted)
+      @(posedge tx_clk);
+    repeat (400) @(posedge tx_clk);
+    for (int part = 1; part < 3; part++)
+      push_frame_part(1, PICTURE_B, part);
+    for (int part = 1; part < 3; part++)
+      push_frame_part(0, PICTURE_A, part);
+    while (!(gen_busy && gen_item.seed == 4 * PICTURE_A + 1 && gen_pos > 10))
+      @(posedge rx_clk);
+    waiting = 0;
+    foreach (ds_q[i])
+      waiting += ds_q[i].stream == 1 && ds_q[i].required;
+    if (waiting == 0)
+      error("no forwarded packet waits in its buffer at the rx reset");
+
+    // rx_reset releases 100.61 cycles after the edge before its assertion.
+    // The logic leaves reset at the second edge after that, and the next word
+    // is the first one taken.
+    fs_reads_done = 0;
+    fork
+      rx_reset(100);
+    join_none
+    wait (rx_rst_n === 1'b0);
+    asserted = $realtime - 0.37 * rx_period;
+    push_until(asserted + 102.5 * rx_period - 0.3);
+    push_packet(0, 20, 1, 0, PAY_PICTURE, FAULT_NONE, 0, EXPECT_NORMAL, 4 * PICTURE_A, 0, 1);
+    fork
+      ring_reads_at(asserted + 102.0 * rx_period - 140.0);
+    join_none
+    wait (rx_rst_n === 1'b1);
+    wait (fs_reads_done == 1);
+    if (first_word_lane !== header(1'b1, 1'b1, 1'b0, 2'd0, 12'd20))
+      error($sformatf("the first word after the rx reset holds %h in lane 0, not the local start of frame",
+                      first_word_lane));
+    if (verbose && ring_log_data.size() == 5)
+      $display("[%0t] out of reset at %0t, first answer at %0t: %h %h %h %h, FS_CTRL %h", $realtime,
+               asserted + 102.0 * rx_period, ring_log_time[0], ring_log_data[0], ring_log_data[1], ring_log_data[2],
+               ring_log_data[3], ring_log_data[4]);
+    if (ring_log_data.size() != 5) begin
+      error($sformatf("%0d of 5 ring reads across the end of the rx reset answered", ring_log_data.size()));
+    end else begin
+      for (int i = 0; i < 4; i++)
+        if (ring_log_data[i] !== earlier[i] && ring_log_data[i] !== 32'h0)
+          error($sformatf("register %h reads %h at the end of the rx reset, expected %h from before it or zero",
+                          8'h21 + i, ring_log_data[i], earlier[i]));
+      if (ring_log_data[4] !== regs[8'h20])
+        error($sformatf("FS_CTRL reads %h at the end of the rx reset, expected %h", ring_log_data[4], regs[8'h20]));
+    end
+
+    // cleared, and nothing started before the settings arrived
+    fs_expected_repeat = '{0, 0};
+    fs_expected_count = '{0, 0};
+    fs_expected_signature = '{32'h0, 32'h0};
+    wait_settled();
+    fs_check("settings back after the rx reset");
+
+    // Packets committed before the reset have left or are gone by now. They
+    // leave the expected queue, because the frames after the reset repeat them
+    // lane for lane and would otherwise be matched against them.
+    for (int i = ds_q.size() - 1; i >= 0; i--)
+      if (!ds_q[i].required && ds_q[i].commit_time < rx_reset_time)
+        ds_q.delete(i);
+    frame_add(0, PICTURE_A);
+    frame_add(1, PICTURE_B);
+    fs_step("after the rx reset, first start of frame");
+    frame_add(0, PICTURE_A);
+    frame_add(1, PICTURE_B);
+    expect_kept(LOCAL_CHANNEL, PICTURE_A);
+    expect_kept(FORWARD_CHANNEL, PICTURE_B);
+    fs_step("after the rx reset, first frame ended");
+    frame_add(0, PICTURE_A);
+    frame_add(1, PICTURE_B);
+    expect_compared(LOCAL_CHANNEL, 1, PICTURE_A);
+    expect_compared(FORWARD_CHANNEL, 1, PICTURE_B);
+    fs_step("after the rx reset, second frame ended");
+  endtask
+
+  task automatic test_signature(input string part);
+    int errors_before;
+    fs_setup();
+    if (part == "" || part == "still") begin
+      errors_before = errors;
+      run_still();
+      run_result("still", errors_before);
+    end
+    if (part == "" || part == "pixel") begin
+      errors_before = errors;
+      run_pixel();
+      run_result("pixel", errors_before);
+    end
+    if (part == "" || part == "select") begin
+      errors_before = errors;
+      run_select();
+      run_result("select", errors_before);
+    end
+    if (part == "" || part == "crc") begin
+      errors_before = errors;
+      run_crc();
+      run_result("crc", errors_before);
+    end
+    if (part == "" || part == "reset") begin
+      errors_before = errors;
+      run_reset();
+      run_result("reset", errors_before);
+    end
+    drain();
+    read_status();
+    check_rx_status();
+  endtask
+
   // MAIN
   initial begin
     real limit;
@@ -3325,6 +3981,11 @@
         error($sformatf("bench CRC functions wrong: %h %h", crc32, crc8));
       if (!is_header(FLAT[0]) || is_header(FLAT[1]) || is_header(FLAT[2]))
         error("flat colour lanes do not form exactly one header");
+      crc32 = 32'hFFFF_FFFF;
+      for (int i = 0; i < 3; i++)
+        crc32 = crc32_lane(crc32, TEXT[i]);
+      if (crc32 !== TEXT_SIGNATURE)
+        error($sformatf("bench frame signature of the text lanes is %h", crc32));
     end
 
     fork
@@ -3365,8 +4026,17 @@
       "routing_change": test_routing_change();
       "latency": test_latency();
       "buffers": test_buffers();
-      "ring": test_ring();
+      "ring": begin
+        test_ring();
+        test_signature("");
+      end
       "line_length": test_line_length();
+      "signature": begin
+        string part;
+        part = "";
+        void'($value$plusargs("run=%s", part));
+        test_signature(part);
+      end
       default: error($sformatf("unknown test %s", test_name));
     endcase
     lc_permille = 0;
