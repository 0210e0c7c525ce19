// Checks that tx waits for the settings that the ring sends when it sees tx leave reset.
module rpt_settings_idle_check (
  input logic       tx_clk,
  input logic       ring_clk,
  input logic       tx_rst_n,
  input logic       rx_rst_n,
  input logic       ring_rst_n,
  input logic       ring_in_valid,
  input logic [7:0] ring_in_data,
  input logic       ds_valid
);

  // A write reaches rx and tx within 32 ring_clk cycles and the handshake is
  // idle a few cycles later, so after 50 quiet cycles no transfer is in flight.
  localparam int QUIET_CYCLES = 50;

  // CLOCK PERIODS
  realtime tx_edge_time = 0.0;
  realtime tx_period = 0.0;
  realtime ring_edge_time = 0.0;
  realtime ring_period = 0.0;

  always @(posedge tx_clk) begin
    if (tx_edge_time > 0.0)
      tx_period = $realtime - tx_edge_time;
    tx_edge_time = $realtime;
  end

  always @(posedge ring_clk) begin
    if (ring_edge_time > 0.0)
      ring_period = $realtime - ring_edge_time;
    ring_edge_time = $realtime;
  end

  // TRANSFER TRIGGERS
  // Every byte of a write frame for this node counts, whatever its address,
  // and so does any edge of the ring or rx reset.
  realtime last_trigger = 0.0;
  int position = 0;
  logic [7:0] hop = '0;
  logic [7:0] command = '0;

  always @(posedge ring_clk) begin
    if (!ring_in_valid) begin
      position = 0;
    end else begin
      if (position == 7)
        position = 0;
      if (position == 0)
        hop = ring_in_data;
      if (position == 1)
        command = ring_in_data;
      if (position >= 1 && hop == 8'h00 && command == 8'h01)
        last_trigger = $realtime;
      position++;
    end
  end

  always @(rx_rst_n or ring_rst_n)
    last_trigger = $realtime;

  // TX RESETS
  // Nothing is judged before every domain has been reset once.
  bit ring_released = 0;
  bit rx_released = 0;
  bit tx_released = 0;
  bit judged = 0;
  bit waiting = 0;
  realtime asserted = 0.0;
  realtime released = 0.0;
  realtime shortest = 0.0;                 // tx_clk period since the release

  always @(posedge ring_rst_n)
    ring_released = 1;

  always @(posedge rx_rst_n)
    rx_released = 1;

  always @(negedge tx_rst_n) begin
    judged = ring_released && rx_released && tx_released && rx_rst_n && ring_rst_n
             && $realtime - last_trigger > QUIET_CYCLES * ring_period
             && $realtime - released > QUIET_CYCLES * ring_period;
    asserted = $realtime;
    waiting = 0;
  end

  always @(posedge tx_rst_n) begin
    tx_released = 1;
    released = $realtime;
    shortest = 1.0e9;
    waiting = 1;
  end

  // FIRST DS WORD
  // The release passes tx's reset synchronizer and the ring's, the ring then
  // loads the held bus and raises the request at two later edges, and tx
  // synchronizes the request and loads it. That takes at least three periods
  // of each clock before the first line can start.
  realtime earliest = 0.0;
  realtime delay = 0.0;

  always @(posedge tx_clk) begin
    if (waiting && tx_period < shortest)
      shortest = tx_period;
    if (tx_rst_n && waiting && ds_valid === 1'b1) begin
      waiting = 0;
      earliest = 3.0 * ring_period + 3.0 * shortest;
      delay = $realtime - released;
      if (judged && last_trigger < asserted) begin
        $display("settings after a tx reset: first ds word %.1f ns after the release, %.1f ns at the earliest", delay,
                 earliest);
        if (delay < earliest)
          nipissing_rpt_bench.tb.error($sformatf("first ds word %.1f ns after a tx reset with no settings transfer in flight, before the transfer that the release starts could arrive (%.1f ns)",
                                           delay, earliest));
      end
    end
  end

endmodule

// BENCH TOP
// The locked testbench stays whole inside this top. The check reads its ports
// beside it, and the short resets drive its own reset tasks.
module nipissing_rpt_bench;

  nipissing_rpt_tb tb ();

  rpt_settings_idle_check settings_idle_check (
    .tx_clk        (tb.tx_clk),
    .ring_clk      (tb.ring_clk),
    .tx_rst_n      (tb.tx_rst_n),
    .rx_rst_n      (tb.rx_rst_n),
    .ring_rst_n    (tb.ring_rst_n),
    .ring_in_valid (tb.ring_in_valid),
    .ring_in_data  (tb.ring_in_data),
    .ds_valid      (tb.ds_valid)
  );

  rpt_short_resets short_resets ();

endmodule
