# Netlist for the equivalence proof, with the lane chains as the RTL links them

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Remove the scan output ports
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

# Write the netlist without fill and tap cells
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* TAPCELL_ASAP7_75t_*} $::env(EQUIV_NETLIST)
