# Functional timing of the final top

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/6_eco.odb

# Time func_aged on the final wires
# The shift-mode session before this one times shift alone, so its hold buffers are checked here in the
# mode that binds setup, on the parasitics that it wrote.
read_spef $::env(RESULTS_DIR)/6_eco.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing "final"
report_clock_tree
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# Stop on negative slack
# Slack is judged at the report's 0.1 ps, since a scan lockup latch that borrows time ends at -0.0 ps.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set summary [format "final: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {[format %.1f [expr {min($setup, $hold)}]] < 0.0} {
  error $summary
}
puts $summary
