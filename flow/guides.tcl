# PLACEMENT GUIDES
# The placer has no soft region, so every guide is a fence of its own, and
# it keeps all other cells out of its area. Only the named registers and
# the gather's first cells join a group.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_dbu [ord::microns_to_dbu $row_height]
set halo_dbu [ord::microns_to_dbu $macro_halo]

proc fence {name box} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  return [odb::dbGroup_create $region $name]
}

# Snaps a y coordinate to the row grid, up or down.
proc on_row {y direction} {
  global core row_dbu
  set rows [expr {($y - [$core yMin]) / double($row_dbu)}]
  set rows [expr {$direction eq "up" ? ceil($rows) : floor($rows)}]
  return [expr {[$core yMin] + int($rows) * $row_dbu}]
}

set columns_west [$core xMax]
set columns_east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set columns_west [expr {min($columns_west, [[$inst getBBox] xMin])}]
    set columns_east [expr {max($columns_east, [[$inst getBBox] xMax])}]
  }
}

# READ BANDS
# B_DOUT goes straight into a capture register, so each lane's capture and
# held rows stay in a band along its SRAM's pin edge. Lane 2c is the lower
# macro of column c (pins up), lane 2c+1 the upper one.
set band_dbu [expr {$channel_band_rows * $row_dbu}]
foreach buffer {0 1 2} {
  foreach lane {0 1 2 3} {
    set macro [[$block findInst u_lb${buffer}_ram${lane}.u_macro] getBBox]
    if {$lane % 2} {
      set top [on_row [expr {[$macro yMin] - $halo_dbu}] down]
      set box [list [$macro xMin] [expr {$top - $band_dbu}] [$macro xMax] $top]
    } else {
      set bottom [on_row [expr {[$macro yMax] + $halo_dbu}] up]
      set box [list [$macro xMin] $bottom [$macro xMax] [expr {$bottom + $band_dbu}]]
    }
    set band($buffer,$lane) [fence read_band${buffer}_$lane $box]
  }
}

set banded 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_tx\.capture_data\\\[(\d+)\\\]_reg$} $name -> bit]} {
    set buffer [expr {$bit / 128}]
    set bit [expr {$bit % 128}]
  } elseif {![regexp {^u_tx\.g_reader\\\[(\d)\\\]\.u_reader\.held_data\\\[(\d+)\\\]_reg$} $name -> buffer bit]} {
    continue
  }
  $band($buffer,[expr {$bit / 32}]) addInst $inst
  incr banded
}

# Synthesis drops the constant bits of the rebuilt header, so only the
# capture rows are counted on.
if {$banded < 3 * 128} {
  error "only $banded registers in the read bands"
}

# WRITE MOUTHS
# The staging entries of buffer b stand in the west region at the mouth of
# channel b, so that the write data fans out to the three buffers west of
# the columns and enters each channel from the west.
set mouth_width [ord::microns_to_dbu $write_mouth_width]
set mouth_reach [ord::microns_to_dbu $write_mouth_reach]
foreach buffer {0 1 2} {
  set lower [[$block findInst u_lb${buffer}_ram0.u_macro] getBBox]
  set upper [[$block findInst u_lb${buffer}_ram1.u_macro] getBBox]
  set box [list [expr {$columns_west - $halo_dbu - $mouth_width}] [on_row [expr {[$lower yMax] - $mouth_reach}] up] \
               [expr {$columns_west - $halo_dbu}] [on_row [expr {[$upper yMin] + $mouth_reach}] down]]
  set mouth($buffer) [fence write_mouth$buffer $box]
}

set staged 0
foreach inst [$block getInsts] {
  if {[regexp {^u_rx\.g_writer\\\[(\d)\\\]\.u_writer\.g_stage\\\[\d\\\]\.data\\\[\d+\\\]_reg$} [$inst getName] -> buffer]} {
    $mouth($buffer) addInst $inst
    incr staged
  }
}

# GATHER INPUTS
# The first cells after the capture and held rows select among the three
# buffers. A strip along the east column holds them, so that the read data
# turns north or south in the east region and not over the macros.
set gather [fence gather_inputs [list [expr {$columns_east + $halo_dbu}] [$core yMin] \
  [expr {$columns_east + $halo_dbu + [ord::microns_to_dbu $gather_strip_width]}] [$core yMax]]]
set gathered 0
foreach inst [$block getInsts] {
  if {![regexp {^u_tx\.(capture_data|g_reader\\\[\d\\\]\.u_reader\.held_data)\\\[\d+\\\]_reg$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {[$cell getGroup] ne "NULL" || [[$cell getMaster] isBlock] || [string match *_reg [$cell getName]]} continue
      $gather addInst $cell
      incr gathered
    }
  }
}
puts "guides: $banded registers in read bands, $staged in write mouths, $gathered gather cells"
