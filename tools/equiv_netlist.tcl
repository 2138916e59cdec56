# Netlist for the equivalence proof

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Remove the scan output ports
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

# Tie the blocks' scan inputs low and free their scan outputs
# The RTL ties each block's scan inputs low, and the chains reach them only in layout. With scan_en held low a
# block ignores its scan inputs, as the block's own proof shows, so this copy ties them low again.
set tie_net ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match {scan_out*} $pin]} {
      $iterm disconnect
    } elseif {[string match {scan_in*} $pin]} {
      if {$tie_net eq ""} {
        set tie_net [odb::dbNet_create $block equiv_scan_tie]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] equiv_scan_tie]
        [$tie findITerm L] connect $tie_net
      }
      $iterm disconnect
      $iterm connect $tie_net
    }
  }
}

# Write the netlist without fill and tap cells
write_verilog -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* TAPCELL_ASAP7_75t_*} $::env(EQUIV_NETLIST)
