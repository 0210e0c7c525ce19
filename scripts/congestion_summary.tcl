set block [ord::get_db_block]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set core [$block getCoreArea]

set macros {}
set column_west [$core xMax]
set column_east [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set column_west [expr {min($column_west, [$box xMin])}]
  set column_east [expr {max($column_east, [$box xMax])}]
}

# AREA OF EACH GCELL
# A gcell belongs to a macro, to the west or east region, or to the
# channels with the gap between the columns, by where its centre lies.
set part {}
for {set i 0} {$i < [llength $xs]} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : [$core xMax]}]
  set x [expr {($x0 + $x1) / 2}]
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : [$core yMax]}]
    set y [expr {($y0 + $y1) / 2}]
    if {$x < $column_west} {
      set name west
    } elseif {$x > $column_east} {
      set name east
    } else {
      set name channel
      foreach box $macros {
        lassign $box mx0 my0 mx1 my1
        if {$x >= $mx0 && $x < $mx1 && $y >= $my0 && $y < $my1} {
          set name macro
          break
        }
      }
    }
    lappend part $name
  }
}

# OVERFLOW
set tech [ord::get_db_tech]
set parts {macro channel west east}
set total 0
puts [format "%-10s %10s %10s %10s %10s %10s" overflow {*}$parts all]
foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  foreach name $parts { set sum($name) 0 }
  set k 0
  for {set i 0} {$i < [llength $xs]} {incr i} {
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set over [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
      if {$over > 0} {
        set name [lindex $part $k]
        set sum($name) [expr {$sum($name) + $over}]
      }
      incr k
    }
  }
  set layer_total [expr {$sum(macro) + $sum(channel) + $sum(west) + $sum(east)}]
  set total [expr {$total + $layer_total}]
  puts [format "%-10s %10.0f %10.0f %10.0f %10.0f %10.0f" $layer_name $sum(macro) $sum(channel) $sum(west) $sum(east) $layer_total]
}
puts [format "overflow total %.0f" $total]
