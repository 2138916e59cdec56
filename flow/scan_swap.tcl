# Scan flop swap

# Replace every DFFHQN flop by the scan flop of its threshold
# SDFHx1 has QN only, like DFFHQN, so the functional path keeps its polarity. The scan enable is joined
# here and the scan inputs are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    dict incr others $master_name
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

# Report what the netlist held
puts "scan swap: $swapped flops to SDFHx1"
if {[dict size $others]} {
  dict for {master count} $others {
    puts "scan swap: $count instances of $master have no scan twin"
  }
  error "sequential cells other than DFFHQN in the netlist"
}
global_connect
