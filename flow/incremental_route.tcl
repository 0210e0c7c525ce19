# END OF AN INCREMENTAL GLOBAL ROUTE
# The ECO and fix stages route the nets that their repair touched with the
# router's incremental mode. Without -allow_congestion that mode stops on the
# first gcell left over capacity (GRT-0232), as the global-route stage notes;
# with it, the detailed router refuses the congested guides (DRT-0352). In
# the a1 trial of the base's ECO the incremental route left three vertical
# gcells with a capacity of 0 and a usage of 1 at SRAM pins on the macros'
# edges (u_lb1_ram0 and u_lb1_ram1), and stopped so; in the a2 trial it went
# on with them to the detailed route, which stopped with DRT-0352.
#
# So the router's congestion markers are summed and listed after the
# incremental route. The ECO, which routes every signal net again in detail,
# may then route every net again globally, as the global-route stage does
# after its repair; the fix stage keeps the other nets' wires and may not.
# Any overflow left after that, or a marker without a figure, stops the stage.
proc end_incremental_route {full_fallback} {
  global congestion_iterations
  set block [ord::get_db_block]
  global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion
  set total [route_overflow $block]
  if {$total > 0 && $full_fallback} {
    puts "incremental route: $total units of overflow; every net is routed again globally"
    drop_route_markers $block
    global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose
    set total [route_overflow $block]
  }
  if {$total > 0} {
    error "global route left $total units of overflow, which the detailed router refuses (DRT-0352)"
  }
}

# Sum of the overflow that the router's congestion markers give, each listed.
proc route_overflow {block} {
  set total 0
  foreach category [$block getMarkerCategories] {
    if {[$category getName] ne "Global route"} continue
    foreach kind [$category getMarkerCategories] {
      foreach marker [$kind getMarkers] {
        if {![regexp {overflow:(\d+)} [$marker getComment] -> units]} {
          error "global route: congestion marker without an overflow figure: '[$marker getComment]'"
        }
        set box [$marker getBBox]
        puts [format "global route: %s, %d unit(s) at (%.1f %.1f) to (%.1f %.1f) um" [$kind getName] $units \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        incr total $units
      }
    }
  }
  puts "global route: $total units of overflow"
  return $total
}

# Removes the markers of an earlier route, so that a later count reads only its own.
proc drop_route_markers {block} {
  foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "Global route"} { odb::dbMarkerCategory_destroy $category }
  }
}
