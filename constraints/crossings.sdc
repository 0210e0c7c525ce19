# CROSSINGS
# Every crossing below is bounded to one period of the receiving clock
# (rpt_period for rx_clk and tx_clk, ring_period for ring_clk, both set in
# func.sdc), with its clock latencies left out, and is not checked for hold.
# The receiving
# end is a two-stage synchronizer, or a register that is loaded only after a
# synchronized flag has said that the data is stable.

# LINE BUFFERS: COMMIT COUNTS, RX TO TX
set commit_sync [get_pins {u_tx.g_reader*.u_reader.u_commit_sync.stage1*/D u_tx.g_reader*.u_reader.u_video_sync.stage1*/D}]
# Gray counts of committed packets and video packets, one bit per commit
set_max_delay $rpt_period -ignore_clock_latency -from [get_clocks rx_clk] -to $commit_sync
# Gray counts, hold meaningless across the boundary
set_false_path -hold -from [get_clocks rx_clk] -to $commit_sync

# LINE BUFFERS: DROP LEVELS, RX TO TX
set drop_sync [get_pins {u_tx.u_timing.u_drop_sync.stage1*/D}]
# One level per buffer that turns over at each dropped packet
set_max_delay $rpt_period -ignore_clock_latency -from [get_clocks rx_clk] -to $drop_sync
# Levels, hold meaningless across the boundary
set_false_path -hold -from [get_clocks rx_clk] -to $drop_sync

# LINE BUFFERS: READ POINTERS, TX TO RX
set read_sync [get_pins {u_rx.g_writer*.u_writer.u_read_sync.stage1*/D}]
# Gray read pointers, one bit per row read
set_max_delay $rpt_period -ignore_clock_latency -from [get_clocks tx_clk] -to $read_sync
# Gray read pointers, hold meaningless across the boundary
set_false_path -hold -from [get_clocks tx_clk] -to $read_sync

# LINE BUFFERS AND BACK-CHANNEL FIFO: RESET HANDSHAKE
# Each side sees the other side's down flag, and its own flag returned, as levels.
set link_rx [get_pins {u_link_reset.u_rx_sees_tx.stage1*/D u_link_reset.u_rx_ack.stage1*/D}]
# Down flag of tx and its acknowledge of rx's flag, seen in rx
set_max_delay $rpt_period -ignore_clock_latency -from [get_clocks tx_clk] -to $link_rx
# Handshake levels held until answered, no hold requirement
set_false_path -hold -from [get_clocks tx_clk] -to $link_rx
set link_tx [get_pins {u_link_reset.u_tx_sees_rx.stage1*/D u_link_reset.u_tx_ack.stage1*/D}]
# Down flag of rx and its acknowledge of tx's flag, seen in tx
set_max_delay $rpt_period -ignore_clock_latency -from [get_clocks rx_clk] -to $link_tx
# Handshake levels held until answered, no hold requirement
set_false_path -hold -from [get_clocks rx_clk] -to $link_tx

# BACK-CHANNEL FIFO: POINTERS
set fifo_write_sync [get_pins {u_backchannel.u_fifo.u_wr_gray_sync.stage1*/D}]
# Gray write pointer, tx to rx
set_max_delay $rpt_period -ignore_clock_latency -from [get_clocks tx_clk] -to $fifo_write_sync
# Gray write pointer, hold meaningless across the boundary
set_false_path -hold -from [get_clocks tx_clk] -to $fifo_write_sync
set fifo_read_sync [get_pins {u_backchannel.u_fifo.u_rd_gray_sync.stage1*/D}]
# Gray read pointer, rx to tx
set_max_delay $rpt_period -ignore_clock_latency -from [get_clocks rx_clk] -to $fifo_read_sync
# Gray read pointer, hold meaningless across the boundary
set_false_path -hold -from [get_clocks rx_clk] -to $fifo_read_sync

# BACK-CHANNEL FIFO: DATA
# The output stage reads an entry only after its write pointer step has
# passed the synchronizer, so the entry has been stable for two rx cycles.
set fifo_data [get_pins {bco_data*_reg/D}]
# FIFO entries written on tx and read on rx once the pointer says so
set_max_delay $rpt_period -ignore_clock_latency -from [get_clocks tx_clk] -to $fifo_data
# FIFO entries are held while read, no hold requirement
set_false_path -hold -from [get_clocks tx_clk] -to $fifo_data

# SETTINGS: REQUEST AND HELD BUS, RING TO RX AND TX
set request_sync [get_pins {u_rx_cfg.u_req_sync.stage1*/D u_tx_cfg.u_req_sync.stage1*/D}]
# Four-phase request level from the ring
set_max_delay $rpt_period -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
# Request level, hold meaningless across the boundary
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync
set settings [get_pins {rx_settings*_reg/D tx_settings*_reg/D}]
# Held settings bus, loaded on the synchronized request
set_max_delay $rpt_period -ignore_clock_latency -from [get_clocks ring_clk] -to $settings
# Held settings bus, stable while loaded
set_false_path -hold -from [get_clocks ring_clk] -to $settings

# SETTINGS: ACKNOWLEDGES, RESET STATES AND LOADED LEVELS, RX AND TX TO RING
# u_*sync takes u_sync and, from release 1.2 on, u_loaded_sync.
set ring_sync [get_pins {u_ring.u_cfg_source.u_*sync.stage1*/D}]
# Acknowledge, synchronized reset and loaded level of rx, levels into the ring
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks rx_clk] -to $ring_sync
# Levels into the ring, no hold requirement
set_false_path -hold -from [get_clocks rx_clk] -to $ring_sync
# Acknowledge, synchronized reset and loaded level of tx, levels into the ring
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks tx_clk] -to $ring_sync
# Levels into the ring, no hold requirement
set_false_path -hold -from [get_clocks tx_clk] -to $ring_sync

# STATUS: TOGGLES AND HELD DATA, RX AND TX TO RING
set toggle_rx [get_pins {u_ring.u_status_rx.u_toggle_sync.stage1*/D}]
# Status capture toggle of rx
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks rx_clk] -to $toggle_rx
# Toggle level, no hold requirement
set_false_path -hold -from [get_clocks rx_clk] -to $toggle_rx
set status_rx [get_pins {u_ring.status_rx*_reg/D}]
# Held rx status, copied after the synchronized toggle
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks rx_clk] -to $status_rx
# Held rx status, stable while copied
set_false_path -hold -from [get_clocks rx_clk] -to $status_rx
set toggle_tx [get_pins {u_ring.u_status_tx.u_toggle_sync.stage1*/D}]
# Status capture toggle of tx
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks tx_clk] -to $toggle_tx
# Toggle level, no hold requirement
set_false_path -hold -from [get_clocks tx_clk] -to $toggle_tx
set status_tx [get_pins {u_ring.status_tx*_reg/D}]
# Held tx status, copied after the synchronized toggle
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks tx_clk] -to $status_tx
# Held tx status, stable while copied
set_false_path -hold -from [get_clocks tx_clk] -to $status_tx

# STATUS: ACKNOWLEDGES, RING TO RX AND TX
set status_ack [get_pins {u_rx_status.u_ack_sync.stage1*/D u_tx_status.u_ack_sync.stage1*/D}]
# Status acknowledge level from the ring
set_max_delay $rpt_period -ignore_clock_latency -from [get_clocks ring_clk] -to $status_ack
# Acknowledge level, no hold requirement
set_false_path -hold -from [get_clocks ring_clk] -to $status_ack
