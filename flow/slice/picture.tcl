# Layout picture of the routed slice
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The supply mesh is left out, since it covers the signal wires
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(LAYOUT_PNG)
