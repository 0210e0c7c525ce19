# SPLITTING
# Loads are halved across the longer side of their box until each part spans
# at most the limit (half perimeter, um), however few they are: ring_clk's
# five input flops, split between the ring ports and the rx settings, had
# shared one leaf 1.5 mm long (383 ps of slew). The cut goes at the widest gap in
# the middle half, so that a group in a channel and one in a region part
# where the macros begin.
proc split_loads {loads limit} {
  set x0 1e18
  set x1 -1e18
  set y0 1e18
  set y1 -1e18
  foreach load $loads {
    lassign [lindex $load 1] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  if {($x1 - $x0) + ($y1 - $y0) <= $limit || [llength $loads] < 2} {
    return [list $loads]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $loads]
  set count [llength $sorted]
  set cut [expr {$count / 2}]
  set widest -1
  set first [expr {max(1, $count / 4)}]
  set last [expr {max($first + 1, 3 * $count / 4)}]
  for {set i $first} {$i < $last} {incr i} {
    set gap [expr {[lindex $sorted $i 1 $axis] - [lindex $sorted [expr {$i - 1}] 1 $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                 [split_loads [lrange $sorted $cut end] $limit]]
}

proc load_list {net skip} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[{*}$skip $inst]} continue
    set location [$inst getLocation]
    lappend loads [list $iterm [list [ord::dbu_to_microns [lindex $location 0]] \
                                     [ord::dbu_to_microns [lindex $location 1]]]]
  }
  return $loads
}

proc place_at_centroid {inst group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $group {
    lassign [lindex $load 1] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $group]
  $inst setLocation [ord::microns_to_dbu [expr {$sum_x / $count}]] [ord::microns_to_dbu [expr {$sum_y / $count}]]
  $inst setPlacementStatus PLACED
}

proc move_loads {group net} {
  foreach load $group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# CLOCK GATE CLONES
# A gate whose registers lie apart gets a clone for each part, on the same
# clock, enable and test enable.
proc is_gate_itself {gate inst} { expr {$inst eq $gate} }

proc clone_clock_gates {cell limit} {
  set block [ord::get_db_block]
  set clones 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {[$master getName] ne $cell} continue
    set net [[$gate findITerm GCLK] getNet]
    set groups [split_loads [load_list $net [list is_gate_itself $gate]] $limit]
    place_at_centroid $gate [lindex $groups 0]
    set part 0
    foreach group [lrange $groups 1 end] {
      incr part
      set clone [odb::dbInst_create $block $master "[$gate getName]_part$part"]
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block "[$net getName]_part$part"]
      [$clone findITerm GCLK] connect $clone_net
      move_loads $group $clone_net
      place_at_centroid $clone $group
      incr clones
    }
  }
  puts "clock gate clones: $clones"
}

# REGISTER GROUPS
# The free registers of a clock are split like gated ones, and each part gets
# a buffer at its centroid. The tree builder then treats the buffers as it
# treats gates: it builds their subtrees first and hangs them on the macro
# tree, whose insertion delay it balances, in place of one register tree over
# the whole die.
proc is_not_free_register {gate_cell inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || ![$master isSequential] || [$master getName] eq $gate_cell}
}

proc hang_register_groups {cell gate_cell limit} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $cell]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_name $source]
      set net [[$block findBTerm $name] getNet]
      set groups [split_loads [load_list $net [list is_not_free_register $gate_cell]] $limit]
      if {[llength $groups] < 2} continue
      set part 0
      foreach group $groups {
        set inst [odb::dbInst_create $block $buffer "clkgroup_${part}_$name"]
        set group_net [odb::dbNet_create $block "${name}_group$part"]
        $group_net setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $group_net
        move_loads $group $group_net
        place_at_centroid $inst $group
        incr part
      }
      puts "register groups of $name: $part"
    }
  }
}

# ROOT REGIONS
# The root tree assigns at most eight sinks to each of its leaves, and hangs
# the rest on far leaves, so that a gate in the east region was clocked from
# the west one through 1.9 mm of wire. The root's own sinks, SRAM pins apart,
# are therefore grouped by region under one buffer each.
proc is_block_pin {inst} {
  [$inst getMaster] isBlock
}

proc group_root_sinks {cell limit} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster $cell]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_name $source]
      set net [[$block findBTerm $name] getNet]
      set groups [split_loads [load_list $net is_block_pin] $limit]
      if {[llength $groups] < 2} continue
      set part 0
      foreach group $groups {
        if {[llength $group] < 2} continue
        set inst [odb::dbInst_create $block $buffer "clkregion_${part}_$name"]
        set region_net [odb::dbNet_create $block "${name}_region$part"]
        $region_net setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $region_net
        move_loads $group $region_net
        place_at_centroid $inst $group
        incr part
      }
      puts "root regions of $name: $part"
    }
  }
}

# FANOUT
# The kit's fanout limit of 8 binds clock nets too, and the tree builder
# leaves some upper nets with more loads. Their loads are split by place
# into parts of at most the limit, each behind a buffer of the driver's kind.
proc split_by_count {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1 0}]
  set ys [lmap load $loads {lindex $load 1 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [list 1 [expr {$width >= $height ? 0 : 1}]] $loads]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [split_by_count [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                 [split_by_count [lrange $sorted $cut end] $limit]]
}

proc is_not_load {driver inst} { expr {$inst eq $driver} }

proc split_clock_fanout {buffers limit} {
  set block [ord::get_db_block]
  set split 0
  foreach driver [$block getInsts] {
    set master [$driver getMaster]
    if {[$master getName] ni $buffers} continue
    set net [[$driver findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] - 1 <= $limit} continue
    set part 0
    foreach group [split_by_count [load_list $net [list is_not_load $driver]] $limit] {
      set inst [odb::dbInst_create $block $master "[$driver getName]_fanout$part"]
      set part_net [odb::dbNet_create $block "[$net getName]_fanout$part"]
      $part_net setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $part_net
      move_loads $group $part_net
      place_at_centroid $inst $group
      incr part
    }
    incr split
  }
  puts "clock nets split for fanout: $split"
}

# SRAM CLOCK BRANCHES
# Left to the tree builder, each SRAM clock pin was balanced against the
# flops through a chain of up to 14 delay buffers, and its last nets crossed
# the macro rows, where extraction gave 2.5 times the estimated capacitance
# (signoff-01: tx_clk 3.161 ns at lb2_ram0's B_CLK). The pins are taken off
# before the tree is built. Afterwards every channel gets its own branch for
# each clock: a buffer at the channel's mouth on the clock's side, and one
# beside each column's pair of pins, joined by a wire along the channel.
proc detach_sram_clocks {} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
      if {![string match *_CLK [[$iterm getMTerm] getName]]} continue
      lappend detached [list $iterm [[lindex [$net getBTerms] 0] getName]]
      $iterm disconnect
    }
  }
  puts "SRAM clock pins detached: [llength $detached]"
  return $detached
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Points closer than the gap along one axis fall in one cluster.
proc cluster_by {items axis gap} {
  set sorted [lsort -real -index [list 1 $axis] $items]
  set clusters {}
  set current {}
  set last ""
  foreach item $sorted {
    set value [lindex $item 1 $axis]
    if {$last ne "" && $value - $last > $gap} {
      lappend clusters $current
      set current {}
    }
    lappend current $item
    set last $value
  }
  if {[llength $current]} { lappend clusters $current }
  return $clusters
}

proc new_buffer {master name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# A tap is a buffer of the clock's own tree, with no gate between it and the
# port, and with room under the fanout limit.
proc ungated_tree_buffer {inst port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return 0 }
    set inst $driver
  }
  return 0
}

proc tap_candidates {port location radius fanout_limit} {
  lassign $location mx my
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "\[" [$inst getName]] >= 0 || [string first "\\" [$inst getName]] >= 0} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[llength [$net getITerms]] - 1 >= $fanout_limit} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs([ord::dbu_to_microns $x] - $mx) + abs([ord::dbu_to_microns $y] - $my)}]
    if {$distance > $radius} continue
    if {![ungated_tree_buffer $inst $port]} continue
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend candidates [list $inst $arrival $distance]
  }
  return $candidates
}

# The tap whose arrival, with the branch's own delay and the wire from the
# tap, comes nearest the target. Late costs three times early, since an
# early pin only uses skew that the flops leave.
proc pick_tap {candidates target branch_delay wire_delay} {
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate inst arrival distance
    set error [expr {$arrival + $branch_delay + $wire_delay * $distance - $target}]
    set cost [expr {$error > 0 ? 3.0 * $error : -$error}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

proc earliest_flop_arrival {port} {
  set earliest 1e9
  foreach pin [all_registers -clock_pins -clock [get_clocks $port]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_cell} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set earliest [expr {min($earliest, $arrival)}]
  }
  return $earliest
}

proc branch_arrival {branch} {
  set latest -1e9
  foreach iterm [dict get $branch pins] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set latest [expr {max($latest, [get_property [get_pins $name] arrival_max_rise])}]
  }
  return $latest
}

proc build_sram_branches {detached cell offset radius fanout_limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]

  # MACRO BLOCK EDGES
  set west 1e18
  set east -1e18
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west [expr {min($west, [ord::dbu_to_microns [$box xMin]])}]
    set east [expr {max($east, [ord::dbu_to_microns [$box xMax]])}]
  }
  set mouth_gap 8.0

  # BRANCHES
  set branches {}
  foreach port [lsort -unique [lmap item $detached {lindex $item 1}]] {
    set pins {}
    foreach item $detached {
      lassign $item iterm name
      if {$name eq $port} { lappend pins [list $iterm [iterm_location $iterm]] }
    }
    set port_x [ord::dbu_to_microns [[[$block findBTerm $port] getBBox] xMin]]
    set mouth_x [expr {abs($port_x - $west) < abs($port_x - $east) ? $west - $mouth_gap : $east + $mouth_gap}]
    set channel 0
    foreach channel_pins [cluster_by $pins 1 150.0] {
      set ys [lmap pin $channel_pins {lindex $pin 1 1}]
      set channel_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
      set mouth [new_buffer $master "sram_clk_mouth${channel}_$port" [list $mouth_x $channel_y]]
      set mouth_net [[$mouth findITerm X] getNet]
      set column 0
      foreach column_pins [cluster_by $channel_pins 0 100.0] {
        set xs [lmap pin $column_pins {lindex $pin 1 0}]
        set column_x [expr {[tcl::mathfunc::min {*}$xs]}]
        set driver [new_buffer $master "sram_clk_ch${channel}_col${column}_$port" [list $column_x $channel_y]]
        [$driver findITerm A] connect $mouth_net
        foreach pin $column_pins {
          [lindex $pin 0] connect [[$driver findITerm X] getNet]
        }
        incr column
      }
      lappend branches [dict create port $port mouth $mouth location [list $mouth_x $channel_y] \
                                    pins [lmap pin $channel_pins {lindex $pin 0}] tap ""]
      incr channel
    }
  }
  detailed_placement
  estimate_parasitics -placement

  # TAPS
  # A first tap assumes 0.40 ns through the branch and 0.25 ns a millimetre
  # of wire from the tap. The second pass takes the branch's own delay from
  # what the first one measured.
  set targets [dict create]
  foreach port [lsort -unique [lmap branch $branches {dict get $branch port}]] {
    dict set targets $port [expr {[earliest_flop_arrival $port] + $offset}]
  }
  set wire_delay 0.00025
  foreach pass {1 2} {
    set index 0
    foreach branch $branches {
      set port [dict get $branch port]
      set mouth [dict get $branch mouth]
      if {$pass == 1} {
        set branch_delay 0.40
      } else {
        set branch_delay [expr {[branch_arrival $branch] - [dict get $branch tap_arrival] \
                                - $wire_delay * [dict get $branch tap_distance]}]
        [$mouth findITerm A] disconnect
      }
      set candidates [tap_candidates $port [dict get $branch location] $radius $fanout_limit]
      set tap [pick_tap $candidates [dict get $targets $port] $branch_delay $wire_delay]
      if {$tap eq ""} { error "no tap of $port within $radius um of [$mouth getName]" }
      lassign $tap tap_inst tap_arrival tap_distance
      [$mouth findITerm A] connect [[$tap_inst findITerm X] getNet]
      dict set branch tap_arrival $tap_arrival
      dict set branch tap_distance $tap_distance
      dict set branch tap [$tap_inst getName]
      lset branches $index $branch
      incr index
    }
    estimate_parasitics -placement
  }

  foreach branch $branches {
    puts [format "SRAM branch %-24s tap %-28s tap %.3f ns  pins %.3f ns  target %.3f ns" \
      [[dict get $branch mouth] getName] [dict get $branch tap] [dict get $branch tap_arrival] \
      [branch_arrival $branch] [dict get $targets [dict get $branch port]]]
  }
}

# LEAF DRIVERS
# The tree builder left some leaf buffers far from their flops, ring_clk's
# 700 um away across a channel with 320 ps of slew at its six flops. A leaf
# driver further than the limit from the centroid of its flops is moved there.
proc move_leaf_drivers {limit} {
  set moved 0
  foreach driver [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set net [[$driver findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads [load_list $net [list is_not_load $driver]]
    if {[llength $loads] == 0} continue
    set leaf 1
    foreach load $loads {
      set inst [[lindex $load 0] getInst]
      if {![[$inst getMaster] isSequential] && ![string match clkload* [$inst getName]]} { set leaf 0 }
    }
    if {!$leaf} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 1 0]}]
      set sum_y [expr {$sum_y + [lindex $load 1 1]}]
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($sum_x / [llength $loads] - [ord::dbu_to_microns $x]) \
                        + abs($sum_y / [llength $loads] - [ord::dbu_to_microns $y])}]
    if {$distance <= $limit} continue
    place_at_centroid $driver $loads
    incr moved
  }
  puts "clock leaf drivers moved to their flops: $moved"
}

# LEAF SIZES
# The tree builder drives every level with its root buffer, so the leaves
# that carry a few flops each were the largest buffer and most of the clock
# power (route-10: 2,118 sg13g2_buf_16, 24.6 of 63.9 mW). A leaf whose loads
# are flops alone, no gates and no buffers, takes the small cell. Where that
# makes one of its flops later than the clock's latest flop before, it takes
# the medium cell, and failing that its own again, so that neither insertion
# nor skew grows.
proc latest_arrival {pins} {
  set latest -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF" && $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

proc size_leaf_drivers {small medium gate_cell} {
  foreach clock [all_clocks] {
    dict set limits [get_name $clock] [latest_arrival [all_registers -clock_pins -clock $clock]]
  }

  set leaves {}
  foreach driver [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set net [[$driver findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads [load_list $net [list is_not_load $driver]]
    if {[llength $loads] == 0} continue
    set leaf 1
    set pins {}
    foreach load $loads {
      set iterm [lindex $load 0]
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} continue
      if {![[$inst getMaster] isSequential] || [[$inst getMaster] getName] eq $gate_cell} { set leaf 0 }
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    if {!$leaf || [llength $pins] == 0} continue
    set clock [get_name [lindex [get_property [lindex $pins 0] clocks] 0]]
    lappend leaves [list $driver [$driver getMaster] $pins [dict get $limits $clock]]
  }

  set counts {}
  foreach cell [list $small $medium] {
    set master [[ord::get_db] findMaster $cell]
    set late {}
    foreach leaf $leaves {
      [lindex $leaf 0] swapMaster $master
    }
    estimate_parasitics -placement
    foreach leaf $leaves {
      lassign $leaf driver original pins limit
      if {[latest_arrival $pins] > $limit} {
        lappend late $leaf
      } else {
        dict incr counts $cell
      }
    }
    set leaves $late
  }
  foreach leaf $leaves {
    [lindex $leaf 0] swapMaster [lindex $leaf 1]
  }
  estimate_parasitics -placement
  puts "clock leaf drivers resized: $counts, kept: [llength $leaves]"
}
