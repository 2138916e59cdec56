# Clock tree across the hierarchy

source [file join [file dirname [info script]] flat_load.tcl]
set mode $::env(MODE)
set results [open $::env(RESULTS_FILE) w]
puts $results [join [list design $::env(DESIGN) $mode [sta::network_leaf_instance_count] [llength $blocks]] \t]

# Name the part of the hierarchy that holds a pin, a block instance or the top
proc part_of {name blocks} {
  foreach block $blocks {
    if {[string match "$block/*" $name]} {
      return $block
    }
  }
  return top
}

# Walk the tree from the clock's port
# The walk follows wires and combinational arcs, through buffers, inverters and clock gates, and stops at
# clock pins. A block's clock pin has no timing node in the flat netlist, so the first pins that a wire
# reaches inside a block are its entry, and the wire from the block's pin to them counts to the trunk.
set clock [get_clocks $::env(CLOCK)]
set source [lindex [get_property $clock sources] 0]
set block_names [lmap block $blocks {get_full_name $block}]
set tree [list $source]
set groups [dict create [get_full_name $source] top]
set entries {}
for {set index 0} {$index < [llength $tree]} {incr index} {
  set pin [lindex $tree $index]
  set group [dict get $groups [get_full_name $pin]]
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      set next [$edge to_pin]
      set name [get_full_name $next]
      if {$role ni {wire combinational} || [dict exists $groups $name]} {
        continue
      }
      set next_group [part_of $name $block_names]
      dict set groups $name $next_group
      lappend tree $next
      if {$role eq "wire" && $next_group ni [list top $group]} {
        lappend entries [list $next $name entry $next_group]
      }
    }
    $edges finish
  }
}
puts $results [join [list source [get_full_name $clock] [get_full_name $source] [llength $tree]] \t]
puts "clock tree: $mode, [llength $tree] pins from [get_full_name $source], [llength $entries] entries into blocks"

# Mark the cells that drive the tree, and the latches
set driving_cells {}
foreach pin $tree {
  if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
    dict set driving_cells [get_full_name [$pin instance]] 1
  }
}
set latches {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latches [get_full_name $pin] 1
}

# Sort the pins into tree cells and sinks
set pins {}
foreach pin $tree {
  set name [get_full_name $pin]
  set group [dict get $groups $name]
  if {[$pin is_top_level_port]} {
    lappend pins [list $pin $name [expr {$pin eq $source ? "source" : "port"}] $group]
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

# Report the late arrival of the clock's rising edge at the port, the block entries and every sink
# An inverted sink sees a falling edge, so the late time of either transition under the rising source edge is taken.
foreach corner $::env(ARRIVAL_CORNERS) {
  foreach entry [concat $pins $entries] {
    lassign $entry pin name kind group
    if {$kind ni {source entry register latch sram}} {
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
# A pin's slew is read as the slowest over the session's corners, so a session of slews times one corner.
if {$::env(SLEWS)} {
  if {[llength $corners] != 1} {
    error "clock tree: slews need a session of one corner, not $corners"
  }
  foreach entry $pins {
    lassign $entry pin name kind group
    set slews {}
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        lappend slews [sta::time_sta_ui [$vertex slew $edge max]]
      }
    }
    puts $results [join [list slew $corners $group $kind [format %.2f [tcl::mathfunc::max {*}$slews]] $name] \t]
  }
  puts "clock tree: $mode $corners, slews reported"
}

puts $results "end"
close $results
