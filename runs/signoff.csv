name,figure,value
nipissing_rpt,bench_lv_latency_cycles,5
nipissing_rpt,bench_rx_gbps,14.745
nipissing_rpt,bench_tx_gbps,14.723
nipissing_rpt,bench_tx_packet_gbps,11.053
nipissing_rpt,cell_area_um2,930277
nipissing_rpt,core_area_um2,3.78052e+06
nipissing_rpt,die_area_um2,3.85345e+06
nipissing_rpt,die_aspect,1.50015
nipissing_rpt,excepted_endpoints,1508
nipissing_rpt,exceptions,42
nipissing_rpt,hold_slack_ns,0.0408
nipissing_rpt,max_delays_ns,48.695
nipissing_rpt,period_ns,8.695
nipissing_rpt,power_mw,63.9328
nipissing_rpt,setup_slack_ns,0.029099
nipissing_rpt,synth_cells,37275
nipissing_rpt,timed_endpoints,35610
nipissing_rpt,wire_length_um,4.10929e+06
nipissing_rpt_final,bench_lv_latency_cycles,5
nipissing_rpt_final,bench_rx_gbps,14.745
nipissing_rpt_final,bench_tx_gbps,14.723
nipissing_rpt_final,bench_tx_packet_gbps,11.053
nipissing_rpt_final,cell_area_um2,1.01795e+06
nipissing_rpt_final,core_area_um2,3.78052e+06
nipissing_rpt_final,die_area_um2,3.85345e+06
nipissing_rpt_final,die_aspect,1.50015
nipissing_rpt_final,excepted_endpoints,1916
nipissing_rpt_final,exceptions,42
nipissing_rpt_final,hold_slack_ns,0.024647
nipissing_rpt_final,max_delays_ns,48.695
nipissing_rpt_final,period_ns,8.695
nipissing_rpt_final,power_mw,65.5781
nipissing_rpt_final,setup_slack_ns,0.083723
nipissing_rpt_final,synth_cells,42178
nipissing_rpt_final,timed_endpoints,38492
nipissing_rpt_final,wire_length_um,4.45754e+06
