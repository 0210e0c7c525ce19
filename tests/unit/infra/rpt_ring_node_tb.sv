// Unit testbench for the ring node, the settings transfer and the status snapshots.
`timescale 1ns/1ps
module rpt_ring_node_tb;

  logic ring_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic ring_rst_sync_n;
  logic rx_rst_sync_n;
  logic tx_rst_sync_n;

  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [93:0] cfg_hold;
  logic        cfg_req;
  logic        cfg_ack_rx;
  logic        cfg_ack_tx;
  logic [9:0]  rx_settings;
  logic [83:0] tx_settings;
  logic        rx_cfg_valid;
  logic        tx_cfg_valid;
  logic [63:0] rx_status = 64'h1111_2222_3333_4444;
  logic [79:0] tx_status = 80'h9999_5555_6666_7777_8888;
  logic [63:0] stat_hold_rx;
  logic [79:0] stat_hold_tx;
  logic        stat_toggle_rx;
  logic        stat_toggle_tx;
  logic        stat_ack_rx;
  logic        stat_ack_tx;

  int errors = 0;

  always #20 ring_clk = ~ring_clk;
  always #4.3475 rx_clk = ~rx_clk;
  real tx_half = 4.41;

  always #(tx_half) tx_clk = ~tx_clk;

  // DESIGN UNDER TEST, CONNECTED AS IN THE TOP
  rpt_reset_sync u_ring_reset (.clk(ring_clk), .rst_n_in(ring_rst_n), .test_mode(1'b0), .rst_n_out(ring_rst_sync_n));
  rpt_reset_sync u_rx_reset (.clk(rx_clk), .rst_n_in(rx_rst_n), .test_mode(1'b0), .rst_n_out(rx_rst_sync_n));
  rpt_reset_sync u_tx_reset (.clk(tx_clk), .rst_n_in(tx_rst_n), .test_mode(1'b0), .rst_n_out(tx_rst_sync_n));

  rpt_ring_node u_dut (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .scan_en        (1'b0),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .cfg_hold       (cfg_hold),
    .cfg_req        (cfg_req),
    .cfg_ack_rx     (cfg_ack_rx),
    .cfg_ack_tx     (cfg_ack_tx),
    .rx_alive       (rx_rst_sync_n),
    .tx_alive       (tx_rst_sync_n),
    .rx_loaded      (rx_cfg_valid),
    .tx_loaded      (tx_cfg_valid),
    .stat_hold_rx   (stat_hold_rx),
    .stat_toggle_rx (stat_toggle_rx),
    .stat_ack_rx    (stat_ack_rx),
    .stat_hold_tx   (stat_hold_tx),
    .stat_toggle_tx (stat_toggle_tx),
    .stat_ack_tx    (stat_ack_tx)
  );

  rpt_cfg_sink #(.WIDTH(10), .RESET_VALUE({8'h93, 2'd0})) u_rx_cfg (
    .clk (rx_clk), .rst_n (rx_rst_sync_n), .scan_en (1'b0),
    .cfg_req (cfg_req), .cfg_hold (cfg_hold[9:0]), .cfg_ack (cfg_ack_rx),
    .settings (rx_settings), .cfg_valid (rx_cfg_valid)
  );

  rpt_cfg_sink #(.WIDTH(84), .RESET_VALUE({12'd1400, 12'd100, {4{12'd370}}, 12'd1500})) u_tx_cfg (
    .clk (tx_clk), .rst_n (tx_rst_sync_n), .scan_en (1'b0),
    .cfg_req (cfg_req), .cfg_hold (cfg_hold[93:10]), .cfg_ack (cfg_ack_tx),
    .settings (tx_settings), .cfg_valid (tx_cfg_valid)
  );

  rpt_status_source u_rx_status (
    .clk (rx_clk), .rst_n (rx_rst_sync_n), .scan_en (1'b0), .status (rx_status),
    .stat_hold (stat_hold_rx), .stat_toggle (stat_toggle_rx), .stat_ack (stat_ack_rx)
  );

  rpt_status_source #(.WIDTH(80)) u_tx_status (
    .clk (tx_clk), .rst_n (tx_rst_sync_n), .scan_en (1'b0), .status (tx_status),
    .stat_hold (stat_hold_tx), .stat_toggle (stat_toggle_tx), .stat_ack (stat_ack_tx)
  );

  // Status captures counted while the ring is held in reset
  int toggles_in_ring_reset = 0;

  always @(stat_toggle_rx) begin
    toggles_in_ring_reset++;
  end

  // REGISTER MODEL
  logic [31:0] mirror [0:255];

  function automatic logic [31:0] field_mask(input logic [7:0] address);
    case (address)
      8'h01: return 32'h0000_0003;
      8'h02: return 32'h0000_00FF;
      8'h03, 8'h04, 8'h05, 8'h06, 8'h07: return 32'h0000_0FFF;
      8'h08: return 32'h0FFF_0FFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] model_read(input logic [7:0] address);
    case (address)
      8'h00: return 32'h4E52_5054;
      8'h10: return rx_status[31:0];
      8'h11: return rx_status[63:32];
      8'h12: return tx_status[31:0];
      8'h13: return tx_status[63:32];
      8'h14: return {16'd0, tx_status[79:64]};
      default: return mirror[address];
    endcase
  endfunction

  task automatic mirror_reset();
    for (int a = 0; a < 256; a++) mirror[a] = 32'h0;
    mirror[8'h02] = 32'h93;
    mirror[8'h03] = 32'd1500;
    for (int a = 4; a < 8; a++) mirror[a] = 32'd370;
    mirror[8'h08] = {4'd0, 12'd800, 4'd0, 12'd100};
  endtask

  function automatic logic [93:0] model_settings();
    return {mirror[8][27:16], mirror[8][11:0], mirror[7][11:0], mirror[6][11:0], mirror[5][11:0],
            mirror[4][11:0], mirror[3][11:0], mirror[2][7:0], mirror[1][1:0]};
  endfunction

  // RING MONITOR
  // Every byte must leave exactly two ring_clk cycles after it entered.
  logic [7:0] expected [$];
  logic       previous_valid = 1'b0;
  logic       entered_valid = 1'b0;
  logic       dropping = 1'b0;    // the frame on ring_in began in reset and must vanish
  int         bytes_checked = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_sync_n) begin
      if (ring_out_valid !== previous_valid) begin
        $display("ERROR %0t: ring_out_valid %b, expected %b", $time, ring_out_valid, previous_valid);
        errors++;
      end
      if (previous_valid) begin
        if (expected.size() == 0) begin
          $display("ERROR %0t: unexpected output byte %h", $time, ring_out_data);
          errors++;
        end else begin
          if (ring_out_data !== expected[0]) begin
            $display("ERROR %0t: ring_out_data %h, expected %h", $time, ring_out_data, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
          bytes_checked++;
        end
      end
    end
    previous_valid = entered_valid && ring_rst_sync_n;
    entered_valid = ring_in_valid && ring_rst_sync_n && !dropping;
  end

  // RING DRIVER
  // Sends the first `length` bytes of a frame and queues the node's expected output.
  task automatic send(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                      input logic [31:0] data, input int length = 7, input bit gap = 1'b1,
                      input bit immediate = 1'b0);
    logic [7:0] in_bytes [7];
    logic [7:0] out_bytes [7];
    logic [31:0] value;
    bit for_node;
    bit write;

    in_bytes = '{hop, command, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int i = 0; i < 7; i++) out_bytes[i] = in_bytes[i];
    for_node = hop == 0 && !command[7];
    write = for_node && command == 8'h01 && field_mask(address) != 0;
    if (hop != 0) out_bytes[0] = hop - 8'd1;
    if (for_node) begin
      out_bytes[1] = command | 8'h80;
      value = write ? data & field_mask(address) : model_read(address);
      {out_bytes[3], out_bytes[4], out_bytes[5], out_bytes[6]} = value;
    end
    for (int i = 0; i < length; i++) expected.push_back(out_bytes[i]);

    for (int i = 0; i < length; i++) begin
      if (i > 0 || !immediate) @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = in_bytes[i];
    end
    if (gap || length < 7) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
    if (write && length == 7) mirror[address] = value;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
    #1;
  endtask

  task automatic wait_settings(input string label);
    int waited;
    logic [93:0] model;
    waited = 0;
    model = model_settings();
    while (!(rx_cfg_valid && tx_cfg_valid && rx_settings == model[9:0] && tx_settings == model[93:10])
           && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (waited >= 200) begin
      $display("ERROR %0t: %s: settings did not arrive (rx %h tx %h, model %h)", $time, label,
               rx_settings, tx_settings, model);
      errors++;
    end
  endtask

  task automatic reads_all(input string label);
    int start_errors;
    start_errors = errors;
    for (int a = 0; a < 9; a++) send(0, 8'h02, 8'(a), 32'hDEAD_BEEF);
    send(0, 8'h02, 8'h10, 0);
    send(0, 8'h02, 8'h13, 0);
    idle(3);
    if (errors != start_errors) $display("  during %s", label);
  endtask

  // SEQUENCE
  initial begin
    mirror_reset();
    #100;
    ring_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;

    // settings reach rx and tx after reset
    wait_settings("after reset");
    idle(20);
    reads_all("reset values");

    // writes, each followed by a transfer; the response carries the masked value
    send(0, 8'h01, 8'h02, 32'hFFFF_FF1B);
    wait_settings("BUF_MAP write");
    send(0, 8'h01, 8'h08, 32'hFFFF_FFFF);
    wait_settings("LAT_WINDOW write");
    send(0, 8'h01, 8'h01, 32'h0000_0002);
    send(0, 8'h01, 8'h05, 32'h0000_0123, 7, 1'b0);
    send(0, 8'h02, 8'h05, 32'h0);
    wait_settings("CTRL and SLOT_LEN1 writes");

    // requests for other nodes and responses pass with only the hop count changed
    send(3, 8'h01, 8'h03, 32'h0000_0999);
    send(1, 8'h02, 8'h00, 32'h1234_5678);
    send(0, 8'h81, 8'h03, 32'h0000_0777);
    send(0, 8'h82, 8'h00, 32'hAAAA_5555);
    idle(5);
    reads_all("after forwarding");

    // frames cut short are passed as far as they came and write nothing
    for (int length = 1; length < 7; length++) send(0, 8'h01, 8'h03, 32'h0000_0ABC, length);
    send(0, 8'h02, 8'h03, 32'h0);

    // read-only, reserved and unmapped addresses
    send(0, 8'h01, 8'h00, 32'hFFFF_FFFF);
    send(0, 8'h01, 8'h10, 32'hFFFF_FFFF);
    send(0, 8'h01, 8'h09, 32'hFFFF_FFFF);
    send(0, 8'h02, 8'h09, 32'h0);
    send(0, 8'h02, 8'h20, 32'h0);
    send(0, 8'h02, 8'h2F, 32'h0);
    send(0, 8'h02, 8'h14, 32'h0);
    send(0, 8'h02, 8'hFF, 32'h0);
    send(0, 8'h03, 8'h00, 32'h0);

    // status words follow their sources
    rx_status = 64'hFEDC_BA98_7654_3210;
    tx_status = 80'hA5C3_0F1E_2D3C_4B5A_6978;
    idle(30);
    for (int a = 8'h10; a <= 8'h14; a++) send(0, 8'h02, 8'(a), 32'h0);

    // writes while rx is in reset: the transfer waits, and the last write arrives
    rx_rst_n = 1'b0;
    idle(4);
    send(0, 8'h01, 8'h03, 32'h0000_0555);
    idle(10);
    send(0, 8'h01, 8'h03, 32'h0000_0666);
    send(0, 8'h01, 8'h07, 32'h0000_0321);
    idle(10);
    rx_rst_n = 1'b1;
    wait_settings("writes during an rx reset");

    // tx reset alone after an even and after an odd number of writes
    send(0, 8'h01, 8'h04, 32'h0000_0100);
    send(0, 8'h01, 8'h04, 32'h0000_0101);
    wait_settings("two writes");
    tx_rst_n = 1'b0;
    idle(3);
    if (tx_cfg_valid !== 1'b0) begin
      $display("ERROR %0t: tx cfg_valid high in reset", $time);
      errors++;
    end
    tx_rst_n = 1'b1;
    wait_settings("tx reset after an even number of writes");
    send(0, 8'h01, 8'h06, 32'h0000_0200);
    wait_settings("one write");
    tx_rst_n = 1'b0;
    idle(3);
    tx_rst_n = 1'b1;
    wait_settings("tx reset after an odd number of writes");

    // tx slower than the ring: back-to-back writes must still reach tx
    tx_half = 110;
    for (int i = 0; i < 4; i++) begin
      send(0, 8'h01, 8'h03, 32'h0000_0310 + 2 * i);
      idle(3 + i);
      send(0, 8'h01, 8'h03, 32'h0000_0311 + 2 * i);
      wait_settings("writes with a slow tx clock");
      idle(40);
    end
    // tx far slower than the request is high once rx has answered: the ring
    // must keep the request up for tx's own acknowledge.
    tx_half = 300;
    for (int i = 0; i < 2; i++) begin
      send(0, 8'h01, 8'h03, 32'h0000_0320 + i);
      wait_settings("a write with a tx clock of 600 ns");
      idle(10);
    end
    tx_half = 4.41;
    idle(2);

    // rx reset alone
    rx_rst_n = 1'b0;
    idle(2);
    rx_rst_n = 1'b1;
    wait_settings("rx reset");

    // ring reset: registers and the settings in rx and tx return to reset values
    // Meanwhile no new status capture may start, since the ring acknowledges none.
    ring_rst_n = 1'b0;
    expected.delete();
    idle(3);
    if (ring_out_valid !== 1'b0) begin
      $display("ERROR %0t: ring_out_valid high in ring reset", $time);
      errors++;
    end
    toggles_in_ring_reset = 0;
    idle(100);
    if (toggles_in_ring_reset > 1) begin
      $display("ERROR %0t: %0d status captures while the ring was in reset", $time, toggles_in_ring_reset);
      errors++;
    end
    ring_rst_n = 1'b1;
    mirror_reset();
    wait_settings("ring reset");
    idle(20);
    reads_all("after ring reset");

    // a frame that began in reset is dropped whole, and the next one is handled
    idle(2);
    ring_rst_n = 1'b0;
    idle(2);
    fork
      begin
        @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
      end
      begin
        dropping = 1'b1;
        for (int i = 0; i < 7; i++) begin
          @(posedge ring_clk);
          #1;
          ring_in_valid = 1'b1;
          ring_in_data = i == 1 ? 8'h01 : i == 2 ? 8'h03 : i == 6 ? 8'h77 : 8'h00;
        end
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        dropping = 1'b0;
      end
    join
    send(0, 8'h02, 8'h03, 32'h0);

    // a frame in the first cycle after the ring reset ends
    idle(2);
    ring_rst_n = 1'b0;
    idle(2);
    ring_rst_n = 1'b1;
    @(posedge ring_rst_sync_n);
    send(0, 8'h01, 8'h03, 32'h0000_0456, 7, 1'b1, 1'b1);
    send(0, 8'h02, 8'h03, 32'h0);
    wait_settings("write right after a ring reset");

    idle(10);
    if (expected.size() != 0) begin
      $display("ERROR: %0d expected bytes never came out", expected.size());
      errors++;
    end
    $display("bytes checked %0d", bytes_checked);
    if (errors == 0 && bytes_checked > 400) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
