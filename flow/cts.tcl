# Clock tree

source [file join [file dirname [info script]] load.tcl]
load_design $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5 and keep the trunk on M5-M6
# The platform prices clock wire at 51 ohm/um, while the trunk layers M5 and M6 have 19 and 12.
set_wire_rc -clock -layer M5
set_routing_rules

# Take the SRAM clock pins off the clock net
# The tree builder would give the macros a branch of their own, clocked apart from the registers that
# feed and read them. They are hung on the register tree once it stands.
set sram_clocks {}
foreach master {fakeram_256x128 fakeram7_64x256} {
  foreach inst [instances_of $master] {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin
    $pin disconnect
  }
}

# Build the register tree
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $tree_buffers -apply_ndr none
report_cts

# Find the leaf buffers, the tree cells that drive register clock pins
proc leaf_buffers {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

# Hang each SRAM on the tree beside its nearest leaf buffer
# The SRAM gets a buffer of its own at the row point nearest to its clock pin, driven from the input net
# of the leaf buffer nearest to that point, so it is clocked at the level of the registers.
set leaves [leaf_buffers]
set index 0
foreach pin $sram_clocks {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set spot {}
  set distance Inf
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set x [expr {min(max($pin_x, [$row_box xMin]), [$row_box xMax] - [[$row getSite] getWidth])}]
    set length [expr {abs($x - $pin_x) + abs([$row_box yMin] - $pin_y)}]
    if {$length < $distance} {
      set distance $length
      set spot [list $x [$row_box yMin]]
    }
  }
  set nearest ""
  set leaf_distance Inf
  foreach leaf $leaves {
    set leaf_box [$leaf getBBox]
    set length [expr {abs([$leaf_box xCenter] - [lindex $spot 0]) + abs([$leaf_box yCenter] - [lindex $spot 1])}]
    if {$length < $leaf_distance} {
      set leaf_distance $length
      set nearest $leaf
    }
  }
  set parent [[$nearest findITerm A] getNet]
  $pin connect $parent
  set inst_name [[$pin getInst] getName]
  insert_buffer -net [$parent getName] -load_pins [list $inst_name/clk] -buffer_cell BUFx12f_ASAP7_75t_L \
    -buffer_name sram_clkbuf_$index -net_name sram_clk_$index \
    -location [lmap value $spot {expr {$value / double($dbu)}}]
  [$pin getNet] setSigType CLOCK
  puts [format "cts: %s/clk on %s below %s, buffer %.1f um from the pin" \
    $inst_name [[$pin getNet] getName] [$parent getName] [expr {$distance / double($dbu)}]]
  incr index
}
detailed_placement

# Space the trunk from its neighbours
# Double spacing keeps coupling off the long trunk runs. A wider wire is not asked for, because the kit's
# vias and widths leave the router only the least width.
create_ndr -name clock_trunk -spacing *2
set trunk [clock_trunk_nets]
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $trunk] trunk nets at double spacing"

# Time the tree on global routes and move the port budgets onto it
# Placement estimates price every leaf net on M5, while most leaf wire goes on M2-M4.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
global_route -allow_congestion
estimate_parasitics -global_routing
report_stage_timing "clock tree"
report_clock_tree

# Keep repair buffers off SLVT
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}

# Repair setup at the slow corner, then hold at both corners
# The hold margin covers the difference between these estimates and extraction, and the few
# picoseconds that flat timing at the top loses against the lane alone.
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose

# Report timing after repair
estimate_parasitics -global_routing
report_stage_timing "clock tree repaired"
report_clock_tree
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save
write_db $::env(RESULTS_DIR)/4_cts.odb
