set corners {slow typ fast}
source flow/setup.tcl
source $rc_script
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $synth_dont_use

# ROUTING LAYERS
# Signals route on Metal2 to Metal5. FastRoute blocks the top layer of its
# range over a macro whose obstructions reach the layer below it, so with
# Metal5 on top it saw no Metal5 track over the SRAMs. The range therefore
# ends at TopMetal1, which is given no capacity, and Metal5 keeps its tracks.
set_routing_layers -signal $min_route_layer-TopMetal1
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment TopMetal1 1.0

# CLOCK NET RULES
# The tree puts its upper nets under non-default rules. With overflow left
# after the iterations, FastRoute drops the rule of one such net and starts
# again, about 25 s a net, so the rules are removed before the route.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# TRIAL
# A trial (GRT_ITERATIONS set) keeps its overflow and stops after the reports.
if {[info exists ::env(GRT_ITERATIONS)]} {
  global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -verbose \
    -congestion_report_file $out/reports/grt_trial_congestion.rpt
  source scripts/congestion_summary.tcl
  estimate_parasitics -global_routing
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  exit
}

# REPAIR ON ROUTED WIRES
# The routed clock branches to the SRAMs come out later than the placement
# estimate, and an SRAM input wants 1.07 ns of hold at the slow corner, so
# hold is repaired again on a first route's parasitics, setup with it. The
# router's incremental mode stops on the first congested net (GRT-0232), so
# the repaired design is routed again in full.
# GRT_REPAIR_ITERATIONS, when set, gives this first route that many
# congestion iterations. The final revision's first route kept 39 units of
# overflow after 10 (final-20), and the route after the repair removed them
# by detours of up to 1 mm that the repair had not seen, on nets from the tx
# CRC to the ds_data flops.
set repair_route_iterations 10
if {[info exists ::env(GRT_REPAIR_ITERATIONS)] && $::env(GRT_REPAIR_ITERATIONS) ne ""} {
  set repair_route_iterations $::env(GRT_REPAIR_ITERATIONS)
}
global_route -congestion_iterations $repair_route_iterations -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The extracted wires of the first routed pass (signoff-01) loaded long nets
# up to half as much again as this estimate and cost setup 0.25 ns, so the
# repair here keeps margins for slew, capacitance and setup. A hold margin of
# 0.15 ns put 900 buffers at the SRAM write inputs and overflowed the route
# (route-02), so hold keeps the flow's margin.
set route_setup_margin 0.3
repair_design -slew_margin 20 -cap_margin 40
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# GLOBAL ROUTE
# Any unit of overflow stops the stage: the detailed router refuses a route
# that has one (DRT-0352), as the ECO of route-12 showed at three units on
# SRAM edges. Every run so far ended this stage at 0.
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $out/reports/grt_congestion.rpt
source scripts/congestion_summary.tcl
if {$total > 0} {
  error "global route left $total units of overflow; the detailed router takes none"
}

# ANTENNAS
# The detailed route of the first pass made Metal4 runs up to 55% over the
# ratio where the global route had none, so the repair keeps 40% in hand.
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin 40
check_antennas -report_file $out/reports/grt_antennas.rpt
global_connect

# TIMING
estimate_parasitics -global_routing
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/reports/grt_hold.rpt
report_design_area
write_db $out/9_grt.odb
