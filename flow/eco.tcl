# POST-ROUTE ECO
# A session of its own on the routed database. It extracts the routed wires,
# repairs on them, routes the repair's nets globally, and then routes every
# signal net again in detail from the global routes.
#
# The extraction drops the router's minimum-area patches from the wires it
# reads, so every net that keeps its wires through the ECO would lose them
# (route-04 ran the ECO inside the router's session: 9,531 minimum-area
# markers in signoff-02, none in 10_route.odb). In a new session the router
# also reads routed wires back and misreads a path whose point carries a wire
# extension as a diagonal (DRT-1010 at SRAM pins and ports, route-01). With
# no wire left to read, neither can happen: the ECO's detailed route is a
# whole route from the global routes, about as long as the route stage's.
set corners {slow typ fast}
source flow/setup.tcl
source flow/incremental_route.tcl
source $rc_script
set ::clock_tree_built 1
set block [ord::get_db_block]
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $synth_dont_use

# ECO SETTINGS
# The repair keeps a margin on slew and capacitance for the ECO's own route,
# which moves the repaired nets, and for sign-off's extraction: at 10%
# (config.tcl) signoff-02 still found SRAM write data at 0.679 ns against
# 0.595 ns. Its slew repair also put an sg13g2_buf_1 on a long wire, which
# after the route drove 322 fF with 2.0 ns of slew (setup -0.685 ns), so the
# ECO adds none.
set eco_slew_margin 20
set eco_cap_margin 20
set_dont_use sg13g2_buf_1
# Hold is repaired to 0.1 ns here: the whole detailed route after the repair
# moves the repaired wires, and took SRAM write data at the fast corner from
# the flow's 0.05 ns to 0.017 ns (route-05, signoff-03).
set eco_hold_margin 0.1
set fanout_buffer sg13g2_buf_2
source flow/clock_groups.tcl

source flow/parasitics.tcl
extract_corners eco_before
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Every cell's master and place before the ECO, to find the nets that it touches.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# SRAM TIES
# A tie on an SRAM input that the macro declares a clock (the BIST clocks)
# was left out of the placement stage's pin cells and legalized 338 um from
# its pin, where its Metal3 run broke the antenna ratio and no diode helped
# (route-03). Such a tie is moved into the row beside its pin, and its net is
# routed again with the repair's.
set core [$block getCoreArea]
set row_dbu [ord::microns_to_dbu $row_height]
set halo_dbu [ord::microns_to_dbu $macro_halo]
set tie_distance [ord::microns_to_dbu 20.0]
set moved_ties {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set row_y [expr {[$core yMin] + int(ceil(([$box yMax] + $halo_dbu - [$core yMin]) / double($row_dbu))) * $row_dbu}]
  } else {
    set row_y [expr {[$core yMin] + int(floor(([$box yMin] - $halo_dbu - [$core yMin]) / double($row_dbu))) * $row_dbu - $row_dbu}]
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach other [$net getITerms] {
      set tie [$other getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
      lassign [$tie getLocation] x y
      if {abs($x - $pin_x) + abs($y - $row_y) <= $tie_distance} continue
      $tie setLocation [expr {$pin_x - [[$tie getMaster] getWidth] / 2}] $row_y
      $tie setOrient [expr {(($row_y - [$core yMin]) / $row_dbu) % 2 ? "MX" : "R0"}]
      $tie setPlacementStatus PLACED
      lappend moved_ties [$tie getName]
    }
  }
}
puts "SRAM ties moved beside their pins: [llength $moved_ties]"

# REPAIR
# Slew and capacitance first, then setup and hold, on the extracted wires.
# Cells that the repair adds, resizes or moves have their nets routed again
# from a new global route of those nets.
set_routing_layers -signal $min_route_layer-TopMetal1
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment TopMetal1 1.0
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# FANOUT
# The setup repair of the clock-tree and global-route stages removes
# buffers, and in route-05 it merged three scan-enable nets to 14 and 15
# flops, over the kit's fanout limit of 8. repair_design leaves them (it
# reports them and adds nothing), so any output whose loads, antenna diodes
# aside, exceed the limit has them split by location under new buffers.
set fanout_limit 8
set fanout_master [[ord::get_db] findMaster $fanout_buffer]
set split_nets 0
foreach driver [$block getInsts] {
  foreach output [$driver getITerms] {
    if {![$output isOutputSignal]} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $diode_cell} continue
      lassign [$inst getLocation] x y
      lappend loads [list $iterm [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    }
    if {[llength $loads] + [llength [$net getBTerms]] <= $fanout_limit} continue
    set part 0
    foreach group [split_by_count $loads $fanout_limit] {
      set buffer [odb::dbInst_create $block $fanout_master "[$driver getName]_split$part"]
      set part_net [odb::dbNet_create $block "[$net getName]_split$part"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $part_net
      move_loads $group $part_net
      place_at_centroid $buffer $group
      incr part
    }
    incr split_nets
  }
}
puts "ECO: nets split for fanout: $split_nets"
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_connect
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [dict size $touched] nets with new global routes"
end_incremental_route 1

# DETAILED ROUTE OF EVERY SIGNAL NET
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: wires of $destroyed nets removed before the detailed route"
set_routing_layers -signal $min_route_layer-$max_route_layer
set route_args [list -output_drc $out/reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < $antenna_route_rounds} {
  repair_antennas $diode_cell
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $out/reports/eco_antennas.rpt
global_connect

# The database is written before the extraction, which drops the router's
# minimum-area patches from the wires (signoff help, layout). route-04 wrote
# it after, and lost 9,531 patches (signoff-02).
write_db $out/10_eco.odb

# CHECKS
extract_corners eco_after
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
