# Timing report of a routed level

set design $::env(DESIGN)
set mode $::env(MODE)
set corner $::env(CORNER)
puts "timing report: $design in $mode at $corner.."

# Read one corner's libraries and the routed database
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set_thread_count $::env(THREADS)

# Read the extracted wires, then the mode's constraints on the built tree
# The port budgets count from the register nearest the mean clock arrival, which the constraints pick on
# the extracted wires as they are read.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Name what a path's ends rest on
# SRAM models are typical-only, and at the top each lane is its own Liberty view, whose arcs hold the
# lane's SRAM paths.
proc end_model {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set master [get_property [$pin instance] ref_name]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {$master eq "dlf_lane"} {
    return lane
  }
  return cell
}

# Summarize setup and hold
set report [open $::env(REPORT_FILE).part w]
puts $report "timing report: $design, mode $mode, corner $corner"
puts $report "database: $::env(LAYOUT_DB)"
puts $report "parasitics: $::env(SPEF_FILE)"
puts $report "constraints: $::env(SDC_FILE)"
puts $report "libraries: [join $::env(LIB_FILES) {, }]"
puts $report "clocks: [join [lmap clock [all_clocks] {get_name $clock}] {, }]"
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [total_negative_slack -$side]
  set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set failing 0
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      incr failing
    }
  }
  set worst_paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
  set worst_paths [lrange $worst_paths 0 9]
  set estimated 0
  foreach end $worst_paths {
    set ends_on [list [end_model [get_property $end startpoint]] [end_model [get_property $end endpoint]]]
    if {"sram" in $ends_on || "lane" in $ends_on} {
      incr estimated
    }
  }
  set summary [format "%s: worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints, %d of the %d worst paths end on an SRAM or lane model" \
    $check $worst $total $failing $estimated [llength $worst_paths]]
  puts $report $summary
  puts "timing report: $design $mode $corner $summary"
}

# Report the clock arrival that the port budgets count from
# An arrival is taken midway between its early and late times, as the budgets take it, from the clock's
# rising edge.
proc rise_arrivals {pin} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  set found {}
  foreach {line clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    dict set found $clock [expr {($early + $late) / 2.0 - $edge}]
  }
  return $found
}

puts $report ""
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[get_property $clock is_generated] && [llength [get_ports -quiet $name]]} {
    dict for {source time} [rise_arrivals [get_ports $name]] {
      puts $report [format "clock %s: %s arrives at its port at %.1f ps" $name $source $time]
    }
  } elseif {![catch {mean_clock_arrival $name} mean]} {
    puts $report [format "clock %s: mean arrival at its registers %.1f ps" $name $mean]
  }
}

# Report the clock arrival at the registers behind each interface's ports
foreach group $::env(PORT_GROUPS) {
  set clock_pins {}
  set inputs [get_ports -quiet -filter "direction == input" ${group}_*]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      if {![$pin is_top_level_port]} {
        foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock"] {
          dict set clock_pins [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  set outputs [get_ports -quiet -filter "direction == output" ${group}_*]
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if {![$pin is_top_level_port] && [get_property $pin is_register_clock]} {
        dict set clock_pins [get_full_name $pin] $pin
      }
    }
  }
  set times {}
  dict for {name pin} $clock_pins {
    dict for {clock time} [rise_arrivals $pin] {
      dict lappend times $clock $time
    }
  }
  dict for {clock values} $times {
    set values [lsort -real $values]
    puts $report [format "ports %s_*: %d registers on %s, clock arrival %.1f to %.1f ps" $group [llength $values] \
      $clock [lindex $values 0] [lindex $values end]]
  }
}

# List the ten worst paths of each check, then report each in full
foreach {check side} {setup max hold min} {
  puts $report "\n$check: the ten worst paths, one for each endpoint\n"
  puts $report [format "%9s  %-8s %-8s  %s" "slack ps" start end "startpoint -> endpoint"]
  set worst_paths [lrange [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 10 \
    -endpoint_path_count 1] 0 9]
  foreach end $worst_paths {
    set from [get_property $end startpoint]
    set to [get_property $end endpoint]
    puts $report [format "%9.1f  %-8s %-8s  %s -> %s" [get_property $end slack] [end_model $from] [end_model $to] \
      [get_full_name $from] [get_full_name $to]]
  }
  close $report
  foreach end $worst_paths {
    report_checks -path_delay $side -to [get_property $end endpoint] -group_path_count 1 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE).part
  }
  set report [open $::env(REPORT_FILE).part a]
}
puts $report "end of report"
close $report
file rename -force $::env(REPORT_FILE).part $::env(REPORT_FILE)
