# Port slacks of a level and of its Liberty view

set design $::env(DESIGN)
set side $::env(SIDE)
puts "view agreement: $design, $side timing in $::env(MODE) at $::env(CORNER).."
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Read the constraints that a view's wrapper can take
# The wrapper has no inner pins and no registers of its own, so the port budgets count from the level's
# reference arrivals, given as numbers, and only the core clock's ports are compared.
proc wrapper_constraints {sdc_file reference_early reference_late} {
  set source [open $sdc_file]
  set lines [split [read $source] \n]
  close $source
  set kept {}
  foreach line $lines {
    if {[regexp {reg_clk|axi_|u_lane|source /opt/signoff} $line]} {
      continue
    }
    set line [string map {{[at_mean_arrival core_clk]} {{-clock core_clk}}} $line]
    set line [regsub {^(set_input_delay \{\*\}\$outside -max) (\S+)} $line "\\1 \[expr {\\2 + $reference_late}\]"]
    set line [regsub {^(set_input_delay \{\*\}\$outside -min) (\S+)} $line "\\1 \[expr {\\2 + $reference_early}\]"]
    set line [regsub {^(set_output_delay \{\*\}\$outside -max) (\S+)} $line "\\1 \[expr {\\2 - $reference_early}\]"]
    set line [regsub {^(set_output_delay \{\*\}\$outside -min) (\S+)} $line "\\1 \[expr {\\2 - $reference_late}\]"]
    lappend kept $line
  }
  return [join $kept \n]
}

if {$side eq "own"} {
  # Time the routed level with its extracted wires and built tree, and find its reference arrivals
  read_db $::env(LAYOUT_DB)
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set reference_pin [lindex $::outside [expr {[lsearch $::outside -reference_pin] + 1}]]
  set reference [get_full_name $reference_pin]
  with_output_to_variable text {report_arrival -digits 4 $reference_pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "view agreement: no arrival at the reference $reference"
  }

  # Give the budgets from the reference's arrivals as numbers
  # Counted from the reference pin, an output's own timing credits the clock path that its register shares
  # with the reference register, which a register outside the level does not share and a view cannot carry.
  set sdc_file [file rootname $::env(OUT_FILE)].sdc
  set target [open $sdc_file w]
  puts $target [wrapper_constraints $::env(SDC_FILE) $early $late]
  close $target
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} else {
  # Put the view alone into a wrapper with one port for each of its pins
  read_liberty $::env(VIEW_FILE)
  set buses {}
  set directions {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells */$design]] {
    set name [get_property $pin name]
    set base $name
    set index {}
    regexp {^(\w+)\[(\d+)\]$} $name -> base index
    dict lappend buses $base {*}$index
    dict set directions $base [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
  }
  set wrapper [file rootname $::env(OUT_FILE)].v
  set target [open $wrapper w]
  puts $target "module wrapper ([join [dict keys $buses] {, }]);"
  dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $target "  [dict get $directions $base] $range$base;"
  }
  puts $target "  $design u_view ([join [lmap base [dict keys $buses] {format .%s(%s) $base $base}] {, }]);"
  puts $target "endmodule"
  close $target
  read_verilog $wrapper
  link_design wrapper

  # Take the reference arrivals from the level's own timing
  set source [open $::env(OWN_FILE)]
  set header [gets $source]
  close $source
  if {[scan $header "reference %s %f %f" reference early late] != 3} {
    error "view agreement: $::env(OWN_FILE) has no reference line"
  }
  set sdc_file [file rootname $::env(OUT_FILE)].sdc
  set target [open $sdc_file w]
  puts $target [wrapper_constraints $::env(SDC_FILE) $early $late]
  close $target
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# Write the worst setup and hold slack through each port of the core clock
set output [open $::env(OUT_FILE) w]
puts $output "reference $reference $early $late"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {core_clk scan_en test_mode core_rst_n reg_rst_n} || [regexp {^(reg_clk|s_axil_)} $name]} {
    continue
  }
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  set from [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set paths [find_timing_paths $from $port -path_delay $delay -group_path_count 1]
    set slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $output "$name $direction $delay $slack"
  }
}
close $output
puts "view agreement: wrote $::env(OUT_FILE)"
