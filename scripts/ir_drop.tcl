# Static IR drop of one level

set level $::env(IR_LEVEL)
set limit $::env(IR_LIMIT_PCT)
set supply $::env(IR_SUPPLY)
set out $::env(IR_OUT)
file mkdir $out

# Stop on a missing input
foreach name {IR_DB IR_SDC IR_FEEDS} {
  if {![file exists $::env($name)]} {
    error "ir: missing input $::env($name)"
  }
}
if {$::env(IR_SPEF) ne "" && ![file exists $::env(IR_SPEF)]} {
  error "ir: missing input $::env(IR_SPEF)"
}
if {$level eq "top" && ![file exists $::env(IR_LANE_POWER)]} {
  error "ir: missing input $::env(IR_LANE_POWER), written by the lane's own run"
}

# Read the typical corner and the design
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "ir: $level from $::env(IR_DB), limit $limit% of $supply V"

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves both layers without one, and the solver then refuses any net that reaches them.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read or estimate the parasitics
if {$::env(IR_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(IR_SPEF)
} else {
  estimate_parasitics -placement
}

# Set the activity of every data net and input
set activity $::env(IR_ACTIVITY)
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
puts "ir: $activity transitions a cycle on every data net and input"

# Replace the power of the SRAMs and lanes
# The kit's SRAM Liberty carries no real power, so each SRAM takes the project's budget for its size. A lane
# takes the total of its own run.
set macro_power [dict create fakeram_256x128 0.0030 fakeram7_64x256 0.0025]
if {$level eq "top"} {
  set file [open $::env(IR_LANE_POWER)]
  dict set macro_power dlf_lane [string trim [read $file]]
  close $file
}
set scene [lindex [sta::scenes] 0]
set total [lindex [sta::design_power $scene] 3]
set macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set name [$inst getName]
    set total [expr {$total - [lindex [sta::instance_power $name $scene] 3] + [dict get $macro_power $master]}]
    set_pdnsim_inst_power -inst $name -power [dict get $macro_power $master]
    incr macro_count
  }
}
puts [format "ir: %.1f mW in all, %d macros at their given power" [expr {$total * 1e3}] $macro_count]
if {$level eq "lane"} {
  set file [open $out/power.txt w]
  puts $file [format %.6f $total]
  close $file
}

# Boxes of a net's special wires on one layer, in microns
proc strap_boxes {net layer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $boxes
}

# Find the feed points of each rail
# A lane is fed where the top's M7 straps cross its M6 supply pins, and the top at its bumps' points on M9.
source $::env(IR_FEEDS)
set die [$block getDieArea]
set die_size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set feeds {}
  if {$level eq "lane"} {
    lassign [dict get $lane_feeds $rail] phase pitch
    foreach box [strap_boxes $net M6] {
      lassign $box x0 y0 x1 y1
      for {set x [expr {$phase + ceil(($x0 - $phase) / $pitch) * $pitch}]} {$x <= $x1} {set x [expr {$x + $pitch}]} {
        lappend feeds [list $x [expr {($y0 + $y1) / 2.0}]]
      }
    }
  } else {
    if {abs([lindex $die_size 0] - [lindex $bump_die 0]) > 0.01 || abs([lindex $die_size 1] - [lindex $bump_die 1]) > 0.01} {
      error "ir: the die is $die_size um but the bump map is drawn for $bump_die um"
    }
    set boxes [strap_boxes $net M9]
    foreach point [dict get $bump_feeds $rail] {
      lassign $point x y
      set on_strap 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set on_strap 1
          break
        }
      }
      if {!$on_strap} {
        error "ir: bump feed point ($x, $y) is on no $rail strap of M9"
      }
      lappend feeds $point
    }
  }
  if {[llength $feeds] == 0} {
    error "ir: no feed point found for $rail"
  }
  dict set rail_feeds $rail $feeds
  puts "ir: $rail fed at [llength $feeds] points"
}

# Solve each rail from its feed points
set failed {}
foreach rail {VDD VSS} volts [list $supply 0.0] {
  set sources $out/$rail.vsrc
  set file [open $sources w]
  foreach point [dict get $rail_feeds $rail] {
    puts $file [format "%.4f, %.4f, %.3f, %.3f" {*}$point $::env(IR_FEED_SIZE) $volts]
  }
  close $file
  set_pdnsim_net_voltage -net $rail -voltage $volts
  analyze_power_grid -net $rail -vsrc $sources -voltage_file $out/$rail.voltage.csv \
    -error_file $out/$rail.errors.txt

  # Read the worst pin
  set file [open $out/$rail.voltage.csv]
  gets $file
  set worst 0.0
  set worst_pin ""
  set pins 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst term layer x y voltage
    incr pins
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set worst_pin "$inst/$term at ($x, $y)"
    }
  }
  close $file
  if {$pins == 0} {
    error "ir: the solution of $rail holds no pin"
  }
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V, at %s" $rail [expr {$worst * 1e3}] $percent $supply $worst_pin]
  dict set results $rail [list $worst $percent $worst_pin]
  if {$percent > $limit} {
    lappend failed $rail
  }
}

# Write the result
set file [open $out/ir_drop.txt w]
puts $file "level $level, typical corner, $supply V, $activity transitions a cycle, limit $limit%"
dict for {rail result} $results {
  lassign $result worst percent pin
  puts $file [format "%s %.2f mV %.2f%% at %s" $rail [expr {$worst * 1e3}] $percent $pin]
}
close $file
if {[llength $failed] > 0} {
  error "ir: drop on [join $failed { and }] above $limit% of $supply V"
}
puts "ir: $level passed, both rails within $limit%"
