# Netlist of a laid-out level

read_db $::env(LAYOUT_DB)

# Leave out fillers and taps, which have no timing view
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    dict set physical [$master getName] 1
  }
}
puts "netlist: leaving out [join [lsort [dict keys $physical]] {, }]"

# Write the netlist
write_verilog -remove_cells [dict keys $physical] $::env(NETLIST_FILE)
