# Top level, scan shift mode

# Shift clock on the core clock port
create_clock -name core_clk -period 8000 [get_ports core_clk]

# Register clock
set reg_clk_gate [get_pins u_clock_reset.u_reg_gate.u_icg/GCLK]
# The test enable holds the gate open in shift, so reg_clk is the shift clock itself.
create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 1 $reg_clk_gate

# Forwarded register clock, the reference of the AXI4-Lite budgets
create_generated_clock -name reg_clk_out -source $reg_clk_gate -master_clock reg_clk -divide_by 1 [get_ports reg_clk_out]

# Clock margins
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition -clock_path 55 [all_clocks]

# Scan shift
# Shift mode holds the scan enable and test mode high, which also opens the register-clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation and aging
# Late cell delays carry 5% aging on top of the 5% variation, so that aged shift also bounds fresh shift.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.10
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Design rules
set_max_transition 110 [current_design]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# South edge, correlator array
set south_inputs [get_ports {tap_valid tap_tag* tap_data* nco_ready}]
set south_outputs [get_ports {tap_ready nco_valid nco_tag* nco_code_rate* nco_carr_rate*}]
set_input_delay {*}$outside -max 290 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 290 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# North edge, navigation processor
set_input_delay {*}$outside -max 326 [get_ports meas_ready]
set_input_delay {*}$outside -min 0 [get_ports meas_ready]
set_output_delay {*}$outside -max 326 [get_ports {meas_valid meas_data*}]
set_output_delay {*}$outside -min 0 [get_ports {meas_valid meas_data*}]

# North edge, AXI4-Lite from the mean clock arrival, since the register clock is the shift clock here
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$outside -max 580 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 580 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Scan ports
set_input_delay {*}$outside -max 2000 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Asynchronous resets
set resets [get_ports {core_rst_n reg_rst_n}]
set_input_delay -clock core_clk 0 $resets
# Both resets are asynchronous and enter two-stage synchronisers, so they are bounded to one functional period and not held.
set_max_delay -ignore_clock_latency 724 -from $resets
set_false_path -hold -from $resets
