# PERIODS
# rx_clk and tx_clk share one period, rpt_period: 8.695 ns (115 MHz) unless
# the reader has set it before this file, as the 125 MHz grade's
# func_125.sdc (8.000 ns) and the layout flow (flow/setup.tcl, from
# RPT_PERIOD) do. func.sdc and crossings.sdc bound each raw reset and each
# crossing into rx_clk or tx_clk to rpt_period, and each one into ring_clk
# to ring_period.
#
# Absolute, whatever the grade: ring_clk's 40 ns and the scan shift clocks'
# 40 ns (shift.sdc), the port budgets (ports.sdc: the PHYs' and the panel
# blocks' own delays), the clock uncertainties, the derates, and the
# electrical limits.
if {![info exists rpt_period]} {
  set rpt_period 8.695
}
set ring_period 40.0
