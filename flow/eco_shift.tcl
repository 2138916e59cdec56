# Shift-mode hold ECO on the routed top
# In shift the AXI4-Lite ports count from the core clock's mean arrival, which the gated register clock
# reaches about 60 ps earlier at FF, so the slave's ready outputs missed hold by up to 20 ps there. The
# functional session cannot time shift, because an input delay with a reference pin cannot be set again,
# so this session reads the shift constraints alone and repairs hold in that mode, on the nets that the
# functional session left free.

source [file join [file dirname [info script]] load.tcl]
source $::env(ECO_HOOKS)
set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/6_eco_func.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
set_routing_rules

# Time shift on the extracted wires
# The constraints are read again once the wires are extracted, so that the port budgets' reference register
# is chosen on them.
read_spef $::env(RESULTS_DIR)/6_eco_func.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing "shift"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# Repair hold with the clock tree and the functionally short nets kept as they are
# The cells on a kept net are kept too, since hold repair also sizes cells down, which cost the tap_tag
# inputs 16 ps of setup when only the nets were kept (run r17). Each kept net's pins and cells are noted
# before the repair and compared after it, so that a change to one of them stops the stage.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] / [[[$iterm getInst] getMaster] getName]}]
}
set file [open $::env(RESULTS_DIR)/6_eco_func.protected]
set kept {}
set kept_cells {}
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco shift: the functionally short net $name is not in the database"
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    dict set kept $name [net_pins $net]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      lappend kept_cells $inst
    }
  }
}
close $file
puts "eco shift: [dict size $kept] functionally short nets and [llength $kept_cells] of their cells kept as they are"
set route_args "-bottom_routing_layer M2 -top_routing_layer $top_layer"
set clock_tree [keep_clock_tree]
eco_repair_hold $rules $route_args 5
free_clock_tree $clock_tree
set changed {}
dict for {name pins} $kept {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne $pins} {
    lappend changed $name
  } else {
    $net setDoNotTouch 0
  }
}
if {[llength $changed]} {
  error "eco shift: hold repair changed [llength $changed] functionally short nets, [lrange $changed 0 9] among them"
}
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}

# Save
write_db $::env(RESULTS_DIR)/6_eco.odb
write_def $::env(ROUTED_DEF)
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef $::env(RESULTS_DIR)/6_eco.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing "shift repaired"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# Check the wiring again and stop on what is left
drt::check_drc -output_file $reports/6_eco_shift_drc.rpt
set file [open $reports/6_eco_shift_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set opens [eco_wiring_faults]
set hold [sta::worst_slack -min]
set setup [sta::worst_slack -max]
set summary [format "eco shift: %d rule violations, %d wiring faults, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $violations $opens $setup $hold]
if {$violations > 0 || $opens > 0 || min($setup, $hold) < 0.0} {
  error $summary
}
puts $summary
