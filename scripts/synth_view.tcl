# Timing view of a synthesized level

# Read the slow corner
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $env(VIEW_MACROS) {
    read_lef $platform/lef/$macro.lef
}
suppress_message STA 1212
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
        read_liberty $lib
    }
}
foreach macro $env(VIEW_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the netlist and its constraints
read_verilog $env(VIEW_NETLIST)
link_design $env(VIEW_TOP)
read_sdc $env(VIEW_SDC)

# Write the view
puts "view: writing $env(VIEW_LIB)"
write_timing_model -library_name $env(VIEW_TOP) -cell_name $env(VIEW_TOP) $env(VIEW_LIB)
