# Lane, aged, with 60 ps more setup and 30 ps more hold uncertainty

source constraints/dlf_lane_func_aged.sdc
set_clock_uncertainty -setup 82 [all_clocks]
set_clock_uncertainty -hold 38 [all_clocks]
