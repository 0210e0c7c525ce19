// Short rx and tx resets placed after the testbench's own resets in its reset runs.
module rpt_short_resets;

  localparam int RX = 0;
  localparam int TX = 1;
  localparam int RING = 2;

  // PLACES
  // After the testbench's own reset of one domain (the n-th release of that
  // domain in the run, start-up included) and a delay, one reset of the
  // pulsed domain lasting 0.5 ns or a number of its own clock periods, that
  // many ns after a ring_clk edge. Its reset synchronizer lets go before the
  // next ring_clk edge at any phase of its own clock, so the ring's
  // synchronizer never samples the reset, and no settings transfer is in
  // flight then.
  localparam int PLACES = 6;
  localparam int TEST_RX = 0;
  localparam int TEST_TX = 1;
  localparam int TEST_RING = 2;

  // In reset_rx and reset_tx the pulse falls before any stream of the pulsed
  // domain opens again, so that the testbench's check of a packet after its
  // reset judges the recovery. In reset_ring the rx pulse falls after the
  // transfers of the ring reset and its write, before the local stream's next
  // start of frame; the tx pulse of the second round is judged when the run
  // ends, since no settings write follows it.
  localparam int PLACE_TEST [PLACES] = '{TEST_RX, TEST_RX, TEST_TX, TEST_TX, TEST_RING, TEST_RING};
  localparam int AFTER_DOMAIN [PLACES] = '{RX, RX, TX, TX, RING, RING};
  localparam int AFTER_RELEASE [PLACES] = '{2, 3, 2, 3, 2, 3};
  localparam real DELAY [PLACES] = '{1500.0, 1500.0, 1500.0, 1500.0, 2400.0, 2400.0};
  localparam int PULSED [PLACES] = '{RX, RX, TX, TX, RX, TX};
  localparam int PERIODS [PLACES] = '{0, 2, 0, 1, 1, 2};          // 0 for 0.5 ns
  localparam real PHASE [PLACES] = '{2.0, 4.5, 2.0, 9.5, 9.5, 4.5};

  // RELEASES
  bit pulsing = 0;
  int releases [3] = '{0, 0, 0};

  always @(posedge nipissing_rpt_bench.tb.rx_rst_n)
    if (!pulsing)
      releases[RX]++;

  always @(posedge nipissing_rpt_bench.tb.tx_rst_n)
    if (!pulsing)
      releases[TX]++;

  always @(posedge nipissing_rpt_bench.tb.ring_rst_n)
    releases[RING]++;

  // PULSES
  task automatic pulse(input int place);
    real length;
    real period;
    period = PULSED[place] == RX ? nipissing_rpt_bench.tb.rx_period : nipissing_rpt_bench.tb.tx_period;
    length = PERIODS[place] == 0 ? 0.5 : PERIODS[place] * period;
    @(posedge nipissing_rpt_bench.tb.ring_clk);
    #(PHASE[place]);
    if (!(nipissing_rpt_bench.tb.rx_rst_n && nipissing_rpt_bench.tb.tx_rst_n && nipissing_rpt_bench.tb.ring_rst_n)) begin
      nipissing_rpt_bench.tb.error("bench timing: a short reset would fall inside the testbench's own reset");
      return;
    end
    $display("short %s reset of %.3f ns, %.1f ns after a ring_clk edge", PULSED[place] == RX ? "rx" : "tx", length,
             PHASE[place]);
    pulsing = 1;
    if (PULSED[place] == RX) begin
      nipissing_rpt_bench.tb.rx_reset_assert();
      #(length);
      nipissing_rpt_bench.tb.rx_reset_release();
    end else begin
      nipissing_rpt_bench.tb.tx_reset_assert();
      nipissing_rpt_bench.tb.cut_writes++;
      #(length);
      nipissing_rpt_bench.tb.tx_reset_release();
    end
    #0.1;
    pulsing = 0;
  endtask

  initial begin
    string test;
    int index;
    int placed;
    test = "";
    void'($value$plusargs("test=%s", test));
    index = test == "reset_rx" ? TEST_RX : test == "reset_tx" ? TEST_TX : test == "reset_ring" ? TEST_RING : -1;
    placed = 0;
    for (int place = 0; place < PLACES; place++)
      if (PLACE_TEST[place] == index)
        placed++;
    if ($test$plusargs("short_resets") && placed == 0)
      nipissing_rpt_bench.tb.error($sformatf("no short reset is placed in test %s", test));
    if ($test$plusargs("short_resets"))
      for (int place = 0; place < PLACES; place++)
        if (PLACE_TEST[place] == index) begin
          wait (releases[AFTER_DOMAIN[place]] >= AFTER_RELEASE[place]);
          #(DELAY[place]);
          pulse(place);
        end
  end

endmodule
