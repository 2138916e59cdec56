# Top floorplan

source [file join [file dirname [info script]] load.tcl]
load_design $::env(NETLIST)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the strip from the lane
# Six lanes in a row with their channels, a 5-um edge on each side, and the two bands.
set lanes [instances_of dlf_lane]
if {[llength $lanes] != 6} {
  error "expected six dlf_lane instances, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set channel $::env(LANE_CHANNEL)
set side 5.0
set margin 1.08
set south_band $::env(SOUTH_BAND)
set north_band $::env(NORTH_BAND)
set width [snap [expr {6 * $lane_width + 5 * $channel + 2 * $side}] 0.432]
set height [snap [expr {2 * $margin + $south_band + $lane_height + $north_band}] 0.27]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Place the lanes west to east, all R0
# Origins sit on a 0.432-um grid, a common multiple of the M4 and M5 pitches and the site, so lane pins
# fall on the top's tracks.
set row_left [expr {($width - 6 * $lane_width - 5 * $channel) / 2.0}]
set lane_y [snap [expr {$margin + $south_band}] 0.432]
foreach inst $lanes {
  if {![regexp {u_lane([0-5])$} [$inst getName] -> index]} {
    error "lane instance [$inst getName] is not named u_lane0 to u_lane5"
  }
  set x [snap [expr {$row_left + $index * ($lane_width + $channel)}] 0.432]
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0
  $inst setPlacementStatus FIRM
  dict set lane_x $index $x
}
set lane_top [expr {$lane_y + $lane_height}]

# Insert taps, keeping short rows in the channels and edges
# Signals between the bands cross the lane row only there, so the channels hold their repeaters. Every
# row piece ends in tap cells, which keeps the short rows within the tap distance.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1 -halo_width_y 2 \
  -row_min_width 2

# Place the clocks and resets of the core domain at the middle of the south edge
set middle [snap [expr {$width / 2.0}] 0.048]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.5} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$middle + 0.384}] 0] -pin_size {0.024 0.5} \
  -force_to_die_boundary

# Place the scan outputs in line with the last lane's
set last_lane [dict get $lane_x 5]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[([0-7])\]$} [$bterm getName] -> chain]} {
    set lane_pin [[$lane_master findMTerm scan_out\[$chain\]] getBBox]
    set y [expr {$lane_y + ([$lane_pin yMin] + [$lane_pin yMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$bterm getName] -layer M4 -location [list $width $y] -pin_size {0.5 0.024} \
      -force_to_die_boundary
  }
}

# Build the power grid
source [file join [file dirname [info script]] pdn_top.tcl]

# Swap the flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Fence the band stages of each lane in front of it
# Stage k of a west or east band bus serves lane 2 - k or 3 + k. The vector stages go to a strip of the south
# band under that lane and the configuration stages to a strip of the north band over it, with the cell that
# feeds each register alone, and each strip is sized for them at 30% density. Netlist names keep their
# brackets escaped.
set members {}
foreach inst [$block getInsts] {
  if {[regexp {(?:^|[./])u_(\w+)_(west|east)[./]g_stage\\?\[(\d)\\?\]} [$inst getName] -> bus side stage]} {
    set key [list [expr {$side eq "west" ? 2 - $stage : 3 + $stage}] [expr {$bus eq "vector" ? "south" : "north"}]]
    dict lappend members $key $inst
    set feed [[$inst findITerm D] getNet]
    set driver [$feed getFirstOutput]
    if {$driver ne "NULL" && [llength [$feed getITerms]] == 2
        && ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      dict lappend members $key [$driver getInst]
    }
  }
}
dict for {key cells} $members {
  lassign $key lane band
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set depth [expr {max(4, ceil($area / 0.3 / $lane_width / 0.27)) * 0.27}]
  set left [dict get $lane_x $lane]
  set right [expr {$left + $lane_width}]
  if {$band eq "south"} {
    set bottom [expr {$lane_y - 2.0 - $depth}]
  } else {
    set bottom [expr {$lane_top + 2.0}]
  }
  set name lane${lane}_$band
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round(($bottom + $depth) * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "floorplan: [llength $cells] band cells of lane $lane in a $depth-um strip of the $band band"
}

# Place cells roughly, ports aside, to guide the pin order
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Place each chain's scan input on the west edge, in the band nearest its stripe
set heights [scan_port_heights 8 [expr {$lane_y - 1.0}] [expr {$lane_top + 1.0}]]
for {set chain 0} {$chain < 8} {incr chain} {
  place_pin -pin_name scan_in\[$chain\] -layer M4 -location [list 0 [lindex $heights $chain]] -pin_size {0.5 0.024} \
    -force_to_die_boundary
}

# Place the remaining pins by interface and edge
set south_pins [ports_with_prefix tap_ nco_]
set north_pins [ports_with_prefix meas_ s_axil_ reg_clk_out reg_rst_n]
set west_pins {scan_en test_mode}
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$middle - 60.0}]-[expr {$middle + 60.0}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$middle - 40.0}]-[expr {$middle + 40.0}]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$margin + 2.0}]-[expr {$lane_y - 2.0}]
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
