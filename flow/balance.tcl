# Branches of the top's clock trunk and their timing on routed wires
# The trunk that flow/cts.tcl builds ends in heads: a drop buffer for each lane's clock pin, and a tap for
# each band's registers nearest that lane and for the register clock gate. Pads of BUFx4 in front of a head
# set its delay. A branch's registers are timed as the late arrival at the slow corner: a lane's are its clock
# pin's arrival plus the insertion that its view gives for the pin's slew, the top's are their mean arrival.

# Late arrival of the rising edge at a pin, at the slow corner
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "balance: no arrival at [get_full_name $pin]"
  }
  return $late
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Slews and insertion of the lane view's max_clock_tree_path table
proc lane_view_table {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set found [regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> \
    template delays]
  if {!$found || ![regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> slews]} {
    error "balance: $lib_file has no max_clock_tree_path table"
  }
  list [split $slews ,] [split $delays ,]
}

# Insertion inside a lane for the slew at its pin, interpolated in the view's table
proc lane_insertion {table slew} {
  lassign $table slews delays
  for {set step 1} {$step < [llength $slews]} {incr step} {
    if {$slew <= [lindex $slews $step]} {
      set low [lindex $slews [expr {$step - 1}]]
      set below [lindex $delays [expr {$step - 1}]]
      set share [expr {($slew - $low) / ([lindex $slews $step] - $low)}]
      return [expr {$below + $share * ([lindex $delays $step] - $below)}]
    }
  }
  lindex $delays end
}

# Clock sinks below a net: register and macro clock pins, through buffers and clock gates
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Heads of the trunk, each with its pads from the head back towards the spine
# A head is a trunk buffer whose output feeds no other trunk buffer; a pad is a BUFx4 of the trunk with one load.
proc trunk_heads {} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_trunk* [$inst getName]]} {
      continue
    }
    set feeds_trunk 0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clock_trunk* [[$iterm getInst] getName]]} {
        set feeds_trunk 1
      }
    }
    if {$feeds_trunk} {
      continue
    }
    set pads {}
    set current $inst
    while 1 {
      set driver [[[$current findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set previous [$driver getInst]
      if {![string match clock_trunk* [$previous getName]] || [[$previous getMaster] getName] ne "BUFx4_ASAP7_75t_SL"
          || [llength [[$driver getNet] getITerms]] != 2} {
        break
      }
      lappend pads $previous
      set current $previous
    }
    dict set heads $inst $pads
  }
  return $heads
}

# Late arrival of each head's registers at the slow corner
# A lane's pin counts with the view's insertion; the top's registers are sampled, one in eight.
proc head_arrivals {heads table} {
  set arrivals {}
  dict for {head pads} $heads {
    set sinks [clock_sinks [[$head getFirstOutput] getNet]]
    set first [lindex $sinks 0]
    if {[llength $sinks] == 1 && [[[$first getInst] getMaster] isBlock]} {
      with_output_to_variable text {report_slews -scenes slow [iterm_pin $first]}
      regexp {[-0-9.]+:([-0-9.]+)} $text -> slew
      dict set arrivals $head [expr {[slow_arrival [iterm_pin $first]] + [lane_insertion $table $slew]}]
    } else {
      set total 0.0
      set count 0
      for {set index 0} {$index < [llength $sinks]} {incr index 8} {
        set total [expr {$total + [slow_arrival [iterm_pin [lindex $sinks $index]]]}]
        incr count
      }
      dict set arrivals $head [expr {$total / $count}]
    }
  }
  return $arrivals
}

# Report each head's arrival and pads
proc report_heads {stage heads arrivals} {
  set report {}
  dict for {head arrival} $arrivals {
    lappend report "[$head getName] [format %.1f $arrival] ([llength [dict get $heads $head]] pads)"
  }
  puts "$stage: branch registers at [join $report {, }] ps"
}

# Late slew of the rising edge at a pin, at the slow corner
proc slow_slew {pin} {
  with_output_to_variable text {report_slews -scenes slow $pin}
  if {![regexp {\^\s+[-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "balance: no slew at [get_full_name $pin]"
  }
  return $late
}
