# LIMITS OF THE 125 MHZ GRADE
# The final revision's limits (nipissing_rpt_final.limits.toml, which are
# nipissing_rpt.limits.toml) with rx_clk and tx_clk at 8.000 ns, 125 MHz:
# the specification's section "Speed grade: 125 MHz". Nothing else differs.
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # twice the planned 30,000 cells of the base revision

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 8.0                # 125 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 8.0                # 125 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 0.26]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz shift on every clock pin
uncertainty_ns = [0.05, 0.26]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "fwd_*"                 # forward link input, rx_clk, west edge
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "bco_*"                 # back-channel out, rx_clk, west edge
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "ds_*"                  # downstream output, tx_clk, east edge
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "bci_*"                 # back-channel in, tx_clk, east edge
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "lv_*"                  # local video out, rx_clk, north edge
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "lc_*"                  # local control in, rx_clk, north edge
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = "ring_in*"              # register ring input, ring_clk, north edge
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out*"             # register ring output, ring_clk, north edge
modes = ["func"]
output_ns = [0.0, 18.0]

# THROUGHPUT, one 128-bit word per cycle on each side
[[goal]]
figure = "bench_rx_gbps"
min = 14.7

[[goal]]
figure = "bench_tx_gbps"
min = 14.7

# OUTLINE, sized at RTL freeze: 49% utilization for the base revision
# (die 2404.32 x 1602.72 um); the final revision keeps it
[[goal]]
figure = "die_area_um2"
min = 3853000
max = 3854000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
