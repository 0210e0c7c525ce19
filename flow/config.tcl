# PLATFORM
set design nipissing_rpt
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_512x32_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_cell.lef
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $sram_dir/lib/${sram_cell}_typ_1p20V_25C.lib]
set rc_script $platform_dir/setRC.tcl
set layer_map $platform_dir/sg13g2.map
set klayout_tech $platform_dir/sg13g2.lyt
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set sram_gds $sram_dir/gds/$sram_cell.gds

set site CoreSite
set row_height 3.78
set site_width 0.48

# SYNTHESIS
set synth_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set abc_driver sg13g2_buf_4
set abc_load_ff 10
set abc_period_ps 8695
if {[info exists ::env(RPT_PERIOD)] && $::env(RPT_PERIOD) ne ""} {
  set abc_period_ps [expr {round($::env(RPT_PERIOD) * 1000)}]   ;# the grade's period
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# OUTLINE
# Sized at RTL freeze so that standard cells, fill and decap excluded, fill
# 49% of the rows left by the macros and their halos. The first routed pass
# (424 rows) holds 912,211 um2 of cells, so the rows must give 1.862 mm2.
# 420 rows (H = 1587.60 um, W = 2381.28 um) give 1,865,385 um2, 48.9%, and
# 419 rows would give 49.4%. doc/floorplan.rst has the derivation.
set core_rows 420
if {[info exists ::env(CORE_ROWS)] && $::env(CORE_ROWS) ne ""} {
  set core_rows $::env(CORE_ROWS)   ;# outline trials
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {floor(1.5 * $core_height / $site_width) * $site_width}]  ;# whole sites

# Margins of two rows and of 24 sites hold the pins. Rows and sites then
# start on the routing tracks.
set margin_y [expr {2 * $row_height}]
set margin_x [expr {24 * $site_width}]

# MACROS
set macro_width 685.49
set macro_height 219.77
set macro_columns 2
set macro_rows 6

# The macros' NWell reaches their back edge, and two NWells of different
# nets need 1.8 um of PWell between them (NW.b1), so the pairs that stand back
# to back are 2 um apart. At 0.42 um the first routed pass broke NW.b1 along
# both gaps. Six macro rows and two such gaps stand 1322.62 um, and the three
# channels share the rest.
set macro_back_gap 2.0
set channel_height [expr {($core_height - $macro_rows * $macro_height - 2 * $macro_back_gap) / 3.0}]

# The west region holds the rx logic, the east one the tx back end and the
# ring node. They share what the columns and the gap between them leave,
# west to east as 3.58 to 1, the measured split of the first routed pass
# with the final revision's frame signature added to the west.
set column_gap 26.4
set region_ratio 3.58
set region_share [expr {$core_width - $macro_columns * $macro_width - $column_gap}]
set east_region [expr {$region_share / ($region_ratio + 1)}]
set west_region [expr {$region_share - $east_region}]

set macro_halo 5.0              ;# keep-out on every free macro edge
set row_min_width 40.0

# PINS
set pin_layer_horizontal Metal3 ;# west and east edges
set pin_layer_vertical Metal2   ;# north and south edges
set pin_length 2.0
set scan_corner_span 120.0      ;# scan ports within this distance of a south corner

# TRACKS
set track_pitch_x 0.48
set track_pitch_y 0.42

# POWER GRID
set rail_width 0.44
set strap_width_tm1 2.2
set strap_pitch_tm1 75.6
set strap_offset_tm1 13.6
set strap_width_m5 1.0
set strap_pitch_m5 75.6
set macro_strap_width 2.0
set macro_strap_pitch 60.0       ;# same-net pitch of the Metal5 straps over a macro

# PLACEMENT
set place_density 0.62
set status_block_width 200.0    ;# rx status and settings flops, north-east of the west region
set min_route_layer Metal2
set max_route_layer Metal5

# Placed cells before the clock tree and repair, which add about a fifth.
set utilization_range {35 55}
# The outline was sized at freeze for 49% once routed. Shared ties and
# smaller clock leaves take about 8% of the cell area off in the same
# outline, so the routed figure may fall below it.
set routed_utilization_range {44 50}

# CLOCK TREE
# Leaves are clustered by eight, the kit's fanout limit, which binds clock
# nets too. Every sink, macro clock pins included, must be reached within
# the insertion limit and within the skew limit of the others of its clock.
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_buffer_distance 400.0
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_buffers {sg13g2_buf_4 sg13g2_buf_8}   ;# small and medium leaf cell
# Clock wires are estimated with Metal4's resistance and capacitance. On
# route-01's layout, setRC.tcl's clock values put the rx flops 0.23 ns late
# against extraction, with errors spread over 0.19 ns; Metal4's put them
# 0.08 ns early, spread over 0.14 ns, and the tx flops 0.18 ns early, spread
# over 0.07 ns.
set clock_wire_layer Metal4
set clock_insertion_limit 3.0
set clock_skew_limit 0.7

# Macro clock pins are clustered in pairs, the two SRAMs that face each
# other across a channel. Clusters of eight joined both columns and left the
# latest B_CLK 0.8 ns behind the earliest tx flop.
# The SRAM clock pins get branches of their own along the channels, tapped
# from the tree so that they arrive with the clock's earliest flop. The SRAM
# inputs' hold (0.46 ns) then needs no padding, and the read path's setup
# gains what the pins are early.
set sram_clock_offset 0.0
set sram_tap_radius 800.0

# Registers behind one clock gate, or on no gate, are split into parts that
# span at most this half perimeter (um), each with its own gate or buffer.
# Such a part takes 0.5 to 0.7 ns below its gate at the slow corner. The
# gates and buffers are then grouped under region buffers of the wider span.
set cts_gate_cell sg13g2_slgcp_1
set cts_group_span 600.0
set cts_region_span 1000.0
set cts_leaf_distance 100.0     ;# leaf buffer from the centroid of its flops

# TIMING REPAIR
# The setup margin is kept through the ECO, since sign-off reads 0.02 to
# 0.05 ns less than the fix stage after the last route (route-10: +0.029 ns).
set setup_margin 0.15
set hold_margin 0.05

# GLOBAL ROUTE
# Metal4 and Metal5 keep nearly all their tracks: at 0.15 the frozen outline
# left 90 units of overflow, all at the channel mouths where the write data
# and read data buses enter the 88 um channels (route-03).
set layer_adjustments {Metal2 0.65 Metal3 0.45 Metal4 0.05 Metal5 0.05}
set congestion_iterations 50
set diode_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_route_rounds 3       ;# diode rounds after the detailed route
# POST-ROUTE ECO
# Slew and capacitance on extracted wires, with a small margin kept for
# sign-off's own extraction.
set eco_slew_margin 10
set eco_cap_margin 10

# FILL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SCAN
set scan_chains {
  rx_clk   {0 1 2 3 4}
  tx_clk   {5 6}
  ring_clk {7}
}
set scan_strip 40.0             ;# height of the serpentine strips that order a chain
