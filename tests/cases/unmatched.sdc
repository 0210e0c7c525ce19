source constraints/func.sdc

# A synchronizer that the design does not have
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_pins {u_rx.u_missing_sync.stage1*/D}]
