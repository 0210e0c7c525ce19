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
set rc_script $platform_dir/setRC.tcl

set site CoreSite
set row_height 3.78
set site_width 0.48

# SYNTHESIS
set synth_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set abc_driver sg13g2_buf_4
set abc_load_ff 10
set abc_period_ps 8695
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# OUTLINE
# The first estimate of 0.75 mm2 of cells at 49% of the rows left by the macros
# gives a core near 3.4 mm2. 400 rows at an aspect ratio of 1.5 give 1512 x 2268 um.
set core_rows 400
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {1.5 * $core_height}]

# Margins of two rows and of 24 sites hold the pins. Rows and sites then
# start on the routing tracks.
set margin_y [expr {2 * $row_height}]
set margin_x [expr {24 * $site_width}]

# MACROS
set macro_width 685.49
set macro_height 219.77
set macro_columns 2
set macro_rows 6

# The macros keep Metal2 0.03 um inside their back edge, so the pairs that
# stand back to back are 0.42 um apart to keep Metal2 spacing. Six macro rows
# and two such gaps stand 1319.46 um, and the three channels share the rest.
set macro_back_gap 0.42
set channel_height [expr {($core_height - $macro_rows * $macro_height - 2 * $macro_back_gap) / 3.0}]

# West region for the rx logic, east region for the tx back end and the ring node.
# The columns are placed from these, and the gap between them takes what is left.
set west_region 570.0
set east_region 300.0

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
set min_route_layer Metal2
set max_route_layer Metal5

# The outline is sized to 49% at RTL freeze. Until then the floorplan check
# holds the utilization inside this band.
set utilization_range {40 60}

# SCAN
set scan_chains {
  rx_clk   {0 1 2 3 4}
  tx_clk   {5 6}
  ring_clk {7}
}
set scan_strip 40.0             ;# height of the serpentine strips that order a chain
