# CLOCKS
# Scan shift runs every clock pin at 25 MHz from the tester.
create_clock -name rx_clk -period 40.0 [get_ports rx_clk]
create_clock -name tx_clk -period 40.0 [get_ports tx_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift with the reset synchronizers bypassed, so every flop's clear comes
# straight from its reset port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
source constraints/periods.sdc
source constraints/crossings.sdc

# RESETS
# The tester holds the resets inactive through shift and drives them like a
# scan input of their own domain.
set_input_delay {*}$rx -min 0.0 [get_ports rx_rst_n]
set_input_delay {*}$rx -max 3.5 [get_ports rx_rst_n]
set_input_delay {*}$tx -min 0.0 [get_ports tx_rst_n]
set_input_delay {*}$tx -max 3.5 [get_ports tx_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]
set_input_delay {*}$ring -max 3.5 [get_ports ring_rst_n]
