// Four-state check that no control output of nipissing_rpt is unknown once its domain's reset has acted.
`timescale 1ns/1ps
module nipissing_rpt_xcheck_tb;

  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rx_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic [127:0] fwd_data;
  logic         fwd_valid = 1'b0;
  logic         bco_ready = 1'b1;
  logic         lv_ready = 1'b1;
  logic [39:0]  lc_data;
  logic         lc_valid = 1'b0;
  logic [39:0]  bci_data;
  logic         bci_valid = 1'b0;
  logic [7:0]   ring_in_data;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   scan_in = 8'd0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  logic [39:0]  bco_data;
  logic         bco_valid;
  logic [127:0] lv_data;
  logic [3:0]   lv_keep;
  logic         lv_sop;
  logic         lv_eop;
  logic         lv_crc_err;
  logic         lv_valid;
  logic         lc_ready;
  logic [127:0] ds_data;
  logic         ds_valid;
  logic         bci_ready;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [7:0]   scan_out;

  nipissing_rpt dut (.*);

  always #4.3475 rx_clk = ~rx_clk;
  always #4.3470 tx_clk = ~tx_clk;
  always #20.0 ring_clk = ~ring_clk;

  // Data inputs stay unknown, so that only the reset can define the outputs.
  initial begin
    fwd_data = 'x;
    lc_data = 'x;
    bci_data = 'x;
    ring_in_data = 'x;
  end

  // RESETS
  // +skip_reset=NAME leaves one reset out, which the check must then report.
  string skipped;
  int errors = 0;
  bit checking = 1'b0;

  initial begin
    if (!$value$plusargs("skip_reset=%s", skipped)) skipped = "";
    #1;
    if (skipped != "rx") rx_rst_n = 1'b0;
    if (skipped != "tx") tx_rst_n = 1'b0;
    if (skipped != "ring") ring_rst_n = 1'b0;
    #400;
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #200;
    checking = 1'b1;
    #4000;
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

  // CHECKS
  task automatic expect_known(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10) $display("%0t: %s is unknown (%b)", $time, name, value);
    end
  endtask

  always @(posedge rx_clk) begin
    if (checking) begin
      expect_known("lv_valid", {7'd0, lv_valid});
      expect_known("bco_valid", {7'd0, bco_valid});
      expect_known("lc_ready", {7'd0, lc_ready});
      if (lv_valid === 1'b1) begin
        expect_known("lv_keep", {4'd0, lv_keep});
        expect_known("lv_sop, lv_eop, lv_crc_err", {5'd0, lv_sop, lv_eop, lv_crc_err});
      end
    end
  end

  always @(posedge tx_clk) begin
    if (checking) begin
      expect_known("ds_valid", {7'd0, ds_valid});
      expect_known("bci_ready", {7'd0, bci_ready});
      if (ds_valid === 1'b1) begin
        expect_known("ds_data[7:0]", ds_data[7:0]);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      expect_known("ring_out_valid", {7'd0, ring_out_valid});
    end
  end

endmodule
