source flow/config.tcl

# LIBRARIES
# Each timing model is written in a session that holds its own corner only.
# With other corners loaded, the model takes arrivals across all of them, and
# the fast model would carry the slow clock-to-output.
set step $::env(VIEWS_STEP)
switch $step {
  layout  { set corners {slow typ fast} }
  sdc     { set corners {slow typ fast} }
  model   { set corners [list $::env(VIEWS_CORNER)] }
  default { error "VIEWS_STEP is $step, not layout, sdc or model" }
}
source flow/setup.tcl
set views $out/views
file mkdir $views

# ANTENNA AREAS OF THE PINS
# write_abstract_lef gives the pins no antenna values, so that a chip's
# antenna check and repair would see no gate behind an input pin and no
# diffusion behind an output, and its wires into the block could break the
# antenna rule unseen. Each signal pin gets the gate area of the cell and SRAM
# inputs on its net (ANTENNAGATEAREA) and the diffusion area of the drivers
# and diodes on it (ANTENNADIFFAREA), from the cells' and SRAM's LEF views;
# the metal inside the block is not given (no ANTENNAPARTIALMETALAREA).
proc lef_antenna_areas {files} {
  set areas [dict create]
  foreach path $files {
    set file [open $path]
    set macro ""
    set pin ""
    foreach line [split [read $file] \n] {
      if {[regexp {^MACRO\s+(\S+)} $line -> macro]} { set pin ""; continue }
      if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
      if {$macro eq "" || $pin eq ""} continue
      if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([\d.eE+-]+)} $line -> kind value]} {
        # One value for each layer: the pin's area is the largest of them.
        set key [list $macro $pin $kind]
        if {![dict exists $areas $key] || [dict get $areas $key] < $value} { dict set areas $key $value }
      }
    }
    close $file
  }
  return $areas
}
proc add_pin_antenna_areas {lef files} {
  set areas [lef_antenna_areas $files]
  set pins [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
      if {[dict exists $areas [list {*}$key GATE]]} { set gate [expr {$gate + [dict get $areas [list {*}$key GATE]]}] }
      if {[dict exists $areas [list {*}$key DIFF]]} { set diff [expr {$diff + [dict get $areas [list {*}$key DIFF]]}] }
    }
    dict set pins [$bterm getName] [list $gate $diff]
  }
  set file [open $lef]
  set lines [split [read -nonewline $file] \n]
  close $file
  set result {}
  set pin ""
  set written 0
  set bare {}
  foreach line $lines {
    lappend result $line
    if {[regexp {^  PIN\s+(\S+)} $line -> name]} { set pin [string map {\\ {}} $name]; continue }
    if {$pin ne "" && [regexp {^    USE SIGNAL ;} $line]} {
      if {![dict exists $pins $pin]} { error "views: LEF pin $pin has no net in the database" }
      lassign [dict get $pins $pin] gate diff
      if {$gate > 0} {
        lappend result "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f ;" $gate]
      }
      if {$diff > 0} { lappend result [format "    ANTENNADIFFAREA %.4f ;" $diff] }
      if {$gate == 0 && $diff == 0} { lappend bare $pin }
      incr written
      set pin ""
    }
  }
  if {$written != [dict size $pins]} {
    error "views: antenna areas for $written LEF pins, [dict size $pins] signal pins in the database"
  }
  set file [open $lef w]
  puts $file [join $result \n]
  close $file
  puts "views: antenna areas on [expr {$written - [llength $bare]}] of $written signal pins of $lef"
  if {[llength $bare]} { puts "views: no gate or diffusion on the nets of [join $bare {, }]" }
}

if {$step eq "layout"} {
  # ABSTRACT AND NETLIST
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  add_pin_antenna_areas $views/$design.lef [list $cell_lef $sram_lef]
  write_verilog -remove_cells $fill_cells $views/$design.v

  # PARASITICS
  # The typical file as extracted with the kit's rules, the slow and fast
  # ones with its capacitance unit scaled by 1.12 and 0.88, as the ECO
  # stages and sign-off scale them (flow/parasitics.tcl).
  source flow/parasitics.tcl
  extract_corners views
  foreach corner $corners {
    file copy -force $out/views_$corner.spef $views/${design}_$corner.spef
  }
}

if {$step eq "sdc"} {
  # MODE CONSTRAINTS
  # The port budgets name the register nearest the mean clock arrival, so the
  # constraints are read over the three corners' extracted parasitics.
  foreach corner $corners {
    read_spef -corner $corner $views/${design}_$corner.spef
  }
  set mode $::env(VIEWS_MODE)
  set ::clock_tree_built 1
  # The 115 MHz constraints unless VIEWS_PERIOD names another bin's period,
  # whatever period the layout closed at; another bin's file is named after
  # its frequency (nipissing_rpt_func_125.sdc).
  if {[info exists ::env(VIEWS_PERIOD)] && $::env(VIEWS_PERIOD) ne ""} {
    set ::rpt_period $::env(VIEWS_PERIOD)
    set name ${design}_${mode}_[expr {round(1000.0 / $::rpt_period)}]
  } else {
    unset -nocomplain ::rpt_period
    set name ${design}_$mode
  }
  read_constraints constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/$name.sdc

  # MODEL CONSTRAINTS
  # A driving cell on the inputs would be counted into every input arc of
  # the models, and the chip adds its own, so the models' copy has none.
  if {$name eq "${design}_func"} {
    set file [open $views/${design}_func.sdc]
    set lines [split [read -nonewline $file] \n]
    close $file
    set file [open $out/views_model.sdc w]
    puts $file [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] \n]
    close $file
  }
}

if {$step eq "model"} {
  # TIMING MODEL
  set corner $::env(VIEWS_CORNER)
  read_spef -corner $corner $views/${design}_$corner.spef
  read_constraints $out/views_model.sdc
  write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}
