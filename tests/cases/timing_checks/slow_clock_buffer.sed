# Slow leaf clock buffer
# Swap the first leaf buffer of the lane's tree for the weakest buffer, which keeps its pins and wires,
# and copy the rest of the netlist as it is.
/^ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* clkbuf_leaf_/{
  s/^ BUFx[0-9a-z]*_ASAP7_75t_[A-Z]* / BUFx2_ASAP7_75t_R /
  :rest
  n
  b rest
}
