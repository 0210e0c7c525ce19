source flow/setup.tcl
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# REGIONS
# West and east of the macro columns, and the columns' span with its channels.
set west_edge [[$block getCoreArea] xMax]
set east_edge [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
proc region {x} {
  global west_edge east_edge
  expr {$x < $west_edge ? "west" : $x >= $east_edge ? "east" : "columns"}
}

# CELL AREA
# Standard cells without fill and decap, by the region of their centre.
set cells {west 0.0 columns 0.0 east 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set box [$inst getBBox]
  dict set cells [region [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [expr {[dict get $cells [region [expr {([$box xMin] + [$box xMax]) / 2}]]] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# ROW AREA
# A row that spans a region boundary is split at it.
set rows {west 0.0 columns 0.0 east 0.0}
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [um [$box dy]]
  foreach {name lo hi} [list west [$box xMin] [expr {min([$box xMax], $west_edge)}] \
                             columns [expr {max([$box xMin], $west_edge)}] [expr {min([$box xMax], $east_edge)}] \
                             east [expr {max([$box xMin], $east_edge)}] [$box xMax]] {
    if {$hi > $lo} {
      dict set rows $name [expr {[dict get $rows $name] + [um [expr {$hi - $lo}]] * $height}]
    }
  }
}

set total_cells 0.0
set total_rows 0.0
foreach name {west columns east} {
  set area [dict get $cells $name]
  set row_area [dict get $rows $name]
  set total_cells [expr {$total_cells + $area}]
  set total_rows [expr {$total_rows + $row_area}]
  puts [format "REGION %-8s cells %9.0f um2  rows %9.0f um2  density %5.1f%%" $name $area $row_area [expr {100.0 * $area / $row_area}]]
}
puts [format "REGION %-8s cells %9.0f um2  rows %9.0f um2  density %5.1f%%" all $total_cells $total_rows [expr {100.0 * $total_cells / $total_rows}]]
puts [format "REGION die %.2f x %.2f um, core %.2f x %.2f um, west region %.2f um, east region %.2f um" \
  [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]] [um [[$block getCoreArea] dx]] [um [[$block getCoreArea] dy]] \
  [um [expr {$west_edge - [[$block getCoreArea] xMin]}]] [um [expr {[[$block getCoreArea] xMax] - $east_edge}]]]
