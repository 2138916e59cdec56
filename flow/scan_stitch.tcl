# Scan stitch by location

# Net of a pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# Fresh net with a unique name
proc new_net {name} {
  set block [ord::get_db_block]
  set unique $name
  for {set n 1} {[$block findNet $unique] ne "NULL"} {incr n} {
    set unique ${name}_$n
  }
  odb::dbNet_create $block $unique
}

# Point in the row nearest to a point, in database units
proc nearest_row_point {x y} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$row getSite] getWidth] * 4)}]
    set row_y [$box yMin]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $row_y]
    }
  }
  lrange $best 1 2
}

# Flop that drives a D pin, through buffers and inverters
proc source_flop {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# Collect the scan flops with their centres
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict set flops $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
if {[dict size $flops] < $chain_count} {
  error "scan stitch: [dict size $flops] scan flops for $chain_count chains"
}

# Keep each synchronizer's stages together, first stage first
# A first stage then feeds only its own second stage in the chain, so no chain ends on one.
set elements {}
set grouped {}
foreach inst [dict keys $flops] {
  if {![regexp $::env(SCAN_SYNC_PATTERN) [$inst getName]] || [dict exists $grouped $inst]} {
    continue
  }
  set prefix [regsub {[./][^./]*$} [$inst getName] ""]
  set members {}
  foreach other [dict keys $flops] {
    if {[regsub {[./][^./]*$} [$other getName] ""] eq $prefix} {
      lappend members $other
      dict set grouped $other 1
    }
  }
  set ordered {}
  while {[llength $members]} {
    set next [lindex $members 0]
    foreach candidate $members {
      if {[source_flop $candidate] ni $members} {
        set next $candidate
        break
      }
    }
    lappend ordered $next
    set members [lsearch -all -inline -not -exact $members $next]
  }
  lappend elements [list {*}[dict get $flops [lindex $ordered 0]] $ordered]
  puts "scan stitch: synchronizer $prefix in order [lmap inst $ordered {$inst getName}]"
}
dict for {inst centre} $flops {
  if {![dict exists $grouped $inst]} {
    lappend elements [list {*}$centre [list $inst]]
  }
}

# Cut the design into stripes of equal flop count from south to north, one a chain
set elements [lsort -real -index 1 $elements]
set total [dict size $flops]
set stripes [lrepeat $chain_count {}]
set count 0
foreach element $elements {
  set chain [expr {min($chain_count - 1, $count * $chain_count / $total)}]
  lset stripes $chain [concat [lindex $stripes $chain] [list $element]]
  incr count [llength [lindex $element 2]]
}

# Find the blocks whose chains come ahead of this level's segment, in name order
# The netlist already links them from the scan input through to the last block, so the segment follows that one.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL"} {
    lappend blocks $inst
  }
}
set blocks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $blocks]

set passes $::env(SCAN_PASSES)
set lockup_master DLLx1_ASAP7_75t
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Find where the segment starts
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]
  if {[llength $blocks]} {
    set start [[lindex $blocks end] findITerm scan_out\[$chain\]]
  } else {
    set start $scan_in
  }

  # Order the stripe in passes of equal height along x, alternating direction
  # The first pass runs away from the segment's start, so that the segment begins next to it.
  set stripe [lindex $stripes $chain]
  set heights [lsort -real [lmap element $stripe {lindex $element 1}]]
  set bottom [lindex $heights 0]
  set pass_height [expr {max(([lindex $heights end] - $bottom) / $passes, 1e-3)}]
  set bands [lrepeat $passes {}]
  foreach element $stripe {
    set pass [expr {min($passes - 1, int(([lindex $element 1] - $bottom) / $pass_height))}]
    lset bands $pass [concat [lindex $bands $pass] [list $element]]
  }
  set x_values [lsort -real [lmap element $stripe {lindex $element 0}]]
  set start_box [$start getBBox]
  set start_x [expr {([$start_box xMin] + [$start_box xMax]) / 2.0 / $dbu}]
  set from_east [expr {$start_x > ([lindex $x_values 0] + [lindex $x_values end]) / 2.0}]
  set sequence {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set direction [expr {($pass + $from_east) % 2 ? "-decreasing" : "-increasing"}]
    lappend sequence {*}[lsort -real -index 0 $direction [lindex $bands $pass]]
  }

  # Keep synchronizers off the end of the chain
  if {[llength [lindex $sequence end 2]] > 1 && [llength $sequence] > 1} {
    set sequence [list {*}[lrange $sequence 0 end-2] [lindex $sequence end] [lindex $sequence end-1]]
  }
  set order [concat {*}[lmap element $sequence {lindex $element 2}]]

  # Take the segment's input from the scan input, or from the last block on a net of its own
  if {[llength $blocks]} {
    $start disconnect
    set chain_in [new_net scan_chain_${chain}_[[lindex $blocks end] getName]]
    $start connect $chain_in
  } else {
    set chain_in [$scan_in getNet]
  }

  # Free the scan output from the net that synthesis gave it
  set old_out [$scan_out getNet]
  $scan_out disconnect
  if {$old_out ne "NULL" && [llength [$old_out getITerms]] + [llength [$old_out getBTerms]] <= 1} {
    foreach iterm [$old_out getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old_out
  }

  # Link the flops
  set net $chain_in
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [pin_net $inst QN]
  }

  # End the segment in a lockup latch clocked like its last flop
  # The latch sits at the scan output, so that it drives the port over a short wire.
  set last [lindex $order end]
  regexp {_(R|L|SL)$} [[$last getMaster] getName] -> vt
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster ${lockup_master}_$vt] scan_lockup_$chain]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  set net [new_net scan_chain_${chain}_out]
  [$latch findITerm Q] connect $net
  set target [$scan_out getBBox]
  $latch setLocation {*}[nearest_row_point [$target xMin] [$target yMin]]
  $latch setPlacementStatus PLACED
  $scan_out connect $net
  puts "scan stitch: chain $chain has [llength $order] flops and [llength $blocks] blocks"
}
global_connect
