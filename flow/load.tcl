# Design loading

# Read libraries, a netlist or a checkpoint, and the constraints
proc load_design {input} {
  set platform $::env(PLATFORM_DIR)
  source $platform/liberty_suppressions.tcl
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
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
