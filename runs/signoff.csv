name,figure,value
dwc,bench_flush_latency_cycles,898
dwc,bench_lanes,6
dwc,bench_latency_cycles,18
dwc,bench_pixel_cycles,26.291
dwc,cell_area_um2,12601.4
dwc,core_area_um2,34890.3
dwc,die_area_um2,37362.6
dwc,excepted_endpoints,6
dwc,exceptions,7
dwc,hold_slack_ns,0.011078
dwc,max_delays_ns,0.938
dwc,period_ns,0.938
dwc,power_mw,99.4909
dwc,setup_slack_ns,0.001483
dwc,synth_cells,83922
dwc,throughput_ratio,1.0378
dwc,timed_endpoints,45091
dwc,wire_length_um,753638
