diff -ruN a/rtl/nipissing_rpt.sv b/rtl/nipissing_rpt.sv
--- a/rtl/nipissing_rpt.sv	2026-12-23 19:33:20.578359292 +0000
+++ b/rtl/nipissing_rpt.sv	2026-12-23 19:32:17.000000000 +0000
@@ -385,8 +385,6 @@
     .cfg_ack_tx     (cfg_ack_tx),
     .rx_alive       (rx_rst_sync_n),
     .tx_alive       (tx_rst_sync_n),
-    .rx_loaded      (rx_cfg_valid),
-    .tx_loaded      (tx_cfg_valid),
     .stat_hold_rx   (stat_hold_rx),
     .stat_toggle_rx (stat_toggle_rx),
     .stat_ack_rx    (stat_ack_rx),
diff -ruN a/rtl/rpt_cfg_source.sv b/rtl/rpt_cfg_source.sv
--- a/rtl/rpt_cfg_source.sv	2026-12-23 19:33:20.578671276 +0000
+++ b/rtl/rpt_cfg_source.sv	2026-12-23 19:32:17.000000000 +0000
@@ -12,8 +12,6 @@
   input  logic             tx_alive,
   output logic             rx_alive_seen,   // rx out of reset, in clk
   output logic             tx_alive_seen,
-  input  logic             rx_loaded,       // rx holds settings since its last reset
-  input  logic             tx_loaded,
 
   output logic [WIDTH-1:0] cfg_hold,
   output logic             cfg_req,
@@ -24,12 +22,9 @@
   logic armed;           // held bus loaded, request rises next
   logic ack_rx_seen;
   logic ack_tx_seen;
-  logic rx_loaded_seen;
-  logic tx_loaded_seen;
-  logic rx_done;         // rx acknowledged, or in reset
-  logic tx_done;
-  logic rx_wants;        // rx out of reset without settings
-  logic tx_wants;
+  logic rx_alive_last;
+  logic tx_alive_last;
+  logic domain_up;       // rx or tx has just left reset
   logic pending;         // settings not yet sent
   logic start;
   logic hold_clk;
@@ -42,24 +37,10 @@
     .q     ({ack_rx_seen, ack_tx_seen, rx_alive_seen, tx_alive_seen})
   );
 
-  // A reset of any length clears a sink's loaded level, which stays low until a
-  // transfer arrives, so the ring cannot miss a short reset as it can a pulse.
-  rpt_sync #(.WIDTH(2)) u_loaded_sync (
-    .clk   (clk),
-    .rst_n (rst_n),
-    .d     ({rx_loaded, tx_loaded}),
-    .q     ({rx_loaded_seen, tx_loaded_seen})
-  );
-
-  // A sink that the ring sees in reset takes no part in a transfer: it neither
-  // holds the request up nor starts one, and loads once it is out of reset.
-  assign rx_done = ack_rx_seen | ~rx_alive_seen;
-  assign tx_done = ack_tx_seen | ~tx_alive_seen;
-  assign rx_wants = ~rx_loaded_seen & rx_alive_seen;
-  assign tx_wants = ~tx_loaded_seen & tx_alive_seen;
+  assign domain_up = (rx_alive_seen & ~rx_alive_last) | (tx_alive_seen & ~tx_alive_last);
 
   // A transfer starts only once both acknowledges of the previous one have fallen.
-  assign start = !armed && !cfg_req && (pending || rx_wants || tx_wants) && !ack_rx_seen && !ack_tx_seen;
+  assign start = !armed && !cfg_req && pending && !ack_rx_seen && !ack_tx_seen;
 
   // TRANSFER SEQUENCE
   // The held bus is loaded one ring cycle before the request rises, so it is stable when rx or tx samples it.
@@ -69,8 +50,13 @@
       armed <= 1'b0;
       cfg_req <= 1'b0;
       pending <= 1'b1;
+      rx_alive_last <= 1'b0;
+      tx_alive_last <= 1'b0;
     end else begin
-      if (settings_written) begin
+      rx_alive_last <= rx_alive_seen;
+      tx_alive_last <= tx_alive_seen;
+
+      if (settings_written || domain_up) begin
         pending <= 1'b1;
       end else if (start) begin
         pending <= 1'b0;
@@ -80,18 +66,17 @@
 
       if (armed) begin
         cfg_req <= 1'b1;
-      end else if (rx_done && tx_done) begin
+      end else if (ack_rx_seen && ack_tx_seen) begin
         cfg_req <= 1'b0;
       end
     end
   end
 
   // HELD SETTINGS
-  // No reset here, and no load in reset, where start is high, to avoid changing the bus under a sink that is
-  // loading it while the ring resets.
+  // No reset here, to avoid changing the bus under a sink that is loading it while the ring resets.
   rpt_clock_gate u_gate (
     .clk     (clk),
-    .enable  (start & rst_n),
+    .enable  (start),
     .scan_en (scan_en),
     .gclk    (hold_clk)
   );
diff -ruN a/rtl/rpt_ring_node.sv b/rtl/rpt_ring_node.sv
--- a/rtl/rpt_ring_node.sv	2026-12-23 19:33:20.579467847 +0000
+++ b/rtl/rpt_ring_node.sv	2026-12-23 19:32:17.000000000 +0000
@@ -15,8 +15,6 @@
   input  logic        cfg_ack_tx,
   input  logic        rx_alive,
   input  logic        tx_alive,
-  input  logic        rx_loaded,
-  input  logic        tx_loaded,
 
   input  logic [63:0] stat_hold_rx,
   input  logic        stat_toggle_rx,
@@ -295,8 +293,6 @@
     .tx_alive         (tx_alive),
     .rx_alive_seen    (rx_alive_seen),
     .tx_alive_seen    (tx_alive_seen),
-    .rx_loaded        (rx_loaded),
-    .tx_loaded        (tx_loaded),
     .cfg_hold         (cfg_hold),
     .cfg_req          (cfg_req),
     .cfg_ack_rx       (cfg_ack_rx),
