# Timing ECO on the routed top
# The routed top missed setup by 85 ps at SS in func_aged, on inputs from the north and south edges and on
# the east band bus, its registers' clocks spread over 80 ps, and its forwarded register clock left the port
# on the clock gate's own net (runs r07, r08). Repair on the global routes had stopped where its price of
# area for period said so, so this stage balances the trunk and repairs again on extracted wires, with a
# higher price, and routes only what it changes. Setup is repaired before the trunk is balanced, since
# repair rounds on the balanced trunk rerouted part of a spine onto M2 and M4 and broke the clock slew limit.
# It starts from the routed top on its final power grid, whose M8 straps add to the capacitance below.

source [file join [file dirname [info script]] load.tcl]
source $::env(ECO_HOOKS)
set ::clock_tree_built 1
load_design $::env(RESULTS_DIR)/5_grid.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set top_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]
set_dont_use {BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL HB*_ASAP7_75t_SL}
set_routing_rules
extract_parasitics -for_timing -ext_model_file $rules
report_stage_timing "routed"

# Buffer the forwarded register clock at its port
# The port hangs on the net between the register clock gate and its tree, and sign-off wants a buffer
# between a port and any gate.
set dbu [$block getDbUnitsPerMicron]
set bterm [$block findBTerm reg_clk_out]
set box [$bterm getBBox]
insert_buffer -net [[$bterm getNet] getName] -load_pins reg_clk_out -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name reg_clk_out_port -net_name reg_clk_out_port \
  -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
foreach iterm [[$bterm getNet] getITerms] {
  [$iterm getInst] setDoNotTouch 1
}

# Repair limits with the scan enable and test mode free
# Functional mode ties both low, which leaves the scan enable tree out of the slew checks, while sign-off
# judges every pin in every mode: the routed top had 12 scan enable pins over the 110-ps limit.
set route_args "-bottom_routing_layer M2 -top_routing_layer $top_layer"
unset_case_analysis [get_ports {scan_en test_mode}]
eco_repair_limits $rules $route_args
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup and hold on extracted wires
# One percent of period is priced at 20 percent of area, since the top's core has room (its cells take
# under half of it), and every round that gains is routed. Hold is repaired to 5 ps. The port buffers that
# routing added may be sized here, not removed, and the clock tree's cells and nets are kept as they are.
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend port_buffers $inst
      $inst setDoNotTouch 0
    }
  }
}
set clock_tree [keep_clock_tree]
eco_repair_timing $rules $route_args more 5
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
free_clock_tree $clock_tree

# Balance the trunk's branches on the routed wires
# The clock tree stage padded each branch from wire estimates, and after routing the top's registers spread
# over 80 ps (591 to 673 ps at SS in func_aged, run r07). Each branch that comes later than the latest branch
# left without pads loses pads, nearest its head first, while a pad's delay on the extracted wires leaves the
# branch at most 10 ps early.
source [file join [file dirname [info script]] balance.tcl]

# Split clock runs whose edge is too slow
# A spine run through the crowded south band can zigzag between M6 and M7, and one such run of 100 um left
# its repeater's input at 66 ps against the 55-ps limit. Each net above the leaf buffers, of the trunk or of
# a register tree, whose slowest load sees more than 50 ps at SS gets a repeater of its driver's size
# halfway along for the loads beyond it. This is done before the branches are balanced, which then takes
# pads out of the other branches to match. Put in its driver's row instead, one such repeater left its loads
# at 81.6 ps (run r20).
set dbu [$block getDbUnitsPerMicron]
foreach net [clock_trunk_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(clock_trunk|clkbuf_)} [[$driver getInst] getName]]} {
    continue
  }
  set worst 0.0
  set far {}
  set far_length 0
  set origin [[$driver getInst] getLocation]
  set lengths {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set worst [expr {max($worst, [slow_slew [iterm_pin $iterm]])}]
    set place [[$iterm getInst] getLocation]
    set length [expr {abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])}]
    dict set lengths [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $length
    if {$length > $far_length} {
      set far_length $length
      set far $place
    }
  }
  if {$worst <= 50.0 || ![llength $far]} {
    continue
  }

  # The repeater takes only the loads beyond the middle of the run
  set loads {}
  dict for {name length} $lengths {
    if {$length > $far_length / 2} {
      lappend loads $name
    }
  }
  set x [expr {([lindex $origin 0] + [lindex $far 0]) / 2.0 / $dbu}]
  set y [expr {([lindex $origin 1] + [lindex $far 1]) / 2.0 / $dbu}]
  set cell [[[$driver getInst] getMaster] getName]
  set kind [expr {[string match clock_trunk* [[$driver getInst] getName]] ? "clock_trunk_split" : "clock_tree_split"}]
  insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $cell -buffer_name $kind -net_name $kind \
    -location [list $x $y]
  set split ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $lengths [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
      set split [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  if {$split eq ""} {
    error "eco: no repeater found on [$net getName] after the split"
  }
  $split setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$split getName]
  puts [format "eco: clock net %s split at (%.1f, %.1f), its slowest load at %.1f ps" [$net getName] $x $y $worst]
}

# Legalize the new repeaters among the fillers
remove_fillers
detailed_placement
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect

set table [lane_view_table [lindex [lsearch -all -inline $::env(LIB_FILES) *dlf_lane_slow.lib] 0]]
set heads [trunk_heads]
set arrivals [head_arrivals $heads $table]
report_heads "eco: before balancing" $heads $arrivals
set target 0.0
dict for {head pads} $heads {
  if {![llength $pads]} {
    set target [expr {max($target, [dict get $arrivals $head])}]
  }
}
set removed {}
dict for {head pads} $heads {
  set excess [expr {[dict get $arrivals $head] - $target}]
  foreach pad $pads {
    set delay [expr {[slow_arrival [get_pins [$pad getName]/Y]] - [slow_arrival [get_pins [$pad getName]/A]]}]
    if {$delay > $excess + 10.0} {
      break
    }
    lappend removed [$pad getName]
    set excess [expr {$excess - $delay}]
  }
}
puts [format "eco: %d trunk pads taken out, aiming at %.1f ps" [llength $removed] $target]

# Route the nets that removed buffers join, and stop on any left open
# A removed buffer takes the wires of its nets with it. Left to the next repair round, they stay open when
# that round is undone with its routes, as both rounds after the hold buffers were taken out were (run r20).
proc route_joined_nets {route_args what} {
  global_route -end_incremental
  detailed_route {*}$route_args
  set opens [eco_wiring_faults]
  if {$opens > 0} {
    error "eco: $opens wiring faults after $what"
  }
}
if {[llength $removed]} {
  global_route -start_incremental
  remove_buffers {*}$removed
  route_joined_nets $route_args "the trunk pads were taken out"
}

# Read the constraints again on the balanced trunk and its extracted wires
# The port budgets count from the register clock pin nearest the mean arrival, which the constraints choose
# as they are read.
extract_parasitics -for_timing -ext_model_file $rules
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage_timing "balanced"

# Take out hold buffers that the balanced trunk no longer needs
# Hold repair in the tree and routing stages padded port paths against the clock arrivals of those stages,
# and setup repair here keeps every buffer so that the port buffers stay. On the balanced trunk the tap_data
# inputs then carried seven hold buffers, 320 ps at SS, with 63 ps of hold slack left at FF, and missed
# setup by 7 ps (run r17). A hold buffer on a path with under 20 ps of setup slack at SS goes if the path
# through it keeps 10 ps of hold slack at every corner without its delay, one buffer at a time, worst
# setup first, so that each choice sees the ones before it.
proc min_path_through {pin scene} {
  with_output_to_variable text {report_checks -through [get_pins $pin] -path_delay min -scene $scene -format full -digits 3}
  set name [string map {[ \\[ ] \\] $ \\$ . \\.} $pin]
  if {![regexp -line "^\\s*(\\S+)\\s+\\S+\\s+\[v^\]\\s+$name " $text -> delay]
      || ![regexp {(\S+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return {}
  }
  list $slack $delay
}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name] || [$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins $name/Y] slack_max]
  if {[string is double -strict $slack] && $slack < 20.0} {
    lappend candidates [list $slack $name]
  }
}
set unpadded 0
global_route -start_incremental
foreach candidate [lsort -index 0 -real [lsort -index 1 $candidates]] {
  set name [lindex $candidate 1]
  if {[get_property [get_pins $name/Y] slack_max] >= 20.0} {
    continue
  }
  set keep 0
  foreach scene [sta::scenes] {
    set found [min_path_through $name/Y [$scene name]]
    if {![llength $found] || [lindex $found 0] - [lindex $found 1] < 10.0} {
      set keep 1
      break
    }
  }
  if {!$keep} {
    remove_buffers $name
    incr unpadded
  }
}
puts "eco: $unpadded of [llength $candidates] hold buffers on paths short of setup taken out"
route_joined_nets $route_args "the hold buffers were taken out"

# Repair what balancing moved
# Moving the branches' clocks changes setup and hold on the paths between them, and the port budgets. The
# repair aims 20 ps past zero, since its last round ended at +7.9 ps in its own timing and the routed,
# extracted result read -1.6 ps on the tap_tag decode into u_ingress.port_lane (run r17).
eco_repair_timing $rules $route_args 2 5 20

# Delay the clocks of input registers that repair could not close
# The tap_tag decode into u_ingress.port_lane and tap_ready has ten levels of logic behind a 290-ps input
# budget, and the derates put the capture register's early clock about 85 ps before the reference
# register's late one at SS. Sizing left these ends 2 to 3 ps short, with 40 ps of hold slack at FF (run
# r17). So each input path with under 5 ps of setup slack gets a buffer in front of its capture register's
# clock pin, if the register keeps 20 ps of hold slack at every corner; one more repair round then mends the
# paths that start at these registers. An SLVT buffer of about 25 ps at SS left tap_ready 10.3 ps short on
# the layout of run r20, and an LVT one 4.0 ps short, so the buffer is RVT. Sign-off allows port registers
# 36.2 ps from the mean arrival, which its clock check holds them to.
extract_parasitics -ext_model_file $rules
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set skew_loads {}
foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 200 -endpoint_path_count 1 -slack_max 5.0] {
  if {![[get_property $path startpoint] is_top_level_port]} {
    continue
  }
  set end [get_property $path endpoint]
  if {[$end is_top_level_port]} {
    continue
  }
  set register [get_full_name [$end instance]]
  set clock_pin [get_pins $register/CLK]
  set hold [get_property [get_pins [get_full_name $end]] slack_min]
  if {![string is double -strict $hold] || $hold < 20.0 || [llength $clock_pin] != 1} {
    continue
  }
  dict lappend skew_loads [get_full_name [get_nets -of_objects $clock_pin]] $register/CLK
}
set dbu [$block getDbUnitsPerMicron]
set skew_count 0
if {[dict size $skew_loads]} {
  global_route -start_incremental
}
dict for {net pins} $skew_loads {
  set pins [lsort -unique $pins]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[$block findInst [file dirname $pin]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
  }
  insert_buffer -net $net -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_R -buffer_name clock_skew \
    -net_name clock_skew -location [list $x $y]
  incr skew_count
  puts [format "eco: clock of %d input registers on %s delayed by a buffer at (%.1f, %.1f): %s" \
    [llength $pins] $net $x $y [join $pins " "]]
}
foreach net [$block getNets] {
  if {[string match clock_skew* [$net getName]] && [$net getSigType] ne "CLOCK"} {
    $net setSigType CLOCK
  }
}
if {$skew_count} {
  remove_fillers
  detailed_placement
  filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
  global_connect

  # Route the new clock nets here, since a repair round that gains too little is taken back with its routes
  global_route -end_incremental
  detailed_route {*}$route_args
  set clock_tree [keep_clock_tree]
  eco_repair_timing $rules $route_args 1 5 10
  free_clock_tree $clock_tree
}

# Hold the delayed input registers to the port skew bar
# Sign-off allows a register on a port path 36.2 ps (5% of the period) from the mean clock arrival of the
# port registers, at every corner. The delaying buffers above left u_ingress.port_lane[3] 36.4 ps after the
# mean of the 764 port registers at SS in func_aged (sign-off run r22), with the rest within it. So the port
# registers are taken from the paths that start at an input or end at an output, and each delaying buffer
# whose latest register is over 33 ps past their mean at some corner is made faster, LVT and then SLVT, or
# taken out, before setup is repaired once more. A faster buffer has the same footprint and pins, so its
# wires stay as they are.
proc clock_pin_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return {}
  }
  return $late
}
proc port_register_clock_pins {} {
  set registers {}
  set inputs [all_inputs -no_clocks]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![$end is_top_level_port]} {
      dict set registers [get_full_name [$end instance]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} {
      dict set registers [get_full_name [$start instance]] 1
    }
  }
  set pins {}
  set other 0
  foreach register [dict keys $registers] {
    set inst [[ord::get_db_block] findInst $register]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [llength [set pin [get_pins -quiet $register/CLK]]] != 1} {
      continue
    }
    if {[clock_pin_arrival $pin slow] eq ""} {
      incr other
    } else {
      lappend pins $pin
    }
  }
  puts "eco: [llength $pins] port registers clocked on the rising edge, $other others left out of the skew bar"
  return $pins
}
proc port_skew_excess {pins bar} {
  set over {}
  foreach scene [sta::scenes] {
    set scene [$scene name]
    set arrivals [lmap pin $pins {clock_pin_arrival $pin $scene}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set late 0.0
    foreach pin $pins arrival $arrivals {
      set late [expr {max($late, $arrival - $mean)}]
      if {$arrival - $mean > $bar} {
        dict lappend over [get_full_name [get_nets -of_objects $pin]] [format "%s %s %.1f" [get_full_name $pin] $scene [expr {$arrival - $mean}]]
      }
    }
    puts [format "eco: %d port registers in scene %s, mean clock arrival %.1f ps, latest %.1f ps after it" \
      [llength $pins] $scene $mean $late]
  }
  return $over
}
set skew_bar 33.0
set port_pins [port_register_clock_pins]
if {![llength $port_pins]} {
  error "eco: no port registers found"
}
set retimed 0
foreach faster {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL {}} {
  set over [port_skew_excess $port_pins $skew_bar]
  if {![dict size $over]} {
    break
  }
  set removed {}
  dict for {net found} $over {
    set driver [[[$block findNet $net] getFirstOutput] getInst]
    if {![string match clock_skew* [$driver getName]]} {
      puts "eco: port registers on $net over the skew bar with no delaying buffer, left as they are: [join $found {; }]"
      continue
    }
    puts "eco: [$driver getName] leaves [join $found {; }] ps past the mean"
    if {$faster ne ""} {
      replace_cell [$driver getName] $faster
    } else {
      lappend removed [$driver getName]
    }
    incr retimed
  }
  if {[llength $removed]} {
    global_route -start_incremental
    remove_buffers {*}$removed
    route_joined_nets $route_args "the delaying buffers were taken out"
    extract_parasitics -ext_model_file $rules
  }
}
if {$retimed} {
  set over [port_skew_excess $port_pins $skew_bar]
  if {[dict size $over]} {
    puts "eco: port registers still over the skew bar: [join [dict values $over] {; }]"
  }
  set clock_tree [keep_clock_tree]
  eco_repair_timing $rules $route_args 1 5 10
  free_clock_tree $clock_tree
}

# Close what is left at a higher price
# With the register trees given more levels, the top's insertion rose by about 25 ps, which the derates take
# 4 ps of from each input budget, and the tap_tag decode into tap_ready ended 2.2 ps short behind its
# delayed clock (run r20). The repair's own count found room left, so the last rounds may spend up to 30%
# of area on 1% of the period, on the paths that still miss.
if {[sta::worst_slack -max] < 0.0} {
  set clock_tree [keep_clock_tree]
  eco_repair_timing $rules $route_args 2 5 5 30
  free_clock_tree $clock_tree
}

# Save for the shift-mode session
write_db $::env(RESULTS_DIR)/6_eco_func.odb
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/6_eco_func.spef
read_spef $::env(RESULTS_DIR)/6_eco_func.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report, with the scan enable and test mode free for the limits
report_stage_timing "eco"
report_clock_tree
set heads [trunk_heads]
report_heads "eco: after balancing" $heads [head_arrivals $heads $table]
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_design_area
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# Record the nets on which functional setup is short, for the shift-mode session
# That session times shift alone, in which every path has hundreds of picoseconds of setup slack, so its hold
# repair cannot see what a buffer costs in func_aged: in run r15 it put 255 hold buffers in, some on the
# meas_ready paths, and took their setup at SS from -7.3 to -71.5 ps. It leaves the nets listed here as
# they are. The shift misses are under 20 ps at FF, about 50 ps of buffer delay at SS, so a net whose driver
# has 100 ps of setup slack at every corner takes them without a new miss.
set protected_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  } elseif {[llength [$net getBTerms]]} {
    set pin [get_ports [[lindex [$net getBTerms] 0] getName]]
  } else {
    continue
  }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack < 100.0} {
    lappend protected_nets [$net getName]
  }
}
set file [open $::env(RESULTS_DIR)/6_eco_func.protected w]
puts $file [join [lsort $protected_nets] \n]
close $file
puts "eco: [llength $protected_nets] nets with under 100 ps of setup slack kept out of the shift-mode repair"

# Check the final wiring against the rules, as the router does, and for opens
# Repair rounds that lost are undone, so the router's last report need not be the layout's.
drt::check_drc -output_file $reports/6_eco_drc.rpt
set file [open $reports/6_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set opens [eco_wiring_faults]

# Stop on rule violations or opens, or on slack that the pending list does not hold
# Slack is judged at the report's 0.1 ps, since a scan lockup latch that borrows time ends at -0.0 ps.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set listed [expr {[info exists ::env(SLACK_PENDING)] && $::env(SLACK_PENDING) eq "1"}]
set summary [format "eco: %d rule violations, %d wiring faults, worst setup slack %.1f ps, worst hold slack %.1f ps" \
  $violations $opens $setup $hold]
if {$violations > 0 || $opens > 0 || ([format %.1f [expr {min($setup, $hold)}]] < 0.0 && !$listed)} {
  error $summary
}
puts "$summary[expr {$listed ? {, a slack miss being listed as pending} : {}}]"
