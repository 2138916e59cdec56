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

# Read the constraints on the built tree
# The SDC places its port budgets at the registers' mean clock arrival once the tree is marked as built,
# and it is read after the parasitics so that the mean is taken on the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
