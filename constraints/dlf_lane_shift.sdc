# Lane, scan shift mode

# Shift clock on the core clock port
create_clock -name core_clk -period 8000 [get_ports core_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition -clock_path 55 [all_clocks]

# Scan shift
# Shift mode holds the scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation and aging
# Late cell delays carry 5% aging on top of the 5% variation, so that aged shift also bounds fresh shift.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.10
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10% in place of 5%, because their Liberty is typical-only, and age them alike.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeram_256x128]

# Design rules
set_max_transition 110 [current_design]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Input hold budget
# Every input is launched by a register of the top behind its own wire. At FF the earliest of them reaches a
# lane input 34.8 ps after the lane's reference register is clocked, so the lane pads its inputs for 20 ps
# and the top's timing holds the rest.
set input_hold 20

# Scan ports
set_input_delay {*}$outside -max 2000 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min $input_hold [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# South edge, as in functional mode
set south_inputs [get_ports {rst_n vec_valid vec_tag* vec_data*}]
set south_outputs [get_ports {upd_valid upd_tag* upd_code_rate* upd_carr_rate*}]
set_input_delay {*}$outside -max 362 $south_inputs
set_input_delay {*}$outside -min $input_hold $south_inputs
set_output_delay {*}$outside -max 362 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# North edge, as in functional mode
set north_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_wstrb*}]
set north_outputs [get_ports {msr_valid msr_data* cfg_done cfg_error cfg_rdata*}]
set_input_delay {*}$outside -max 362 $north_inputs
set_input_delay {*}$outside -min $input_hold $north_inputs
set_output_delay {*}$outside -max 362 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
