# FINAL REVISION, 125 MHZ GRADE
# The final revision's layout, the same files as nipissing_rpt_final.toml,
# signed off with rx_clk and tx_clk at 8.000 ns. The same bench,
# equivalence, layout and IR checks run; only the periods differ.
include = [
  "signoff/nipissing_rpt_final_125.limits.toml",   # the final revision's limits at 125 MHz
  "signoff/nipissing_rpt.power.toml",    # the same grid and feed points as the base
  "signoff/nipissing_rpt.common.toml",
]
design = "$build_dir/final/src/design.json"   # made by 'make final-src': the base with eco/final/*.patch applied
patience = 4                        # 50,000 cells and twelve SRAMs on 3.9 mm2: every tool gets four times its time-out

# MODES AT 125 MHZ
# func.sdc and shift.sdc with rx_clk and tx_clk at 8.000 ns: rpt_period,
# set here, is read by constraints/periods.sdc.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { rpt_period = "8.000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { rpt_period = "8.000" }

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

# PORT CASES
# The short cases of the port-level bench (tests/ports), for coverage and
# mutants. Sign-off builds mutants of a flattened design, so the build has no
# PORTS_PROBE and false packets' lanes are found by their first matching run
# on the link. line_window and line_offset take one to two minutes each and
# run in make port-checks only.
[[extra_bench]]
top = "nipissing_rpt_ports_tb"
files = ["$build_dir/final/src/tb/rpt_tb_pkg.sv", "$build_dir/final/src/tests/ports/nipissing_rpt_ports_tb.sv"]
plusargs = ["+case=shared_buffer_limit", "+case=shared_buffer", "+case=route_share", "+case=route_order",
            "+case=route_order_far", "+case=route_order_buffer1", "+case=route_order_reset",
            "+case=route_order_sweep", "+case=own_buffer", "+case=reject_list", "+case=reject_damaged",
            "+case=reject_back_to_back", "+case=reject_back_to_back3", "+case=reject_alternate",
            "+case=reject_alternate_short", "+case=reject_rules", "+case=reject_lane0", "+case=reject_reset",
            "+case=reject_lane3_lock", "+case=reject_lane3_scan", "+case=reject_two_streams",
            "+case=reject_scan_damaged", "+case=reject_scan_damaged2", "+case=reject_scan_streams",
            "+case=reject_flat_lane0", "+case=line_drop_hold",
            "+case=settings_at_line", "+case=settings_tx_stopped", "+case=merge_ready", "+case=wait_count",
            "+case=video_count_long", "+case=video_count_buffer1"]
timescale = "1ns/1fs"

# POWER WORKLOAD
# The bench's rx_clk, the clock with the most registers, at the bin's period.
# The bench keeps tx_clk at 8.6937 ns whatever the plusarg, so the upstream
# outruns tx and this run loses packets (tb/pending).
[power]
workload = "test=workload +period_ns=8.0"

# GOAL OF THE GRADE
# Setup slack at slow of at least +0.05 ns at 125 MHz. The power and area
# goals stay with the 115 MHz configuration (nipissing_rpt_final.toml),
# whose layout this is.
[[goal]]
figure = "setup_slack_ns"
min = 0.05
