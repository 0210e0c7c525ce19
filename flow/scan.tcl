source flow/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Plain flop and its scan twin; both have the same D, CLK, RESET_B, Q and Q_N pins
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

if {$::env(SCAN_STEP) eq "replace"} {
  # SCAN FLOPS
  # Each flop is rebuilt as its scan twin under the same name, with the
  # shift enable on SCE. SCD stays open until the chains are stitched.
  set scan_en [port_net scan_en]
  set replaced 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_en
    incr replaced
  }
  puts "replaced $replaced flops with scan flops"
  write_db $out/4_scan.odb
  exit
}

# First stage of a synchronizer: its D comes from a flop of another domain,
# from a port, or from a tie cell as in a reset synchronizer, straight or
# through the buffers and inverters that placement puts on a net of many
# loads and the multiplexers of the reset bypass (test_mode).
proc first_stage {inst domain} {
  global domain_of
  set todo [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $todo] && [llength $seen] < 64} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_tie* $master]} { return 1 }
      if {[dict exists $domain_of [$driver getName]]} {
        if {[dict get $domain_of [$driver getName]] ne $domain} { return 1 }
      } elseif {[$driver findITerm CLK] ne "NULL"} {
        # a flop left out of the chains, such as a reset synchronizer's
        set other [clock_port $driver]
        if {$other ne "" && $other ne $domain} { return 1 }
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend todo [[$driver findITerm A] getNet]
      } elseif {[string match sg13g2_mux2_* $master]} {
        lappend todo [[$driver findITerm A0] getNet] [[$driver findITerm A1] getNet]
      }
    }
  }
  return 0
}

set scan_masters [dict values $scan_twin]
set domain_of {}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  set clock [clock_port $inst]
  if {![dict exists $scan_chains $clock]} {
    error "flop [$inst getName] is clocked from '$clock', which has no scan chain"
  }
  dict set domain_of [$inst getName] $clock
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# CHAINS
# Flops of one domain are ordered along serpentine strips across the core and
# cut into chains of equal length, so that each chain stays compact.
set strip [ord::microns_to_dbu $scan_strip]
set report [open $out/reports/scan_chains.txt w]
dict for {clock chains} $scan_chains {
  set ordered {}
  foreach entry [dict get $flops $clock] {
    lassign $entry inst x y
    set band [expr {$y / $strip}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $band $key $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set ordered [lmap entry $ordered {lindex $entry 2}]

  set count [llength $ordered]
  set number [llength $chains]
  for {set k 0} {$k < $number} {incr k} {
    set chain [lindex $chains $k]
    set members [lrange $ordered [expr {$k * $count / $number}] [expr {($k + 1) * $count / $number - 1}]]

    # A chain must not end on a synchronizer's first stage, which would then
    # drive scan_out beside its second stage.
    set last [expr {[llength $members] - 1}]
    for {set i $last} {$i > 0 && [first_stage [lindex $members $i] $clock]} {incr i -1} {}
    if {$i != $last} {
      set tail [lindex $members $i]
      set members [lreplace $members $i $i]
      lappend members $tail
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} { $scd disconnect }
      $scd connect $previous
      set previous [pin_net $inst Q]
    }

    # scan_out is tied low in the RTL: drop the tie and drive it from the chain.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_port getNet]
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
          error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
        }
        odb::dbInst_destroy $driver
      }
      $out_port disconnect
      odb::dbNet_destroy $old
    }
    $out_port connect $previous

    puts $report [format "%d %s %d %s %s" $chain $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $report

# PORT BUFFERS OF THE CHAINS
# Placement buffered every port that had a load before the chains existed;
# the chains were then joined straight to their ports. Each scan port gets a
# buffer of the same cell as the other ports' buffers, beside the port, so
# that no flop pin meets a port directly.
set port_buffer_master ""
set fwd_net [[$block findBTerm fwd_valid] getNet]
foreach iterm [$fwd_net getITerms] {
  set name [[[$iterm getInst] getMaster] getName]
  if {[string match sg13g2_buf_* $name]} { set port_buffer_master [$db findMaster $name] }
}
if {$port_buffer_master eq ""} { error "fwd_valid has no port buffer to copy the cell from" }
set core [$block getCoreArea]
proc place_beside_port {inst bterm} {
  global core
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} { error "port [$bterm getName] has no pin" }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set buffered 0
dict for {clock chains} $scan_chains {
  foreach chain $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_${chain}_buffer"]
    set inner [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    foreach iterm [$in_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $inner
    place_beside_port $buffer $in_port

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set chain_net [$out_port getNet]
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_${chain}_buffer"]
    set outer [odb::dbNet_create $block "scan_out_${chain}_port"]
    $out_port disconnect
    $out_port connect $outer
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm X] connect $outer
    place_beside_port $buffer $out_port
    incr buffered 2
  }
}
puts "scan port buffers: $buffered ([$port_buffer_master getName])"
detailed_placement
check_placement -verbose
global_connect

write_db $out/7_scan.odb
