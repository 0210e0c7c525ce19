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
