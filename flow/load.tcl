# Design loading

# Read libraries, a netlist or a checkpoint, and the constraints
# With FAST_LIB_FILES the session times a slow and a fast corner, for hold repair at both.
proc load_design {input} {
  set platform $::env(PLATFORM_DIR)
  source $platform/liberty_suppressions.tcl
  if {[info exists ::env(FAST_LIB_FILES)]} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
      read_liberty -corner fast $lib
    }
  } else {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
  }

  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    foreach lef $::env(LEF_FILES) {
      read_lef $lef
    }
    read_verilog $input
    link_design $::env(DESIGN)
  }

  read_sdc $::env(SDC_FILE)

  source $platform/setRC.tcl
  set_thread_count $::env(THREADS)

  # Keep repair off the weak fractional sizes, the clock gates and flops without a scan twin
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* SDFL*}
}

# Instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Block terminals whose names start with one of the prefixes
proc ports_with_prefix {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach prefix $args {
      if {[string match $prefix* $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Heights of the scan ports, one a chain, in microns
# Chains are stitched in stripes of equal flop count from south to north, so each chain's ports go to the
# middle of its stripe, moved out of a band of heights where the side edges are closed.
proc scan_port_heights {chains closed_bottom closed_top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set heights {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend heights [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  set heights [lsort -real $heights]
  set count [llength $heights]
  set previous 0.0
  set ports {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set lower [lindex $heights [expr {$chain * $count / $chains}]]
    set upper [lindex $heights [expr {($chain + 1) * $count / $chains - 1}]]
    set y [expr {($lower + $upper) / 2.0}]
    if {$y > $closed_bottom && $y < $closed_top} {
      set y [expr {$y - $closed_bottom < $closed_top - $y ? $closed_bottom : $closed_top}]
    }
    set y [expr {max($y, $previous + 1.0)}]
    if {$y > $closed_bottom && $y < $closed_top} {
      set y $closed_top
    }
    set previous $y
    lappend ports [snap $y 0.048]
  }
  return $ports
}

# Round a length in microns down to a grid
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Report the clock tree at each corner
# Insertion is the late arrival of the rising edge at each register and SRAM clock pin, and the tree's
# skew is the spread of those arrivals. The slowest edge is taken over every pin of the tree.
proc report_clock_tree {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend names [$net getName]
    }
  }
  set tree_pins [get_pins -of_objects [get_nets $names]]
  set sinks [all_registers -clock_pins]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set arrivals {register {} macro {}}
    foreach pin $sinks {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
        dict lappend arrivals $kind $late
      }
    }
    set all [lsort -real [concat {*}[dict values $arrivals]]]
    dict for {kind values} $arrivals {
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "clock tree: %s corner, %d %s clock pins, insertion %.1f to %.1f ps, mean %.1f ps" \
        $corner [llength $values] $kind [lindex $values 0] [lindex $values end] $mean]
    }
    puts [format "clock tree: %s corner, skew %.1f ps over all clock pins" $corner [expr {[lindex $all end] - [lindex $all 0]}]]
    set slowest 0.0
    set slowest_pin ""
    foreach pin $tree_pins {
      with_output_to_variable text {report_slews -scenes $corner $pin}
      foreach {range late} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
        if {$late > $slowest} {
          set slowest $late
          set slowest_pin [get_full_name $pin]
        }
      }
    }
    puts [format "clock tree: %s corner, %d pins of the tree, slowest edge %.1f ps at %s" \
      $corner [llength $tree_pins] $slowest $slowest_pin]
    report_clock_skew -scenes $corner
  }
}

# Set the routing layers and their global routing capacity
# Each level gives its signal and clock layers and a capacity adjustment for each layer. In the lane, M2
# keeps room for pin access to the cells, and the placed lane's overflow was vertical in the channel in
# front of u_mag2 and horizontal between the weight SRAMs, so the upper layers keep the most tracks.
proc set_routing_rules {} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Find the clock nets above the leaf level, which reach no register or SRAM clock pin
proc clock_trunk_nets {} {
  set trunk {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend trunk $net
    }
  }
  return $trunk
}

# Repair slew, load and fanout with the scan enable and test mode free
# Functional mode ties both low, which leaves the scan enable tree out of the slew and load checks, while
# sign-off judges every pin in every mode.
proc repair_design_all_modes {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Report the worst setup and hold slack at each corner
proc report_stage_timing {stage} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    puts "$stage: $corner corner, worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps"
  }
  report_tns
  report_wns
}

# Keep the clock tree's cells and nets out of repair, or give them back to it
# Returns what it marked, so that the same objects can be freed afterwards.
proc keep_clock_tree {} {
  set marked {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    if {![$net isDoNotTouch]} {
      lappend marked $net
      $net setDoNotTouch 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
        lappend marked $inst
        $inst setDoNotTouch 1
      }
    }
  }
  return $marked
}
proc free_clock_tree {marked} {
  foreach object $marked {
    $object setDoNotTouch 0
  }
}
