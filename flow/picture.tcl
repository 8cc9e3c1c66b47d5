read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# The display controls need the GUI, so the supply wires and pins, which
# hide the cells at this size, are taken out of this copy of the layout.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
save_image -resolution $::env(FLOW_PICTURE_RESOLUTION) $::env(FLOW_PICTURE)
