source flow/setup.tcl

# FILL
# Plain fill cells only: the kit's decap cells can break Metal1 spacing.
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $out/11_fill.odb
