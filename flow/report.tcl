source flow/setup.tcl
source $rc_script
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set reports $out/reports

# CELLS
# Standard cells without fill and decap, split into logic, buffers and ties.
set counts {logic 0 buffer 0 tie 0 flop 0 macro 0}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { dict incr counts macro; continue }
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match sg13g2_buf* $name] || [string match sg13g2_dlygate* $name]} {
    dict incr counts buffer
  } elseif {[string match sg13g2_tie* $name]} {
    dict incr counts tie
  } else {
    dict incr counts logic
    if {[string match sg13g2_*df* $name]} { dict incr counts flop }
  }
}

# UTILIZATION
# Standard cells over the rows that remain after the macros and their halos.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]

# TIMING
estimate_parasitics -placement
set file [open $reports/place_summary.txt w]
puts $file [format "cells: %d logic (%d flops), %d buffers, %d ties, %d macros" \
  [dict get $counts logic] [dict get $counts flop] [dict get $counts buffer] [dict get $counts tie] [dict get $counts macro]]
puts $file [format "standard cell area: %.0f um2, row area: %.0f um2, utilization: %.1f%%" $cell_area $row_area $utilization]
puts $file [format "worst setup slack %.3f ns, total negative slack %.3f ns, worst hold slack %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $file

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area
puts [string trim [exec cat $reports/place_summary.txt]]
