source flow/setup.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer

# DETAILED ROUTE
# The global routes stored in the database guide the router. Cell pins on
# Metal1 are reached by vias from Metal2.
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
check_antennas -report_file $out/reports/route_antennas.rpt
write_db $out/10_route.odb
