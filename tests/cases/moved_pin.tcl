source flow/setup.tcl
set block [ord::get_db_block]

# PIN
# fwd_valid goes 21 um (50 tracks) north along the west edge.
set pin [lindex [[$block findBTerm fwd_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2 + 21000}]]
place_pin -pin_name fwd_valid -layer Metal3 -pin_size {2.0 0.2} -force_to_die_boundary -location [list 0.0 $y]

# MACRO
# The first SRAM of line buffer 0 goes ten sites east.
set macro [$block findInst u_lb0_ram0.u_macro]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 4800}] $y

write_db $out/moved_pin.odb
