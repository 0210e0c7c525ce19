// Scan shift through every chain of the stitched nipissing_rpt netlist.
`timescale 1ns/1ps
module nipissing_rpt_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int FLUSH = 256;         // bits compared beyond the longest chain
  localparam real PERIOD = 40.0;      // 25 MHz shift

  logic rx_clk;
  logic tx_clk;
  logic ring_clk;
  logic rx_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Functional inputs stay unknown, so that only the chains can define scan_out.
  logic [127:0] fwd_data = 'x;
  logic         fwd_valid = 1'bx;
  logic         bco_ready = 1'bx;
  logic         lv_ready = 1'bx;
  logic [39:0]  lc_data = 'x;
  logic         lc_valid = 1'bx;
  logic [39:0]  bci_data = 'x;
  logic         bci_valid = 1'bx;
  logic [7:0]   ring_in_data = 'x;
  logic         ring_in_valid = 1'bx;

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

  nipissing_rpt dut (.*);

  // CHAINS
  // A chain is shifted when +lengthN and +clockN give it, and a clock runs
  // only for as many cycles as its longest chain needs.
  int length [CHAINS];
  int domain [CHAINS];
  int cycles [3] = '{0, 0, 0};
  int edges [3] = '{0, 0, 0};
  bit [2:0] done = 3'b000;
  bit pattern [CHAINS][MAX_CYCLES];
  logic captured [CHAINS][MAX_CYCLES];
  bit shifting = 1'b0;

  initial begin
    int seed;
    int given_length;
    string given_clock;
    scan_in = 8'd0;
    for (int i = 0; i < CHAINS; i++) begin
      domain[i] = -1;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), given_length)) continue;
      if (!$value$plusargs($sformatf("clock%0d=%%s", i), given_clock)) given_clock = "";
      length[i] = given_length;
      if (given_clock == "rx_clk") domain[i] = 0;
      else if (given_clock == "tx_clk") domain[i] = 1;
      else if (given_clock == "ring_clk") domain[i] = 2;
      else begin
        $display("SCAN FAIL: chain %0d has no known clock ('%s')", i, given_clock);
        $finish;
      end
      if (length[i] < 1 || length[i] + FLUSH >= MAX_CYCLES) begin
        $display("SCAN FAIL: chain %0d length %0d is out of range", i, length[i]);
        $finish;
      end
      if (length[i] + FLUSH > cycles[domain[i]]) cycles[domain[i]] = length[i] + FLUSH;

      seed = 32'h5ca1_0000 + 977 * i;
      for (int c = 0; c < MAX_CYCLES; c++) pattern[i][c] = $random(seed);
      scan_in[i] = pattern[i][0];
      captured[i][0] = 1'bx;
    end
    if (cycles[0] + cycles[1] + cycles[2] == 0) begin
      $display("SCAN FAIL: no chain given");
      $finish;
    end
    shifting = 1'b1;
  end

  // CLOCKS
  // All run at 40 ns and rise 10 ns apart in the order rx, tx, ring, so that
  // a link from one domain into a later one loses a cycle.
  logic [2:0] clocks = 3'b000;
  assign rx_clk = clocks[0];
  assign tx_clk = clocks[1];
  assign ring_clk = clocks[2];

  for (genvar d = 0; d < 3; d++) begin : g_clock
    initial begin
      wait (shifting);
      #(10.0 * d);
      repeat (cycles[d]) begin
        #(PERIOD / 2) clocks[d] = 1'b1;
        #(PERIOD / 2) clocks[d] = 1'b0;
      end
      done[d] = 1'b1;
    end

    // SHIFT
    // scan_out is taken and the next scan_in bit applied on the falling edge,
    // after edges[d] rising edges of the chain's own clock.
    always @(negedge clocks[d]) begin
      edges[d]++;
      for (int i = 0; i < CHAINS; i++) begin
        if (domain[i] == d && edges[d] < cycles[d]) begin
          captured[i][edges[d]] = scan_out[i];
          scan_in[i] = pattern[i][edges[d]];
        end
      end
    end
  end

  // CHECK
  // Bit c out must be bit c - length in. On a mismatch the delay at which the
  // pattern does appear is searched for, to tell a short chain from a broken one.
  function automatic string clock_name(input int d);
    return d == 0 ? "rx_clk" : d == 1 ? "tx_clk" : "ring_clk";
  endfunction

  function automatic int wrong_bits(input int i, input int delay);
    int wrong = 0;
    for (int c = delay; c < cycles[domain[i]]; c++)
      if (captured[i][c] !== pattern[i][c - delay]) wrong++;
    return wrong;
  endfunction

  function automatic int unknown_bits(input int i, input int delay);
    int unknown = 0;
    for (int c = delay; c < cycles[domain[i]]; c++)
      if ($isunknown(captured[i][c])) unknown++;
    return unknown;
  endfunction

  function automatic int appears_after(input int i);
    int last;
    int c;
    last = cycles[domain[i]];
    for (int delay = 0; delay < last - FLUSH / 2; delay++) begin
      c = delay;
      while (c < last && captured[i][c] === pattern[i][c - delay]) c++;
      if (c == last) return delay;
    end
    return -1;
  endfunction

  initial begin
    int failed;
    int compared;
    int found;
    failed = 0;
    wait (shifting);
    wait (&done);

    for (int i = 0; i < CHAINS; i++) begin
      if (domain[i] < 0) continue;
      compared = cycles[domain[i]] - length[i];
      if (wrong_bits(i, length[i]) == 0) begin
        $display("chain %0d %s length %0d: %0d bits out after %0d cycles, ok",
                 i, clock_name(domain[i]), length[i], compared, length[i]);
        continue;
      end
      failed++;
      found = appears_after(i);
      if (found >= 0)
        $display("chain %0d %s length %0d: FAIL, pattern out after %0d cycles",
                 i, clock_name(domain[i]), length[i], found);
      else
        $display("chain %0d %s length %0d: FAIL, %0d of %0d bits wrong, %0d unknown",
                 i, clock_name(domain[i]), length[i], wrong_bits(i, length[i]), compared,
                 unknown_bits(i, length[i]));
    end
    $display("shift done: rx_clk %0d, tx_clk %0d, ring_clk %0d cycles, %0d chains failed",
             cycles[0], cycles[1], cycles[2], failed);
    $finish;
  end

endmodule
