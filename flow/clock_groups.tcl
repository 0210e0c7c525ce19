# SPLITTING
# Loads are halved across the longer side of their box until each part spans
# at most the limit (half perimeter, um). The cut goes at the widest gap in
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
  if {($x1 - $x0) + ($y1 - $y0) <= $limit || [llength $loads] < 16} {
    return [list $loads]
  }
  set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $loads]
  set count [llength $sorted]
  set cut [expr {$count / 2}]
  set widest -1
  for {set i [expr {$count / 4}]} {$i < 3 * $count / 4} {incr i} {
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
