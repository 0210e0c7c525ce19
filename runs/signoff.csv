name,figure,value
nipissing_rpt,bench_lv_latency_cycles,5
nipissing_rpt,bench_rx_gbps,14.745
nipissing_rpt,bench_tx_gbps,14.723
nipissing_rpt,bench_tx_packet_gbps,11.053
nipissing_rpt,cell_area_um2,856482
nipissing_rpt,core_area_um2,3.78052e+06
nipissing_rpt,die_area_um2,3.85345e+06
nipissing_rpt,die_aspect,1.50015
nipissing_rpt,excepted_endpoints,1516
nipissing_rpt,exceptions,42
nipissing_rpt,hold_slack_ns,0.027002
nipissing_rpt,max_delays_ns,48.695
nipissing_rpt,period_ns,8.695
nipissing_rpt,power_mw,54.1719
nipissing_rpt,setup_slack_ns,0.151731
nipissing_rpt,synth_cells,37174
nipissing_rpt,timed_endpoints,35622
nipissing_rpt,wire_length_um,4.08493e+06
nipissing_rpt_final,bench_lv_latency_cycles,5
nipissing_rpt_final,bench_rx_gbps,14.745
nipissing_rpt_final,bench_tx_gbps,14.723
nipissing_rpt_final,bench_tx_packet_gbps,11.053
nipissing_rpt_final,cell_area_um2,937872
nipissing_rpt_final,core_area_um2,3.78052e+06
nipissing_rpt_final,die_area_um2,3.85345e+06
nipissing_rpt_final,die_aspect,1.50015
nipissing_rpt_final,excepted_endpoints,1924
nipissing_rpt_final,exceptions,42
nipissing_rpt_final,hold_slack_ns,0.057092
nipissing_rpt_final,max_delays_ns,48.695
nipissing_rpt_final,period_ns,8.695
nipissing_rpt_final,power_mw,55.748
nipissing_rpt_final,setup_slack_ns,0.19775
nipissing_rpt_final,synth_cells,42132
nipissing_rpt_final,timed_endpoints,38508
nipissing_rpt_final,wire_length_um,4.51978e+06
