source flow/setup.tcl
set block [ord::get_db_block]

# SUPPLY NETS
# The SRAMs' periphery and array supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 straps run between the Metal1 rails, so that the stacked vias from
# the rails up to TopMetal1 never land on a Metal5 strap of the other net.
# The block's supply pins are its TopMetal1 straps. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width_m5 -pitch $strap_pitch_m5 \
  -offset [expr {$row_height / 2}] -spacing [expr {$strap_pitch_m5 / 2 - $strap_width_m5}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 -pitch $strap_pitch_tm1 \
  -offset $strap_offset_tm1 -spacing [expr {$strap_pitch_tm1 / 2 - $strap_width_tm1}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4: VDD! only in the 47 um next to
# the signal pins, VDDARRAY! over the rest and VSS! over the whole height.
# The Metal5 straps are symmetric about the macro's middle, so one pattern
# serves R0 and MX and always puts a VDD strap across the VDD! band.
set first_center [expr {($macro_height - 3 * $macro_strap_pitch) / 2}]
define_pdn_grid -name sram -macro -cells $sram_cell -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $first_center \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
# Standard cells are not placed yet, so only the grid and the macros are checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $out/5_pdn.odb
