source constraints/func.sdc

# lc_valid loses its input delay
unset_input_delay -clock rx_clk [get_ports lc_valid]
