source flow/setup.tcl
source $rc_script
read_constraints constraints/flow.sdc
set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use $synth_dont_use
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_dbu [ord::microns_to_dbu $row_height]
set halo_dbu [ord::microns_to_dbu $macro_halo]

# SRAM PIN CELLS
# B_DOUT is valid 6.6 ns after B_CLK at the slow corner, so each capture
# flop stands beside its pin. The tie cells of the SRAMs' unused inputs
# stand beside theirs, in the row next to the macro, with the flops one
# row further out. Both are fixed during global placement and legalized
# with the rest afterwards.
# The SRAM abstract has no antenna data, so check_antennas cannot see the
# gate behind an input pin. Every input that logic drives gets a diode
# beside the pin, the clock pins excepted.
set diode_master [[ord::get_db] findMaster $diode_cell]
set pin_cells {}
set diodes 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] eq "MX"}]
  if {$pins_up} {
    set first_row [expr {[$core yMin] + int(ceil(([$box yMax] + $halo_dbu - [$core yMin]) / double($row_dbu))) * $row_dbu}]
    set step $row_dbu
  } else {
    set first_row [expr {[$core yMin] + int(floor(([$box yMin] - $halo_dbu - [$core yMin]) / double($row_dbu))) * $row_dbu - $row_dbu}]
    set step [expr {-$row_dbu}]
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    # The BIST clock inputs are declared clocks and are tied, so clock pins
    # are kept for their ties; the real clock pins have none.
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin_x [lindex [$iterm getAvgXY] 1]
    if {[$iterm getIoType] eq "INPUT" && ![string match *CLK [[$iterm getMTerm] getName]]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
      }
      if {!$tied} {
        set diode [odb::dbInst_create $block $diode_master sram_diode_[incr diodes]]
        [$diode findITerm A] connect $net
        $diode setLocation [expr {$pin_x - [$diode_master getWidth] / 2}] $first_row
        $diode setOrient [expr {(($first_row - [$core yMin]) / $row_dbu) % 2 ? "MX" : "R0"}]
        $diode setPlacementStatus FIRM
        lappend pin_cells $diode
      }
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $macro || [$cell isFixed] || [$cell getMaster] eq $diode_master} continue
      set master [$cell getMaster]
      if {[string match sg13g2_tie* [$master getName]]} {
        set y $first_row
      } elseif {[$iterm getIoType] eq "OUTPUT" && [$master isSequential]} {
        set y [expr {$first_row + $step}]
      } else {
        continue
      }
      set x [expr {$pin_x - [$master getWidth] / 2}]
      $cell setLocation $x $y
      $cell setOrient [expr {(($y - [$core yMin]) / $row_dbu) % 2 ? "MX" : "R0"}]
      $cell setPlacementStatus FIRM
      lappend pin_cells $cell

      # the capture flop's own ties
      foreach input [$cell getITerms] {
        if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"} continue
        foreach driver [[$input getNet] getITerms] {
          set tie [$driver getInst]
          if {![string match sg13g2_tie* [[$tie getMaster] getName]] || [$tie isFixed]} continue
          $tie setLocation $x $first_row
          $tie setOrient [expr {(($first_row - [$core yMin]) / $row_dbu) % 2 ? "MX" : "R0"}]
          $tie setPlacementStatus FIRM
          lappend pin_cells $tie
        }
      }
    }
  }
}
puts "SRAM pin cells: [llength $pin_cells], of them $diodes diodes"

# RX STATUS AND SETTINGS
# The rx status counters, their snapshot and the rx settings registers feed
# the ring node in the east region and would be placed beside it. They are
# rx_clk flops, and so far from the rx_clk pin that they set the tree's
# insertion delay. They stand in the north-east corner of the west region
# instead, and only the bounded settings and status crossings run east.
set status_flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {[regexp {^(stat_(lv_losses|buf_drops|hdr_errors|crc_errors)|stat_(hold|toggle|ack)_rx|cfg_ack_rx|u_rx_status\.|u_rx_cfg\.)} [$inst getName]]} {
    lappend status_flops $inst
  }
}
set west_edge [$core xMax]
set east_edge [$core xMin]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    set west_edge [expr {min($west_edge, [[$macro getBBox] xMin] - $halo_dbu)}]
    set east_edge [expr {max($east_edge, [[$macro getBBox] xMax] + $halo_dbu)}]
  }
}
set status_width [ord::microns_to_dbu $status_block_width]
set x [expr {$west_edge - $status_width}]
set y [expr {[$core yMax] - $row_dbu}]
foreach inst $status_flops {
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $west_edge} {
    set x [expr {$west_edge - $status_width}]
    set y [expr {$y - $row_dbu}]
  }
  $inst setLocation $x $y
  $inst setOrient [expr {(($y - [$core yMin]) / $row_dbu) % 2 ? "MX" : "R0"}]
  $inst setPlacementStatus FIRM
  lappend pin_cells $inst
  set x [expr {$x + $width}]
}
puts "rx status and settings flops: [llength $status_flops]"

# CHANNEL BLOCKAGES
# Only the cells above stand in the channels during global placement. A net
# with pins in two channels inside the columns' span must cross a macro row,
# where the SRAMs leave no vertical track, so the rest of the logic is kept
# to the west and east regions. Repair buffers may use the channels later.
set macro_edges {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    lappend macro_edges [[$macro getBBox] yMin] [[$macro getBBox] yMax]
  }
}
set macro_edges [lsort -integer -unique $macro_edges]
set blockages {}
foreach {bottom top} [lrange $macro_edges 1 end-1] {
  if {$top - $bottom < 2 * $row_dbu} continue   ;# back-to-back pairs
  lappend blockages [odb::dbBlockage_create $block $west_edge $bottom $east_edge $top]
}
puts "channel blockages: [llength $blockages]"

# GLOBAL PLACEMENT
# The placer only discourages cells from a blockage, and its timing-driven
# buffers go where their nets are. A buffer left in a channel would be moved
# to whichever region is nearer, often the wrong one, so those buffers are
# removed and their nets buffered again once the channels are free. The
# first legalization, with the blockages still in place, moves every other
# cell out of the channels, as far as a column's width.
# PLACE_OVERFLOW, when set, ends the global placement at that overflow
# instead of the placer's 0.10. The base's placement ended at 0.194 by the
# placer's divergence guard (HPWL 2.93 m, 3.2 m legalized). The final
# revision's ran on to 0.10 and doubled its HPWL over its last 60
# iterations (5.1 m, 5.9 m after the tree), and its global route congested
# (final-02), so the final revision's build ends at 0.19, after the second
# timing-driven pass that the placer makes near 0.2.
set place_args [list -timing_driven -density $place_density]
if {[info exists ::env(PLACE_OVERFLOW)] && $::env(PLACE_OVERFLOW) ne ""} {
  lappend place_args -overflow $::env(PLACE_OVERFLOW)
}
global_placement {*}$place_args

set channel_buffers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  foreach blockage $blockages {
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      lappend channel_buffers [$inst getName]
      break
    }
  }
}
puts "buffers in the channels: [llength $channel_buffers]"
if {[llength $channel_buffers]} {
  remove_buffers {*}$channel_buffers   ;# never empty: without arguments it removes every buffer
}

# CELLS LEFT IN THE CHANNELS
# A cell that joins two channels, such as the gather's first gates, has its
# optimum in a channel, and the legalizer would move it to the nearer region,
# often the wrong one. Each goes to the edge of its domain's region instead:
# west for rx_clk, east for tx_clk and ring_clk. The domain is that of the
# first flop or SRAM port in its fanout.
proc fanout_domain {inst} {
  set front [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set level 0} {$level < 8 && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach sink [[$output getNet] getITerms] {
          if {![$sink isInputSignal]} continue
          set load [$sink getInst]
          set master [$load getMaster]
          if {[$master isBlock]} {
            return [expr {[string match A_* [[$sink getMTerm] getName]] ? "rx_clk" : "tx_clk"}]
          }
          if {[$master isSequential] && [$load findITerm CLK] ne "NULL"} {
            set clock [clock_port $load]
            if {$clock ne ""} { return $clock }
          }
          if {![dict exists $seen [$load getName]]} {
            dict set seen [$load getName] 1
            lappend next $load
          }
        }
      }
    }
    set front $next
  }
  return ""
}

set moved {west 0 east 0}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  foreach blockage $blockages {
    set box [$blockage getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
    set domain [fanout_domain $inst]
    if {$domain eq "rx_clk"} {
      $inst setLocation [expr {$west_edge - [[$inst getMaster] getWidth]}] $y
      dict incr moved west
    } elseif {$domain ne ""} {
      $inst setLocation $east_edge $y
      dict incr moved east
    }
    break
  }
}
puts "cells moved out of the channels: [dict get $moved west] west, [dict get $moved east] east"

# SHARED TIES
# The floorplan leaves one tie per tied pin, most of them on the RESET_B of
# flops without reset. A tie now takes over the loads of nearby ties of its
# kind, up to the kit's fanout limit of eight, and moves to their centroid.
# Ties on ports or SRAM pins and the fixed ties beside the macros keep their
# own nets.
# Each load stays within 20 um of its tie. Eight loads then add at most about
# 70 fF of wire and pins against the 0.3 pF limit, and even all that wire on
# one RESET_B gate stays below half of Metal2's antenna ratio of 200.
proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc tie_loads {block} {
  set loads {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $name]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      dict incr loads $name [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  return $loads
}

set loads_before [tie_loads $block]
set tie_reach [ord::microns_to_dbu 20.0]
set tie_fanout 8
set bin [expr {2 * $tie_reach}]
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port

  # candidates and their load pins
  set unassigned {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell || [$inst isFixed]} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set points {}
    set macro 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst} continue
      if {[[$load getMaster] isBlock]} { set macro 1 }
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
    if {!$macro && [llength $points]} { dict set unassigned $inst $points }
  }
  set candidates [dict size $unassigned]

  # bins of twice the reach
  set bins {}
  set order {}
  dict for {inst points} $unassigned {
    lassign [centroid $points] x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $inst
    lappend order [list $inst $x $y]
  }
  set order [lsort -integer -index 2 [lsort -integer -index 1 $order]]

  # greedy merge, nearest first
  set histogram {}
  foreach entry $order {
    lassign $entry keeper x y
    if {![dict exists $unassigned $keeper]} continue
    set points [dict get $unassigned $keeper]
    dict unset unassigned $keeper
    set nearby {}
    foreach i {-1 0 1} {
      foreach j {-1 0 1} {
        set key [list [expr {$x / $bin + $i}] [expr {$y / $bin + $j}]]
        if {![dict exists $bins $key]} continue
        foreach other [dict get $bins $key] {
          if {![dict exists $unassigned $other]} continue
          lassign [centroid [dict get $unassigned $other]] other_x other_y
          lappend nearby [list $other [expr {abs($other_x - $x) + abs($other_y - $y)}]]
        }
      }
    }
    set net [[$keeper findITerm $port] getNet]
    foreach candidate [lsort -integer -index 1 $nearby] {
      if {[llength $points] >= $tie_fanout} break
      set other [lindex $candidate 0]
      set trial [concat $points [dict get $unassigned $other]]
      if {[llength $trial] > $tie_fanout} continue
      lassign [centroid $trial] center_x center_y
      set distances [lmap point $trial {expr {abs([lindex $point 0] - $center_x) + abs([lindex $point 1] - $center_y)}}]
      if {[tcl::mathfunc::max {*}$distances] > $tie_reach} continue
      set points $trial
      dict unset unassigned $other
      set old_net [[$other findITerm $port] getNet]
      foreach iterm [$old_net getITerms] {
        if {[$iterm getInst] eq $other} continue
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $other
      odb::dbNet_destroy $old_net
    }
    lassign [centroid $points] center_x center_y
    set master [$keeper getMaster]
    $keeper setLocation [expr {$center_x - [$master getWidth] / 2}] [expr {$center_y - [$master getHeight] / 2}]
    dict incr histogram [llength $points]
  }

  set kept [tcl::mathop::+ 0 {*}[dict values $histogram]]
  set shares [lmap loads [lsort -integer [dict keys $histogram]] {format "%d:%d" $loads [dict get $histogram $loads]}]
  puts "shared $cell: $candidates ties become $kept, loads:ties $shares"
}

# tied pins per kind unchanged
set loads_after [tie_loads $block]
dict for {name loads} $loads_before {
  if {[dict get $loads_after $name] != $loads} {
    error "$name drives [dict get $loads_after $name] pins after sharing, $loads before"
  }
}
puts "tied pins: $loads_after"

detailed_placement -max_displacement [list [expr {int($macro_width + 60)}] 100]

foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach cell $pin_cells {
  $cell setPlacementStatus PLACED
}

# PORT BUFFERS
# Every port that switches gets a buffer between it and the logic, so that
# its load and drive are the buffer's and not a flop's.
buffer_ports

# ELECTRICAL REPAIR
# Long nets along the channels get their buffers here, where the channels are free again.
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

write_db $out/6_place.odb
