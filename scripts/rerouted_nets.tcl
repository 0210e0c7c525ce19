# REROUTED NETS OF AN ECO
# BEFORE_DB is a routed database and FLOW_DB the same layout after an ECO
# stage. Every signal net of both is compared by its pins (instance and
# pin names) and by its wire (each entry of the wire's encoding). A net is
#   edited     when its pins differ, other than by antenna diodes: the ECO
#              connected or disconnected it;
#   diode      when only antenna diodes were added to or taken from it;
#   rerouted   when its pins are the same but its wire is not: the ECO's
#              router changed a net that the ECO did not touch.
# For each rerouted net the report gives the number of entries in its wire
# encoding before and after, and the nearest edited or diode net by the box
# of their pins, marked where the boxes come within REROUTE_NEAR um. Writes $FLOW_OUT/reports/rerouted_nets.txt and
# prints the counts; fails if either database cannot be read or has no
# routed signal net.
source flow/config.tcl
set out $::env(FLOW_OUT)
set near_um [expr {[info exists ::env(REROUTE_NEAR)] ? $::env(REROUTE_NEAR) : 2.0}]

proc load {file} {
  if {![file isfile $file]} { error "rerouted nets: no database $file" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set ::dbu [$block getDbUnitsPerMicron]
  return $block
}

proc um {dbu_value} { return [expr {double($dbu_value) / $::dbu}] }

proc wire_key {wire} {
  if {$wire eq "NULL"} { return "none" }
  set count [$wire length]
  set hash 0
  for {set i 0} {$i < $count} {incr i} {
    set hash [expr {($hash * 1000003 + [$wire getOpcode $i] * 65599 + [$wire getData $i]) & 0xffffffffffff}]
  }
  return "$count:$hash"
}

proc net_table {block} {
  global diode_cell
  set table [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] getName] eq $diode_cell} { lappend diodes $name } else { lappend pins $name }
    }
    foreach bterm [$net getBTerms] { lappend pins "PIN/[$bterm getName]" }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire length]}]
    # The box of the net's pins and ports, which its wire spans.
    set box {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} continue
      set box [expr {$box eq "" ? [list $x $y $x $y] : [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
        [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]}]
    }
    dict set table [$net getName] [list [lsort $pins] [lsort $diodes] [wire_key $wire] $length $box]
  }
  return $table
}

set before [net_table [load $::env(BEFORE_DB)]]
set after [net_table [load $::env(FLOW_DB)]]
set routed 0
dict for {name entry} $after { if {[lindex $entry 2] ne "none"} { incr routed } }
if {$routed == 0} { error "rerouted nets: $::env(FLOW_DB) has no routed signal net" }

set edited {}
set diode {}
set rerouted {}
set unchanged 0
dict for {name entry} $after {
  lassign $entry pins diodes key length box
  if {![dict exists $before $name]} { lappend edited $name; continue }
  lassign [dict get $before $name] old_pins old_diodes old_key old_length old_box
  if {$pins ne $old_pins} {
    lappend edited $name
  } elseif {$diodes ne $old_diodes} {
    lappend diode $name
  } elseif {$key ne $old_key} {
    lappend rerouted $name
  } else {
    incr unchanged
  }
}
set removed 0
dict for {name entry} $before { if {![dict exists $after $name]} { incr removed } }

set near [expr {$near_um * $::dbu}]
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
  set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
  return [expr {max($dx, $dy)}]
}

set report [open $out/reports/rerouted_nets.txt w]
set summary [format "rerouted nets: %d edited (new, removed pins or new nets), %d with antenna diodes only, %d rerouted with the same pins, %d unchanged, %d nets removed" \
  [llength $edited] [llength $diode] [llength $rerouted] $unchanged $removed]
puts $summary
puts $report $summary
foreach name $edited { puts $report "edited $name" }
foreach name $diode {
  lassign [dict get $before $name] - old_diodes - old_length
  lassign [dict get $after $name] - diodes - length
  puts $report [format "diode %s  diodes %d -> %d  wire entries %d -> %d" $name [llength $old_diodes] [llength $diodes] $old_length $length]
}
foreach name $rerouted {
  lassign [dict get $before $name] - - - old_length old_box
  lassign [dict get $after $name] - - - length box
  set nearest ""
  set nearest_gap ""
  foreach other [concat $edited $diode] {
    set other_box [lindex [dict get $after $other] 4]
    if {$other_box eq "" || $box eq ""} continue
    set g [gap $box $other_box]
    if {$nearest_gap eq "" || $g < $nearest_gap} { set nearest $other; set nearest_gap $g }
  }
  set where [expr {$nearest eq "" ? "no edited net" : [format "nearest edited net %s at %.1f um%s" $nearest \
    [um $nearest_gap] [expr {$nearest_gap <= $near ? " (boxes meet)" : ""}]]}]
  puts $report [format "rerouted %s  wire entries %d -> %d  %s" $name $old_length $length $where]
}
close $report
