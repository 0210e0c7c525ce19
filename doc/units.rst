Implementation units
====================

The RTL is one module per file under ``rtl/``. This note fixes the ports
between the units, so that each unit can be built and tested on its own.
Widths are in bits. All unit resets are active low and already synchronized
to the unit's clock.

Top level
---------

``nipissing_rpt`` (``rtl/nipissing_rpt.sv``), parameter ``MERGE_DEPTH`` = 16.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     -
   * - ``tx_clk``, ``tx_rst_n``
     - in
     - 1
     -
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
   * - ``fwd_data``, ``fwd_valid``
     - in
     - 128, 1
     - rx
   * - ``bco_data``, ``bco_valid``
     - out
     - 40, 1
     - rx
   * - ``bco_ready``
     - in
     - 1
     - rx
   * - ``lv_data``, ``lv_keep``, ``lv_sop``, ``lv_eop``, ``lv_crc_err``, ``lv_valid``
     - out
     - 128, 4, 1, 1, 1, 1
     - rx
   * - ``lv_ready``
     - in
     - 1
     - rx
   * - ``lc_data``, ``lc_valid``
     - in
     - 40, 1
     - rx
   * - ``lc_ready``
     - out
     - 1
     - rx
   * - ``ds_data``, ``ds_valid``
     - out
     - 128, 1
     - tx
   * - ``bci_data``, ``bci_valid``
     - in
     - 40, 1
     - tx
   * - ``bci_ready``
     - out
     - 1
     - tx
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - 8, 1, 1
     -
   * - ``scan_out``
     - out
     - 8 (tied low in the RTL)
     -

Resets inside the top
---------------------

The top makes these resets, each with ``rpt_reset_sync``:

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - clock
   * - ``rx_rst_sync_n``
     - ``rx_rst_n``
     - rx
   * - ``tx_rst_sync_n``
     - ``tx_rst_n``
     - tx
   * - ``ring_rst_sync_n``
     - ``ring_rst_n``
     - ring
   * - ``lb_rst_rx_n``, ``lb_rst_tx_n``
     - ``rx_rst_n & tx_rst_n`` (line buffers, back-channel FIFO)
     - rx, tx

``lb_open_rx`` is ``lb_rst_rx_n`` and ``lb_rst_tx_n`` seen through
``rpt_sync`` in rx, and ``lb_open_tx`` the same in tx.

rx datapath
-----------

``rpt_rx_datapath``: parser, stream filter, local output and the write side
of the three line buffers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``rx_clk``, ``rx_rst_sync_n``
   * - ``lb_rst_n``, ``lb_open``
     - in
     - 1
     - line-buffer writer reset and open flag
   * - ``scan_en``
     - in
     - 1
     - clock-gate test enable
   * - ``fwd_*``, ``lv_*``
     - 
     - 
     - top ports
   * - ``cfg_local_stream``, ``cfg_buf_map``, ``cfg_valid``
     - in
     - 2, 8, 1
     - settings; ``cfg_valid`` is high once settings arrived after reset
   * - ``stat_crc_errors``, ``stat_hdr_errors``, ``stat_buf_drops``, ``stat_lv_losses``
     - out
     - 16 each
     - saturating counters
   * - ``buf_wr_en``, ``buf_wr_addr``, ``buf_wr_data``
     - out
     - 3, 3x9, 3x128
     - one row write per buffer and cycle, to port A of its four SRAMs (lane i to SRAM i)
   * - ``buf_commit_gray``
     - out
     - 3x10
     - Gray count of committed packets, from flip-flops
   * - ``buf_video_gray``
     - out
     - 3x4
     - Gray count of committed video packets, from flip-flops
   * - ``buf_rdptr_gray``
     - in
     - 3x10
     - tx read pointer in Gray code, synchronized inside with ``rpt_sync``

Arrays are packed with buffer 0 in the low bits, for example
``buf_wr_addr[8:0]`` for buffer 0.

tx datapath
-----------

``rpt_tx_datapath``: read side of the line buffers and the re-framer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``tx_clk``, ``tx_rst_sync_n`` (line timing, output stage)
   * - ``lb_rst_n``, ``lb_open``
     - in
     - 1
     - reader reset and open flag
   * - ``scan_en``
     - in
     - 1
     - clock-gate test enable
   * - ``ds_data``, ``ds_valid``
     - out
     - 128, 1
     - top ports
   * - ``cfg_local_stream``, ``cfg_h_total``, ``cfg_slot_len``, ``cfg_lat_lo``, ``cfg_lat_hi``, ``cfg_valid``
     - in
     - 2, 12, 4x12, 12, 12, 1
     - settings; the local stream only stops its idle slot from counting as underflow
   * - ``stat_underflows``, ``stat_skips``, ``stat_lines_long``, ``stat_lines_short``
     - out
     - 16 each
     - saturating counters
   * - ``buf_rd_en``, ``buf_rd_addr``
     - out
     - 3, 3x9
     - port B read of the four SRAMs of each buffer
   * - ``buf_rd_data``
     - in
     - 3x128
     - ``B_DOUT`` of the four SRAMs, valid the cycle after the read
   * - ``buf_commit_gray``, ``buf_video_gray``
     - in
     - 3x10, 3x4
     - from rx, synchronized inside with ``rpt_sync``
   * - ``buf_rdptr_gray``
     - out
     - 3x10
     - from flip-flops

Back-channel
------------

``rpt_backchannel``: the eight-entry asynchronous FIFO and the merger.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``tx_clk``, ``tx_fifo_rst_n``
     - in
     - FIFO write side, reset ``lb_rst_tx_n``
   * - ``rx_clk``, ``rx_rst_n``, ``rx_fifo_rst_n``
     - in
     - merger reset ``rx_rst_sync_n``, FIFO read side ``lb_rst_rx_n``
   * - ``scan_en``
     - in
     - clock-gate test enable
   * - ``bci_*``, ``lc_*``, ``bco_*``
     -
     - top ports

Ring node and settings
----------------------

``rpt_ring_node`` (ring clock) holds the registers and drives the held
settings bus ``cfg_hold`` with ``cfg_req``, takes ``cfg_ack_rx`` and
``cfg_ack_tx`` through ``rpt_sync``, and takes ``stat_hold_rx`` and
``stat_hold_tx`` (64 bits each) qualified by ``stat_toggle_rx`` and
``stat_toggle_tx``, returning ``stat_ack_rx`` and ``stat_ack_tx``. It also takes
``rx_alive`` and ``tx_alive`` (the rx and tx synchronized resets) through
``rpt_sync`` to start a transfer after their reset.

``rpt_cfg_sink`` (rx and tx) synchronizes ``cfg_req``, loads ``cfg_hold`` on
a high request and drives the acknowledge and ``cfg_valid``.
``rpt_status_source`` (rx and tx) captures 64 status bits every 64 cycles
when the previous capture was acknowledged.

``cfg_hold`` layout (94 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - setting
   * - 1:0
     - ``LOCAL_STREAM``
   * - 9:2
     - ``BUF_MAP``
   * - 21:10
     - ``H_TOTAL``
   * - 69:22
     - ``SLOT_LEN0`` to ``SLOT_LEN3``, 12 bits each, stream 0 lowest
   * - 81:70
     - ``LAT_LO``
   * - 93:82
     - ``LAT_HI``

Status words: rx sends ``{stat_hdr_errors, stat_crc_errors}`` in bits 31:0
and ``{stat_lv_losses, stat_buf_drops}`` in bits 63:32; tx sends
``{stat_skips, stat_underflows}`` and ``{stat_lines_short, stat_lines_long}``.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
   * - ``rpt_sram_2p512x32``
     - ``a_clk``, ``a_en``, ``a_addr[8:0]``, ``a_data[31:0]``, ``b_clk``, ``b_en``, ``b_addr[8:0]``, ``b_data[31:0]`` (out), ``scan_en``
   * - ``rpt_clock_gate``
     - ``clk``, ``enable``, ``scan_en``, ``gclk`` (out)
   * - ``rpt_sync``
     - parameter ``WIDTH``; ``clk``, ``rst_n``, ``d``, ``q``
   * - ``rpt_reset_sync``
     - ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``
