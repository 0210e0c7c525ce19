source flow/setup.tcl
source $rc_script
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS OF ONE MODE
# read_constraints stops on any name that matches nothing.
set mode $::env(CHECK_MODE)
set sdc constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
if {[catch {read_constraints $sdc} message]} {
  puts "CONSTRAINTS FAIL ($mode)"
  puts $message
  exit 1
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks -no_output_delay
set log [utl::teeStringEnd]
if {[regexp {Warning} $log]} {
  lappend failures "$mode: check_setup reports\n$log"
}

# Inputs without a delay are the asynchronous resets, bounded by set_max_delay.
utl::teeStringBegin
check_setup -verbose -no_input_delay
set log [utl::teeStringEnd]
foreach line [split $log \n] {
  set port [string trim $line]
  if {$port eq "" || [string match Warning* $port]} continue
  if {$port ni {rx_rst_n tx_rst_n ring_rst_n}} {
    lappend failures "$mode: input $port has no input delay"
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net: $message"
  }
}

if {[llength $failures]} {
  puts "CONSTRAINTS FAIL ($mode)"
  puts [join $failures \n]
  exit 1
}
puts "CONSTRAINTS PASS ($mode)"
