set corners {slow fast}
source flow/setup.tcl
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
read_constraints constraints/flow.sdc
set_routing_layers -signal $min_route_layer-$max_route_layer
set_dont_use $synth_dont_use

# CLOCK TREES
# One tree for each of rx_clk, tx_clk and ring_clk, built for the flops
# alone. The SRAM clock pins are hung on branches of their own afterwards.
repair_clock_inverters
source flow/clock_groups.tcl
set sram_clock_pins [detach_sram_clocks]

# GATED AND FREE GROUPS
# A gate whose registers span a channel, and a register tree that spans the
# die, put a long subtree below a late root branch. Such groups are split
# first: gates are cloned and free registers hang on buffers, one for each
# part, so that every subtree is short and only the root crosses the die.
clone_clock_gates $cts_gate_cell $cts_group_span
hang_register_groups [lindex $cts_buffers end] $cts_gate_cell $cts_group_span
group_root_sinks [lindex $cts_buffers end] $cts_region_span
global_connect
detailed_placement

clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers \
  -repair_clock_nets
split_clock_fanout $cts_buffers $cts_cluster_size
move_leaf_drivers $cts_leaf_distance
set_propagated_clock [all_clocks]
estimate_parasitics -placement
size_leaf_drivers {*}$cts_leaf_buffers $cts_gate_cell
detailed_placement

# SRAM BRANCHES
estimate_parasitics -placement
build_sram_branches $sram_clock_pins [lindex $cts_buffers end] $sram_clock_offset $sram_tap_radius $cts_cluster_size

# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean clock arrival once the tree is built,
# so the constraints are read again. The flow mode leaves scan_en and
# test_mode free, as in placement.
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING REPAIR
# A cloned gate's enable runs to parts up to a channel away, unbuffered.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
write_db $out/8_cts.odb
