set corners {slow fast}
source flow/setup.tcl
source $rc_script
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $synth_dont_use
set block [ord::get_db_block]

# PARASITICS
# The kit's extraction rules are nominal only. Each corner gets its own copy,
# with the capacitance spread that sign-off applies (1.12 slow, 0.88 fast).
kit_via_resistance
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $out/eco_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
# Cells that the repair adds or moves lose the wires of their nets, which the
# incremental global route and the detailed router then route again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
set_routing_layers -signal $min_route_layer-TopMetal1
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment TopMetal1 1.0
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_iterations $congestion_iterations

# DETAILED ROUTE
set_routing_layers -signal $min_route_layer-$max_route_layer
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1

# ANTENNAS
# The detailed routes can break antenna rules that the global routes kept,
# so diodes are added and the router runs again, up to three times.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $diode_cell -ratio_margin 10
  global_connect
  detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $out/reports/eco_antennas.rpt

# TIMING
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
foreach {corner factor} {slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $out/eco_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_$corner.spef
}
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/reports/eco_hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $out/reports/eco_setup.rpt
write_db $out/10_eco.odb
