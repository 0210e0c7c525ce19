{
 "top": "nipissing_rpt",
 "files": [
  "rtl/rpt_pkg.sv",
  "rtl/nipissing_rpt.sv",
  "rtl/rpt_async_fifo.sv",
  "rtl/rpt_backchannel.sv",
  "rtl/rpt_bco_output.sv",
  "rtl/rpt_cfg_sink.sv",
  "rtl/rpt_cfg_source.sv",
  "rtl/rpt_clock_gate.sv",
  "rtl/rpt_crc_check.sv",
  "rtl/rpt_crc_gen.sv",
  "rtl/rpt_lane_decode.sv",
  "rtl/rpt_lb_reader.sv",
  "rtl/rpt_lb_writer.sv",
  "rtl/rpt_link_reset.sv",
  "rtl/rpt_line_timing.sv",
  "rtl/rpt_local_output.sv",
  "rtl/rpt_merge_queue.sv",
  "rtl/rpt_packet_tracker.sv",
  "rtl/rpt_parser.sv",
  "rtl/rpt_reframer.sv",
  "rtl/rpt_reset_sync.sv",
  "rtl/rpt_ring_node.sv",
  "rtl/rpt_rx_datapath.sv",
  "rtl/rpt_sram_2p512x32.sv",
  "rtl/rpt_status_sink.sv",
  "rtl/rpt_status_source.sv",
  "rtl/rpt_stream_filter.sv",
  "rtl/rpt_sync.sv",
  "rtl/rpt_tx_datapath.sv",
  "rtl/rpt_tx_gather.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "rx_clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "tx_clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "ring_clk",
   "period_ns": 40,
   "target_ns": 40
  }
 ],
 "reset": {
  "port": "rx_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "tx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "nipissing_rpt_bench",
  "files": [
   "tb/rpt_tb_pkg.sv",
   "tb/nipissing_rpt_tb.sv",
   "tb/rpt_short_resets.sv",
   "tb/rpt_settings_idle_check.sv"
  ],
  "inc": [],
  "data": [],
  "timescale": "1ns/1ps",
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset_rx +short_resets",
   "+test=reset_tx +short_resets",
   "+test=reset_ring +short_resets",
   "+test=crc_errors",
   "+test=backpressure",
   "+test=merge_full",
   "+test=routing_change",
   "+test=latency",
   "+test=buffers",
   "+test=ring",
   "+test=line_length"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/rpt_model.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "cell_area_um2",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
