// Four-state check that no control output of the receive datapath is unknown after reset.
`timescale 1ns/1ps

module rpt_rx_xcheck_tb;
  import rpt_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lb_clear = 1'b1;
  logic         lb_open = 1'b0;
  logic         scan_en = 1'b0;
  logic [127:0] fwd_data = '0;
  logic         fwd_valid = 1'b0;
  logic [127:0] lv_data;
  logic [3:0]   lv_keep;
  logic         lv_sop;
  logic         lv_eop;
  logic         lv_crc_err;
  logic         lv_valid;
  logic         lv_ready = 1'b1;
  logic [1:0]   cfg_local_stream = 2'd0;
  logic [7:0]   cfg_buf_map = 8'h93;
  logic         cfg_valid = 1'b0;
  logic [15:0]  stat_crc_errors;
  logic [15:0]  stat_hdr_errors;
  logic [15:0]  stat_buf_drops;
  logic [15:0]  stat_lv_losses;
  logic [2:0]   buf_wr_en;
  logic [26:0]  buf_wr_addr;
  logic [383:0] buf_wr_data;
  logic [29:0]  buf_commit_gray;
  logic [29:0]  buf_video_gray;
  logic [2:0]   buf_drop_toggle;
  logic [29:0]  buf_rdptr_gray = '0;

  rpt_rx_datapath dut (.*);

  always #5 clk = ~clk;

  // LINK
  logic [31:0] lanes [0:4095];
  int          lane_count = 0;
  int          errors = 0;
  int          eops = 0;
  int          cycle = 0;

  task automatic put_packet(input int stream, input bit sof, input int len);
    logic [31:0] crc;
    crc = CRC32_INIT;
    lanes[lane_count] = make_header(1'b1, sof, 1'b0, 2'(stream), 12'(len));
    crc = crc32_lane(crc, lanes[lane_count]);
    lane_count++;
    for (int i = 0; i < len; i++) begin
      lanes[lane_count] = $urandom();
      crc = crc32_lane(crc, lanes[lane_count]);
      lane_count++;
    end
    lanes[lane_count] = crc;
    lane_count++;
  endtask

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      // Icarus takes $isunknown in an if as true, so the reduction is used
      if (^{lv_valid, lv_keep, lv_sop, lv_eop, lv_crc_err, buf_wr_en, buf_commit_gray,
            buf_video_gray, buf_drop_toggle, stat_crc_errors, stat_hdr_errors, stat_buf_drops, stat_lv_losses} === 1'bx) begin
        errors++;
        $display("BENCH ERROR at cycle %0d: unknown control output", cycle);
      end
      if (lv_valid && ^lv_data === 1'bx) begin
        errors++;
        $display("BENCH ERROR at cycle %0d: unknown lv_data", cycle);
      end
      for (int b = 0; b < 3; b++) begin
        if (buf_wr_en[b] && ^{buf_wr_addr[9*b +: 9], buf_wr_data[128*b +: 128]} === 1'bx) begin
          errors++;
          $display("BENCH ERROR at cycle %0d: unknown write to buffer %0d", cycle, b);
        end
      end
      if (lv_valid && lv_eop) eops++;
    end
  end

  initial begin
    fwd_data = 'x;
    for (int k = 0; k < 40; k++) put_packet(k % 4, k < 4, 3 + (k * 7) % 23);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    lb_clear = 1'b0;
    lb_open = 1'b1;
    repeat (3) @(negedge clk);
    cfg_valid = 1'b1;
    for (int w = 0; w < (lane_count + 3) / 4; w++) begin
      if (w % 5 == 3) begin
        @(negedge clk);
        fwd_valid = 1'b0;
        fwd_data = 'x;
      end
      @(negedge clk);
      for (int i = 0; i < 4; i++) fwd_data[32*i +: 32] = 4*w + i < lane_count ? lanes[4*w + i] : 32'h0;
      fwd_valid = 1'b1;
    end
    @(negedge clk);
    fwd_valid = 1'b0;
    fwd_data = 'x;
    repeat (30) @(negedge clk);
    if (eops != 10) begin
      errors++;
      $display("BENCH ERROR: %0d local packets, expected 10", eops);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
