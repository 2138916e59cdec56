# Final power grid of the top

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Lay the grid again with the final M8 and M9
# The grid up to M7 comes out as the floorplan laid it, so the signal wiring, which never rises above M7,
# stays as routed, as long as no M7 strap reaches further: pdngen runs each M7 strap to the last M8 strap
# of its net, and an M8 strap 3 um above the floorplan's last one shorted 38 M7 signal wires by the north
# pins (run r17). So the final M8 straps of each net stay within the rows that its floorplan straps span.
set dbu [$block getDbUnitsPerMicron]
foreach name {VDD VSS} {
  set low {}
  set high {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "M8" && ![$sbox isVia]} {
        lappend low [expr {[$sbox yMin] / double($dbu)}]
        lappend high [expr {[$sbox yMax] / double($dbu)}]
      }
    }
  }
  if {![llength $low]} {
    error "grid: no M8 strap of $name in the routed top"
  }
  set ::env(GRID_M8_$name) [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
set ::env(GRID_FINAL) 1
source [file join [file dirname [info script]] pdn_top.tcl]

# Check the wiring against the rules
drt::check_drc -output_file $reports/5_grid_drc.rpt
set file [open $reports/5_grid_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file

# Time the routed top on the final grid
# The wider M8 straps lie over more of the M6 and M7 wiring, the clock trunk's included, and add to its
# capacitance: the routed top of run r17 lost 12 ps at the tap_ready input after its ECO, so the ECO
# now follows this stage.
extract_parasitics -ext_model_file $rules
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing "grid"

# Save, or stop on a rule violation
set summary [format "grid: %d rule violations" $violations]
if {$violations > 0} {
  error $summary
}
write_db $::env(RESULTS_DIR)/5_grid.odb
puts $summary
