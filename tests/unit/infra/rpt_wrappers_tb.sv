// Unit testbench for the SRAM, clock-gate, synchronizer and reset-synchronizer wrappers.
`timescale 1ns/1ps
module rpt_wrappers_tb;

  logic a_clk = 1'b0;
  logic b_clk = 1'b0;
  logic scan_en = 1'b0;
  int   errors = 0;

  always #4.3475 a_clk = ~a_clk;
  always #4.1 b_clk = ~b_clk;

  // SRAM
  logic        a_en = 1'b0;
  logic [8:0]  a_addr = '0;
  logic [31:0] a_data = '0;
  logic        b_en = 1'b0;
  logic [8:0]  b_addr = '0;
  logic [31:0] b_data;

  rpt_sram_2p512x32 u_sram (
    .a_clk (a_clk), .a_en (a_en), .a_addr (a_addr), .a_data (a_data),
    .b_clk (b_clk), .b_en (b_en), .b_addr (b_addr), .b_data (b_data),
    .scan_en (scan_en)
  );

  task automatic sram_write(input logic [8:0] address, input logic [31:0] value, input logic shift);
    @(negedge a_clk);
    a_en = 1'b1;
    a_addr = address;
    a_data = value;
    scan_en = shift;
    @(negedge a_clk);
    a_en = 1'b0;
    scan_en = 1'b0;
  endtask

  task automatic sram_check(input logic [8:0] address, input logic [31:0] value);
    @(negedge b_clk);
    b_en = 1'b1;
    b_addr = address;
    @(negedge b_clk);
    b_en = 1'b0;
    if (b_data !== value) begin
      $display("ERROR %0t: SRAM row %0d read %h, expected %h", $time, address, b_data, value);
      errors++;
    end
  endtask

  // CLOCK GATE
  logic enable = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  rpt_clock_gate u_gate (.clk (a_clk), .enable (enable), .scan_en (scan_en), .gclk (gclk));

  always @(posedge gclk) gated_edges++;

  // SYNCHRONIZERS
  logic       rst_n_in = 1'b1;
  logic       test_mode = 1'b0;
  logic       rst_n_out;
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;

  rpt_reset_sync u_reset (.clk (a_clk), .rst_n_in (rst_n_in), .test_mode (test_mode), .rst_n_out (rst_n_out));
  rpt_sync #(.WIDTH(3)) u_sync (.clk (a_clk), .rst_n (rst_n_out), .d (sync_d), .q (sync_q));

  initial begin
    #3;
    rst_n_in = 1'b0;

    // reset asserts at once and releases on the second edge
    #0.1;
    if (rst_n_out !== 1'b0) begin
      $display("ERROR: reset synchronizer output did not assert at once");
      errors++;
    end
    repeat (3) @(posedge a_clk);
    @(negedge a_clk);
    rst_n_in = 1'b1;
    @(posedge a_clk);
    #0.1;
    if (rst_n_out !== 1'b0) begin
      $display("ERROR: reset released after one edge");
      errors++;
    end
    @(posedge a_clk);
    #0.1;
    if (rst_n_out !== 1'b1) begin
      $display("ERROR: reset not released after two edges");
      errors++;
    end

    // test_mode passes the pin straight through
    test_mode = 1'b1;
    rst_n_in = 1'b0;
    #0.1;
    if (rst_n_out !== 1'b0) errors++;
    rst_n_in = 1'b1;
    #0.1;
    if (rst_n_out !== 1'b1) begin
      $display("ERROR: test_mode does not bypass the reset synchronizer");
      errors++;
    end
    test_mode = 1'b0;
    repeat (3) @(posedge a_clk);

    // data synchronizer: two edges of latency
    @(negedge a_clk);
    sync_d = 3'b101;
    @(posedge a_clk);
    #0.1;
    if (sync_q !== 3'b000) errors++;
    @(posedge a_clk);
    #0.1;
    if (sync_q !== 3'b101) begin
      $display("ERROR: synchronizer output %b after two edges", sync_q);
      errors++;
    end

    // clock gate: closed, open, and opened by scan_en
    @(negedge a_clk);
    gated_edges = 0;
    repeat (4) @(negedge a_clk);
    if (gated_edges != 0) errors++;
    enable = 1'b1;
    repeat (4) @(negedge a_clk);
    enable = 1'b0;
    scan_en = 1'b1;
    repeat (3) @(negedge a_clk);
    scan_en = 1'b0;
    repeat (2) @(negedge a_clk);
    if (gated_edges != 7) begin
      $display("ERROR: clock gate passed %0d edges, expected 7", gated_edges);
      errors++;
    end

    // SRAM: written rows read back one cycle later, and a write in shift changes nothing
    sram_write(9'd0, 32'hA5A5_0001, 1'b0);
    sram_write(9'd511, 32'h5A5A_01FF, 1'b0);
    sram_write(9'd77, 32'h1234_5678, 1'b0);
    sram_write(9'd77, 32'hFFFF_FFFF, 1'b1);
    sram_check(9'd0, 32'hA5A5_0001);
    sram_check(9'd511, 32'h5A5A_01FF);
    sram_check(9'd77, 32'h1234_5678);

    // a read while scan_en is high leaves the output as it was
    @(negedge b_clk);
    b_en = 1'b1;
    b_addr = 9'd0;
    scan_en = 1'b1;
    @(negedge b_clk);
    b_en = 1'b0;
    scan_en = 1'b0;
    if (b_data !== 32'h1234_5678) begin
      $display("ERROR: SRAM read while scan_en was high");
      errors++;
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
