# Repair steps of the top's timing ECO, in laypnr's own commands
# flow/eco.tcl sources this file (ECO_HOOKS, set in tools/tools.mk) and calls these procedures on the routed
# top. Each step repairs on extracted wires, routes what it changed and extracts again, and takes back a
# round that lost.

# Repair slew, capacitance and fanout limits in one round, without hold repair
proc eco_repair_limits {rules route_args} {
  repair_routed_timing -extract_args "-ext_model_file $rules" -route_args $route_args -rounds 1 -skip_hold
}

# Repair setup and hold, with 1% of period priced at 20% of area unless a price is given, and every gaining
# round routed
# rounds: "more" for the repair's own count with its extra rounds, or a number of rounds. Buffers are added
# and sized, never removed, so that the port buffers stay. setup_margin is the setup slack aimed for. Each
# round is judged on a full extraction (-exact), the one that the stage writes at its end: with the
# selective one, a round kept at 0.0 ps read -5.8 ps after it (run r17).
proc eco_repair_timing {rules route_args rounds hold_margin {setup_margin 0} {price 20}} {
  set_opt_config -area_per_period $price
  set extent [expr {$rounds eq "more" ? {-more_rounds} : [list -rounds $rounds]}]
  repair_routed_timing -extract_args "-ext_model_file $rules -exact" -route_args $route_args -all_gains {*}$extent \
    -repair_args "-skip_buffer_removal" -hold_margin $hold_margin -setup_margin $setup_margin
}

# Count the faults of the routed wires: opens, dead ends and rings
proc eco_wiring_faults {} {
  check_wiring
}

# Repair hold only, in a session that times a mode with ample setup slack, keeping every buffer
proc eco_repair_hold {rules route_args hold_margin} {
  repair_routed_timing -extract_args "-ext_model_file $rules" -route_args $route_args -rounds 2 \
    -hold_margin $hold_margin -skip_design -repair_args "-skip_buffer_removal"
}
