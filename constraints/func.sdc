source constraints/periods.sdc

# CLOCKS
create_clock -name rx_clk -period $rpt_period [get_ports rx_clk]
create_clock -name tx_clk -period $rpt_period [get_ports tx_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional operation: shift and the reset bypass are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
source constraints/crossings.sdc

# RESET SYNCHRONIZER INPUTS
# The resets assert asynchronously and are released through two-stage
# synchronizers in their own domains. Each raw reset is bounded to one period
# of the clock that releases it, and its removal is not checked. The layout
# flow's constraints (flow.sdc) set flow_times_reset_removal to keep the
# removal check, which shift mode makes.
set rx_reset_sync [get_pins {u_rx_reset.stage*_reg/RESET_B}]
# rx_rst_n into the rx reset synchronizer
set_max_delay $rpt_period -ignore_clock_latency -from [get_ports rx_rst_n] -to $rx_reset_sync
if {![info exists flow_times_reset_removal]} {
  # rx_rst_n release is resolved by the synchronizer
  set_false_path -hold -from [get_ports rx_rst_n] -to $rx_reset_sync
}
set tx_reset_sync [get_pins {u_tx_reset.stage*_reg/RESET_B}]
# tx_rst_n into the tx reset synchronizer
set_max_delay $rpt_period -ignore_clock_latency -from [get_ports tx_rst_n] -to $tx_reset_sync
if {![info exists flow_times_reset_removal]} {
  # tx_rst_n release is resolved by the synchronizer
  set_false_path -hold -from [get_ports tx_rst_n] -to $tx_reset_sync
}
set ring_reset_sync [get_pins {u_ring_reset.stage*_reg/RESET_B}]
# ring_rst_n into the ring reset
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
if {![info exists flow_times_reset_removal]} {
  # ring_rst_n release is resolved by the synchronizer
  set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync
}
