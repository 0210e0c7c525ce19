proc load_block {path} {
  if {![file isfile $path]} { error "no database $path" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {dbu} { return [format %.3f [expr {double($dbu) / $::dbu_per_micron}]] }
proc rect {box} { return "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])" }
proc point {location} { return "([um [lindex $location 0]] [um [lindex $location 1]])" }

# Everything that the frozen outline fixes, as one description per object.
# Supply wires are counted, since the same shape may occur more than once.
proc outline {block} {
  set view {}
  dict set view "die area" [rect [$block getDieArea]]
  dict set view "core area" [rect [$block getCoreArea]]

  # ROWS
  foreach row [$block getRows] {
    dict set view "row [$row getName]" "[[$row getSite] getName] [point [$row getOrigin]]\
      [$row getOrient] [$row getDirection] [$row getSiteCount] sites at [um [$row getSpacing]]"
  }

  # BLOCK PINS
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [rect $box] [$pin getPlacementStatus]"
      }
    }
    dict set view "pin [$bterm getName]" [join [lsort $shapes] ", "]
  }

  # MACROS
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set view "macro [$inst getName]" "[[$inst getMaster] getName] [point [$inst getLocation]]\
      [$inst getOrient] [$inst getPlacementStatus]"
  }

  # POWER GRID
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layer "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        } else {
          set layer [[$box getTechLayer] getName]
        }
        dict incr view "wire [$net getName] $layer [rect $box]"
      }
    }
  }
  return $view
}

# DATABASES
set base_path $::env(BASE_DB)
set other_path $::env(OTHER_DB)
set base [load_block $base_path]
set other [load_block $other_path]
puts "base  $base_path"
puts "other $other_path"
set ::dbu_per_micron [$base getDbUnitsPerMicron]
if {[$other getDbUnitsPerMicron] != $::dbu_per_micron} {
  puts "database units differ: [$base getDbUnitsPerMicron] and [$other getDbUnitsPerMicron] per um"
  puts "FROZEN FAIL"
  exit 1
}

# COMPARISON
set base_view [outline $base]
set other_view [outline $other]
set differences {}
dict for {key value} $base_view {
  if {![dict exists $other_view $key]} {
    puts "$key: only in base ($value)"
    dict incr differences [lindex $key 0]
  } elseif {[dict get $other_view $key] ne $value} {
    puts "$key: $value in base, [dict get $other_view $key] in other"
    dict incr differences [lindex $key 0]
  }
}
dict for {key value} $other_view {
  if {![dict exists $base_view $key]} {
    puts "$key: only in other ($value)"
    dict incr differences [lindex $key 0]
  }
}

# VERDICT
set compared {}
foreach kind {row pin macro wire} {
  lappend compared "[llength [lsearch -all [dict keys $base_view] "$kind *"]] ${kind}s"
}
puts "compared die and core area, [join $compared {, }]"
if {[dict size $differences]} {
  set total [tcl::mathop::+ {*}[dict values $differences]]
  puts "differences: [join [lmap {kind count} $differences {string cat $kind " " $count}] {, }]"
  puts "FROZEN FAIL ($total differences)"
  exit 1
}
puts "FROZEN PASS"
