// Daisy-chain repeater partition of the display serializer.
module nipissing_rpt #(
  parameter int MERGE_DEPTH = 16
) (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // forward link input
  input  logic [127:0] fwd_data,
  input  logic         fwd_valid,

  // back-channel out
  output logic [39:0]  bco_data,
  output logic         bco_valid,
  input  logic         bco_ready,

  // local video out
  output logic [127:0] lv_data,
  output logic [3:0]   lv_keep,
  output logic         lv_sop,
  output logic         lv_eop,
  output logic         lv_crc_err,
  output logic         lv_valid,
  input  logic         lv_ready,

  // local control in
  input  logic [39:0]  lc_data,
  input  logic         lc_valid,
  output logic         lc_ready,

  // downstream output
  output logic [127:0] ds_data,
  output logic         ds_valid,

  // back-channel in
  input  logic [39:0]  bci_data,
  input  logic         bci_valid,
  output logic         bci_ready,

  // register ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // scan
  input  logic [7:0]   scan_in,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic [7:0]   scan_out
);

  localparam logic [9:0] RX_SETTINGS_RESET = {8'h93, 2'd0};
  localparam logic [93:0] TX_SETTINGS_RESET = {12'd800, 12'd100, {4{12'd370}}, 12'd1500, 8'h93, 2'd0};

  // resets
  logic rx_rst_sync_n;
  logic tx_rst_sync_n;
  logic ring_rst_sync_n;
  logic lb_clear_rx;
  logic lb_clear_tx;
  logic lb_open_rx;
  logic lb_open_tx;

  // line buffers
  logic [2:0]   buf_wr_en;
  logic [26:0]  buf_wr_addr;
  logic [383:0] buf_wr_data;
  logic [2:0]   buf_rd_en;
  logic [26:0]  buf_rd_addr;
  logic [383:0] buf_rd_data;
  logic [29:0]  buf_commit_gray;
  logic [29:0]  buf_video_gray;
  logic [2:0]   buf_drop_toggle;
  logic [29:0]  buf_rdptr_gray;

  // settings and status
  logic [93:0]  cfg_hold;
  logic         cfg_req;
  logic         cfg_ack_rx;
  logic         cfg_ack_tx;
  logic [9:0]   rx_settings;
  logic [93:0]  tx_settings;
  logic         rx_cfg_valid;
  logic         tx_cfg_valid;
  logic [15:0]  stat_crc_errors;
  logic [15:0]  stat_hdr_errors;
  logic [15:0]  stat_buf_drops;
  logic [15:0]  stat_lv_losses;
  logic [15:0]  stat_underflows;
  logic [15:0]  stat_skips;
  logic [15:0]  stat_lines_long;
  logic [15:0]  stat_lines_short;
  logic [15:0]  stat_bci_drops;
  logic [63:0]  stat_hold_rx;
  logic [79:0]  stat_hold_tx;
  logic         stat_toggle_rx;
  logic         stat_toggle_tx;
  logic         stat_ack_rx;
  logic         stat_ack_tx;

  // Chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // RESETS
  rpt_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_sync_n)
  );

  rpt_reset_sync u_tx_reset (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tx_rst_sync_n)
  );

  rpt_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // The line buffers and the back-channel FIFO are emptied by either link
  // reset, which each side sees only through synchronizers.
  rpt_link_reset u_link_reset (
    .rx_clk   (rx_clk),
    .rx_rst_n (rx_rst_sync_n),
    .rx_clear (lb_clear_rx),
    .rx_open  (lb_open_rx),
    .tx_clk   (tx_clk),
    .tx_rst_n (tx_rst_sync_n),
    .tx_clear (lb_clear_tx),
    .tx_open  (lb_open_tx)
  );

  // RX DATAPATH
  rpt_rx_datapath u_rx (
    .clk              (rx_clk),
    .rst_n            (rx_rst_sync_n),
    .lb_clear         (lb_clear_rx),
    .lb_open          (lb_open_rx),
    .scan_en          (scan_en),
    .fwd_data         (fwd_data),
    .fwd_valid        (fwd_valid),
    .lv_data          (lv_data),
    .lv_keep          (lv_keep),
    .lv_sop           (lv_sop),
    .lv_eop           (lv_eop),
    .lv_crc_err       (lv_crc_err),
    .lv_valid         (lv_valid),
    .lv_ready         (lv_ready),
    .cfg_local_stream (rx_settings[1:0]),
    .cfg_buf_map      (rx_settings[9:2]),
    .cfg_valid        (rx_cfg_valid),
    .stat_crc_errors  (stat_crc_errors),
    .stat_hdr_errors  (stat_hdr_errors),
    .stat_buf_drops   (stat_buf_drops),
    .stat_lv_losses   (stat_lv_losses),
    .buf_wr_en        (buf_wr_en),
    .buf_wr_addr      (buf_wr_addr),
    .buf_wr_data      (buf_wr_data),
    .buf_commit_gray  (buf_commit_gray),
    .buf_video_gray   (buf_video_gray),
    .buf_drop_toggle  (buf_drop_toggle),
    .buf_rdptr_gray   (buf_rdptr_gray)
  );

  // TX DATAPATH
  rpt_tx_datapath u_tx (
    .clk              (tx_clk),
    .rst_n            (tx_rst_sync_n),
    .lb_clear         (lb_clear_tx),
    .lb_open          (lb_open_tx),
    .scan_en          (scan_en),
    .ds_data          (ds_data),
    .ds_valid         (ds_valid),
    .cfg_local_stream (tx_settings[1:0]),
    .cfg_h_total      (tx_settings[21:10]),
    .cfg_slot_len     (tx_settings[69:22]),
    .cfg_lat_lo       (tx_settings[81:70]),
    .cfg_lat_hi       (tx_settings[93:82]),
    .cfg_valid        (tx_cfg_valid),
    .stat_underflows  (stat_underflows),
    .stat_skips       (stat_skips),
    .stat_lines_long  (stat_lines_long),
    .stat_lines_short (stat_lines_short),
    .buf_rd_en        (buf_rd_en),
    .buf_rd_addr      (buf_rd_addr),
    .buf_rd_data      (buf_rd_data),
    .buf_commit_gray  (buf_commit_gray),
    .buf_video_gray   (buf_video_gray),
    .buf_drop_toggle  (buf_drop_toggle),
    .buf_rdptr_gray   (buf_rdptr_gray)
  );

  // LINE BUFFER MACROS
  // Lane i of buffer b is u_lb<b>_ram<i>; port A writes on rx_clk, port B reads on tx_clk.
  // buffer 0
  rpt_sram_2p512x32 u_lb0_ram0 (
    .a_clk   (rx_clk),
    .a_en    (buf_wr_en[0]),
    .a_addr  (buf_wr_addr[8:0]),
    .a_data  (buf_wr_data[31:0]),
    .b_clk   (tx_clk),
    .b_en    (buf_rd_en[0]),
    .b_addr  (buf_rd_addr[8:0]),
    .b_data  (buf_rd_data[31:0]),
    .scan_en (scan_en)
  );

  rpt_sram_2p512x32 u_lb0_ram1 (
    .a_clk   (rx_clk),
    .a_en    (buf_wr_en[0]),
    .a_addr  (buf_wr_addr[8:0]),
    .a_data  (buf_wr_data[63:32]),
    .b_clk   (tx_clk),
    .b_en    (buf_rd_en[0]),
    .b_addr  (buf_rd_addr[8:0]),
    .b_data  (buf_rd_data[63:32]),
    .scan_en (scan_en)
  );

  rpt_sram_2p512x32 u_lb0_ram2 (
    .a_clk   (rx_clk),
    .a_en    (buf_wr_en[0]),
    .a_addr  (buf_wr_addr[8:0]),
    .a_data  (buf_wr_data[95:64]),
    .b_clk   (tx_clk),
    .b_en    (buf_rd_en[0]),
    .b_addr  (buf_rd_addr[8:0]),
    .b_data  (buf_rd_data[95:64]),
    .scan_en (scan_en)
  );

  rpt_sram_2p512x32 u_lb0_ram3 (
    .a_clk   (rx_clk),
    .a_en    (buf_wr_en[0]),
    .a_addr  (buf_wr_addr[8:0]),
    .a_data  (buf_wr_data[127:96]),
    .b_clk   (tx_clk),
    .b_en    (buf_rd_en[0]),
    .b_addr  (buf_rd_addr[8:0]),
    .b_data  (buf_rd_data[127:96]),
    .scan_en (scan_en)
  );

  // buffer 1
  rpt_sram_2p512x32 u_lb1_ram0 (
    .a_clk   (rx_clk),
    .a_en    (buf_wr_en[1]),
    .a_addr  (buf_wr_addr[17:9]),
    .a_data  (buf_wr_data[159:128]),
    .b_clk   (tx_clk),
    .b_en    (buf_rd_en[1]),
    .b_addr  (buf_rd_addr[17:9]),
    .b_data  (buf_rd_data[159:128]),
    .scan_en (scan_en)
  );

  rpt_sram_2p512x32 u_lb1_ram1 (
    .a_clk   (rx_clk),
    .a_en    (buf_wr_en[1]),
    .a_addr  (buf_wr_addr[17:9]),
    .a_data  (buf_wr_data[191:160]),
    .b_clk   (tx_clk),
    .b_en    (buf_rd_en[1]),
    .b_addr  (buf_rd_addr[17:9]),
    .b_data  (buf_rd_data[191:160]),
    .scan_en (scan_en)
  );

  rpt_sram_2p512x32 u_lb1_ram2 (
    .a_clk   (rx_clk),
    .a_en    (buf_wr_en[1]),
    .a_addr  (buf_wr_addr[17:9]),
    .a_data  (buf_wr_data[223:192]),
    .b_clk   (tx_clk),
    .b_en    (buf_rd_en[1]),
    .b_addr  (buf_rd_addr[17:9]),
    .b_data  (buf_rd_data[223:192]),
    .scan_en (scan_en)
  );

  rpt_sram_2p512x32 u_lb1_ram3 (
    .a_clk   (rx_clk),
    .a_en    (buf_wr_en[1]),
    .a_addr  (buf_wr_addr[17:9]),
    .a_data  (buf_wr_data[255:224]),
    .b_clk   (tx_clk),
    .b_en    (buf_rd_en[1]),
    .b_addr  (buf_rd_addr[17:9]),
    .b_data  (buf_rd_data[255:224]),
    .scan_en (scan_en)
  );

  // buffer 2
  rpt_sram_2p512x32 u_lb2_ram0 (
    .a_clk   (rx_clk),
    .a_en    (buf_wr_en[2]),
    .a_addr  (buf_wr_addr[26:18]),
    .a_data  (buf_wr_data[287:256]),
    .b_clk   (tx_clk),
    .b_en    (buf_rd_en[2]),
    .b_addr  (buf_rd_addr[26:18]),
    .b_data  (buf_rd_data[287:256]),
    .scan_en (scan_en)
  );

  rpt_sram_2p512x32 u_lb2_ram1 (
    .a_clk   (rx_clk),
    .a_en    (buf_wr_en[2]),
    .a_addr  (buf_wr_addr[26:18]),
    .a_data  (buf_wr_data[319:288]),
    .b_clk   (tx_clk),
    .b_en    (buf_rd_en[2]),
    .b_addr  (buf_rd_addr[26:18]),
    .b_data  (buf_rd_data[319:288]),
    .scan_en (scan_en)
  );

  rpt_sram_2p512x32 u_lb2_ram2 (
    .a_clk   (rx_clk),
    .a_en    (buf_wr_en[2]),
    .a_addr  (buf_wr_addr[26:18]),
    .a_data  (buf_wr_data[351:320]),
    .b_clk   (tx_clk),
    .b_en    (buf_rd_en[2]),
    .b_addr  (buf_rd_addr[26:18]),
    .b_data  (buf_rd_data[351:320]),
    .scan_en (scan_en)
  );

  rpt_sram_2p512x32 u_lb2_ram3 (
    .a_clk   (rx_clk),
    .a_en    (buf_wr_en[2]),
    .a_addr  (buf_wr_addr[26:18]),
    .a_data  (buf_wr_data[383:352]),
    .b_clk   (tx_clk),
    .b_en    (buf_rd_en[2]),
    .b_addr  (buf_rd_addr[26:18]),
    .b_data  (buf_rd_data[383:352]),
    .scan_en (scan_en)
  );

  // BACK-CHANNEL
  rpt_backchannel #(.MERGE_DEPTH(MERGE_DEPTH)) u_backchannel (
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_sync_n),
    .tx_clear       (lb_clear_tx),
    .tx_open        (lb_open_tx),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_sync_n),
    .rx_clear       (lb_clear_rx),
    .rx_open        (lb_open_rx),
    .scan_en        (scan_en),
    .bci_data       (bci_data),
    .bci_valid      (bci_valid),
    .bci_ready      (bci_ready),
    .lc_data        (lc_data),
    .lc_valid       (lc_valid),
    .lc_ready       (lc_ready),
    .bco_data       (bco_data),
    .bco_valid      (bco_valid),
    .bco_ready      (bco_ready),
    .stat_bci_drops (stat_bci_drops)
  );

  // REGISTER RING
  rpt_ring_node u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .cfg_hold       (cfg_hold),
    .cfg_req        (cfg_req),
    .cfg_ack_rx     (cfg_ack_rx),
    .cfg_ack_tx     (cfg_ack_tx),
    .rx_alive       (rx_rst_sync_n),
    .tx_alive       (tx_rst_sync_n),
    .rx_loaded      (rx_cfg_valid),
    .tx_loaded      (tx_cfg_valid),
    .stat_hold_rx   (stat_hold_rx),
    .stat_toggle_rx (stat_toggle_rx),
    .stat_ack_rx    (stat_ack_rx),
    .stat_hold_tx   (stat_hold_tx),
    .stat_toggle_tx (stat_toggle_tx),
    .stat_ack_tx    (stat_ack_tx)
  );

  // SETTINGS INTO RX AND TX
  rpt_cfg_sink #(.WIDTH(10), .RESET_VALUE(RX_SETTINGS_RESET)) u_rx_cfg (
    .clk       (rx_clk),
    .rst_n     (rx_rst_sync_n),
    .scan_en   (scan_en),
    .cfg_req   (cfg_req),
    .cfg_hold  (cfg_hold[9:0]),
    .cfg_ack   (cfg_ack_rx),
    .settings  (rx_settings),
    .cfg_valid (rx_cfg_valid)
  );

  rpt_cfg_sink #(.WIDTH(94), .RESET_VALUE(TX_SETTINGS_RESET)) u_tx_cfg (
    .clk       (tx_clk),
    .rst_n     (tx_rst_sync_n),
    .scan_en   (scan_en),
    .cfg_req   (cfg_req),
    .cfg_hold  (cfg_hold),
    .cfg_ack   (cfg_ack_tx),
    .settings  (tx_settings),
    .cfg_valid (tx_cfg_valid)
  );

  // STATUS FROM RX AND TX
  rpt_status_source u_rx_status (
    .clk         (rx_clk),
    .rst_n       (rx_rst_sync_n),
    .scan_en     (scan_en),
    .status      ({stat_lv_losses, stat_buf_drops, stat_hdr_errors, stat_crc_errors}),
    .stat_hold   (stat_hold_rx),
    .stat_toggle (stat_toggle_rx),
    .stat_ack    (stat_ack_rx)
  );

  rpt_status_source #(.WIDTH(80)) u_tx_status (
    .clk         (tx_clk),
    .rst_n       (tx_rst_sync_n),
    .scan_en     (scan_en),
    .status      ({stat_bci_drops, stat_lines_short, stat_lines_long, stat_skips, stat_underflows}),
    .stat_hold   (stat_hold_tx),
    .stat_toggle (stat_toggle_tx),
    .stat_ack    (stat_ack_tx)
  );

endmodule
