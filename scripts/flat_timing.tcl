# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_load.tcl]
set mode $::env(MODE)
set results [open $::env(RESULTS_FILE) w]
puts $results [join [list design $::env(DESIGN) $mode [sta::network_leaf_instance_count] [llength $blocks]] \t]
set paths $::env(PATHS_FILE)
file delete $paths

# Report setup and hold at each corner
foreach corner $corners {
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side -scene $corner]
    set total [total_negative_slack -$side -scene $corner]
    set ends [find_timing_paths -scenes $corner -path_delay $side -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1]
    set failing [llength [lmap end $ends {expr {[get_property $end slack] < 0 ? 1 : [continue]}}]]
    puts $results [join [list slack $mode $corner $check [format %.3f $worst] [format %.3f $total] $failing] \t]
    puts [format "flat timing: %s %s %s, worst slack %.1f ps, total %.1f ps, %d failing ends" \
      $mode $corner $check $worst $total $failing]

    # Keep the worst paths for the report
    puts $results [join [list paths $mode $corner $check $paths] \t]
    report_checks -scenes $corner -path_delay $side -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 2 >> $paths
  }
}

puts $results "end"
close $results
