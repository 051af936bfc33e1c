name,figure,value
dwc,bench_lanes,6
dwc,bench_latency_cycles,18
dwc,bench_pixel_cycles,26.401
dwc,cell_area_um2,12566.3
dwc,core_area_um2,34890.3
dwc,die_area_um2,37362.6
dwc,excepted_endpoints,6
dwc,exceptions,7
dwc,hold_slack_ns,0.007034
dwc,max_delays_ns,0.938
dwc,period_ns,0.938
dwc,power_mw,98.1476
dwc,setup_slack_ns,0.036139
dwc,synth_cells,83968
dwc,throughput_ratio,1.04214
dwc,timed_endpoints,44973
dwc,wire_length_um,722079
