# FINAL REVISION AGAINST THE MENDS' EXPECTATIONS
# The final revision's RTL and bench (eco/final/*.patch) with the reject
# list model updated, as for nipissing_rpt_mends.toml, made by 'make
# final-mends-bench'. Only design, bench, coverage and mutants run here.

include = [
  "signoff/nipissing_rpt_final.limits.toml",
  "signoff/nipissing_rpt.modes.toml",
  "signoff/nipissing_rpt.power.toml",
  "signoff/nipissing_rpt.common.toml",
]
design = "$build_dir/final/mends/design.json"   # made by 'make final-mends-bench'
patience = 4

[vars]
build_dir = "build"

[files]
synth = "$build_dir/final/nipissing_rpt/1_synth.v"
odb = "$build_dir/final/nipissing_rpt/final.odb"
gds = "$build_dir/final/nipissing_rpt/final.gds"

# BENCH WITH BOUND CHECKERS
[[extra_bench]]
top = "nipissing_rpt_tb"
files = ["$build_dir/final/mends/tb/rpt_tb_pkg.sv", "$build_dir/final/mends/tb/nipissing_rpt_tb.sv", "$build_dir/final/mends/tb/rpt_domain_bind.sv"]
plusargs = ["+test=reset_cross"]
timescale = "1ns/1ps"

# PORT CASES
# Built without PORTS_PROBE, since sign-off builds mutants of a flattened
# design, so false packets' lanes are found by their first matching run on
# the link (tests/ports).
[[extra_bench]]
top = "nipissing_rpt_ports_tb"
files = ["$build_dir/final/src/tb/rpt_tb_pkg.sv", "$build_dir/final/src/tests/ports/nipissing_rpt_ports_tb.sv"]
plusargs = ["+case=shared_buffer_limit", "+case=shared_buffer", "+case=route_share", "+case=route_order",
            "+case=route_order_far", "+case=route_order_buffer1", "+case=route_order_reset", "+case=route_order_sweep", "+case=own_buffer",
            "+case=reject_list", "+case=reject_damaged", "+case=reject_alternate", "+case=reject_alternate_short",
            "+case=reject_rules", "+case=reject_lane0", "+case=reject_reset", "+case=reject_lane3_lock", "+case=line_drop_hold",
            "+case=settings_at_line", "+case=settings_tx_stopped", "+case=merge_ready", "+case=wait_count",
            "+case=video_count_long", "+case=video_count_buffer1"]
timescale = "1ns/1fs"
