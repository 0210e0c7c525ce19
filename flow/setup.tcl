source flow/config.tcl
set out $::env(FLOW_OUT)
set_thread_count $::env(NUM_THREADS)
# The grade's period of rx_clk and tx_clk, which the constraints read
# (constraints/periods.sdc); 8.695 ns when RPT_PERIOD is unset.
if {[info exists ::env(RPT_PERIOD)] && $::env(RPT_PERIOD) ne ""} {
  set ::rpt_period $::env(RPT_PERIOD)
}

# LIBRARIES
# Stages that set corners time the slow and the fast corner in one session.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# DATABASE
if {[info exists ::env(FLOW_DB)]} {
  read_db $::env(FLOW_DB)
}

# CONSTRAINTS
# Reads one mode's SDC and stops on any object that it names and the design lacks.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} { error $message }
  set missing [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log]
  if {[llength $missing]} {
    error "$sdc names objects that the design lacks:\n[join $missing \n]"
  }
}

# CLOCK DOMAINS
# A flop's domain is the clock port found by walking back from its clock pin
# through clock gates, buffers and inverters.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

# VIA RESISTANCE
# The placement and clock tree stages leave setRC.tcl's via resistances in
# the database, a tenth of the kit's. The extraction rules hold wires only, so
# the vias are set back to the technology LEF's values before extraction.
proc kit_via_resistance {} {
  global tech_lef
  set kit [odb::dbDatabase_create]
  odb::read_lef $kit $tech_lef
  foreach layer [[$kit getTech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      [[ord::get_db_tech] findLayer [$layer getName]] setResistance [$layer getResistance]
    }
  }
  odb::dbDatabase_destroy $kit
}

# FROZEN START
# The final revision keeps the base's outline, pins, macro placement and power
# grid. Its floorplan and pin stages read them from the base's database
# (FROZEN_DB) instead of deriving them again.
proc frozen_block {} {
  if {![info exists ::env(FROZEN_DB)] || $::env(FROZEN_DB) eq ""} { return "" }
  if {![file isfile $::env(FROZEN_DB)]} { error "no frozen start database $::env(FROZEN_DB)" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(FROZEN_DB)
  return [[$db getChip] getBlock]
}
