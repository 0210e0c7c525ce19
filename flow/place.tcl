source flow/setup.tcl
source $rc_script
read_constraints constraints/flow.sdc
set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use $synth_dont_use

# GLOBAL PLACEMENT
# The timing-driven passes buffer long and high-fanout nets, and the placer
# keeps those buffers. Inside the guides' fences that buffering stops with
# RSZ-2008, so a guided placement is not timing driven and its long wires
# are buffered afterwards.
if {$channel_guides} {
  source flow/guides.tcl
  global_placement -density $place_density
  estimate_parasitics -placement
  repair_design
} else {
  global_placement -timing_driven -density $place_density
}

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

write_db $out/6_place.odb
