name,figure,value
dlf_lane,bench_epoch_cycles,5670
dlf_lane,bench_epoch_end_ns,9044
dlf_lane,bench_epoch_start_ns,4938
dlf_lane,bench_update_latency,49
dlf_lane,cell_area_um2,10664.6
dlf_lane,core_area_um2,34695.4
dlf_lane,die_area_um2,35520
dlf_lane,excepted_endpoints,0
dlf_lane,exceptions,6
dlf_lane,hold_slack_ns,0.00803
dlf_lane,period_ns,0.724
dlf_lane,power_mw,83.7063
dlf_lane,setup_slack_ns,0.017504
dlf_lane,synth_cells,57195
dlf_lane,timed_endpoints,67602
dlf_lane,wire_length_um,593742
dlf_top,bench_epoch_cycles,5670
dlf_top,bench_epoch_end_ns,9044
dlf_top,bench_epoch_start_ns,4938
dlf_top,bench_update_latency,49
dlf_top,cell_area_um2,17259.8
dlf_top,core_area_um2,284135
dlf_top,die_area_um2,287260
dlf_top,excepted_endpoints,124
dlf_top,exceptions,16
dlf_top,hold_slack_ns,0.007076
dlf_top,max_delays_ns,0.724
dlf_top,period_ns,0.724
dlf_top,power_mw,563.736
dlf_top,setup_slack_ns,0
dlf_top,synth_cells,60536
dlf_top,timed_endpoints,122963
dlf_top,wire_length_um,1.93388e+06
