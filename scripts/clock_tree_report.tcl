# Clock tree across the hierarchy

source [file join [file dirname [info script]] flat_load.tcl]
set mode $::env(MODE)
set results [open $::env(RESULTS_FILE) w]
puts $results [join [list design $::env(DESIGN) $mode [sta::network_leaf_instance_count] [llength $blocks]] \t]

# Find the tree from the clock's port
# The walk follows every delay arc, through buffers, inverters and clock gates, and stops at clock pins.
set clock [get_clocks $::env(CLOCK)]
set source [lindex [get_property $clock sources] 0]
set tree [get_fanout -from $source -trace_arcs all]
puts $results [join [list source [get_full_name $clock] [get_full_name $source] [llength $tree]] \t]
puts "clock tree: $mode, [llength $tree] pins from [get_full_name $source]"

# Mark the cells that drive the tree
set drivers [list $source]
set driving_cells {}
foreach pin $tree {
  if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
    lappend drivers $pin
    dict set driving_cells [get_full_name [$pin instance]] 1
  }
}
set latches {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latches [get_full_name $pin] 1
}

# Sort the pins into tree cells and sinks, each under its block or the top
set pins {}
set groups {}
foreach pin $tree {
  set name [get_full_name $pin]
  set group top
  foreach block $blocks {
    if {[string match "[get_full_name $block]/*" $name]} {
      set group [get_full_name $block]
      break
    }
  }
  dict set groups $name $group
  if {[$pin is_top_level_port]} {
    lappend pins [list $pin $name port $group]
    continue
  }
  set inst [$pin instance]
  if {[dict exists $driving_cells [get_full_name $inst]]} {
    switch -glob [get_property $inst ref_name] {
      BUF* { set kind buffer }
      INV* { set kind inverter }
      ICG* { set kind gate }
      default { set kind cell }
    }
  } elseif {[dict exists $latches $name]} {
    set kind latch
  } elseif {[get_property $pin is_register_clock]} {
    set kind [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "sram" : "register"}]
  } else {
    set kind other
  }
  lappend pins [list $pin $name $kind $group]
}

# Find where the tree enters each block
# A block's clock pin has no timing node in the flat netlist, so the block's part is timed from the first
# pins inside it, and the wire between its pin and these pins counts to the top's trunk.
set entries {}
foreach pin $drivers {
  set group [dict get $groups [get_full_name $pin]]
  foreach load [get_fanout -from $pin -pin_levels 1] {
    set name [get_full_name $load]
    if {[dict exists $groups $name] && [dict get $groups $name] ni [list top $group]} {
      lappend entries [list $load $name entry [dict get $groups $name]]
    }
  }
}
puts "clock tree: $mode, [llength $entries] pins where the tree enters a block"

# Report the late arrival of the clock's rising edge at the port, the block entries and every sink
# An inverted sink sees a falling edge, so the late time of either transition under the rising source edge is taken.
foreach corner $::env(ARRIVAL_CORNERS) {
  foreach entry [concat $pins $entries] {
    lassign $entry pin name kind group
    if {$kind ni {port entry register latch sram}} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner $pin}
    set late {}
    foreach {line clock_name late_rise late_fall} \
      [regexp -all -inline -line {^\((\S+) \^\) r \S+:(\S+) f \S+:(\S+)$} $text] {
      set edge [sta::time_sta_ui [lindex [[get_clocks $clock_name] waveform] 0]]
      foreach time [list $late_rise $late_fall] {
        if {$time ne "---"} {
          lappend late [expr {$time - $edge}]
        }
      }
    }
    if {![llength $late]} {
      error "clock tree: no arrival of a rising clock edge at $name"
    }
    puts $results [join [list arrival $corner $group $kind [format %.2f [tcl::mathfunc::max {*}$late]] $name] \t]
  }
  puts "clock tree: $mode $corner, arrivals reported"
}

# Report the slew at every pin of the tree
foreach corner $::env(SLEW_CORNERS) {
  foreach entry $pins {
    lassign $entry pin name kind group
    with_output_to_variable text {report_slews -scenes $corner $pin}
    set slews [lmap {pair late} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {set late}]
    if {![llength $slews]} {
      error "clock tree: no slew at $name"
    }
    puts $results [join [list slew $corner $group $kind [format %.2f [tcl::mathfunc::max {*}$slews]] $name] \t]
  }
  puts "clock tree: $mode $corner, slews reported"
}

puts $results "end"
close $results
