# Clock tree

source [file join [file dirname [info script]] load.tcl]
load_design $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on the trunk's lower layer
# The platform prices clock wire at 51 ohm/um, while the trunk layers M5, M6 and M7 have 19, 12 and 12.
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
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

# Put a buffer on a clock net in front of some of its loads, and return the buffer's output net
# The names that insert_buffer gives carry a number, so the new net is found from a load.
proc buffer_clock_loads {net loads cell x y} {
  set names {}
  foreach iterm $loads {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  insert_buffer -net [$net getName] -load_pins $names -buffer_cell $cell -buffer_name clock_trunk \
    -net_name clock_trunk -location [list $x $y]
  set output [[lindex $loads 0] getNet]
  $output setSigType CLOCK
  return $output
}

# Spans of the fixed cells in each row, keyed by the row's bottom, leaving out the given instances
proc fixed_spans {block skip} {
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && $inst ni $skip} {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  return $fixed
}

# First position from x, stepping in the given direction, where a cell of the width overlaps no fixed span
proc free_spot {fixed row x width side} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [expr {[dict exists $fixed $row] ? [dict get $fixed $row] : {}}] {
      lassign $span low high
      if {$low < $x + $width && $high > $x} {
        set x [expr {$side < 0 ? $low - $width : $high}]
        set moved 1
      }
    }
  }
  return $x
}

# Row that holds a y coordinate
proc row_at {block y} {
  set nearest ""
  set distance Inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
    if {abs($y - [$box yMin]) < $distance} {
      set distance [expr {abs($y - [$box yMin])}]
      set nearest $row
    }
  }
  return $nearest
}

# Build the top's trunk along the bands
# The strip is 1,212 um long and a lane carries a tree of its own of about 210 ps at SS. Built as one tree
# with the lanes as sinks, the lanes' pins arrived at 360 to 430 ps and the top's registers at 550 to 650 ps,
# with 100 ps of skew among them. Instead, a root buffer at the port feeds a spine along the south band on
# each side, and a riser up the middle channel feeds a spine along the north band, with a repeater at most
# every 105 um, because a longer M6 run breaks the 55-ps edge. Under each lane the south spine feeds a drop buffer
# to the lane's clock pin and a tap for the south band's registers nearest to that lane, and over each lane
# the north spine feeds a tap for the north band's registers. The registers' own trees are built below the
# taps, because a tree from one root crossed the lane row without repeaters, and are held to 30 ps of skew,
# because the taps are balanced only on their mean. The root, spine, drop and tap buffers are SLVT, since the
# trunk's delay comes mostly from its repeaters and adds to every register's insertion, of which the derates
# take about 15% from each port budget. The balancing pads are SLVT too: LVT pads against an SLVT spine left the
# padded middle branches later than the far ones at FF, and hold repair then loaded the port inputs with delay.
set lane_pins {}
foreach inst [instances_of dlf_lane] {
  lappend lane_pins [$inst findITerm core_clk]
}
set tree_options {}
if {[llength $lane_pins]} {
  set port_net [[$block findBTerm core_clk] getNet]
  set port [[$block findBTerm core_clk] getBBox]
  set port_x [expr {[$port xCenter] / double($dbu)}]
  set port_y [expr {[$port yMax] / double($dbu)}]
  set lane_box [[lindex [instances_of dlf_lane] 0] getBBox]
  set row_bottom [expr {[$lane_box yMin] / double($dbu)}]
  set row_top [expr {[$lane_box yMax] / double($dbu)}]
  set spine_y [expr {$row_bottom - 4.0}]
  set north_y [expr {$row_top + 4.0}]
  set lane_x {}
  foreach pin $lane_pins {
    dict set lane_x $pin [expr {[[$pin getBBox] xCenter] / double($dbu)}]
  }

  # Move the clock gates to the north band
  # The gated register clock serves the AXI4-Lite slave and the configuration engine in the north band and
  # leaves at the north edge, so its gate sits on the north spine at the middle and its tree stays in the band.
  # The gate is also sized up, because the kit's smallest gate gave its clock a 180-ps edge.
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
      $inst setLocation [expr {round(($port_x + 8.0) * $dbu)}] [expr {round(($north_y + 3.0) * $dbu)}]
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement

  # Give each register the tap of its band and nearest lane
  set tap_loads {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $lane_pins $iterm] >= 0} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    set y [expr {[$box yCenter] / double($dbu)}]
    set band [expr {$y - $row_bottom < $row_top - $y ? "south" : "north"}]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set band gate
    }
    set nearest {}
    set distance Inf
    foreach pin $lane_pins {
      if {abs([dict get $lane_x $pin] - $x) < $distance} {
        set distance [expr {abs([dict get $lane_x $pin] - $x)}]
        set nearest $pin
      }
    }
    dict lappend tap_loads [list $nearest $band] $iterm
  }

  # Put the drop and tap buffers at each lane
  set branches {}
  set taps {}
  foreach pin $lane_pins {
    set x [dict get $lane_x $pin]
    buffer_clock_loads $port_net [list $pin] BUFx12f_ASAP7_75t_SL $x [expr {$spine_y + 1.5}]
    dict set branches [list $pin drop] [$pin getNet]
    foreach band {south north gate} y [list [expr {$spine_y - 1.5}] [expr {$north_y + 1.5}] [expr {$north_y + 1.5}]] {
      if {[dict exists $tap_loads [list $pin $band]]} {
        set tap_net [buffer_clock_loads $port_net [dict get $tap_loads [list $pin $band]] BUFx16f_ASAP7_75t_SL $x $y]
        lappend taps $tap_net
        dict set branches [list $pin $band] $tap_net
      }
    }
  }
  proc branch_input {net} {
    [[$net getFirstOutput] getInst] findITerm A
  }

  # Lay the root, the riser and the spines
  set feed_root [buffer_clock_loads $port_net [lmap net [dict values $branches] {branch_input $net}] \
    BUFx24_ASAP7_75t_SL [expr {$port_x + 3.0}] [expr {$port_y + 2.0}]]
  set north_heads {}
  dict for {key net} $branches {
    if {[lindex $key 1] in {north gate}} {
      lappend north_heads [branch_input $net]
    }
  }
  set feed_north $feed_root
  for {set y [expr {$row_bottom + 60.0}]} {$y < $north_y} {set y [expr {$y + 70.0}]} {
    set feed_north [buffer_clock_loads $feed_north $north_heads BUFx24_ASAP7_75t_SL $port_x $y]
  }
  foreach band {south north} feed_start [list $feed_root $feed_north] y [list $spine_y $north_y] {
    foreach side {-1 1} {
      set stops {2.0}
      set far 0.0
      foreach pin $lane_pins {
        set offset [expr {([dict get $lane_x $pin] - $port_x) * $side}]
        if {$offset > 0} {
          lappend stops $offset
          set far [expr {max($far, $offset)}]
        }
      }
      set stops [lsort -real -unique $stops]
      set spaced {}
      foreach stop $stops previous [concat 0.0 [lrange $stops 0 end-1]] {
        set pieces [expr {int(ceil(($stop - $previous) / 105.0))}]
        for {set piece 1} {$piece < $pieces} {incr piece} {
          lappend spaced [expr {$previous + ($stop - $previous) * $piece / $pieces}]
        }
        lappend spaced $stop
      }
      set feed $feed_start
      foreach stop $spaced {
        set loads {}
        dict for {key net} $branches {
          lassign $key pin kind
          if {($kind eq $band || ($kind eq "drop" && $band eq "south") || ($kind eq "gate" && $band eq "north"))
              && ([dict get $lane_x $pin] - $port_x) * $side >= $stop - 1.0} {
            lappend loads [branch_input $net]
          }
        }
        if {[llength $loads]} {
          set feed [buffer_clock_loads $feed $loads BUFx24_ASAP7_75t_SL [expr {$port_x + $side * $stop}] $y]
        }
      }
    }
  }

  # Fix the trunk's cells in the rows they were put in
  # Legalized with the band's cells, two repeaters of one spine run landed 3.5 um apart in y, and the router
  # joined them with an M5 jog beyond pin access. Every repeater of a spine now stands in the spine's row, at
  # the nearest free site, and the band is legalized around the trunk.
  set fixed [fixed_spans $block {}]
  foreach inst [$block getInsts] {
    if {![string match clock_trunk* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [row_at $block $y]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set x [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site) * $site}]
    set x [free_spot $fixed [$row_box yMin] $x $width 1]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    dict lappend fixed [$row_box yMin] [list $x [expr {$x + $width}]]
  }
  detailed_placement

  # Build the register trees below the taps and the clock gates
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend taps [[$inst findITerm GCLK] getNet]
    }
  }
  # Build the register trees below the taps, with a limit on their reach if one is set
  # The taps are balanced only on their mean, so the trees are held to 30 ps of skew.
  set tree_options [list -clk_nets [lmap net $taps {$net getName}] -max_skew 30]
  if {$::env(TREE_DISTANCE) ne ""} {
    lappend tree_options -distance_between_buffers $::env(TREE_DISTANCE)
  }

  # Aim the register trees at 50 ps
  # Built to the 55-ps limit, a tree below a tap came out at 56 ps on the extracted wires, so the trees keep
  # 5 ps in hand. The constraints' own limit is read again once the trunk is balanced.
  set_max_transition -clock_path 50 [all_clocks]
}

# Build the register tree
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list $tree_buffers -apply_ndr none {*}$tree_options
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

# Balance the branches of the top's trunk
# A lane's registers follow its clock pin by the insertion that its view gives at the slow corner for the
# pin's slew, and the top's registers follow their tap by their own tree. Each branch whose registers come
# early is padded with buffers in front of its drop or tap until every branch is within 15 ps of the branch
# that came latest before padding.
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "cts: no arrival at [get_full_name $pin]"
  }
  return $late
}
proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isBlock] || $output eq "NULL" || [[$iterm getMTerm] getName] ne "A"} {
        lappend sinks $iterm
      } else {
        lappend nets [$output getNet]
      }
    }
  }
  return $sinks
}
if {[llength $lane_pins]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set view [open [lindex [lsearch -all -inline $::env(LIB_FILES) *dlf_lane_slow.lib] 0]]
  set text [read $view]
  close $view
  set found [regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template delays]
  if {!$found || ![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> slews]} {
    error "cts: the lane view has no max_clock_tree_path table"
  }
  set slews [split $slews ,]
  set delays [split $delays ,]
  set samples {}
  dict for {key net} $branches {
    if {[lindex $key 1] ne "drop"} {
      set sinks [branch_sinks $net]
      set chosen {}
      for {set index 0} {$index < [llength $sinks]} {incr index 8} {
        lappend chosen [sta_pin [lindex $sinks $index]]
      }
      dict set samples $key $chosen
    }
  }
  set target {}
  for {set round 0} {$round < 6} {incr round} {
    set arrivals {}
    dict for {key net} $branches {
      lassign $key pin kind
      if {$kind eq "drop"} {
        with_output_to_variable text {report_slews -scenes slow [sta_pin $pin]}
        regexp {[-0-9.]+:([-0-9.]+)} $text -> pin_slew
        set inside [lindex $delays end]
        for {set step 1} {$step < [llength $slews]} {incr step} {
          if {$pin_slew <= [lindex $slews $step]} {
            set low [lindex $slews [expr {$step - 1}]]
            set below [lindex $delays [expr {$step - 1}]]
            set share [expr {($pin_slew - $low) / ([lindex $slews $step] - $low)}]
            set inside [expr {$below + $share * ([lindex $delays $step] - $below)}]
            break
          }
        }
        dict set arrivals $key [expr {[late_arrival [sta_pin $pin]] + $inside}]
      } else {
        set total 0.0
        foreach sample [dict get $samples $key] {
          set total [expr {$total + [late_arrival $sample]}]
        }
        dict set arrivals $key [expr {$total / [llength [dict get $samples $key]]}]
      }
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    set report {}
    dict for {key arrival} $arrivals {
      lappend report "[[[lindex $key 0] getInst] getName] [lindex $key 1] [format %.1f $arrival]"
    }
    puts "cts: trunk round $round, branch registers at [join $report {, }] ps"
    set padded 0
    dict for {key arrival} $arrivals {
      set pads [expr {$target - $arrival > 15.0 ? max(1, int(($target - $arrival) / 20.0 + 0.5)) : 0}]
      set input [branch_input [dict get $branches $key]]
      set box [[$input getInst] getBBox]
      for {set pad 0} {$pad < $pads} {incr pad} {
        buffer_clock_loads [$input getNet] [list $input] BUFx4_ASAP7_75t_SL [expr {[$box xMin] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}]
        incr padded
      }
    }
    if {!$padded} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Line up each head's pads in the head's row
# Legalized one at a time, pads landed in the rows on either side of their head, and the router joined two
# such pads with an M5 jog beyond pin access (run r18). Abutting the head in its row, on the side of their
# feed, the pads' pins line up under one M6 track. The trunk's cells are then fixed, and the rest of the
# band is legalized around them.
if {[llength $lane_pins]} {
  source [file join [file dirname [info script]] balance.tcl]

  # Collect the fixed cells of each row, which the pads step over
  set heads [trunk_heads]
  set all_pads [concat {*}[dict values $heads]]
  set fixed [fixed_spans $block $all_pads]

  # Place the pads from the head outwards
  set lined 0
  dict for {head pads} $heads {
    if {![llength $pads]} {
      continue
    }
    set box [$head getBBox]
    set row [$box yMin]
    set feed [[[[lindex $pads end] findITerm A] getNet] getFirstOutput]
    set side [expr {[[[$feed getInst] getBBox] xCenter] < [$box xCenter] ? -1 : 1}]
    set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
    foreach pad $pads {
      set width [[$pad getMaster] getWidth]
      set x [free_spot $fixed $row [expr {$side < 0 ? $edge - $width : $edge}] $width $side]
      $pad setOrient [$head getOrient]
      $pad setLocation $x $row
      dict lappend fixed $row [list $x [expr {$x + $width}]]
      set edge [expr {$side < 0 ? $x : $x + $width}]
      incr lined
    }
  }
  foreach inst [$block getInsts] {
    if {[string match clock_trunk* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  check_placement -verbose
  puts "cts: $lined pads lined up in their heads' rows"
}

# Space the trunk from its neighbours
# Double spacing keeps coupling off the long trunk runs. Double width was tried and gained nothing on the
# extracted trunk, whose repeaters' own delay dominates, while the wider register-tree nets slowed their
# edges to 75 ps.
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
repair_design_all_modes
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
