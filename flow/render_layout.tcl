# Layout picture

# Read the layout as DEF, which every place-and-route tool writes
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Leave the supply straps out of the picture, so that cells and macros show
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Draw the whole die
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
