include = [
  "signoff/nipissing_rpt_final.limits.toml",
  "signoff/nipissing_rpt.modes.toml",     # func and shift at 115 MHz
  "signoff/nipissing_rpt.power.toml",    # the same grid and feed points as the base
  "signoff/nipissing_rpt.common.toml",
]
design = "$build_dir/final/src/design.json"   # made by 'make final-src': the base with eco/final/*.patch applied
patience = 4                        # 50,000 cells and twelve SRAMs on 3.9 mm2: every tool gets four times its time-out

[vars]
build_dir = "build"                 # -D build_dir=DIR for a build made with another BUILD

[files]
synth = "$build_dir/final/nipissing_rpt/1_synth.v"
odb = "$build_dir/final/nipissing_rpt/final.odb"
gds = "$build_dir/final/nipissing_rpt/final.gds"

# FROZEN OUTLINE
# The final revision's floorplan and pin stages copy the outline, pins and
# macro placement from the base's power-grid database, and its grid stage
# builds the same grid. scripts/compare_frozen.tcl proves the grid identical.
[frozen]
start = "$build_dir/nipissing_rpt/5_pdn.odb"
keep = ["pins", "pin_order", "outline"]

# BENCH WITH BOUND CHECKERS
[[extra_bench]]
top = "nipissing_rpt_tb"
files = ["$build_dir/final/src/tb/rpt_tb_pkg.sv", "$build_dir/final/src/tb/nipissing_rpt_tb.sv", "$build_dir/final/src/tb/rpt_domain_bind.sv"]
plusargs = ["+test=reset_cross"]
timescale = "1ns/1ps"

# RECOVERY GOALS
# Power and area of release 1.0 less 10% and 5%, on the same workload and
# corner, and a setup margin at slow for the repeater and hold work ahead.
[[goal]]
figure = "power_mw"
max = 59.0

[[goal]]
figure = "cell_area_um2"
max = 967000

[[goal]]
figure = "setup_slack_ns"
min = 0.10
