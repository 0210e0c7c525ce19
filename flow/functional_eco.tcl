# FUNCTIONAL ECO ON A ROUTED DATABASE
# FLOW_DB is the routed and repaired database of the earlier release, and
# ECO_PATCH the Tcl patch that scripts/eco_patch.py wrote from its synthesis
# netlist and the new one. Every cell of FLOW_DB stays where it is: the
# patch's cells and registers go in free sites next to their loads, the
# registers that the new RTL lacks and the gates left without a load are
# removed, and only the nets that these edits touch are routed again.
set corners {slow typ fast}
source flow/setup.tcl
source flow/incremental_route.tcl
source $rc_script
set ::clock_tree_built 1
set db [ord::get_db]
set block [ord::get_db_block]
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]

set eco_changed {}
set eco_removed_registers {}
set eco_added_registers {}
set eco_cells {}
set eco_connections {}
source $::env(ECO_PATCH)

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set fanout_limit 8
set log [open $out/reports/functional_eco.txt w]

proc note {text} {
  global log
  puts $text
  puts $log $text
}

# The database escapes the brackets of bit names.
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [layout_name $name]]
  if {$inst eq "NULL"} { error "functional ECO: no instance [layout_name $name] in the layout" }
  return $inst
}

proc loads {net} {
  global diode_cell
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_cell} { incr count }
  }
  return $count
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched [dict create]
set lost_load [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
}

# INCREMENTAL GLOBAL ROUTE
# Started ahead of every edit, so that each net that an edit makes or
# changes is routed again.
set_routing_layers -signal $min_route_layer-TopMetal1
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment TopMetal1 1.0
global_route -start_incremental

# SCAN CHAINS
# The chain report of the earlier release gives each chain's first and
# last flop; the links themselves are read from the SCD pins.
set chain_report [open $::env(ECO_CHAINS)]
set chains {}
foreach line [split [read $chain_report] \n] {
  if {[string trim $line] eq ""} continue
  lassign $line number clock length first last
  lappend chains [list $number $clock $length]
}
close $chain_report

proc chain_of {inst} {
  global chains block
  set net [[$inst findITerm SCD] getNet]
  for {set steps 0} {$steps < 5000} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} { return $number }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "functional ECO: scan path of [$inst getName] has no driver" }
    set scd [$driver findITerm SCD]
    if {$scd eq "NULL"} {
      set net [[lindex [lmap i [$driver getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0] getNet]
    } else {
      set net [$scd getNet]
    }
  }
  error "functional ECO: no scan_in found behind [$inst getName]"
}

# Scan successor of a flop: the first pin or port on its Q net that leads,
# through hold buffers at most, to the next flop's SCD or to scan_out.
proc leads_to_chain {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
    set master [[[$iterm getInst] getMaster] getName]
    if {$depth < 4 && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [leads_to_chain [$output getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc scan_next {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { return {} }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return [list pin $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [leads_to_chain [$output getNet] 1]} {
        return [list pin $iterm]
      }
    }
  }
  return {}
}

# Driver of a net through buffers and inverters: a port, a tie, a clock gate
# or other logic.
proc net_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return port }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return none }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return tie }
    if {[string match *lgcp* $master]} { return gate }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { return logic }
    set net [[lindex [lmap i [$driver getITerms] {expr {[$i isInputSignal] ? $i : [continue]}}] 0] getNet]
  }
  return none
}

# REMOVED REGISTERS
# The chain closes over each removed flop: its successor takes the flop's
# own scan input.
set chain_change [dict create]
set removed {}
foreach name $eco_removed_registers {
  set inst [find_inst $name]
  set chain [chain_of $inst]
  set scd_net [[$inst findITerm SCD] getNet]
  set next [scan_next $inst]
  if {$next eq {}} { error "functional ECO: $name has no scan successor" }
  lassign $next kind term
  if {$kind eq "pin"} {
    $term disconnect
    $term connect $scd_net
  } else {
    set old [$term getNet]
    $term disconnect
    $term connect $scd_net
  }
  touch $scd_net
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    touch $net
    if {$net ne "NULL" && [$iterm isInputSignal] && ![$net isSpecial]} { dict set lost_load [$net getName] $net }
  }
  dict incr chain_change $chain -1
  lappend removed [list $name [[$inst getMaster] getName] [$inst getLocation]]
  note "removed register $name (chain $chain)"
  odb::dbInst_destroy $inst
}

# ADDED REGISTERS
# Each new register is the scan twin of its synthesized cell, named as in
# the new netlist.
set new_insts {}
set added {}
foreach entry $eco_added_registers {
  lassign $entry name master
  if {![dict exists $scan_twin $master]} { error "functional ECO: no scan twin for $master ($name)" }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] [layout_name $name]]
  dict set new_insts $name $inst
  lappend added $inst
}

# COPIED CELLS AND THEIR NETS
set serial 0
set nets [dict create]
proc eco_net {name} {
  global nets block serial eco_leaf new_insts
  if {[dict exists $nets $name]} { return [dict get $nets $name] }
  if {[info exists eco_leaf($name)]} {
    set ref $eco_leaf($name)
    switch [lindex $ref 0] {
      pin {
        set inst_name [lindex $ref 1]
        if {[dict exists $new_insts $inst_name]} {
          set inst [dict get $new_insts $inst_name]
        } else {
          set inst [find_inst $inst_name]
        }
        set iterm [$inst findITerm [lindex $ref 2]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "eco_net_[incr serial]"]
          $iterm connect $net
        }
      }
      port {
        set bterm [$block findBTerm [layout_name [lindex $ref 1]]]
        if {$bterm eq "NULL"} { error "functional ECO: no port [lindex $ref 1]" }
        set net [$bterm getNet]
        # Logic takes a port through its input buffer.
        foreach iterm [$net getITerms] {
          if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm X] getNet]
          }
        }
      }
      net {
        set net [$block findNet [layout_name [lindex $ref 1]]]
        if {$net eq "NULL"} { error "functional ECO: no net [lindex $ref 1] in the layout" }
      }
    }
  } else {
    set net [odb::dbNet_create $block "eco_net_[incr serial]"]
  }
  dict set nets $name $net
  return $net
}

foreach entry $eco_cells {
  lassign $entry source master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] "eco_cell_[incr serial]"]
  lappend added $inst
  dict for {pin name} $pins {
    set net [eco_net $name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  note "cell [$inst getName] $master (synthesis $source)"
}

# ENDPOINTS
foreach entry $eco_connections {
  lassign $entry name pin source
  if {[dict exists $new_insts $name]} {
    set inst [dict get $new_insts $name]
  } else {
    set inst [find_inst $name]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "functional ECO: $name has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    dict set lost_load [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
  set net [eco_net $source]
  $iterm connect $net
  touch $net
  note "endpoint $name/$pin now on [$net getName]"
}

# SWEEP
# Gates left without a load by the edits above are removed, back to the
# registers and ports. Only nets that lost a load are followed: cells that
# never had one, such as the clock tree's dummy loads, stay.
set swept {}
set work [dict keys $lost_load]
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || [loads $net] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [string match *dfr* [$master getName]] || [string match *lgcp* [$master getName]]} continue
  set outputs_used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} { set outputs_used 1 }
  }
  if {$outputs_used} continue
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} continue
    if {[$iterm isOutputSignal]} { lappend outputs $other } else { lappend inputs $other }
  }
  lappend swept [list [$driver getName] [$master getName] [$driver getLocation]]
  odb::dbInst_destroy $driver
  foreach other $outputs {
    foreach iterm [$other getITerms] {
      set diode [$iterm getInst]
      if {[[$diode getMaster] getName] eq $diode_cell} {
        lappend swept [list [$diode getName] $diode_cell [$diode getLocation]]
        odb::dbInst_destroy $diode
      }
    }
    dict unset touched [$other getName]
    if {[$other getWire] ne "NULL"} { odb::dbWire_destroy [$other getWire] }
    if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} { odb::dbNet_destroy $other }
  }
  foreach other $inputs {
    touch $other
    lappend work [$other getName]
  }
}
foreach entry $swept {
  note "swept [lindex $entry 0] [lindex $entry 1]"
}

# Initial place of a new cell: the mean of the placed loads of its outputs,
# so that it sits next to the logic it drives. Only where no load is placed
# after several passes are all of its nets' placed pins taken; an input net
# such as a port's or a reset's spans the die and would pull the cell away.
# A new synchronizer's first stage is placed by its second stage, not by the
# other domain's register on its D.
proc seed_location {inst loads_only} {
  global new_insts
  set xs {}
  set ys {}
  set first_stage 0
  set q [$inst findITerm Q]
  if {$q ne "NULL" && [$q getNet] ne "NULL"} {
    foreach iterm [[$q getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact [dict values $new_insts] [$iterm getInst]] >= 0} {
        set first_stage 1
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {$loads_only && ![$iterm isOutputSignal]} continue
    if {$first_stage && [[$iterm getMTerm] getName] eq "D"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      if {$loads_only && ![$other isInputSignal]} continue
      lassign [pin_xy $other] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} { return {} }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Places new cells in passes, each cell once the loads of its outputs are
# placed, so that copied gates follow the registers and gates they feed.
proc seed_all {insts} {
  set left $insts
  for {set pass 0} {$pass < 20 && [llength $left]} {incr pass} {
    set next {}
    foreach inst $left {
      set location [seed_location $inst [expr {$pass < 10}]]
      if {$location eq {}} { lappend next $inst; continue }
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
    set left $next
  }
  if {[llength $left]} {
    foreach inst $left {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        puts "  [$inst getName]/[[$iterm getMTerm] getName] [$net getName]: [lmap o [$net getITerms] {list [[$o getInst] getName] [[$o getInst] getPlacementStatus]}]"
      }
    }
    error "functional ECO: no place found for [lmap i $left {$i getName}]"
  }
}
seed_all $added

# TAPS ON NETS OF THE EARLIER LAYOUT
# A new cell's input on a net of the earlier layout moves to the copy of that
# signal nearest to the cell, the net itself or one behind its non-inverting
# buffers, that stays within the fanout limit. Taken straight from the
# register, u_ring.byte_index[1] got a ninth load and the reset
# synchronizer's stage2 333 fF of wire, over sign-off's limits.
proc signal_copies {net depth} {
  set copies [list $net]
  if {$depth >= 6} { return $copies }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    set output [[$iterm getInst] findITerm X]
    if {[$output getNet] ne "NULL"} {
      lappend copies {*}[signal_copies [$output getNet] [expr {$depth + 1}]]
    }
  }
  return $copies
}

proc distance_to_net {net x y skip} {
  set best -1
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip || [[$iterm getInst] getPlacementStatus] eq "NONE"} continue
    lassign [pin_xy $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found px py
    if {!$found} continue
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  return $best
}

foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver ne "" && [lsearch -exact $added $driver] >= 0} continue
    lassign [pin_xy $iterm] x y
    set best ""
    set best_distance 0
    foreach copy [signal_copies $net 0] {
      set room [expr {$copy eq $net ? [loads $copy] <= $fanout_limit : [loads $copy] < $fanout_limit}]
      if {!$room} continue
      set distance [distance_to_net $copy $x $y $inst]
      if {$distance < 0} continue
      if {$best eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      # Every copy is at the limit: a new buffer beside the cell takes the
      # cell's input and the net's load nearest to the cell, so that the
      # net keeps its number of loads.
      set nearest ""
      set nearest_distance 0
      foreach other [$net getITerms] {
        if {$other eq $iterm || ![$other isInputSignal] || [[$other getInst] getPlacementStatus] eq "NONE"} continue
        if {[[[$other getInst] getMaster] getName] eq $diode_cell} continue
        lassign [pin_xy $other] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $other
          set nearest_distance $distance
        }
      }
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "eco_buffer_[incr serial]"]
      set buffered [odb::dbNet_create $block "eco_net_[incr serial]"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffered
      $iterm disconnect
      $iterm connect $buffered
      $nearest disconnect
      $nearest connect $buffered
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      touch $net
      touch $buffered
      note [format "tap %s/%s through new buffer %s on %s, with %s/%s moved onto it" [$inst getName] \
        [[$iterm getMTerm] getName] [$buffer getName] [$net getName] [[$nearest getInst] getName] \
        [[$nearest getMTerm] getName]]
      continue
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      touch $net
      touch $best
    }
    note [format "tap %s/%s on %s, %.1f um from its nearest pin" [$inst getName] [[$iterm getMTerm] getName] \
      [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}

# CLOCK, RESET AND SCAN ENABLE OF THE ADDED REGISTERS
# Each pin joins the net that the same pin of the nearest register of the
# same clock domain is on, provided that net stays within the fanout limit.
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfr* [[$inst getMaster] getName]] || [lsearch -exact $added $inst] >= 0} continue
  set clock [clock_port $inst]
  if {$clock eq ""} continue
  dict lappend domain_flops $clock $inst
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict values $new_insts]] {
  # A synchronizer's first stage takes another domain's register on D, so the
  # domain comes from the second stage, which takes it on its D.
  set found {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && [[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdfr* [[$other getMaster] getName]]} {
      if {[lsearch -exact $added $other] < 0} { set found [list [clock_port $other] $other] }
    }
  }
  if {$found eq {}} {
    # The rest of the cone's registers: all sit in the same domain as the copied logic.
    foreach entry $eco_connections {
      lassign $entry name pin source
      if {[dict exists $new_insts $name]} continue
      set target [find_inst $name]
      set found [list [clock_port $target] $target]
      break
    }
  }
  lassign $found clock reference
  if {$clock eq ""} { error "functional ECO: no clock domain found for [$inst getName]" }
  lassign [pin_xy [$inst findITerm CLK]] x y
  foreach pin {CLK RESET_B SCE} {
    set best ""
    set best_distance 0
    foreach other [dict get $domain_flops $clock] {
      set net [[$other findITerm $pin] getNet]
      if {$net eq "NULL" || [loads $net] >= $fanout_limit} continue
      # A leaf behind a clock gate would gate the new register, and a reset
      # net from the port or a tie is a synchronizer's own or none.
      if {$pin eq "CLK" && [net_source $net] ne "port"} continue
      if {$pin eq "RESET_B" && [net_source $net] ne "logic"} continue
    lassign [pin_xy [$other findITerm $pin]] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "functional ECO: no $pin net with room near [$inst getName]" }
    [$inst findITerm $pin] connect $best
    touch $best
    note [format "register %s: %s on %s, %.1f um from the nearest such pin" [$inst getName] $pin [$best getName] \
      [ord::dbu_to_microns $best_distance]]
  }
  dict set register_clock [$inst getName] $clock
}

# SCAN STITCHING
# Each new register goes into the chain of its domain whose flop is nearest,
# right after that flop.
foreach inst $added {
  if {![string match sg13g2_sdfr* [[$inst getMaster] getName]]} continue
  set clock [dict get $register_clock [$inst getName]]
  lassign [pin_xy [$inst findITerm CLK]] x y
  set best ""
  set best_distance 0
  foreach other [dict get $domain_flops $clock] {
    if {[[$other findITerm SCD] getNet] eq "NULL"} continue
    if {[scan_next $other] eq {}} continue
    lassign [pin_xy [$other findITerm CLK]] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "functional ECO: no chain flop near [$inst getName]" }
  lassign [scan_next $best] kind term
  set q_net [[$best findITerm Q] getNet]
  set new_q [[$inst findITerm Q] getNet]
  if {$new_q eq "NULL"} {
    set new_q [odb::dbNet_create $block "eco_net_[incr serial]"]
    [$inst findITerm Q] connect $new_q
  }
  $term disconnect
  $term connect $new_q
  [$inst findITerm SCD] connect $q_net
  touch $q_net
  touch $new_q
  set chain [chain_of $inst]
  dict incr chain_change $chain 1
  lappend domain_flops_added $inst
  note [format "register %s: chain %d after %s, %.1f um away" [$inst getName] $chain [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# PLACEMENT
# Every cell of the earlier layout is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
foreach inst $added {
  lassign [$inst getLocation] x y
  note [format "placed %s %s at (%.2f %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# Nothing of the earlier layout may have moved.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    error "functional ECO: $name moved or changed"
  }
}

# ROUTE
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
note "functional ECO: [dict size $touched] nets to route again"
end_incremental_route 0
set_routing_layers -signal $min_route_layer-$max_route_layer
set route_args [list -output_drc $out/reports/10_feco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < $antenna_route_rounds} {
  repair_antennas $diode_cell
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $out/reports/10_feco_antennas.rpt
global_connect

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend unrouted [$net getName]
}
if {[llength $unrouted]} {
  error "functional ECO: [llength $unrouted] nets without a wire after the detailed route: [join [lrange $unrouted 0 9] {, }]"
}

# SCAN CHAIN REPORT
set report [open $out/reports/scan_chains.txt w]
set source [open $::env(ECO_CHAINS)]
foreach line [split [read $source] \n] {
  if {[string trim $line] eq ""} continue
  lassign $line number clock length first last
  set length [expr {$length + ([dict exists $chain_change $number] ? [dict get $chain_change $number] : 0)}]
  puts $report "$number $clock $length $first $last"
  note "chain $number: $length flops"
}
close $source
close $report

# SUMMARY
set added_names [lmap inst $added {$inst getName}]
note "functional ECO: [llength $added_names] cells added, [expr {[llength $removed] + [llength $swept]}] removed \
([llength $removed] registers, [llength $swept] swept), [dict size $touched] nets routed again"
close $log
write_db $out/10_feco.odb

# CHECKS
# The constraints are read again, so that they reach the new registers.
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
source flow/parasitics.tcl
extract_corners 10_feco_after
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
