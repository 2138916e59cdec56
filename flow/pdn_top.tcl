# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the band rails and straps, and M7 to M9 over the whole strip, with the supply pins on M9
# M5 and M6 stop at the lanes, whose abstracts close those layers; M7 runs over the lanes to reach their
# M6 straps, and M8 and M9 carry the supply along and across the strip.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# Lay M8 and M9, for placement and routing or for sign-off
# Sign-off feeds each lane's current into its M6 supply pins on the lane's centre line, about 3.5 mA a
# pin, and the currents of run r15 showed the drop building up on the way from there to the bumps: up an
# M7 strap of 0.544 um (the layer's widest) to the next M8 strap, up to 5.4 um away, and along M8 and M9,
# all at 0.4 ohm a square. So the final grid runs M8 at the M6 straps' own pitch of 5.4 um, each VDD strap
# right over a row of the lanes' M6 VDD pins, at 1.7 um (2 um is the layer's widest, and two 1.7-um
# straps with their 1-um spacings fill the pitch), and M9 at twice the density, 4 um wide at a pitch of
# 10.8 um (the rule deck flags M9 over 4 um, M9.W.5). With M9 at 8 um and 21.6 um, the same metal, the
# routed top of run r17 read 1.17% (VDD) and 1.43% (VSS) against 2.31% and 2.08%. Laid in the floorplan it changed the placement,
# and the routed top then overflowed in the channel between u_lane3 and u_lane4, so the floorplan keeps
# the grid of run r15 (M8 at 10.8 um and 2 um, M9 at 4 um), and the stage after routing lays the grid
# again with the final M8 and M9 (GRID_FINAL), ahead of the timing ECO. No signal routes above M7.
# The names are the grid's own, since the floorplan script that sources this file uses its own names.
if {[info exists ::env(GRID_FINAL)] && $::env(GRID_FINAL)} {
  set grid_block [ord::get_db_block]
  set grid_dbu [$grid_block getDbUnitsPerMicron]
  set grid_bottom [expr {[[$grid_block getCoreArea] yMin] / double($grid_dbu)}]
  set grid_lane [lindex [instances_of dlf_lane] 0]
  set grid_pin_y {}
  foreach grid_mpin [[[$grid_lane getMaster] findMTerm VDD] getMPins] {
    foreach grid_box [$grid_mpin getGeometry] {
      if {[[$grid_box getTechLayer] getName] eq "M6"} {
        lappend grid_pin_y [expr {([$grid_box yMin] + [$grid_box yMax]) / 2.0 / $grid_dbu}]
      }
    }
  }
  if {![llength $grid_pin_y] || [$grid_lane getOrient] ne "R0"} {
    error "pdn: no M6 VDD pin on an unturned dlf_lane to align the M8 straps with"
  }
  set grid_vdd_y [expr {[lindex [$grid_lane getLocation] 1] / double($grid_dbu) + [tcl::mathfunc::min {*}$grid_pin_y]}]

  # pdngen's offset places the first strap's centre line, and VDD is the second strap of each pair
  set grid_m8_offset [expr {fmod($grid_vdd_y - 2.7 - $grid_bottom, 5.4)}]
  if {$grid_m8_offset < 0} {
    set grid_m8_offset [expr {$grid_m8_offset + 5.4}]
  }

  # Keep each net's straps within the span that the caller gives, from the floorplan's straps
  set grid_first 0
  set grid_count [expr {int(([[$grid_block getCoreArea] yMax] / double($grid_dbu) - $grid_bottom) / 5.4) + 1}]
  foreach {grid_net grid_shift} {VSS 0.0 VDD 2.7} {
    if {[info exists ::env(GRID_M8_$grid_net)]} {
      lassign $::env(GRID_M8_$grid_net) grid_low grid_high
      set grid_centre [expr {$grid_bottom + $grid_m8_offset + $grid_shift}]
      set grid_first [expr {max($grid_first, int(ceil(($grid_low + 0.85 - $grid_centre) / 5.4 - 1e-6)))}]
      set grid_count [expr {min($grid_count, int(floor(($grid_high - 0.85 - $grid_centre) / 5.4 + 1e-6)) + 1)}]
    }
  }
  set grid_m8_offset [expr {$grid_m8_offset + 5.4 * $grid_first}]
  set grid_count [expr {$grid_count - $grid_first}]
  add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing 1.0 -pitch 10.8 -offset 4.0
  add_pdn_stripe -grid top -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset [format %.3f $grid_m8_offset] \
    -number_of_straps $grid_count
} else {
  add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
  add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing 1.0 -pitch 21.6 -offset 4.0
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the upper vias as the rule deck wants
# The default arrays put V6 cuts 34 nm apart against a 45-nm rule, and V8 cuts too close for the GDS writer.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Feed each lane's centre line from M7
# Sign-off's drop analysis feeds a lane's current into each of its M6 supply pins at the lane's centre line,
# and with the strip's M7 straps up to 7 um away that stub of M6 took 3.26% of drop. So the strip's grid gets
# a pair of M7 straps over the centre of each lane whose centre lies away from a pair of the regular straps.
# The straps belong to the strip's grid, since a macro grid that draws M7 takes the strip's M7 off the lane.
set grid_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set grid_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($grid_dbu)}]
foreach grid_lane [instances_of dlf_lane] {
  set grid_box [$grid_lane getBBox]
  set grid_centre [expr {([$grid_box xMin] + [$grid_box xMax]) / 2.0 / $grid_dbu - $grid_left}]
  set grid_nearest [expr {$grid_centre - 2.0 - round(($grid_centre - 2.0) / 10.8) * 10.8}]
  if {abs($grid_nearest) > 0.6} {
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -number_of_straps 1 \
      -offset [expr {$grid_centre - 0.336}]
  }
}

# Join each lane's M6 supply pins from the M7 straps above
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells dlf_lane -orient R0 -halo {1 2 1 2}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen
