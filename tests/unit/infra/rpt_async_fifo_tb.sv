// Unit testbench for the back-channel asynchronous FIFO.
`timescale 1ns/1ps
module rpt_async_fifo_tb;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_rst_n = 1'b0;
  logic        rd_rst_n = 1'b0;
  logic [39:0] wr_data = '0;
  logic        wr_valid = 1'b0;
  logic        wr_ready;
  logic [39:0] rd_data;
  logic        rd_avail;
  logic        rd_take = 1'b0;

  real wr_half = 4.3475;
  real rd_half = 3.1;
  int  errors = 0;

  // write side stimulus and read side behaviour
  int  write_percent = 100;
  int  read_percent = 100;

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  rpt_async_fifo #(.WIDTH(40)) u_dut (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_data  (wr_data),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_data  (rd_data),
    .rd_avail (rd_avail),
    .rd_take  (rd_take),
    .scan_en  (1'b0)
  );

  // SCOREBOARD
  logic [39:0] expected [$];
  int written = 0;
  int taken = 0;
  int full_seen = 0;
  int empty_seen = 0;
  logic [39:0] next_word = 40'h12_0000_0000;

  // Occupancy as the scoreboard counts it, to judge full and empty.
  function automatic int held();
    return expected.size();
  endfunction

  always @(posedge wr_clk) begin
    if (wr_rst_n) begin
      if (wr_valid && wr_ready) begin
        expected.push_back(wr_data);
        written++;
        if (held() > 8) begin
          $display("ERROR %0t: write accepted with %0d words held", $time, held() - 1);
          errors++;
        end
      end
      if (held() == 8 && !wr_ready) begin
        full_seen++;
      end
    end
  end

  always @(posedge rd_clk) begin
    if (rd_rst_n) begin
      if (rd_avail && held() == 0) begin
        $display("ERROR %0t: rd_avail with the FIFO empty", $time);
        errors++;
      end
      if (!rd_avail) begin
        empty_seen++;
      end
      if (rd_take) begin
        if (!rd_avail) begin
          $display("ERROR %0t: bench took without rd_avail", $time);
          errors++;
        end else if (rd_data !== expected[0]) begin
          $display("ERROR %0t: read %h, expected %h", $time, rd_data, expected[0]);
          errors++;
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
        taken++;
      end
    end
  end

  // Gray pointers move at most one bit per source edge outside reset.
  function automatic int bits_changed(input logic [3:0] before_value, input logic [3:0] after_value);
    int changed;
    changed = 0;
    for (int i = 0; i < 4; i++) changed += int'(before_value[i] != after_value[i]);
    return changed;
  endfunction

  logic [3:0] wr_gray_last = '0;
  logic [3:0] rd_gray_last = '0;

  always @(posedge wr_clk) begin
    #0.1;
    if (wr_rst_n && bits_changed(wr_gray_last, u_dut.wr_gray) > 1) begin
      $display("ERROR %0t: write Gray pointer %b -> %b", $time, wr_gray_last, u_dut.wr_gray);
      errors++;
    end
    wr_gray_last = u_dut.wr_gray;
  end

  always @(posedge rd_clk) begin
    #0.1;
    if (rd_rst_n && bits_changed(rd_gray_last, u_dut.rd_gray) > 1) begin
      $display("ERROR %0t: read Gray pointer %b -> %b", $time, rd_gray_last, u_dut.rd_gray);
      errors++;
    end
    rd_gray_last = u_dut.rd_gray;
  end

  // DRIVERS
  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      next_word <= next_word + 40'h1_0000_0001;
      wr_data <= next_word + 40'h1_0000_0001;
    end
    if (!wr_valid || wr_ready) begin
      wr_valid <= wr_rst_n && ($urandom_range(99) < write_percent);
    end
  end

  initial begin
    wr_data = next_word;
  end

  always @(negedge rd_clk) begin
    rd_take <= rd_rst_n && rd_avail && ($urandom_range(99) < read_percent);
  end

  // RESET IN MID-TRAFFIC
  // Either reset empties both sides; the bench asserts both at once, as the top does.
  task automatic reset_both(input real hold_ns);
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    #0.01;
    if (wr_ready !== 1'b0) begin
      $display("ERROR %0t: wr_ready still high inside reset", $time);
      errors++;
    end
    expected.delete();
    #(hold_ns);
  endtask

  initial begin
    #20;
    @(negedge wr_clk);
    wr_rst_n = 1'b1;
    @(negedge rd_clk);
    rd_rst_n = 1'b1;

    // full rate both ways, one word per write cycle, read clock faster and then the same
    for (int pass = 0; pass < 2; pass++) begin
      int start_count;
      rd_half = pass == 0 ? 3.1 : 4.3475;
      repeat (100) @(posedge wr_clk);
      start_count = written;
      repeat (2000) @(posedge wr_clk);
      if (written - start_count < 1990) begin
        $display("ERROR: %0d words in 2000 write cycles at full rate", written - start_count);
        errors++;
      end
    end
    rd_half = 3.1;

    // slow reader, FIFO fills
    read_percent = 10;
    repeat (2000) @(posedge wr_clk);
    if (full_seen == 0) begin
      $display("ERROR: the FIFO never reported full");
      errors++;
    end

    // slow writer, FIFO drains
    read_percent = 100;
    write_percent = 5;
    repeat (2000) @(posedge wr_clk);
    if (empty_seen == 0) begin
      $display("ERROR: the FIFO never ran empty");
      errors++;
    end

    // reset in mid-traffic, read side released later than the write side
    write_percent = 70;
    read_percent = 50;
    repeat (300) @(posedge wr_clk);
    #1.3;
    reset_both(30);
    @(negedge wr_clk);
    wr_rst_n = 1'b1;
    repeat (5) @(posedge wr_clk);
    if (wr_ready !== 1'b0) begin
      $display("ERROR %0t: wr_ready rose before the read side left reset", $time);
      errors++;
    end
    @(negedge rd_clk);
    rd_rst_n = 1'b1;
    repeat (1000) @(posedge wr_clk);

    // another clock ratio, writer faster
    wr_half = 2.9;
    rd_half = 4.3475;
    write_percent = 90;
    read_percent = 90;
    repeat (3000) @(posedge wr_clk);

    // drain
    write_percent = 0;
    read_percent = 100;
    repeat (100) @(posedge rd_clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d words never came out", expected.size());
      errors++;
    end

    $display("written %0d, taken %0d, full seen %0d, empty seen %0d", written, taken, full_seen, empty_seen);
    if (errors == 0 && written > 5000) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
