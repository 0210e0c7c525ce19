# Breaks three floorplan targets on a copy in memory: a macro turned to R180,
# fwd_valid moved to the east edge and a cell dropped into a keep-out.
set block [ord::get_db_block]
set die [$block getDieArea]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
$macro setPlacementStatus PLACED
$macro setOrient R180

place_pin -pin_name fwd_valid -layer Metal3 -pin_size {2.0 0.2} -force_to_die_boundary \
  -location [list [ord::dbu_to_microns [$die xMax]] 700.14]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set box [$macro getBBox]
    $inst setLocation [expr {[$box xMin] + 100000}] [expr {[$box yMax] + 1000}]
    break
  }
}
