# Layout picture
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(LAYOUT_DEF)

# The supply mesh would hide the cells, and this session writes nothing back.
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Cells show as the placement density over the strips and channels
save_image -width 1600 -display_option [list "Heat Maps/Placement Density" true] $::env(LAYOUT_PNG)
