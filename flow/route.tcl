source flow/setup.tcl

# DETAILED ROUTE
# The global routes stored in the database guide the router.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_route_layer \
  -output_drc $out/reports/route_drc.rpt -verbose 1
check_antennas -report_file $out/reports/route_antennas.rpt
write_db $out/10_route.odb
