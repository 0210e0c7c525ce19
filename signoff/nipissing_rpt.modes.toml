# MODES AT 115 MHZ
# rx_clk and tx_clk at 8.695 ns (constraints/periods.sdc's default). The
# 125 MHz grade's configuration (nipissing_rpt_final_125.toml) has its own.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
