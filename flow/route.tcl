# Routing

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/4_cts.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Keep repair buffers off SLVT
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}

# Set the routing layers and their capacity
set_routing_rules

# Hold the clock trunk to the clock layers
# The layer range of the clock covers only nets that end at no register or macro clock pin, so the drops into
# the lanes and the clock port's net fell outside it, and the global router moved trunk nets in the crowded row
# of tree buffers along the south spine down to M4 and M2. Every net of the trunk is held to the clock layers.
source $::env(ROUTE_HOOKS)
set trunk [clock_trunk_nets]
foreach inst [instances_of dlf_lane] {
  lappend trunk [[$inst findITerm core_clk] getNet]
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend trunk [$bterm getNet]
    }
  }
}
route_hold_layers [lsort -unique [lmap net $trunk {$net getName}]] $::env(CLOCK_LAYERS)

# Route globally
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing "global route"
report_clock_tree

# Repair timing on the global routes
global_route -start_incremental

# Buffer every port that meets logic directly
# Sign-off wants a buffer between each signal port and the gates or latches behind it, and repair can take
# the port buffers of synthesis away, so the new ones are kept from it. An inverter counts as a buffer.
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  set name [string map {[ _ ] {}} [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${name}_port \
      -net_name ${name}_port -location $location
  } else {
    insert_buffer -net [$net getName] -load_pins [list [$bterm getName]] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name ${name}_port -net_name ${name}_port -location $location
  }
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
  puts "route: buffer added at port [$bterm getName]"
}

# Repair slew, setup and hold
repair_design_all_modes
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt

# Report after repair
estimate_parasitics -global_routing
report_stage_timing "global route repaired"
report_clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(RESULTS_DIR)/5_1_global_route.odb

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# Stop before detailed routing unless setup is nearly met
# Detailed routing takes most of the stage, and repair on its wires costs a new route, so a miss of more
# than 1.5% of the period goes back to the earlier stages. A level whose slack miss is listed as pending
# sign-off is routed to the end however far it misses, so that the miss can be judged.
set setup [sta::worst_slack -max]
set slack_listed [expr {[info exists ::env(SLACK_PENDING)] && $::env(SLACK_PENDING) eq "1"}]
if {$setup < -11.0 && !$slack_listed} {
  error "route: worst setup slack [format %.1f $setup] ps on the global routes, too far to route in detail"
}

# Fill the rows
# The fillers go in ahead of detailed routing so that the router sees their shapes.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] end] -verbose 1
set violations 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set file [open $reports/5_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "route: $violations violations left by the router"

# Check antennas
# The kit has no antenna rules, so the stage has no antenna repair and stops if the check finds anything.
set antenna_nets [check_antennas -report_file $reports/5_2_antenna.rpt]
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break the antenna rules"
}

# Save
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/5_route.odb
file mkdir [file dirname $::env(ROUTED_DEF)]
write_def $::env(ROUTED_DEF)

# Report wire length by layer, and the clock's above and at the leaf level
report_wire_length -summary
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
set trunk [clock_trunk_nets]
array set clock_wire {}
foreach net $clock_nets {
  set level [expr {[lsearch -exact $trunk $net] >= 0 ? "trunk" : "leaf"}]
  with_output_to_variable text {report_wire_length -net [$net getName] -detailed_route -verbose}
  foreach {line layer length} [regexp -all -inline {Layer (M\d+)\s*:\s*([0-9.]+)um} $text] {
    if {![info exists clock_wire($level,$layer)]} {
      set clock_wire($level,$layer) 0.0
    }
    set clock_wire($level,$layer) [expr {$clock_wire($level,$layer) + $length}]
  }
}
foreach key [lsort [array names clock_wire]] {
  lassign [split $key ,] level layer
  puts [format "route: clock %s wire on %s %.1f um" $level $layer $clock_wire($key)]
}

# Time on the extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef
report_stage_timing "detailed route"
report_clock_tree
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_design_area

# Stop on what the router or the timing leaves
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
set summary "$violations router violations, worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps"
if {$violations > 0 || (($setup < 0.0 || $hold < 0.0) && !$slack_listed)} {
  error "route: $summary"
}
puts "route: $summary[expr {$slack_listed ? {, a slack miss being listed as pending} : {}}]"
