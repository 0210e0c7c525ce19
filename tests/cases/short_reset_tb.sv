// Short tx_rst_n pulses at sixteen phases of ring_clk, each followed by a check that tx runs again.
module short_reset_tb;

  // CLOCKS
  logic rx_clk = 0;
  logic tx_clk = 0;
  logic ring_clk = 0;
  logic rx_rst_n = 0;
  logic tx_rst_n = 0;
  logic ring_rst_n = 0;

  always #4.3475 rx_clk = ~rx_clk;

  initial begin
    #1.3;
    forever #4.34685 tx_clk = ~tx_clk;
  end

  initial begin
    #2.7;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // DESIGN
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
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [7:0] scan_out;

  nipissing_rpt dut (
    .rx_clk(rx_clk), .rx_rst_n(rx_rst_n), .tx_clk(tx_clk), .tx_rst_n(tx_rst_n),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .fwd_data(128'h0), .fwd_valid(1'b0),
    .bco_data(bco_data), .bco_valid(bco_valid), .bco_ready(1'b1),
    .lv_data(lv_data), .lv_keep(lv_keep), .lv_sop(lv_sop), .lv_eop(lv_eop), .lv_crc_err(lv_crc_err),
    .lv_valid(lv_valid), .lv_ready(1'b1),
    .lc_data(40'h0), .lc_valid(1'b0), .lc_ready(lc_ready),
    .ds_data(ds_data), .ds_valid(ds_valid),
    .bci_data(40'h0), .bci_valid(1'b0), .bci_ready(bci_ready),
    .ring_in_data(8'h0), .ring_in_valid(1'b0), .ring_out_data(ring_out_data), .ring_out_valid(ring_out_valid),
    .scan_in(8'h0), .scan_en(1'b0), .test_mode(1'b0), .scan_out(scan_out)
  );

  // PULSES
  // Once tx has its settings, ds sends a word every cycle even with no
  // traffic, so ds_valid low 5 us after a release means tx has none.
  initial begin
    int lost;
    lost = 0;
    #500 ring_rst_n = 1;
    #20 tx_rst_n = 1;
    #10 rx_rst_n = 1;
    #5000;
    for (int phase = 0; phase < 16; phase++) begin
      tx_rst_n = 0;
      #200 tx_rst_n = 1;
      #5000;
      if (ds_valid !== 1'b1)
        $display("ERROR ds_valid low 5 us after a 200 ns tx reset");
      @(posedge ring_clk);
      #(2.0 + 2.5 * phase);
      tx_rst_n = 0;
      #0.5;
      tx_rst_n = 1;
      #5000;
      $display("pulse %.1f ns after a ring_clk edge: ds_valid %b", 2.0 + 2.5 * phase, ds_valid);
      if (ds_valid !== 1'b1)
        lost++;
    end
    if (lost == 0)
      $display("SHORT RESET PASS");
    else
      $display("SHORT RESET FAIL: %0d of 16 pulses left tx without settings", lost);
    $finish;
  end

endmodule
