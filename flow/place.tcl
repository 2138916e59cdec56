# Placement

source [file join [file dirname [info script]] load.tcl]
load_design $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# Keep repair buffers off SLVT
# The specification caps SLVT at 32% of each level's cells, and long band nets would spend it on buffers.
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}

# Place globally for timing
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Stitch the chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer the scan enable at its port
# The enable reaches every scan flop, so a root buffer at the pin lets repair_design grow a tree below it.
set dbu [$block getDbUnitsPerMicron]
set enable_pin [[$block findBTerm scan_en] getBBox]
insert_buffer -net scan_en -buffer_cell BUFx4f_ASAP7_75t_R \
  -buffer_name scan_en_root -net_name scan_en_tree \
  -location [list [expr {[$enable_pin xMax] / double($dbu) + 2.0}] [expr {[$enable_pin yMin] / double($dbu)}]]

# Buffer the scan outputs at their ports
# The chains are stitched after synthesis buffered the ports, so each chain's end reaches its port bare.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    set box [$bterm getBBox]
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -net [[$bterm getNet] getName] -load_pins [list [$bterm getName]] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name ${name}_buffer -net_name ${name}_chain \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

# Repair slew, load and fanout in every mode
estimate_parasitics -placement
repair_design_all_modes

# Legalize
detailed_placement
optimize_mirroring

# Repair setup
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report timing, area and limits
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the scan enable tree
set buffers 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr buffers
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "place: scan_en tree of $buffers buffers, widest net $widest loads"

# Save
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(PLACED_DEF)
write_verilog $::env(RESULTS_DIR)/3_place.v

# Estimate congestion on the saved placement
set tech [[ord::get_db] getTech]
set layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $layers
set_global_routing_layer_adjustment $layers 0.25
file mkdir $::env(RESULTS_DIR)/reports
global_route -allow_congestion -verbose -congestion_report_file $::env(RESULTS_DIR)/reports/3_congestion.rpt
