Implementation units
====================

The RTL is one module per file under ``rtl/``. This note fixes the ports
between the units, so that each unit can be built and tested on its own.
Widths are in bits. All unit resets are active low and already synchronized
to the unit's clock. Where the final revision changes a port, both widths
are given.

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

No flop takes the other domain's reset. The line buffers and the
back-channel FIFO are emptied through ``rpt_link_reset``, which turns the two
synchronized resets into a level pair for each side:

.. list-table::
   :header-rows: 1

   * - signal
     - clock
     - meaning
   * - ``lb_clear_rx``, ``lb_clear_tx``
     - rx, tx
     - empty this side's halves and zero its crossing Gray registers
   * - ``lb_open_rx``, ``lb_open_tx``
     - rx, tx
     - this side's halves may take and give data

Each side has a ``down`` flag, set by its own reset and cleared on its own
clock at an edge where ``clear`` is high and the other side's synchronized
copy of ``down`` has come back. A side is cleared while it sees the other
side's ``down``, or while its own ``down`` is set and acknowledged. It opens 8
of its own cycles after both are low. The Gray registers that cross between
the halves have no reset and are zeroed only by ``clear``.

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
   * - ``lb_clear``, ``lb_open``
     - in
     - 1
     - ``lb_clear_rx``, ``lb_open_rx``, for the line-buffer writers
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
   * - ``cfg_fs_enable``, ``cfg_fs_stream``
     - in
     - 2, 2
     - final revision only: ``FS_CTRL`` enables (local in bit 0) and ``FORWARD_STREAM``
   * - ``stat_crc_errors``, ``stat_hdr_errors``, ``stat_buf_drops``, ``stat_lv_losses``
     - out
     - 16 each
     - saturating counters
   * - ``stat_repeat``, ``stat_repeats``, ``stat_signatures``
     - out
     - 2, 2x16, 2x32
     - final revision only: flags, repeat counts and signatures of the frame signature, local channel low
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
     - 3x10
     - Gray count of committed video packets, from flip-flops
   * - ``buf_drop_toggle``
     - out
     - 3
     - per buffer, a level that turns over at each dropped packet, from flip-flops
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
   * - ``lb_clear``, ``lb_open``
     - in
     - 1
     - ``lb_clear_tx``, ``lb_open_tx``, for the readers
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
     - 3x10, 3x10
     - from rx, synchronized inside with ``rpt_sync``
   * - ``buf_drop_toggle``
     - in
     - 3
     - from rx, synchronized inside with ``rpt_sync`` for the line-length control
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
   * - ``tx_clk``, ``tx_rst_n``, ``tx_clear``, ``tx_open``
     - in
     - FIFO write side: ``tx_rst_sync_n``, ``lb_clear_tx``, ``lb_open_tx``
   * - ``rx_clk``, ``rx_rst_n``, ``rx_clear``, ``rx_open``
     - in
     - merger and FIFO read side: ``rx_rst_sync_n``, ``lb_clear_rx``, ``lb_open_rx``
   * - ``scan_en``
     - in
     - clock-gate test enable
   * - ``bci_*``, ``lc_*``, ``bco_*``
     -
     - top ports
   * - ``stat_bci_drops``
     - out
     - 16 bits on ``tx_clk``, words dropped by an rx reset (``TX_DROPS``)

Ring node and settings
----------------------

``rpt_ring_node`` (ring clock) holds the registers and drives the held
settings bus ``cfg_hold`` with ``cfg_req``, takes ``cfg_ack_rx`` and
``cfg_ack_tx`` through ``rpt_sync``, and takes ``stat_hold_rx`` (64 bits, 162 in the final
revision) and ``stat_hold_tx`` (80 bits) qualified by ``stat_toggle_rx`` and
``stat_toggle_tx``, returning ``stat_ack_rx`` and ``stat_ack_tx``. It also takes
``rx_alive`` and ``tx_alive`` (the rx and tx synchronized resets) through
``rpt_sync`` for the status copies, and ``rx_loaded`` and ``tx_loaded`` (the
sinks' ``cfg_valid``) through a second ``rpt_sync``, to start a transfer
while either sink lacks its settings.

``rpt_cfg_sink`` (rx and tx) synchronizes ``cfg_req``, loads ``cfg_hold`` on
a high request and drives the acknowledge and ``cfg_valid``.
``rpt_status_source`` (rx and tx) captures its status bits every 64 cycles
when the previous capture was acknowledged, and ``rpt_status_sink`` is its
ring side. Both take the width as parameter ``WIDTH``.

``cfg_hold`` layout (94 bits, 98 in the final revision):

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
   * - 95:94
     - ``FS_CTRL`` enables, final revision only
   * - 97:96
     - ``FORWARD_STREAM``, final revision only

tx loads bits 93:0. rx loads bits 9:0, and in the final revision bits 97:94
as well, as its settings bits 13:10.

Status words, lowest bits first:

.. list-table::
   :header-rows: 1

   * - bits
     - rx
     - tx
   * - 31:0
     - ``stat_crc_errors``, ``stat_hdr_errors``
     - ``stat_underflows``, ``stat_skips``
   * - 63:32
     - ``stat_buf_drops``, ``stat_lv_losses``
     - ``stat_lines_long``, ``stat_lines_short``
   * - 79:64
     - ``stat_repeats[15:0]`` (final)
     - ``stat_bci_drops``
   * - 95:80
     - ``stat_repeats[31:16]`` (final)
     -
   * - 97:96
     - ``stat_repeat`` (final)
     -
   * - 161:98
     - ``stat_signatures`` (final)
     -

Frame signature (final revision)
--------------------------------

``rpt_frame_signature`` sits in ``rpt_rx_datapath`` behind the parser, on
``rx_clk``. Channel 0 is the local channel and channel 1 the forwarded one,
and every two-channel bus has channel 0 in its low bits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - ``rx_clk``, ``rx_rst_sync_n``, clock-gate test enable
   * - ``cfg_local_stream``, ``cfg_enable``, ``cfg_forward_stream``
     - in
     - 2, 2, 2
     - settings, taken only at start-of-frame headers
   * - ``tracked_valid``, ``header_valid``, ``header_fields``
     - in
     - 1, 1, 16
     - the tracker's word and its header
   * - ``word_valid``, ``word_data``
     - in
     - 1, 128
     - the parser's marked word
   * - ``a_open``, ``a_end``, ``crc_lane``
     - in
     - 1, 1, 2
     - the packet open at the start of the word, whether it ends there and its CRC lane
   * - ``b_start``, ``b_lane``
     - in
     - 1, 2
     - a packet starting in the word and its header lane
   * - ``crc_ok``, ``header_error``
     - in
     - 1, 1
     - CRC verdict of the ending packet, and the word's header error one cycle later
   * - ``repeat_flag``, ``repeat_count``, ``signature``
     - out
     - 2, 2x16, 2x32
     - ``REPEAT``, repeat counts and signatures, from flip-flops

The first synthesis of the final revision gave the unit 3,134 cells, of which
1,655 are XOR or XNOR gates and 363 are flip-flops. The wider rx status
capture and its ring copy add about 700 more.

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
