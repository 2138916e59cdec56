# Lane floorplan

source [file join [file dirname [info script]] load.tcl]

# Remove the row sites under a box, in microns
proc clear_rows {left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}] left bottom right top
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMin] >= $top || [$bounds yMax] <= $bottom || [$bounds xMin] >= $right || [$bounds xMax] <= $left} {
      continue
    }
    set site [$row getSite]
    set pitch [$site getWidth]
    lassign [$row getOrigin] x y
    set west_sites [expr {max(0, ($left - $x) / $pitch)}]
    set east_x [expr {$x + (($right - $x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {max(0, ([$bounds xMax] - $east_x) / $pitch)}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

load_design $::env(NETLIST)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Make the outline and rows
lassign $::env(OUTLINE) width height
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the SRAMs
set state_rams {}
foreach inst [instances_of fakeram_256x128] {
  if {[regexp {u_(mag|fs)([0-9])[./]u_macro$} [$inst getName] -> kind index]} {
    dict set state_rams $kind$index $inst
  }
}
set weight_rams [instances_of fakeram7_64x256]
if {[dict size $state_rams] != 6 || [llength $weight_rams] != 2} {
  error "expected six 256x128 macros (u_mag0-3, u_fs0-1) and two 64x256 macros"
}
set state_master [[dict get $state_rams mag0] getMaster]
set state_width [expr {[$state_master getWidth] / double($dbu)}]
set state_height [expr {[$state_master getHeight] / double($dbu)}]
set weight_master [[lindex $weight_rams 0] getMaster]
set weight_width [expr {[$weight_master getWidth] / double($dbu)}]
set weight_height [expr {[$weight_master getHeight] / double($dbu)}]

# Place the state SRAMs along the north edge
# Every macro keeps its pins on the west edge behind a 10-um pin channel. The channel in front of u_mag2
# takes the rest of the width and carries the measurement and configuration pins down from the north edge.
# The macros are mirrored top to bottom (MX), which brings the clock pin from the north end of the channel,
# 85 um from the nearest row, to its south end beside the logic. The clock tree can then drive each
# SRAM clock pin within the 55-ps slew limit.
set pin_channel 10.0
set wide_channel [expr {$core_right - $core_left - 6 * $state_width - 5 * $pin_channel}]
if {$wide_channel < $pin_channel} {
  error "outline too narrow for six 256x128 macros with pin channels"
}
set state_y [snap [expr {$core_top - $state_height}] 0.048]
set x $core_left
foreach name {mag0 mag1 mag2 mag3 fs0 fs1} {
  set channel [expr {$name eq "mag2" ? $wide_channel : $pin_channel}]
  set x [expr {$x + $channel}]
  set inst [dict get $state_rams $name]
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] $state_y] -orientation MX
  if {$name eq "mag2"} {
    set north_channel [list [expr {$x - $channel}] $x]
  }
  set x [expr {$x + $state_width}]
}

# Place the weight SRAMs in the southern third, pins facing each other
# The west macro is mirrored (MY) to bring its pins to the east edge; the multiply array fills the gap.
set weight_y [snap [expr {$core_bottom + ($core_top - $core_bottom) / 3.0 - $weight_height}] 0.048]
lassign $weight_rams weight_west weight_east
place_macro -macro_name [$weight_west getName] -location [list [snap $core_left 0.054] $weight_y] -orientation MY
place_macro -macro_name [$weight_east getName] \
  -location [list [snap [expr {$core_right - $weight_width}] 0.054] $weight_y] -orientation R0
foreach inst [concat [dict values $state_rams] $weight_rams] {
  $inst setPlacementStatus FIRM
}

# Keep cells out of the 10-um pin channels
foreach inst [dict values $state_rams] {
  set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
  clear_rows [expr {$left - $pin_channel}] [expr {$state_y - 2.0}] $left $core_top
}

# Insert taps and cut rows around the macros
# The 4-um side halo keeps the weight SRAM pin edges clear for their 500-odd escapes.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 4 -halo_width_y 2

# Place the clock and reset at the middle of the south edge
set middle [snap [expr {$width / 2.0}] 0.048]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.5} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 0.384}] 0] -pin_size {0.024 0.5} -force_to_die_boundary

# Build the power grid
source [file join [file dirname [info script]] pdn_lane.tcl]

# Swap the flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Place cells roughly, ports aside, to guide the pin order
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Place each chain's scan pins on both side edges, clear of the weight SRAMs, which close M4 there
set heights [scan_port_heights 8 [expr {$weight_y - 1.0}] [expr {$weight_y + $weight_height + 1.0}]]
for {set chain 0} {$chain < 8} {incr chain} {
  set y [lindex $heights $chain]
  place_pin -pin_name scan_in\[$chain\] -layer M4 -location [list 0 $y] -pin_size {0.5 0.024} -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M4 -location [list $width $y] -pin_size {0.5 0.024} -force_to_die_boundary
}

# Place the remaining pins by interface and edge
set south_pins [ports_with_prefix vec_ upd_]
set north_pins [ports_with_prefix msr_ cfg_]
set west_pins {scan_en test_mode}
set_io_pin_constraint -pin_names $south_pins -region bottom:*
set_io_pin_constraint -pin_names $north_pins -region top:[join $north_channel -]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$height / 2.0 - 5.0}]-[expr {$height / 2.0 + 5.0}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude bottom:[expr {$middle - 3.0}]-[expr {$middle + 3.0}]

# Return the cells to the placer
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

# Report and save
report_design_area
write_db $::env(RESULTS_DIR)/2_floorplan.odb
