# Flat design loading

# Read each corner's libraries
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Link every level into one netlist
# Only the kit's LEF files are read, so a block instance links to its netlist and never to its abstract.
# The hierarchy is kept, since parasitics read under a block instance can join the top's only then.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(DESIGN)
puts "flat: $::env(DESIGN) linked with [sta::network_leaf_instance_count] cells"

# Read the top level's parasitics, then the block's once for each of its instances
# A file name that holds CORNER stands for one file a corner, as the sign-off runs leave them.
set blocks {}
if {$::env(BLOCK_CELL) ne ""} {
  # Copies of a block after its first instance link under names of their own, such as dlf_lane_u_lane1.
  foreach inst [get_cells *] {
    if {![$inst is_leaf] && [string match $::env(BLOCK_CELL)* [get_property $inst ref_name]]} {
      lappend blocks $inst
    }
  }
  if {![llength $blocks]} {
    error "flat: $::env(DESIGN) has no instance of $::env(BLOCK_CELL)"
  }
}
proc read_parasitics {spef block_spef blocks args} {
  read_spef {*}$args $spef
  foreach block $blocks {
    read_spef {*}$args -path [get_full_name $block] $block_spef
  }
}
if {[string match *CORNER* $::env(SPEF_FILE)$::env(BLOCK_SPEF_FILE)]} {
  foreach corner $corners {
    read_parasitics [string map [list CORNER $corner] $::env(SPEF_FILE)] \
      [string map [list CORNER $corner] $::env(BLOCK_SPEF_FILE)] $blocks -corner $corner
  }
} else {
  read_parasitics $::env(SPEF_FILE) $::env(BLOCK_SPEF_FILE) $blocks
}
puts "flat: parasitics of $::env(DESIGN) and of [llength $blocks] instances of the block read"

# Stop on a driver of loads without parasitics
# Outputs that drive nothing (unused adder carries and SRAM read bits) have no wire and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_ports $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ni {"" NULL}} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
puts "flat: $unloaded unloaded drivers without parasitics"
if {[llength $missing]} {
  error "flat: [llength $missing] drivers of loads have no parasitics, first [lrange $missing 0 4]"
}

# Move exceptions that end at a block's pin onto the paths through it
# The top's constraints see a block as a cell whose pins end paths. In the flat netlist such a pin ends
# nothing, so an exception to it would match no path and leave the path into the block timed.
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename $command flat_$command
  proc $command {args} [string map [list COMMAND flat_$command] {
    set index [lsearch -exact $args -to]
    if {$index >= 0} {
      set targets [lindex $args $index+1]
      set inner [lmap target $targets {expr {[sta::object_type $target] eq "Pin" && [$target is_hierarchical]}}]
      if {[llength $inner] && 0 ni $inner} {
        lset args $index -through
      }
    }
    uplevel 1 [list COMMAND {*}$args]
  }]
}

# Choose the port reference among the top's own registers
# The SDC counts the port budgets from the register nearest the mean clock arrival. The top alone sees each
# lane as a macro and takes that mean over its own registers only, while flat the lanes' registers would join
# it, so the flat run reads a copy of the SDC that calls this search instead. The rule is the same: the
# register whose arrival lies nearest the mean at every corner.
proc top_reference {clock} {
  set_propagated_clock [all_clocks]
  set head "([get_name [get_clocks $clock]] ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[regexp {/.*/} [get_full_name $pin]]} {
      continue
    }
    foreach scene [sta::scenes] {
      with_output_to_variable text {report_arrival -scene [$scene name] -digits 6 $pin}
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        dict set arrivals $pin [$scene name] [expr {($early + $late) / 2.0}]
      }
    }
  }
  if {![dict size $arrivals]} {
    error "flat: no register of the top's own is clocked by $clock"
  }
  set means {}
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set values [lmap pin [dict keys $arrivals] {dict get $arrivals $pin $corner}]
    dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set best ""
  set best_off Inf
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [dict keys $arrivals]] {
    set off 0.0
    dict for {corner mean} $means {
      set off [expr {max($off, abs([dict get $arrivals $pin $corner] - $mean))}]
    }
    if {$off < $best_off} {
      set best $pin
      set best_off $off
    }
  }
  puts [format "flat: port reference %s, %d registers of the top's own, means %s ps" [get_full_name $best] \
    [dict size $arrivals] [join [dict values [dict map {corner mean} $means {format %.1f $mean}]] /]]
  return [list -clock $clock -reference_pin $best]
}

# Read the constraints on the built tree
# The SDC places its port budgets once the tree is marked as built, and it is read after the parasitics so
# that the arrivals are taken on the extracted wires.
set ::clock_tree_built 1
set sdc_file $::env(SDC_FILE)
if {$::env(BLOCK_CELL) ne ""} {
  set source [open $sdc_file]
  set text [read $source]
  close $source
  if {![regsub -all {\[at_mean_arrival (\w+)\]} $text {[top_reference \1]} text]} {
    error "flat: $sdc_file sets no port budget from at_mean_arrival"
  }
  set sdc_file [file rootname $::env(RESULTS_FILE)].sdc
  set target [open $sdc_file w]
  puts -nonewline $target $text
  close $target
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
