name,figure,value
nipissing_rpt,bench_lv_latency_cycles,5
nipissing_rpt,bench_rx_gbps,14.745
nipissing_rpt,bench_tx_gbps,14.723
nipissing_rpt,bench_tx_packet_gbps,11.053
nipissing_rpt,cell_area_um2,926068
nipissing_rpt,core_area_um2,3.78052e+06
nipissing_rpt,die_area_um2,3.85345e+06
nipissing_rpt,die_aspect,1.50015
nipissing_rpt,excepted_endpoints,1600
nipissing_rpt,exceptions,44
nipissing_rpt,hold_slack_ns,0.034411
nipissing_rpt,max_delays_ns,48.695
nipissing_rpt,period_ns,8.695
nipissing_rpt,power_mw,58.1596
nipissing_rpt,setup_slack_ns,0.264102
nipissing_rpt,synth_cells,42856
nipissing_rpt,timed_endpoints,38908
nipissing_rpt,wire_length_um,4.34061e+06
nipissing_rpt_final,bench_lv_latency_cycles,5
nipissing_rpt_final,bench_rx_gbps,14.745
nipissing_rpt_final,bench_tx_gbps,14.723
nipissing_rpt_final,bench_tx_packet_gbps,11.053
nipissing_rpt_final,cell_area_um2,1.00621e+06
nipissing_rpt_final,core_area_um2,3.78052e+06
nipissing_rpt_final,die_area_um2,3.85345e+06
nipissing_rpt_final,die_aspect,1.50015
nipissing_rpt_final,excepted_endpoints,2008
nipissing_rpt_final,exceptions,44
nipissing_rpt_final,hold_slack_ns,0.025
nipissing_rpt_final,max_delays_ns,48.695
nipissing_rpt_final,period_ns,8.695
nipissing_rpt_final,power_mw,59.7346
nipissing_rpt_final,setup_slack_ns,0.864988
nipissing_rpt_final,synth_cells,46742
nipissing_rpt_final,timed_endpoints,41792
nipissing_rpt_final,wire_length_um,4.70565e+06
nipissing_rpt_final_125,bench_lv_latency_cycles,5
nipissing_rpt_final_125,bench_rx_gbps,14.745
nipissing_rpt_final_125,bench_tx_gbps,14.723
nipissing_rpt_final_125,bench_tx_packet_gbps,11.053
nipissing_rpt_final_125,cell_area_um2,1.00621e+06
nipissing_rpt_final_125,core_area_um2,3.78052e+06
nipissing_rpt_final_125,die_area_um2,3.85345e+06
nipissing_rpt_final_125,die_aspect,1.50015
nipissing_rpt_final_125,excepted_endpoints,2008
nipissing_rpt_final_125,exceptions,44
nipissing_rpt_final_125,hold_slack_ns,0.025
nipissing_rpt_final_125,max_delays_ns,48
nipissing_rpt_final_125,period_ns,8
nipissing_rpt_final_125,setup_slack_ns,0.169988
nipissing_rpt_final_125,synth_cells,46742
nipissing_rpt_final_125,timed_endpoints,41792
nipissing_rpt_final_125,wire_length_um,4.70565e+06
