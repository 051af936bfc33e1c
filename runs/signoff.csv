name,figure,value
dwc,bench_bottom_latency_3x3_cycles,1623
dwc,bench_bottom_latency_5x5_cycles,3240
dwc,bench_bottom_latency_7x7_cycles,4626
dwc,bench_bottom_latency_9x9_cycles,5418
dwc,bench_lanes,6
dwc,bench_latency_3x3_cycles,18
dwc,bench_latency_5x5_cycles,26
dwc,bench_latency_7x7_cycles,38
dwc,bench_latency_9x9_cycles,50
dwc,bench_pixel_cycles,26.291
dwc,cell_area_um2,12487.5
dwc,core_area_um2,34890.3
dwc,die_area_um2,37362.6
dwc,excepted_endpoints,6
dwc,exceptions,7
dwc,hold_slack_ns,0.007621
dwc,max_delays_ns,0.938
dwc,period_ns,0.938
dwc,power_mw,99.5058
dwc,setup_slack_ns,0.108762
dwc,synth_cells,83922
dwc,throughput_ratio,1.0378
dwc,timed_endpoints,45085
dwc,wire_length_um,742944
dwc_1200,bench_bottom_latency_3x3_cycles,1623
dwc_1200,bench_bottom_latency_5x5_cycles,3240
dwc_1200,bench_bottom_latency_7x7_cycles,4626
dwc_1200,bench_bottom_latency_9x9_cycles,5418
dwc_1200,bench_lanes,6
dwc_1200,bench_latency_3x3_cycles,18
dwc_1200,bench_latency_5x5_cycles,26
dwc_1200,bench_latency_7x7_cycles,38
dwc_1200,bench_latency_9x9_cycles,50
dwc_1200,bench_pixel_cycles,26.291
dwc_1200,cell_area_um2,12487.5
dwc_1200,core_area_um2,34890.3
dwc_1200,die_area_um2,37362.6
dwc_1200,excepted_endpoints,6
dwc_1200,exceptions,7
dwc_1200,hold_slack_ns,0.007621
dwc_1200,max_delays_ns,0.833
dwc_1200,period_ns,0.833
dwc_1200,power_mw,111.96
dwc_1200,setup_slack_ns,0.003762
dwc_1200,synth_cells,83922
dwc_1200,throughput_ratio,1.0378
dwc_1200,timed_endpoints,45085
dwc_1200,wire_length_um,742944
