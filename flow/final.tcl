source flow/setup.tcl

# DATABASE, DEF AND NETLIST
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# TECHNOLOGY FILE FOR STREAMING
# KLayout takes the LEFs from the technology file and resolves relative
# paths against the DEF's folder, so the copy lists them in full.
set file [open $klayout_tech]
set lyt [read $file]
close $file
set lefs [join [lmap lef [list $tech_lef $cell_lef $sram_lef] {string cat "<lef-files>$lef</lef-files>"}] ""]
regsub {<lef-files>[^<]*</lef-files>} $lyt $lefs lyt
regsub {<map-file>[^<]*</map-file>} $lyt "<map-file>$layer_map</map-file>" lyt
set file [open $out/final.lyt w]
puts -nonewline $file $lyt
close $file

# GDS
# The SRAM library holds empty placeholder cells, which the merge may leave empty.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
if {[catch {exec klayout -zz -rd design_name=$design -rd in_def=$out/final.def \
      -rd in_files=[join [list $cell_gds $sram_gds]] -rd config_file= -rd seal_file= \
      -rd layer_map=$layer_map -rd out_file=$out/final.gds -rd tech_file=$out/final.lyt \
      -r $::env(FLOW_HOME)/util/def2stream.py >& $out/logs/final_gds.log} message]} {
  error "streaming the GDS failed, see $out/logs/final_gds.log: $message"
}
puts "wrote $out/final.gds"
