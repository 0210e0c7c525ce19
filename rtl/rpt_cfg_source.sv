// Ring side of the four-phase settings transfer to rx and tx.
module rpt_cfg_source #(
  parameter int WIDTH = 94
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [WIDTH-1:0] settings,
  input  logic             settings_written,
  input  logic             rx_alive,
  input  logic             tx_alive,
  output logic             rx_alive_seen,   // rx out of reset, in clk
  output logic             tx_alive_seen,
  input  logic             rx_loaded,       // rx holds settings since its last reset
  input  logic             tx_loaded,

  output logic [WIDTH-1:0] cfg_hold,
  output logic             cfg_req,
  input  logic             cfg_ack_rx,
  input  logic             cfg_ack_tx
);

  logic armed;           // held bus loaded, request rises next
  logic ack_rx_seen;
  logic ack_tx_seen;
  logic rx_loaded_seen;
  logic tx_loaded_seen;
  logic rx_done;         // rx acknowledged, or in reset
  logic tx_done;
  logic rx_wants;        // rx out of reset without settings
  logic tx_wants;
  logic pending;         // settings not yet sent
  logic start;
  logic hold_clk;

  // SYNCHRONIZERS
  rpt_sync #(.WIDTH(4)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({cfg_ack_rx, cfg_ack_tx, rx_alive, tx_alive}),
    .q     ({ack_rx_seen, ack_tx_seen, rx_alive_seen, tx_alive_seen})
  );

  // A reset of any length clears a sink's loaded level, which stays low until a
  // transfer arrives, so the ring cannot miss a short reset as it can a pulse.
  rpt_sync #(.WIDTH(2)) u_loaded_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({rx_loaded, tx_loaded}),
    .q     ({rx_loaded_seen, tx_loaded_seen})
  );

  // A sink that the ring sees in reset takes no part in a transfer: it neither
  // holds the request up nor starts one, and loads once it is out of reset.
  assign rx_done = ack_rx_seen | ~rx_alive_seen;
  assign tx_done = ack_tx_seen | ~tx_alive_seen;
  assign rx_wants = ~rx_loaded_seen & rx_alive_seen;
  assign tx_wants = ~tx_loaded_seen & tx_alive_seen;

  // A transfer starts only once both acknowledges of the previous one have fallen.
  assign start = !armed && !cfg_req && (pending || rx_wants || tx_wants) && !ack_rx_seen && !ack_tx_seen;

  // TRANSFER SEQUENCE
  // The held bus is loaded one ring cycle before the request rises, so it is stable when rx or tx samples it.
  // Pending comes out of reset set, which sends the reset values after a ring reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      cfg_req <= 1'b0;
      pending <= 1'b1;
    end else begin
      if (settings_written) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end

      armed <= start;

      if (armed) begin
        cfg_req <= 1'b1;
      end else if (rx_done && tx_done) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // HELD SETTINGS
  // No reset here, and no load in reset, where start is high, to avoid changing the bus under a sink that is
  // loading it while the ring resets.
  rpt_clock_gate u_gate (
    .clk     (clk),
    .enable  (start & rst_n),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    cfg_hold <= settings;
  end

endmodule
