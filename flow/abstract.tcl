# Lane abstract and timing view

source [file join [file dirname [info script]] load.tcl]

# Copy the constraints without port drivers and derates
# A driving cell on the clock port would be counted into every arc of the view, and the top derates the
# view's delay arcs itself.
file mkdir $::env(VIEWS_DIR)
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set view_sdc $::env(VIEWS_DIR)/$::env(DESIGN)_view.sdc
set target [open $view_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)}] \n]
close $target
set ::env(SDC_FILE) $view_sdc
set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/5_route.odb

# Free the scan enable and test mode, so that the view serves the shift mode too
unset_case_analysis [get_ports {scan_en test_mode}]

# Time the routed lane with its clock tree and extracted wires
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_route.spef
set view $::env(VIEWS_DIR)/$::env(DESIGN)_$::env(CORNER)
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $view.plain.lib

# Write the check arcs with the mode's derates
# Derates reach only the delay arcs of a view, so the top cannot add them to its setup and hold arcs, which
# hold the lane's own data and clock delays. The view keeps plain delay arcs for the top to derate, and takes
# its check arcs from a second view written with the derates of the lane's constraints (func_aged).
foreach line $lines {
  if {[regexp {^\s*set_timing_derate} $line]} {
    eval $line
  }
}
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $view.derated.lib
puts [exec python3 [file join [file dirname [info script]] .. scripts view_checks.py] \
  --plain $view.plain.lib --derated $view.derated.lib --out $view.lib]

# Write the abstract once, with every routing layer of the lane closed but the pins
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN).lef
}
