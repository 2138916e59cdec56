# Synthesis of one level

# Take the settings from the command line
array set setting {vts {LVT RVT SLVT} macro_libs {} boxes {} resets {} threads 4 effort high}
array set setting $argv
set top $setting(top)
set out $setting(out)
set_thread_count $setting(threads)

# Read the slow corner, every threshold given
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $setting(vts) {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read macros last, since the first library sets the units
foreach lib $setting(macro_libs) {
    read_liberty $lib
}

# Bar cells without a scan twin, latches and the weak fractional sizes
# DFFHQx4 and the asynchronous-reset flop have no scan flop to swap to, so every register must map to DFFHQN.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Build the collectors' FIFOs from flops
# Only the kit's SRAMs are macros, so the lane FIFOs of the top (6,144 bits a collector) stay registers.
set_memory_limit 8192

# Keep every register of the source, with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
if {[llength $setting(resets)]} {
    set_reset_inputs $setting(resets)
}
foreach box $setting(boxes) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$setting(files)
link_design $top

# Constrain at the binding setup mode
read_sdc -read_dir /opt/signoff $setting(sdc)

# Take the clocks as ideal at the registers
# The port budgets count from the registers' mean clock arrival, so the estimated tree depth must not shorten them.
set_clock_latency 0 [all_clocks]

# Aim 5% beyond the sign-off derates, to leave room for what placement and wires take
set_layout_estimate -figures {derate 0.05}

# Build and report
synthesize -effort $setting(effort)
report_results
report_estimate -path_count 4
report_cell_usage -flat
write_netlist $out/$top.v
