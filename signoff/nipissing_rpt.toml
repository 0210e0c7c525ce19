include = [
  "signoff/nipissing_rpt.limits.toml",
  "signoff/nipissing_rpt.modes.toml",     # func and shift at 115 MHz
  "signoff/nipissing_rpt.power.toml",
  "signoff/nipissing_rpt.common.toml",   # macros, ports, scan and crossings of both revisions
]
design = "design.json"
patience = 4                   # 50,000 cells and twelve SRAMs on 3.9 mm2: every tool gets four times its time-out

[files]
synth = "build/nipissing_rpt/1_synth.v"
odb = "build/nipissing_rpt/final.odb"
gds = "build/nipissing_rpt/final.gds"

# BENCH WITH BOUND CHECKERS
# The cross-domain reset cases again, with clock domain checkers bound inside
# the design. The design's own bench stays on the ports, so that it also runs
# on the netlists.
[[extra_bench]]
top = "nipissing_rpt_tb"
files = ["tb/rpt_tb_pkg.sv", "tb/nipissing_rpt_tb.sv", "tb/rpt_domain_bind.sv"]
plusargs = ["+test=reset_cross"]
timescale = "1ns/1ps"

# RECOVERY GOALS
# Power and area of release 1.0 less 10% and 5%, on the same workload and
# corner, and a setup margin at slow for the repeater and hold work ahead.
[[goal]]
figure = "power_mw"
max = 57.5

[[goal]]
figure = "cell_area_um2"
max = 884000

[[goal]]
figure = "setup_slack_ns"
min = 0.10
