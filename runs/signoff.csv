name,figure,value
dlf_lane,bench_epoch_cycles,5670
dlf_lane,bench_epoch_end_ns,9044
dlf_lane,bench_epoch_start_ns,4938
dlf_lane,bench_update_latency,49
dlf_lane,cell_area_um2,10744.2
dlf_lane,core_area_um2,34695.4
dlf_lane,die_area_um2,35520
dlf_lane,excepted_endpoints,0
dlf_lane,exceptions,6
dlf_lane,hold_slack_ns,0.003967
dlf_lane,period_ns,0.724
dlf_lane,power_mw,83.8811
dlf_lane,setup_slack_ns,0.021485
dlf_lane,synth_cells,57195
dlf_lane,timed_endpoints,67602
dlf_lane,wire_length_um,595459
