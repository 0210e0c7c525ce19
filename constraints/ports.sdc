# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_max_fanout 8 [current_design]
set_max_transition 2.5074 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# RX_CLK: FORWARD LINK INPUT
set rx [at_mean_arrival rx_clk]
set_input_delay {*}$rx -min 0.0 [get_ports {fwd_data[*] fwd_valid}]
set_input_delay {*}$rx -max 3.5 [get_ports {fwd_data[*] fwd_valid}]

# RX_CLK: BACK-CHANNEL OUT
set_output_delay {*}$rx -min 0.0 [get_ports {bco_data[*] bco_valid}]
set_output_delay {*}$rx -max 3.5 [get_ports {bco_data[*] bco_valid}]
set_input_delay {*}$rx -min 0.0 [get_ports bco_ready]
set_input_delay {*}$rx -max 3.5 [get_ports bco_ready]

# RX_CLK: LOCAL VIDEO OUT
set_output_delay {*}$rx -min 0.0 [get_ports {lv_data[*] lv_keep[*] lv_sop lv_eop lv_crc_err lv_valid}]
set_output_delay {*}$rx -max 4.3 [get_ports {lv_data[*] lv_keep[*] lv_sop lv_eop lv_crc_err lv_valid}]
set_input_delay {*}$rx -min 0.0 [get_ports lv_ready]
set_input_delay {*}$rx -max 4.3 [get_ports lv_ready]

# RX_CLK: LOCAL CONTROL IN
set_input_delay {*}$rx -min 0.0 [get_ports {lc_data[*] lc_valid}]
set_input_delay {*}$rx -max 4.7 [get_ports {lc_data[*] lc_valid}]
set_output_delay {*}$rx -min 0.0 [get_ports lc_ready]
set_output_delay {*}$rx -max 4.7 [get_ports lc_ready]

# TX_CLK: DOWNSTREAM OUTPUT
set tx [at_mean_arrival tx_clk]
set_output_delay {*}$tx -min 0.0 [get_ports {ds_data[*] ds_valid}]
set_output_delay {*}$tx -max 3.5 [get_ports {ds_data[*] ds_valid}]

# TX_CLK: BACK-CHANNEL IN
set_input_delay {*}$tx -min 0.0 [get_ports {bci_data[*] bci_valid}]
set_input_delay {*}$tx -max 3.5 [get_ports {bci_data[*] bci_valid}]
set_output_delay {*}$tx -min 0.0 [get_ports bci_ready]
set_output_delay {*}$tx -max 3.5 [get_ports bci_ready]

# RING_CLK: REGISTER RING
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -max 18.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -max 18.0 [get_ports {ring_out_data[*] ring_out_valid}]

# SCAN CHAINS
# Chains 0 to 4 shift on rx_clk, 5 and 6 on tx_clk and 7 on ring_clk.
set_input_delay {*}$rx -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$rx -max 3.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$rx -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$rx -max 3.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$tx -min 0.0 [get_ports {scan_in[5] scan_in[6]}]
set_input_delay {*}$tx -max 3.5 [get_ports {scan_in[5] scan_in[6]}]
set_output_delay {*}$tx -min 0.0 [get_ports {scan_out[5] scan_out[6]}]
set_output_delay {*}$tx -max 3.5 [get_ports {scan_out[5] scan_out[6]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -max 3.5 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -max 3.5 [get_ports {scan_out[7]}]
