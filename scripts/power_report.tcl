source flow/config.tcl

# INPUTS
foreach name {FLOW_OUT POWER_DB POWER_ACTIVITY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER FAIL: $name is not set"
    exit 1
  }
}
set spef ""
if {[info exists ::env(POWER_SPEF)]} { set spef $::env(POWER_SPEF) }
foreach file [list $::env(POWER_DB) $::env(POWER_ACTIVITY) $spef] {
  if {$file ne "" && ![file isfile $file]} {
    puts "POWER FAIL: no file $file"
    exit 1
  }
}

# LIBRARIES
# The kit's SRAM model times its read data as rising_edge from the clock.
# The power engine starts register outputs only from Liberty ff groups, which
# the SRAM lacks, so its annotated read data and everything that they feed
# would keep no activity. The copy read here makes those two arcs
# combinational, as the sign-off's own power run does.
set sram_source [lindex $typ_libs 1]
set channel [open $sram_source]
set text [read $channel]
close $channel
if {[regsub -all {timing_type\s*:\s*rising_edge} $text {timing_type : combinational} text] != 2} {
  puts "POWER FAIL: $sram_source does not have exactly two rising_edge arcs"
  exit 1
}
file mkdir $::env(FLOW_OUT)/power
set sram_lib $::env(FLOW_OUT)/power/[file tail $sram_source]
set channel [open $sram_lib w]
puts -nonewline $channel $text
close $channel
read_liberty [lindex $typ_libs 0]
read_liberty $sram_lib
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# PORT LOADS AND CLOCKS
read_sdc constraints/func.sdc
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [list [get_name $clock] [get_name $source] [get_property $clock period]]
    set clock_period([get_name $clock]) [get_property $clock period]
  }
}

# PARASITICS
if {$spef ne ""} {
  read_spef $spef
  set parasitics [file tail $spef]
} else {
  # Ideal clock nets get no estimate. A clock deleted while propagated
  # leaves the power engine a clock network without its clock, and it
  # crashes on the first pin without activity, so the clocks are propagated
  # for the estimate alone.
  source $rc_script
  set_wire_rc -clock -layer $clock_wire_layer
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  unset_propagated_clock [all_clocks]
  set parasitics "placement estimate, $clock_wire_layer RC on clock nets"
}

# NO CLOCK FOR POWER
# With the SRAM read data combinational, a defined clock would run through
# every SRAM into its read data and give those nets the clock's activity.
# The power is found without clocks, as in the sign-off's power run, and
# the clock trees are traced below from the clock ports.
delete_clock [all_clocks]

# ACTIVITY
# The file fills an array in the sign-off's namespace and then sets every
# pin and port that it names. Pins that it does not name keep the activity
# that the power engine propagates to them.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set entries [expr {[array exists ::so::activity] ? [array size ::so::activity] : 0}]

# ANNOTATED PINS
set pins 0
set annotated 0
set constant 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    switch [lindex [get_property $pin activity] 2] {
      user { incr annotated }
      constant { incr constant }
    }
  }
  $iterator finish
}
set defaulted [expr {$pins - $annotated - $constant}]
set annotated_share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "activity: %d entries in %s" $entries [file tail $::env(POWER_ACTIVITY)]]
puts [format "pins: %d, annotated %d (%.1f%%), constant by case analysis %d, default %d" \
  $pins $annotated $annotated_share $constant $defaulted]
if {$annotated_share < 90.0} {
  puts [format "POWER FAIL: annotated activity on %.1f%% of %d pins, under 90%%" $annotated_share $pins]
  exit 1
}

# INSTANCE POWER
proc add_power {var power} {
  upvar $var sum
  if {![info exists sum]} { set sum {0 0 0 0} }
  set sum [lmap a $sum b $power {expr {$a + $b}}]
}
proc accumulate {var value} {
  upvar $var sum
  if {![info exists sum]} { set sum 0.0 }
  set sum [expr {$sum + $value}]
}
proc mw {watts} { format %.3f [expr {$watts * 1e3}] }

# Internal, switching, leakage and total, in W
set sta_inst [dict create]
foreach inst [sta::network_leaf_instances] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set master [$db_inst getMaster]
  set cell($name) [$master getName]
  set area($name) [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set power($name) [sta::instance_power $inst $scene]
  dict set sta_inst $name $inst
}

# CLOCK TREES
# A clock cell is any cell reached from a clock port through buffer and
# inverter inputs and clock-gate clock pins; flops and SRAM pins are the
# sinks. A cell's place in the tree comes from its own name, or else from
# the cell above it.
foreach db_inst [$block getInsts] {
  if {[[$db_inst getMaster] getName] eq $cts_gate_cell && [regexp {^(.*)_part\d+$} [$db_inst getName] -> original]} {
    set split_gate($original) 1
  }
}
set clock_pin CLK   ;# of the kit's flops and clock gate
set below {sram sram cloned cloned whole whole group group_tree group_tree group_tree region rest rest rest}  ;# place below
foreach item $clocks {
  lassign $item clock port period
  set port_net [[$block findBTerm $port] getNet]
  dict set clock_nets $clock [list $port_net]
  set flop_levels($clock) {}
  set sram_levels($clock) {}
  set front [list [list $port_net 0 rest ""]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net level parent_place parent_gate
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set db_inst [$iterm getInst]
        set name [$db_inst getName]
        set master [$db_inst getMaster]
        if {[$master isBlock]} {
          lappend sram_levels($clock) $level
          continue
        }
        set place $parent_place
        set gate $parent_gate
        if {[$master getName] eq $cts_gate_cell} {
          if {[[$iterm getMTerm] getName] ne $clock_pin} continue
          if {![regexp {^(.*)_part\d+$} $name -> gate]} { set gate $name }
          set place [expr {[info exists split_gate($gate)] ? "cloned" : "whole"}]
          lappend gate_parts($gate) $name
          set gate_clock($gate) $clock
        } elseif {[$master isSequential]} {
          if {[[$iterm getMTerm] getName] ne $clock_pin} continue
          lappend flop_levels($clock) $level
          set flop_clock($name) $clock
          set flop_gate($name) $gate
          if {$gate ne ""} { lappend gate_flops($gate) $name }
          continue
        } elseif {[string match sram_clk_* $name]} {
          set place sram
        } elseif {[string match clkgroup_* $name]} {
          set place group
        } elseif {[string match clkregion_* $name]} {
          set place region
        }
        set tree_clock($name) $clock
        set tree_place($name) $place
        if {$gate ne ""} { lappend gate_tree($gate) $name }
        foreach output [$db_inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            dict lappend clock_nets $clock [$output getNet]
            lappend next [list [$output getNet] [expr {$level + 1}] [dict get $below $place] $gate]
          }
        }
      }
    }
    set front $next
  }
}

# CLASSES
# As the power engine groups them: SRAMs, then clock cells, then flops, and
# every other cell, ties, antenna diodes and fill included, as combinational.
foreach name [array names cell] {
  set db_inst [$block findInst $name]
  if {[[$db_inst getMaster] isBlock]} {
    set class($name) macro
  } elseif {[info exists tree_clock($name)]} {
    set class($name) clock
  } elseif {[[$db_inst getMaster] isSequential]} {
    set class($name) sequential
  } else {
    set class($name) combinational
  }
  add_power class_power($class($name)) $power($name)
  add_power total_power $power($name)
  accumulate class_area($class($name)) $area($name)
  incr class_count($class($name))
}

# PIN ACTIVITY
# Taken before the flops' clock part is found, which zeroes their data pins.
foreach name [array names flop_clock] {
  set q_density($name) [lindex [get_property [[dict get $sta_inst $name] find_pin Q] activity] 0]
}
foreach original [array names gate_parts] {
  set gate_enable($original) [lrange [get_property [[dict get $sta_inst $original] find_pin GATE] activity] 0 1]
}

# CLOCK NETS
# The half-perimeter of each net's pins stands for the placement estimate.
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} { set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}] }
      set last [list $x $y]
    } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                              $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last ""
    }
  }
  return [ord::dbu_to_microns $length]
}

# Totals of each clock
foreach item $clocks {
  lassign $item clock port period
  set clock_density [expr {2.0e9 / $period}]
  set routed 0.0
  set perimeter 0.0
  set pin_cap 0.0
  set wire_cap 0.0
  set switched_cap 0.0
  set routed_nets 0
  foreach net [dict get $clock_nets $clock] {
    set length [routed_length $net]
    if {$length > 0} { incr routed_nets }
    set routed [expr {$routed + $length}]
    set box [$net getTermBBox]
    set perimeter [expr {$perimeter + [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]}]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set sta_net [get_nets [$net getName]]
      set rate 1.0
    } else {
      set sta_pin [[dict get $sta_inst [[$driver getInst] getName]] find_pin [[$driver getMTerm] getName]]
      set sta_net [$sta_pin net]
      set rate [expr {[lindex [get_property $sta_pin activity] 0] / $clock_density}]
    }
    set pins_here [$sta_net pin_capacitance $scene max]
    set wire_here [$sta_net wire_capacitance $scene max]
    set pin_cap [expr {$pin_cap + $pins_here}]
    set wire_cap [expr {$wire_cap + $wire_here}]
    set switched_cap [expr {$switched_cap + ($pins_here + $wire_here) * $rate}]
  }
  set net_figures($clock) [list [llength [dict get $clock_nets $clock]] $routed_nets $routed $perimeter \
                                $pin_cap $wire_cap $switched_cap]
}

# FLOP CLOCK PART
# The power that a flop draws when only its clock toggles: every other pin,
# Q included, keeps its duty but gets no transitions. The duties are all
# read first, since a read after a change propagates the activities again.
# This is the last power found, as it changes the flops' activities.
set held {}
foreach name [array names flop_clock] {
  set iterator [[dict get $sta_inst $name] pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[get_property $pin lib_pin_name] eq $clock_pin} continue
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
  $iterator finish
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
foreach name [array names flop_clock] {
  set clock_part($name) [lindex [sta::instance_power [dict get $sta_inst $name] $scene] 3]
}

# REPORT
proc plain {name} { string map {\\ {}} $name }
set total_watts [lindex $total_power 3]
puts ""
puts "POWER REPORT [file tail $::env(POWER_DB)], parasitics: $parasitics"
puts [format "  %-15s %6s %11s %9s %9s %9s %9s %6s" class cells "area um2" internal switching leakage total share]
foreach name {clock sequential combinational macro} {
  lassign $class_power($name) internal switching leakage total
  puts [format "  %-15s %6d %11.0f %9s %9s %9s %9s %5.1f%%" $name $class_count($name) $class_area($name) \
    [mw $internal] [mw $switching] [mw $leakage] [mw $total] [expr {100.0 * $total / $total_watts}]]
}
lassign $total_power internal switching leakage total
puts [format "  %-15s %6d %11.0f %9s %9s %9s %9s" total [array size cell] \
  [tcl::mathop::+ {*}[lmap name [array names class_area] {set class_area($name)}]] \
  [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
puts "  clock: cells reached from a clock port through buffer and inverter inputs and $cts_gate_cell clock pins:"
puts "    the tree builder's buffers and dummy loads, the flow's group, region, fanout and SRAM branch buffers, the gates"
puts "  sequential: flip-flops"
puts "  combinational: all other standard cells, ties, antenna diodes and fill included"
puts "  macro: the SRAMs"

# CLOCK NETWORK
set tree_origins {
  {_fanout\d+$}          "fanout splits (*_fanoutN)"
  {^clkgroup_}           "register-group buffers (clkgroup_*)"
  {^clkregion_}          "region buffers (clkregion_*)"
  {^sram_clk_}           "SRAM branch buffers (sram_clk_*)"
  {^clkload\d+$}         "tree builder's dummy loads (clkload*)"
  {^(clkbuf|delaybuf)_}  "tree builder's buffers (clkbuf_*, delaybuf_*)"
  {}                     "others (repair buffers)"
}
set place_label {
  sram       "SRAM branches (sram_clk_*)"
  cloned     "gates split into parts, with subtrees"
  whole      "gates kept whole, with subtrees"
  group      "register-group buffers (clkgroup_*)"
  group_tree "register-group subtrees"
  region     "region buffers (clkregion_*)"
  rest       "rest of the tree"
}
foreach item $clocks {
  lassign $item clock port period
  unset -nocomplain clock_power by_master master_count by_place place_count by_origin origin_count
  set cells 0
  foreach name [array names tree_clock] {
    if {$tree_clock($name) ne $clock} continue
    incr cells
    add_power clock_power $power($name)
    add_power by_master($cell($name)) $power($name)
    incr master_count($cell($name))
    add_power by_place($tree_place($name)) $power($name)
    incr place_count($tree_place($name))
    if {$cell($name) eq $cts_gate_cell} continue
    foreach {pattern label} $tree_origins {
      if {[regexp $pattern $name]} break
    }
    add_power by_origin($label) $power($name)
    incr origin_count($label)
  }
  lassign $clock_power internal switching leakage total
  set flops [lsort -integer $flop_levels($clock)]
  set srams [lsort -integer $sram_levels($clock)]
  puts ""
  puts [format "CLOCK %s  period %.3f ns  %d flops  %d SRAM pins  %d cells  %s mW (internal %s, switching %s, leakage %s)" \
    $clock $period [llength $flops] [llength $srams] $cells [mw $total] [mw $internal] [mw $switching] [mw $leakage]]
  puts [format "  levels, cells from the port to a flop, gates included: min %d, median %d, max %d" [lindex $flops 0] \
    [lindex $flops [expr {[llength $flops] / 2}]] [lindex $flops end]]
  if {[llength $srams]} {
    puts [format "  levels to SRAM pins: min %d, max %d" [lindex $srams 0] [lindex $srams end]]
  }
  lassign $net_figures($clock) nets routed_nets routed perimeter pin_cap wire_cap switched_cap
  if {$routed_nets} {
    puts [format "  wire: %d nets, %d routed, %.0f um routed, %.0f um half-perimeter" $nets $routed_nets $routed $perimeter]
  } else {
    puts [format "  wire: %d nets, none routed, %.0f um half-perimeter" $nets $perimeter]
  }
  puts [format "  capacitance: pins %.2f pF, wire %.2f pF, total %.2f pF; times toggle rate %.2f pF" \
    [expr {$pin_cap * 1e12}] [expr {$wire_cap * 1e12}] [expr {($pin_cap + $wire_cap) * 1e12}] [expr {$switched_cap * 1e12}]]
  puts "  by cell:"
  foreach master [lsort -dictionary [array names master_count]] {
    puts [format "    %-46s %5d %9s mW" $master $master_count($master) [mw [lindex $by_master($master) 3]]]
  }
  puts "  buffers and inverters by origin:"
  foreach {pattern label} $tree_origins {
    if {![info exists origin_count($label)]} continue
    puts [format "    %-46s %5d %9s mW" $label $origin_count($label) [mw [lindex $by_origin($label) 3]]]
  }
  puts "  by place in the tree:"
  foreach {place label} $place_label {
    if {![info exists place_count($place)]} continue
    set watts [lindex $by_place($place) 3]
    puts [format "    %-46s %5d %9s mW %5.1f%%" $label $place_count($place) [mw $watts] [expr {100.0 * $watts / $total}]]
  }
}

# FLOP CLOCK PINS
unset -nocomplain flop_power flop_clock_power
foreach name [array names flop_clock] {
  accumulate flop_power($flop_clock($name)) [lindex $power($name) 3]
  accumulate flop_clock_power($flop_clock($name)) $clock_part($name)
}
puts ""
puts "FLOP CLOCK PINS: flop power with only the clock pin toggling, the part of sequential that the clock causes"
foreach item $clocks {
  set clock [lindex $item 0]
  puts [format "  %-9s flops %9s mW, clock part %9s mW (%.0f%%)" $clock [mw $flop_power($clock)] \
    [mw $flop_clock_power($clock)] [expr {100.0 * $flop_clock_power($clock) / $flop_power($clock)}]]
}

# SEQUENTIAL BY UNIT
foreach name [array names flop_clock] {
  set dot [string first . $name]
  set unit [expr {$dot < 0 ? "top" : [string range $name 0 [expr {$dot - 1}]]}]
  set kind [expr {$flop_gate($name) eq "" ? "ungated" : "gated"}]
  set units($unit) 1
  incr unit_count($unit,$kind)
  accumulate unit_watts($unit,$kind) [lindex $power($name) 3]
  accumulate unit_clock_watts($unit) $clock_part($name)
}
puts ""
puts "SEQUENTIAL BY UNIT (mW)"
puts [format "  %-14s %6s %6s %8s %9s %9s %9s %11s" unit flops gated ungated total gated ungated "clock part"]
foreach unit [lsort [array names units]] {
  foreach kind {gated ungated} {
    if {![info exists unit_count($unit,$kind)]} {
      set unit_count($unit,$kind) 0
      set unit_watts($unit,$kind) 0.0
    }
  }
  puts [format "  %-14s %6d %6d %8d %9s %9s %9s %11s" $unit \
    [expr {$unit_count($unit,gated) + $unit_count($unit,ungated)}] $unit_count($unit,gated) $unit_count($unit,ungated) \
    [mw [expr {$unit_watts($unit,gated) + $unit_watts($unit,ungated)}]] [mw $unit_watts($unit,gated)] \
    [mw $unit_watts($unit,ungated)] [mw $unit_clock_watts($unit)]]
}

# CLOCK GATES
puts ""
puts "CLOCK GATES: enable duty; flops behind the gate and its clones; power of the gates with their subtrees, and of their flops"
puts [format "  %-52s %-9s %5s %6s %7s %9s %9s" gate clock parts flops enable "tree mW" "flops mW"]
foreach original [lsort -dictionary [array names gate_parts]] {
  set tree_watts 0.0
  set tree [concat $gate_parts($original) [expr {[info exists gate_tree($original)] ? $gate_tree($original) : {}}]]
  foreach name [lsort -unique $tree] { accumulate tree_watts [lindex $power($name) 3] }
  set flops_watts 0.0
  set flops [expr {[info exists gate_flops($original)] ? $gate_flops($original) : {}}]
  foreach name $flops { accumulate flops_watts [lindex $power($name) 3] }
  puts [format "  %-52s %-9s %5d %6d %7.3f %9s %9s" [plain $original] $gate_clock($original) \
    [llength $gate_parts($original)] [llength $flops] [lindex $gate_enable($original) 1] [mw $tree_watts] [mw $flops_watts]]
}

# UNGATED FLOPS THAT HOLD
# A flop's Q toggles in the share of clock cycles given by its transition
# density times the clock period. Flops under 5% are grouped by name with
# the trailing index and _reg removed.
set hold_limit 0.05
set holding 0
set ungated 0
foreach name [array names flop_clock] {
  if {$flop_gate($name) ne ""} continue
  incr ungated
  set rate [expr {$q_density($name) * $clock_period($flop_clock($name)) * 1e-9}]
  if {$rate >= $hold_limit} continue
  incr holding
  regsub {_reg$} $name {} group
  regsub {\\?\[\d+\\?\]$} $group {} group
  lappend hold_group($group) $name
  set hold_rate($name) $rate
}
set ranked [lmap group [array names hold_group] {list $group [llength $hold_group($group)]}]
puts ""
puts [format "UNGATED FLOPS THAT HOLD: %d of %d ungated flops toggle Q in under %.0f%% of clock cycles; largest groups:" \
  $holding $ungated [expr {100 * $hold_limit}]]
puts [format "  %-52s %-9s %5s %10s %9s" group clock flops "Q toggles" mW]
foreach entry [lrange [lsort -integer -decreasing -index 1 [lsort -index 0 $ranked]] 0 19] {
  lassign $entry group count
  set watts 0.0
  set rate 0.0
  foreach name $hold_group($group) {
    accumulate watts [lindex $power($name) 3]
    accumulate rate $hold_rate($name)
  }
  puts [format "  %-52s %-9s %5d %9.2f%% %9s" [plain $group] $flop_clock([lindex $hold_group($group) 0]) $count \
    [expr {100.0 * $rate / $count}] [mw $watts]]
}

# TIES
puts ""
puts "TIES"
foreach tie [list $tie_high $tie_low] {
  set master [lindex $tie 0]
  set count 0
  set tie_area 0.0
  set watts 0.0
  foreach name [array names cell] {
    if {$cell($name) ne $master} continue
    incr count
    accumulate tie_area $area($name)
    accumulate watts [lindex $power($name) 3]
  }
  puts [format "  %-14s %6d cells %9.0f um2 %10.6f mW" $master $count $tie_area [expr {$watts * 1e3}]]
}

# SIGNAL BUFFERS
set buffer_origins {
  {_split\d+$}                          "ECO fanout split"
  {^input\d+$}                          "port buffers, inputs"
  {^output\d+$}                         "port buffers, outputs"
  {^scan_(in|out)_\d+_buffer$}          "scan port buffers"
  {^place\d+$}                          "timing-driven placement"
  {^wire\d+$}                           "repair_design, long wires"
  {^fanout\d+$}                         "repair_design, fanout"
  {^(max_cap|max_length|load_slew)\d+$} "repair_design, capacitance and slew"
  {^(rebuffer\d+|fix\d*_direct_\d+)$}   "repair_timing, setup"
  {^hold\d+$}                           "repair_timing, hold"
  {}                                    "other"
}
foreach name [array names cell] {
  if {$class($name) ne "combinational" || ![regexp {^sg13g2_(buf|dlygate)} $cell($name)]} continue
  foreach {pattern label} $buffer_origins {
    if {[regexp $pattern $name]} break
  }
  add_power origin_power($label) $power($name)
  incr origin_count($label)
  add_power size_power($cell($name)) $power($name)
  incr size_count($cell($name))
}
puts ""
puts "SIGNAL BUFFERS BY ORIGIN"
foreach {pattern label} $buffer_origins {
  if {![info exists origin_count($label)]} continue
  puts [format "  %-38s %6d %9s mW" $label $origin_count($label) [mw [lindex $origin_power($label) 3]]]
}
puts "SIGNAL BUFFERS BY CELL"
foreach master [lsort -dictionary [array names size_count]] {
  puts [format "  %-38s %6d %9s mW" $master $size_count($master) [mw [lindex $size_power($master) 3]]]
}

# CHAINS OF SMALLEST BUFFERS
# A chain starts at an sg13g2_buf_1 driven by another cell and takes in every
# sg13g2_buf_1 below it, each driven by the one before. Its depth is the
# longest run from the first cell.
set chain_cell sg13g2_buf_1
set chains {}
foreach name [array names cell] {
  if {$cell($name) ne $chain_cell} continue
  set input [[[$block findInst $name] findITerm A] getNet]
  set driver [$input getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $chain_cell} continue
  set members [list $name]
  set depth 0
  set front [list $name]
  while {[llength $front]} {
    set next {}
    foreach member $front {
      set output [[[$block findInst $member] findITerm X] getNet]
      if {$output eq "NULL"} continue
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $chain_cell} {
          lappend next [[$iterm getInst] getName]
        }
      }
    }
    if {[llength $next]} { incr depth }
    set members [concat $members $next]
    set front $next
  }
  if {$depth == 0} continue
  set watts 0.0
  foreach member $members { accumulate watts [lindex $power($member) 3] }
  set source [expr {$driver eq "NULL" ? "port [[lindex [$input getBTerms] 0] getName]" : [[$driver getInst] getName]}]
  lappend chains [list [expr {$depth + 1}] $members $input $watts $source]
}
set chained 0
foreach chain $chains { incr chained [llength [lindex $chain 1]] }
puts ""
puts [format "CHAINS OF %s: %d chains of two or more in series, holding %d of %d such cells" \
  $chain_cell [llength $chains] $chained $size_count($chain_cell)]
foreach {low high label} {2 2 2 3 3 3 4 5 4-5 6 10 6-10 11 20 11-20 21 1e9 "over 20"} {
  set count 0
  foreach chain $chains {
    if {[lindex $chain 0] >= $low && [lindex $chain 0] <= $high} { incr count }
  }
  if {$count} { puts [format "  depth %-8s %5d chains" $label $count] }
}
foreach {title order} {deepest 0 "most power" 3} {
  puts "  $title:"
  foreach chain [lrange [lsort -real -decreasing -index $order [lsort -index 4 $chains]] 0 4] {
    lassign $chain depth members net watts
    puts [format "    depth %2d, %4d cells, %s mW, net %s from %s" $depth [llength $members] [mw $watts] \
      [plain [$net getName]] [plain [lindex $chain 4]]]
  }
}

# AREA
foreach name [array names cell] {
  set group $class($name)
  if {$group eq "combinational"} {
    if {$cell($name) in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
      set group ties
    } elseif {$cell($name) eq $diode_cell} {
      set group diodes
    } elseif {$cell($name) in $fill_cells} {
      set group fill
    } else {
      set group logic
      if {[regexp {^sg13g2_(buf|dlygate)} $cell($name)]} {
        accumulate group_area(buffers) $area($name)
        incr group_count(buffers)
      }
    }
  }
  accumulate group_area($group) $area($name)
  incr group_count($group)
}
puts ""
puts "AREA"
foreach {group label} {
  clock      "clock network"
  sequential "flip-flops"
  logic      "combinational logic"
  buffers    "  of which signal buffers"
  ties       "ties"
  diodes     "antenna diodes"
  fill       "fill"
  macro      "SRAMs"
} {
  if {![info exists group_count($group)]} continue
  puts [format "  %-26s %6d cells %11.0f um2" $label $group_count($group) $group_area($group)]
}

# SUMMARY
puts ""
puts [format "POWER %s: %s mW = clock %s + sequential %s + combinational %s + macro %s" \
  [file tail $::env(POWER_DB)] [mw $total_watts] [mw [lindex $class_power(clock) 3]] \
  [mw [lindex $class_power(sequential) 3]] [mw [lindex $class_power(combinational) 3]] [mw [lindex $class_power(macro) 3]]]
puts [format "POWER internal %s, switching %s, leakage %s mW; %.1f%% of %d pins annotated; parasitics: %s" \
  [mw [lindex $total_power 0]] [mw [lindex $total_power 1]] [mw [lindex $total_power 2]] $annotated_share $pins $parasitics]
