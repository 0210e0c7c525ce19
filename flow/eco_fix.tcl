# LAST FIXES ON THE ROUTED DATABASE
# The ECO routes every signal net again after its repair, and that route
# moves the repaired wires: in signoff-03 two SRAM write-data pins came out
# at 0.6075 ns of slew against 0.5952 ns and one buffer at 313.5 fF against
# 300 fF, all under their limits on the ECO's own extraction before its
# route. This stage repairs what the ECO's route left, on the parasitics
# extracted from the database before it, and routes only the nets that it
# touches. make runs it twice: the repair estimates the nets that it
# changes without their wires, so the second round repairs what the first
# round's route left, on that route's extraction.
#
# FLOW_DB is the database that a round reads and FIX_IN the tag of its
# parasitics files (FIX_IN_slow.spef and so on); FIX_OUT names the database
# that the round writes, and its parasitics (FIX_OUT_after_*.spef).
#
# The parasitics are read from the files, not extracted here: extraction
# drops the router's minimum-area patches from every wire it reads
# (signoff-02), and here most wires are kept. Cells are free during the
# repair, so that it can resize a driver; route-06's first fix stage locked
# them first, and the repair could then only add buffers: it left two SRAM
# inputs driven by sg13g2_buf_1 over their slew limit. Every cell that the
# repair did not change is locked during legalization, so only new and
# resized cells move.
set corners {slow typ fast}
source flow/setup.tcl
source flow/incremental_route.tcl
source $rc_script
set ::clock_tree_built 1
set block [ord::get_db_block]
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $synth_dont_use
set_dont_use sg13g2_buf_1
set fix_in $::env(FIX_IN)
set fix_out $::env(FIX_OUT)
foreach corner $corners {
  read_spef -corner $corner $out/${fix_in}_$corner.spef
}
set fix_slew_margin 10
set fix_cap_margin 10
# The repair estimates the nets that it changes without their wires: in
# route-06 a pin swap read +0.040 ns and gave -0.027 ns once routed.
set fix_setup_margin 0.15
set fix_hold_margin 0.02

report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# INCREMENTAL GLOBAL ROUTE
# Every edit below comes after the router's incremental start, so that each
# net that an edit makes or changes is routed again. The direct fixes'
# buffers came before it in the a1 trial (final revision, first round): two
# of their new nets (fix1_direct_6 and _7) got no global route and so no
# wire, and the unrouted-net check below stopped the stage.
set_routing_layers -signal $min_route_layer-TopMetal1
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment TopMetal1 1.0
global_route -start_incremental

# SRAM CLOCK BRANCHES
# The SRAM clock branches are tapped from the tree at the clock tree stage,
# on the placement estimate, to arrive with the clock's earliest flop. Where
# no tap within reach was late enough, a branch came out early: in route-06
# the tx branch of channel mouth 1 was built to 1.609 ns against a 1.777 ns
# target, and on the extracted tree at slow its SRAM clock pins arrived at
# 1.598 ns, 0.716 ns before the latest tx flop, over the 0.7 ns skew limit
# (rx: 0.702 ns at mouth 1). Here, on the extracted wires, a branch whose
# earliest SRAM clock pin is more than balance_skew before the clock's
# latest flop at slow gets a weaker mouth buffer, one size at a time down to
# the last of balance_cells, so that its pins come later. The mouth keeps
# its nets, so the branch is timed on its extracted wires throughout; on
# route-06's ECO database one size down (sg13g2_buf_16 to sg13g2_buf_8)
# gave 66 to 71 ps. A buffer inserted ahead of the mouth instead made a new
# net that the incremental route left without a wire (the route-07 trial).
# The branch's SRAM inputs lose the same hold, which the repair below
# restores if it must; its read paths lose the same setup (over 1.3 ns in
# hand in route-06).
set balance_skew 0.65
set balance_cells {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
proc branch_sram_pins {mouth} {
  global sram_cell
  set pins {}
  set nets [list [[$mouth findITerm X] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $sram_cell} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $pins
}
proc pin_arrival {name} {
  return [get_property [get_pins [string map {[ \\[ ] \\]} $name]] arrival_max_rise]
}
proc latest_flop_arrival {clock} {
  global sram_cell
  set latest -1e9
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_cell} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}
foreach mouth [$block getInsts] {
  if {![regexp {^sram_clk_mouth\d+_(\S+)$} [$mouth getName] -> clock]} continue
  set pins [branch_sram_pins $mouth]
  if {[llength $pins] == 0} { error "SRAM branch [$mouth getName] reaches no SRAM clock pin" }
  set latest [latest_flop_arrival $clock]
  set start [tcl::mathfunc::min {*}[lmap pin $pins {pin_arrival $pin}]]
  set start_cell [[$mouth getMaster] getName]
  set earliest $start
  while {$latest - $earliest > $balance_skew} {
    set index [lsearch -exact $balance_cells [[$mouth getMaster] getName]]
    if {$index < 0 || $index == [llength $balance_cells] - 1} break
    replace_cell [$mouth getName] [lindex $balance_cells [expr {$index + 1}]]
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins {pin_arrival $pin}]]
  }
  puts [format "SRAM branch %-24s %2d SRAM pins  latest flop %.3f ns  earliest pin %.3f ns (skew %.3f ns, %s)  now %.3f ns (skew %.3f ns, %s)" \
    [$mouth getName] [llength $pins] $latest $start [expr {$latest - $start}] $start_cell \
    $earliest [expr {$latest - $earliest}] [[$mouth getMaster] getName]]
}

# CLOCK LEAVES
# With the leaves of flops on sg13g2_buf_4 (79ace40), route-12's rx_clk came
# out at slow with 0.713 ns of skew over its flops and SRAM pins, against the
# 0.7 ns target (own clock report): the decoder's flops at 2.169 ns, a
# writer stage's at 2.882 ns behind an sg13g2_buf_4 leaf. Here, on the
# extracted wires, while a clock's skew exceeds leaf_skew, the leaf buffer
# that drives its latest sink is sized up one step (sg13g2_buf_4 to _8 to
# _16). A step is kept only if that sink comes earlier; the loop ends at a
# sink whose driver is not such a leaf or cannot grow, or after leaf_steps.
# Sinks and arrivals are the clock report's: every clock pin of a flop or an
# SRAM that the clock reaches, latest rising arrival (the slow corner's).
set leaf_skew [expr {$clock_skew_limit - 0.03}]
set leaf_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_steps 40
proc clock_sink_arrivals {name} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $name]] {
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $name] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    lappend sinks [list $arrival $pin]
  }
  if {[llength $sinks] == 0} { error "clock leaves: $name reaches no sink" }
  return [lsort -real -index 0 $sinks]
}
proc sink_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [clock_sink_arrivals $name]
  set start_skew [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
  set steps 0
  set skew $start_skew
  while {$skew > $leaf_skew && $steps < $leaf_steps} {
    lassign [lindex $sinks end] latest pin
    set leaf [sink_driver $pin]
    if {$leaf eq "NULL"} break
    set cell [[$leaf getMaster] getName]
    set index [lsearch -exact $leaf_cells $cell]
    if {$index < 0 || $index == [llength $leaf_cells] - 1} {
      puts [format "clock leaves: %s latest sink %s (%.3f ns) behind %s (%s), which does not grow" \
        $name [get_full_name $pin] $latest [$leaf getName] $cell]
      break
    }
    set bigger [lindex $leaf_cells [expr {$index + 1}]]
    replace_cell [$leaf getName] $bigger
    set now [get_property $pin arrival_max_rise]
    if {$now >= $latest} {
      replace_cell [$leaf getName] $cell
      puts [format "clock leaves: %s %s to %s brought %s no earlier (%.3f ns), undone" \
        $name [$leaf getName] $bigger [get_full_name $pin] $now]
      break
    }
    incr steps
    puts [format "clock leaves: %s %s %s -> %s, latest sink %.3f -> %.3f ns" $name [$leaf getName] $cell $bigger $latest $now]
    set sinks [clock_sink_arrivals $name]
    set skew [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
  }
  puts [format "clock leaves: %-8s skew %.3f ns, now %.3f ns after %d steps (target %.3f ns)" $name $start_skew $skew $steps $leaf_skew]
}

# DIRECT FIXES
# The repair below estimates every net that it changes without its wire
# (EST-0027), so a resized driver or a new buffer reads far better than it
# routes: in route-06 a pin swap read +0.040 ns and routed at -0.027 ns, and
# SRAM inputs driven by sg13g2_buf_1 over 216 um of wire stayed over their
# slew limit through two rounds. These fixes are decided on the extracted
# wires alone, before the repair:
# - a buffer that drives a pin over its slew or capacitance limit is
#   replaced by the next stronger one (sg13g2_buf_4 at least); any other
#   driver gets an sg13g2_buf_8 beside it, which takes all its loads;
# - on each path at slow within fix_setup_margin of its limit, a driver
#   that is not a buffer and sees over direct_slew of slew gets an
#   sg13g2_buf_4 beside it.
set direct_slew 0.8
proc pin_by_name {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  if {$pin eq ""} { error "direct fix: no pin $name" }
  return [sta::sta_to_db_pin $pin]
}
proc stronger_buffer {master} {
  if {![regexp {^sg13g2_buf_(\d+)$} $master -> size]} { return "" }
  foreach next {4 8 16} {
    if {$next > $size} { return sg13g2_buf_$next }
  }
  return ""
}
set direct_count 0
proc net_driver {iterm} {
  if {[$iterm isOutputSignal]} { return $iterm }
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return $other }
  }
  return ""
}
proc buffer_output {driver cell} {
  global direct_count
  set inst [$driver getInst]
  set net [$driver getNet]
  lassign [$inst getLocation] x y
  set name "[string map {10_ {}} $::fix_out]_direct_[incr direct_count]"
  insert_buffer -buffer_cell $cell -net [get_nets -quiet [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
  puts "direct fix: $cell $name after [$inst getName]/[[$driver getMTerm] getName]"
}

utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set text [utl::teeStringEnd]
set drivers [dict create]
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
    set driver [net_driver [pin_by_name $name]]
    if {$driver ne ""} { dict set drivers $driver 1 }
  }
}
# SRAM input guard. A fix round routes the nets that it touches again, and
# that route can move a neighbour's wire: in route-15 the second round's
# route of u_lb1_ram2 A_DIN[20] took A_DIN[21], driven by an sg13g2_buf_1,
# from under its limit to 0.689 ns against 0.5952 ns at slow, which only
# sign-off saw. So each round also takes the driver of every SRAM input
# whose slew at slow exceeds sram_slew_guard of the SRAM's smallest slew
# limit (its slow Liberty's smallest max_transition), before it can break
# the limit (19 pins over 0.45 ns on route-15's database, 7 over 0.506).
set sram_slew_guard 0.8
set sram_limit ""
set lib_file [open [lindex $slow_libs 1]]
foreach {- value} [regexp -all -inline {max_transition\s*:\s*"?([\d.]+)"?\s*;} [read $lib_file]] {
  if {$sram_limit eq "" || $value < $sram_limit} { set sram_limit $value }
}
close $lib_file
if {$sram_limit eq ""} { error "SRAM input guard: no max_transition in [lindex $slow_libs 1]" }
set guard_slew [expr {$sram_slew_guard * $sram_limit}]
set guarded 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_cell"]] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $guard_slew} continue
  set driver [net_driver [sta::sta_to_db_pin $pin]]
  if {$driver eq ""} continue
  set master [[[$driver getInst] getMaster] getName]
  if {[string match sg13g2_buf_* $master] && [stronger_buffer $master] eq ""} continue
  incr guarded
  dict set drivers $driver 1
  puts [format "SRAM input guard: %s at %.3f ns (guard %.3f ns)" [get_full_name $pin] $slew $guard_slew]
}
puts "SRAM input guard: $guarded SRAM inputs over [format %.3f $guard_slew] ns"
foreach driver [dict keys $drivers] {
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set stronger [stronger_buffer $master]
  if {$stronger ne ""} {
    replace_cell [$inst getName] $stronger
    puts "direct fix: [$inst getName] $master -> $stronger"
  } else {
    buffer_output $driver sg13g2_buf_8
  }
}

utl::teeStringBegin
report_checks -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
  -slack_max $fix_setup_margin -fields {slew cap fanout} -format full -digits 3
set text [utl::teeStringEnd]
set slow_drivers [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s+\d+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line -> slew name master]} {
    if {$slew <= $direct_slew || [string match sg13g2_buf_* $master]} continue
    dict set slow_drivers $name 1
  }
}
foreach name [dict keys $slow_drivers] {
  set driver [pin_by_name $name]
  if {[$driver isOutputSignal]} { buffer_output $driver sg13g2_buf_4 }
}
puts "direct fix: [dict size $drivers] slew or capacitance drivers, [dict size $slow_drivers] slow drivers"

# REPAIR
# Only what misses its limit or comes near it: slew and capacitance with
# 10% in hand, setup and hold with the margins above.
repair_design -slew_margin $fix_slew_margin -cap_margin $fix_cap_margin
repair_timing -setup -setup_margin $fix_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $fix_hold_margin

# SRAM INPUT DIODES
# The placement stage gives each SRAM input that logic drives a diode beside
# its pin, on the net of that time. A buffer that a later repair puts ahead
# of the pin drives a new net without one: in route-08 and final-04 such
# nets (A_DIN and A_ADDR inputs driven by the global-route stage's and the
# ECO's wire buffers over 200 to 260 um) gave the SRAM gates behind them
# cumulative antenna ratios of 205.5 and 261.0 by the kit's deck with a
# diode counted only where the layers so far join it. check_antennas cannot
# see them, since the SRAM abstract has no gate area. Each such net gets a
# diode in the row beside its pin, as at placement, legalized below with the
# repair's cells and routed with their nets.
#
# Such a net is routed again, and where an sg13g2_buf_1 drives it the new
# route can break the SRAM's slew limit: in a first round on route-15's ECO
# database, with the guard above, u_lb0_ram0 A_DIN[13] went from under
# 0.476 ns to 0.630 ns. Its driver is sized up to sg13g2_buf_4 with the
# diode.
set weak_drivers {sg13g2_buf_1 sg13g2_buf_2}
set weak_sized 0
set diode_master [[ord::get_db] findMaster $diode_cell]
set core [$block getCoreArea]
set row_dbu [ord::microns_to_dbu $row_height]
set halo_dbu [ord::microns_to_dbu $macro_halo]
set sram_diodes 0
set new_diodes {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set first_row [expr {[$core yMin] + int(ceil(([$box yMax] + $halo_dbu - [$core yMin]) / double($row_dbu))) * $row_dbu}]
  } else {
    set first_row [expr {[$core yMin] + int(floor(([$box yMin] - $halo_dbu - [$core yMin]) / double($row_dbu))) * $row_dbu - $row_dbu}]
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} continue
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [string match *CLK [[$iterm getMTerm] getName]]} continue
    set covered 0
    foreach other [$net getITerms] {
      set master [[[$other getInst] getMaster] getName]
      if {$master eq $diode_cell || [string match sg13g2_tie* $master]} { set covered 1 }
    }
    if {$covered} continue
    set pin_x [lindex [$iterm getAvgXY] 1]
    set name "[string map {10_ {}} $fix_out]_sram_diode_[incr sram_diodes]"
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {$pin_x - [$diode_master getWidth] / 2}] $first_row
    $diode setOrient [expr {(($first_row - [$core yMin]) / $row_dbu) % 2 ? "MX" : "R0"}]
    $diode setPlacementStatus PLACED
    lappend new_diodes [list $diode [$iterm getAvgXY]]
    puts "fix: diode $name on [$net getName] at [$macro getName]/[[$iterm getMTerm] getName]"
    set driver [net_driver $iterm]
    if {$driver ne "" && [lsearch -exact $weak_drivers [[[$driver getInst] getMaster] getName]] >= 0} {
      replace_cell [[$driver getInst] getName] sg13g2_buf_4
      incr weak_sized
      puts "fix: [[$driver getInst] getName] sized to sg13g2_buf_4 with the diode on [$net getName]"
    }
  }
}
puts "fix: $sram_diodes SRAM inputs without a diode given one, $weak_sized weak drivers sized up"

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach entry $new_diodes {
  lassign $entry diode pin
  lassign [$diode getLocation] x y
  puts [format "fix: diode %s legalized %.2f um from its pin" [$diode getName] \
    [ord::dbu_to_microns [expr {abs($x + [$diode_master getWidth] / 2 - [lindex $pin 1]) + abs($y - [lindex $pin 2])}]]]
}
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
puts "fix: [dict size $touched] nets to route again"
end_incremental_route 0

# DETAILED ROUTE OF THE TOUCHED NETS
set_routing_layers -signal $min_route_layer-$max_route_layer
set route_args [list -output_drc $out/reports/${fix_out}_drc.rpt -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < $antenna_route_rounds} {
  repair_antennas $diode_cell
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $out/reports/${fix_out}_antennas.rpt
global_connect

# UNROUTED NETS
# A signal net with two or more pins and no wire stops the stage: in the
# route-07 trial a net that this stage made was left without a wire, and
# only sign-off's open check found it.
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets [$net getName]
  }
  return $nets
}
set unrouted [unrouted_nets $block]
if {[llength $unrouted]} {
  error "fix: [llength $unrouted] nets without a wire after the detailed route: [join [lrange $unrouted 0 9] {, }]"
}
puts "fix: every signal net with two or more pins has a wire"
write_db $out/$fix_out.odb

# CHECKS
source flow/parasitics.tcl
extract_corners ${fix_out}_after
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
