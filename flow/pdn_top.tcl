# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the band rails and straps, and M7 to M9 over the whole strip, with the supply pins on M9
# M8 at its widest and twice as dense, and M9 at 4 um, took the routed top's drop from the bumps from
# 2.69% to 1.79%, inside the top's 2% share.
# M5 and M6 stop at the lanes, whose abstracts close those layers; M7 runs over the lanes to reach their
# M6 straps, and M8 and M9 carry the supply along and across the strip.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing 1.0 -pitch 21.6 -offset 4.0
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
# The names are the grid's own, since the floorplan script that sources this file uses its own names.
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
